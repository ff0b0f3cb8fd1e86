Vattern-DSP integration
=======================

Vattern-DSP is a hard block of 4182.72 x 1398.60 um that turns the 12 ADC
channels of the readout ASIC into one 16-bit energy per channel and bunch
crossing, at 120.24 MHz (``clk``) with an APB slave at 25 MHz (``pclk``). It
contains four copies of one hardened lane (``vattern_lane``, ``u_lane0`` to
``u_lane3`` from west to east, each 830 um wide), a 40 um west strip for input
capture and an east region of 693.5 um with the three latency SRAMs, the
framer, the readout and the APB register file. Samples enter on the west edge,
the energy and readout streams leave on the east edge, and clocks, resets,
test controls, the TTC inputs and APB enter on the north edge. The supply
pins are TopMetal2 lines across the whole block. Ports and registers are
specified in the interface document, and the data flow and resets in the
specification.

Release 1.2 is run ``release-6`` (commit ``0575947``), signed off on both
levels. It adds spare groups and decap cells at both levels and mends
three faults of the function (review R1 to R3): targets before a strobe fault
are flagged invalid, an APB access that a ``clk`` reset meets near its end
returns the answer given before the reset or ``PSLVERR``, and a ``clk`` reset
can no longer write a wrong word of a lane SRAM. The ports, the outlines and
the pin sides are release 1.1's; both levels were laid out again, and the
abstracts of this build give the pin positions. ``clk`` must now run while
``rst_n`` is low (Resets). Release 1.1 is run ``release-2`` (commit
``8f67298``), which changed the top's clock tree, and release 1.0 is run
``release-1`` (commit ``ab8fd33``). The layout figures below name the run that
measured them; the sign-off figures are in the status table at the end. Positions are in um from the block's south-west corner.

Pins
----

Every signal pin is a 0.2 x 0.8 um shape on the die edge. West and east pins
are on the 0.42 um Metal3 track, north pins on the 0.48 um Metal2 track.
Positions follow the lane's pin rows and the SRAM pins, so a rebuild of either
moves them, and the abstract of the same build is the reference.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position
   * - West
     - Metal3
     - ``adc_sample[143:0]``, ``adc_gain[11:0]``
     - y = 324.66 to 845.46, each at the height of its field on lane 0's
       ``sample_in`` pins
   * - West
     - Metal3
     - ``scan_in[7:0]``
     - y = 377.16 to 1135.26, chains 0 to 6 at the heights of lane 0's scan
       pins and chain 7 above them
   * - North
     - Metal2
     - ``ttc_strobe``, ``ttc_l0a``, ``ttc_bcr``, ``ttc_ecr``
     - x = 30.24 to 41.76
   * - North
     - Metal2
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - x = 2085.60 to 2097.12
   * - North
     - Metal2
     - ``apb_*``, ``pclk``, ``presetn``
     - x = 3963.36 to 4120.80, ``pclk`` at 4118.88
   * - East
     - Metal3
     - ``ro_data[63:0]``
     - y = 29.82 to 792.54, each at the height of its ``A_DOUT`` pin on the
       latency SRAMs
   * - East
     - Metal3
     - ``ro_valid``, ``ro_ready``, ``ro_last``, ``eng_data[63:0]``,
       ``eng_sof``, ``eng_valid``, ``scan_out[7:0]``
     - y = 823.20 to 1352.82
   * - Whole block
     - TopMetal2
     - ``VDD``, ``VSS``
     - 47 lines each, 5 um wide, running east to west across the block

The block has 396 signal pins (164 west, 91 north, 141 east). Every layer
from Metal1 to TopMetal2 is in use inside the outline, and the abstract
obstructs them all, so the chip routes nothing over the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Mean register arrival, slow / fast
   * - ``clk``
     - north, middle
     - 8.316 ns in ``func``, 40 ns in ``shift``
     - 2.114 / 0.942 ns
   * - ``pclk``
     - north, east end
     - 40 ns, asynchronous to ``clk``
     - 0.822 / 0.354 ns

The arrivals are those of release 1.1 (``release-2``: sign-off's port-skew
items and ``make top-clock-insertion`` agree to 1 ps). Release 1.0
(``release-1``) had 3.711 / 1.659 ns for ``clk`` and 0.875 / 0.368 ns for
``pclk``: release 1.1 drives ``clk`` through a fixed trunk of ``buf_16``
stations along the north band (the specification's Clock trunk), which
reaches the lanes' clock pins at 0.672 to 0.701 ns at the slow corner and
0.301 to 0.320 ns at the fast one. Every port budget of
the block counts from this mean arrival, not from the clock pin. The chip's
tree must therefore treat each clock pin as a sink with that insertion, so that
the chip's registers on the block's ports are clocked near the block's own.
The block bounds its internal crossings between ``clk`` and ``pclk`` itself
(maximum delay of 8 ns, no hold), and the chip must keep the two clocks
asynchronous.

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronizers inside the block, so the chip need not synchronize them. Their
pin paths are bounded by a maximum delay of 8 ns and have no hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles (133 ns)
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles (160 ns)

Either reset may be applied alone. ``clk`` must run while ``rst_n`` is low,
because the lane registers that feed the SRAM pins are cleared through D.
SRAM contents survive both, but ``rst_n`` returns every setting and lane
register to its reset value, so those must be written again after it. The specification (Resets) gives what each reset
clears and the release order inside the block.

Scan
----

``scan_en`` and ``test_mode`` are static and must be 0 in ``func``. In
``shift`` both are 1, both clocks run at 25 MHz (40 ns), and ``rst_n`` and
``presetn`` must be held at 1, because ``test_mode`` passes them straight to
every flop. The SRAM wrappers hold ``A_MEN`` low while ``scan_en`` is 1, so
shifting never accesses a memory. After scan, both resets are applied and the
coefficients loaded again.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Scan in, scan out
     - Length (shift cycles)
   * - 0 to 6
     - ``clk``
     - ``scan_in[6:0]`` west, ``scan_out[6:0]`` east
     - 1493 to 1499
   * - 7
     - ``pclk``
     - ``scan_in[7]`` west, ``scan_out[7]`` east
     - 84

Chains 0 to 6 run west to east through the west strip, the four lanes and
the east region. The lengths come from the scan shift simulation of
``top-route-7`` (placed database), which passed all 8 chains with no
mismatch. In ``shift`` the scan ports keep the delays of their edge on their
own clock, as in the table of top port budgets below.

Power
-----

The supply pins are the top's TopMetal2 straps, 5 um wide with 10 um between
a ``VDD`` and a ``VSS`` line. A TopMetal1 and TopMetal2 ring of 5 um lines runs
inside the die edge, its TopMetal2 lines along the south and north edges
1.9 um inside the die. The lanes bring their supply up to TopMetal1 straps,
which the top's TopMetal2 straps join.

TopMetal2 lines wider than 5 um must keep 5 um to any line beside them over
more than 50 um (the kit's TM2.bR). No TopMetal2 line of the block is wider
than 5 um, and the project's check (``scripts/check_tm2_spacing.py``) found
0 violations on the GDS of ``top-route-7``. A chip line wider than 5 um that
runs along the south or north edge must therefore stay at least 3.1 um
outside the die. The same script measures the rule on any GDS, and we
recommend running it on the chip's.

The workload draws 148.3 mW at the typical corner, of which 135.0 mW is in
the lanes and the latency SRAMs (sign-off of ``top-route-7``). This is an
estimate in that the SRAM power comes from the kit's characterized typical
views and each lane counts with the power of its own run.

SRAMs
-----

The block holds 15 single-port SRAMs: three RM_IHPSG13_1P_256x64_c2_bm_bist
in each lane and three RM_IHPSG13_1P_512x64_c2_bm_bist at the top. The
wrappers ``sram_256x64`` and ``sram_512x64`` tie ``A_DLY`` to 1, as the kit's
datasheets recommend. These macros are single-port and have no ``B_DLY``
pin. The kit's simulation model ignores ``A_DLY`` and sign-off does not
judge it, so the tie has been confirmed from the RTL. The wrappers also tie
the BIST port off (``A_BIST_EN`` at 0), so a chip memory BIST cannot reach
these SRAMs.

Spare cells and decaps
----------------------

Both levels carry spare groups for metal-only fixes (the specification's
Spare and decap cells). Each group holds ``inv_2``, ``buf_2``, ``nand2_1``,
``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``mux2_1`` and one
``sdfrbpq_1``, with every input on a tie cell of its own group and no output
connected. A fix takes a spare input off its tie net (``spare_NN_lo0`` to
``spare_NN_lo2``, ``spare_NN_hi``) and joins it to the logic in metal. The
spares of a lane are inside the lane's own layout, so a fix that uses one
changes the lane, and all four copies with it.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill every gap of four
sites or more. A chip-level ECO that legalizes new cells into a level must
take them out first and put them back only where no signal wire runs on their
Metal1.

The tables below list the groups of the final layouts of release 1.2, run
``release-6`` (``make spare-table``).

.. include:: spare_groups.rst

Budgets
-------

Top ports
~~~~~~~~~

Delays are counted from the mean register arrival of the clock named, with a
``sg13g2_buf_4`` driving every input and 20 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
     - Share of the period
   * - ``adc_sample``, ``adc_gain``, ``scan_in[6:0]``
     - ``clk``
     - 4.2 ns
     -
     - 50.5%
   * - ``ttc_strobe``, ``ttc_l0a``, ``ttc_bcr``, ``ttc_ecr``
     - ``clk``
     - 3.7 ns
     -
     - 44.5%
   * - ``ro_ready``
     - ``clk``
     - 4.2 ns
     -
     - 50.5%
   * - ``eng_*``, ``ro_data``, ``ro_valid``, ``ro_last``, ``scan_out[6:0]``
     - ``clk``
     -
     - 3.3 ns
     - 39.7%
   * - ``apb_*`` inputs, ``scan_in[7]``
     - ``pclk``
     - 18 ns
     -
     - 45%
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``scan_out[7]``
     - ``pclk``
     -
     - 18 ns
     - 45%
   * - ``rst_n``, ``presetn``
     - asynchronous
     - maximum delay 8 ns to the synchronizers, no hold
     -
     -

Every minimum delay is 0 ns. The shares are of 8.316 ns and 40 ns in
``func``. In ``shift`` the same delays apply with both clocks at 40 ns.

Sign-off of ``top-route-7`` measured setup +0.121 ns and hold +0.048 ns over
every mode and corner. The worst setup path is ``ro_ready`` into the readout
(``u_readout.read_same``, slow corner, ``func``). These figures time the
lanes by their Liberty views and are estimates for paths at the lane pins,
where flat timing is the reference.

Lane ports
~~~~~~~~~~

Every lane port is registered on both sides, and each side gets half of the
period. The lane's constraints count from its mean register arrival, with a
``sg13g2_buf_4`` on every input and 20 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Direction
     - Delay, max (``func``)
     - Share
   * - ``sample_in``, ``sample_strobe_in``, ``sample_run_in``, ``energy_in``,
       ``coef_resp_in``
     - west
     - in
     - 4.158 ns
     - 50%
   * - ``coef_req_out``
     - west
     - out
     - 4.158 ns
     - 50%
   * - ``coef_req_in``
     - east
     - in
     - 4.158 ns
     - 50%
   * - ``sample_out``, ``sample_strobe_out``, ``sample_run_out``,
       ``energy_out``, ``energy_strobe_out``, ``energy_valid_out``,
       ``coef_resp_out``
     - east
     - out
     - 4.158 ns
     - 50%
   * - ``rst_n``, ``lane_id``, ``scan_en``, ``test_mode``
     - north
     - in
     - 4.158 ns
     - 50%
   * - ``scan_in``, ``scan_out``
     - west, east
     - in, out
     - 20 ns (``shift``)
     - 50%

Flat timing of both netlists (``flat-6``) met setup by +0.602 ns and hold by
+0.279 ns over all paths through the lane ports. By kind of boundary:

.. list-table::
   :header-rows: 1

   * - Boundary
     - Worst setup, slow
     - Worst hold, fast
   * - Top into lane (``u_capture`` to lane 0, ``u_coef_ctrl`` to lane 3)
     - +3.011 ns
     - +0.401 ns
   * - Lane to lane
     - +2.606 ns
     - +0.734 ns
   * - Lane 3 into the top
     - +0.602 ns (into ``u_readout``)
     - +0.279 ns (into ``u_framer``)
   * - Scan, ``shift``
     - +35.854 ns
     - +0.539 ns

The bus plan (Segment slack) gives every segment.

Hold inside the lane
~~~~~~~~~~~~~~~~~~~~

The lane's back end repairs hold with a margin of 0.35 ns, because
repair on estimated parasitics had left misses at the SRAM data pins after
extraction (``lane-signoff-1``). Sign-off of ``lane-route-4`` left +0.181 ns
at the fast corner, and flat timing met hold by +0.048 ns over all paths of
both levels (``flat-6``).

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Arrivals are at the register clock pins, on sign-off's RC at each corner.

.. list-table::
   :header-rows: 1

   * - Where
     - Slow, min / mean / max (skew)
     - Fast, min / mean / max (skew)
     - Run
   * - Lane alone, its own constraints and driver, all registers
     - 1.513 / 1.637 / 1.699 ns (0.186)
     - 0.648 / 0.706 / 0.736 ns (0.089)
     - ``release-2``, ``make lane-clock-insertion`` (as ``release-1``)
   * - Lane from its pin, a ``sg13g2_buf_16`` at the pin (the trunk's tap),
       5% derate (estimate, written beside the lane's view)
     - mean 1.513 ns
     - mean 0.677 ns
     - views of ``release-2`` (``release-1``, with a ``buf_8``: 1.582 and
       0.695 ns)
   * - Top alone, ``clk`` registers
     - 2.033 / 2.114 / 2.437 ns (0.403)
     - 0.900 / 0.942 / 1.057 ns (0.157)
     - ``release-2`` (``release-1``: 3.556 / 3.711 / 4.058 ns)
   * - Top alone, ``pclk`` registers
     - 0.445 / 0.822 / 0.872 ns
     - 0.190 / 0.354 / 0.381 ns
     - ``release-2`` (``release-1``: 0.487 / 0.875 / 0.926 ns)
   * - Top alone, lane clock pins (the lane pin's load from its view)
     - 0.672 to 0.701 ns
     - 0.301 to 0.320 ns
     - ``release-2`` (``release-1``: 2.210 to 2.486 ns)

The top's registers are balanced to the lanes' mean arrival from their pins
(the second row). In flat timing of ``top-route-8``, whose layout
``release-2`` repeats, the four lanes' register means lay at 2.076 to 2.107 ns
and the top's at 2.112 ns at the slow corner. Sign-off measures the spread of the port registers about
their mean against 0.5 ns. In ``release-2`` it measured 0.125 ns in the lane,
and 0.323 ns for ``clk`` (``u_capture.strobe_pin``, at 2.437 ns) and 0.377 ns
for ``pclk`` (limit 1.2 ns) at the top (``release-1``: 0.215 and 0.387 ns).
The ``ttc_strobe`` pin register is the latest ``clk`` port register: the
balance after the tree raised its group on estimates of the trunk that came
out late (review T5).

Static IR drop
~~~~~~~~~~~~~~

The 3% per rail counts from the block's TopMetal2 pins and is shared between
the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured, ``VDD`` / ``VSS``
     - Supplies held ideal at
     - Run
   * - Lane
     - 1.5%
     - 0.092% / 0.093%
     - its 11 TopMetal1 pin shapes per net
     - ``lane-route-4``
   * - Top
     - 1.5%
     - 0.167% / 0.135%
     - its 47 TopMetal2 pin shapes per net
     - ``top-route-7``

Both are sign-off figures at the workload's power at the typical corner. Their
sum, about 0.26%, is an estimate, since the levels were analysed apart. Each
pin shape is held at the supply over its whole length, so the drop along the
4.18 mm TopMetal2 lines when the chip feeds them only at their ends has not
been analysed.

Outlines and layers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * -
     - Lane
     - Top (assembled block)
   * - Die
     - 830 x 1307.88 um (1,085,540 um2)
     - 4182.72 x 1398.60 um (5,849,952 um2, 2.99:1)
   * - Signal layers
     - Metal1 to Metal5 and TopMetal1
     - Metal2 to TopMetal1
   * - Power
     - Metal1 rails, Metal5 straps across the SRAMs' Metal4 pins, TopMetal1
       straps (2.2 um wide, 75.6 um pitch) as supply pins, no TopMetal2
     - TopMetal1 straps (4 um wide, 86 um pitch) and TopMetal2 straps (5 um
       wide, 30 um pitch per net), joined to the lanes' TopMetal1 straps
   * - Keep-outs
     - SRAM strips block Metal1 to Metal4. Halos of 19.5 um beside and 4 um
       above and below each SRAM.
     - 30 um channels between the lanes hold only the straight hops and tie
       cells. The north band above the lanes is 52.9 um.
   * - Starting utilization, after scan replacement
     - 55.28% (``release-6``; 52.45% before scan replacement, target 52%)
     - 54.46% (``release-6``)
   * - Routed utilization
     - 65.91% (``release-6``)
     - 61.04% (``release-6``)

Utilization is measured as the specification (Floorplan) defines it, on
the floorplan database after scan replacement, the same for both levels.
The lane misses its 52% on that basis, because 52% would need a die over
its die-area goal, and it keeps the outline of release 1.0, since its height
sets the top's outline.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS of the assembled block (``vattern_top.gds``)
     - the chip's layout, DRC and LVS
   * - GDS of the top alone, lane cells empty (``vattern_top_only.gds``)
     - checks of the top's own layers
   * - Abstract LEF
     - placement and routing
   * - Liberty at slow, typical and fast
     - chip timing
   * - Netlist and SPEF per corner, of both levels
     - flat timing and gate-level runs
   * - SDC of ``func`` and ``shift``
     - the block's constraints per mode

The views have these limits:

* The abstracts carry no antenna figures. The chip's router therefore sees no
  gate area behind the block's pins, and sign-off did not check the nets into
  the lanes' inputs for the same reason.
* The Liberty models are written by ``write_timing_model`` from the routed
  layouts with sign-off's RC, one corner per session. They contain no driver,
  derate or uncertainty, so the chip applies its own.
* The top's models time the lanes as black boxes through the lanes' own
  models. Flat timing of both netlists, with the lane's SPEF under each of the
  four instances, is the reference (``scripts/flat_timing.sh`` shows how).
* The fast corner uses the kit's SRAM views characterized at -55 C, the only
  fast views the kit has, so hold at the SRAM pins at -40 C rests on them.
* The SDC files source the sign-off tool's ``sdc.tcl`` for
  ``at_mean_arrival``. Outside that tool, the port delays must be set against
  the mean register arrival given above.

Sign-off status
---------------

The figures of release 1.2 come from run ``release-6``, a ``make signoff``
from a clean checkout followed by ``signoff run --release`` on both levels.
Release 1.1's figures are in parentheses.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Lane sign-off, DRC and LVS included
     - SIGNOFF PASS, also under the release bars, setup +0.621 ns, hold
       +0.232 ns (+0.838, +0.181 ns)
     - ``release-6`` (``release-2``)
   * - Top sign-off, DRC and LVS included
     - SIGNOFF PASS, also under the release bars, setup +0.351 ns, hold
       +0.069 ns, port skew 0.251 ns (``clk``) (+0.200, +0.078, 0.323 ns)
     - ``release-6`` (``release-2``)
   * - Flat timing of both levels
     - FLAT PASS, setup +0.377 ns, hold +0.068 ns, no unconstrained
       endpoint (+0.144, +0.078 ns)
     - ``release-6`` (``release-2``)
   * - Scan shift simulation
     - 7 and 8 chains, 0 mismatches
     - ``release-6``, placed
   * - TopMetal2 spacing
     - 0 violations
     - ``release-6``
   * - Stricter antenna deck (220 may stand)
     - no gate shape over 200 on either level (release 1.1: lane 218.4 and
       200.6, top 213.1 and 200.0)
     - ``release-6``
   * - Channel latency
     - 18 cycles for every channel, spread 0, on the RTL and on the routed
       netlists
     - ``release-6`` (``make latency-report``, ``make latency-gate``)

Open items:

* The lane's starting utilization, counted after scan replacement, is
  55.28% against 52%, with no taller die inside its die-area goal.
