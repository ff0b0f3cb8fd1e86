release-5: make signoff from a clean checkout at commit 1e76ceb
===============================================================

``make -k signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``1e76ceb`` with an empty build folder: both flows from synthesis to GDS
(lane at 6 threads, top at 8), ``signoff run`` on both levels (8 threads),
the final own checks and the hand-off views. The run started at 00:02 and
ended at 03:15. ``signoff run --release`` ran on the lane beside the run (4
threads, an output folder of its own).

Against ``release-4`` the commit mends three defects of the function and
counts the lane's starting utilization as the top counts its own:

* The west strip restarts the crossing count that judges a target at every
  strobe error after the lock (``rtl/vattern_capture.v``), so a target
  before the crossing that a faulting strobe begins is flagged invalid,
  whatever ``RUN`` (review R1).
* The register file's response flops have no reset (``rtl/vattern_regs.v``),
  so an access that the ``pclk`` side finishes on its stale view of the
  acknowledge after a ``clk`` reset reads the answer given before the reset
  (review R2).
* Every lane register in the fan-in of an SRAM pin register is cleared
  through D from the SRAM reset copy (``rtl/vattern_lane.v``), so no input of
  a pin register moves between clock edges at a reset (review R3).
* The lane keeps its released outline (343 rows), and both levels count
  their starting utilization after scan replacement (review R4).

The checks before the mends
---------------------------

Each new run or check was run on the RTL or netlist of ``9e4c9fd`` (before
the mends) and on ``1e76ceb``.

.. list-table::
   :header-rows: 1

   * - Run or check
     - ``9e4c9fd``
     - ``1e76ceb``
   * - bench ``strobe_restart`` (cases a, b and c at ``L0_LATENCY`` 30 and
       517, 34 frames whose target lies before a strobe fault)
     - BENCH FAIL, bit 61 at 0 in all 34 frames
     - BENCH PASS, 34 of 34 flagged invalid
   * - bench ``reset_apb_late`` (``rst_n`` 100 to 245 ns into an access, 30
       offsets for each of three accesses)
     - BENCH FAIL, 12 of 30 trials of each access ended OKAY (offsets 100
       to 155 ns)
     - BENCH PASS: ``STATUS`` 30 with the answer 3, ``0x1C`` and the
       refused command 30 with ``PSLVERR``
   * - bench ``strobes`` under the new rule for bit 61
     - BENCH FAIL
     - BENCH PASS
   * - ``check_sram_pins.tcl`` on the lane's synthesized netlist
     - 1342 misses over all 217 pin registers
     - 0 misses

What the old bench runs printed::

    BENCH FAIL strobe_restart: 13 errors, first: event 0: invalid-target flag 0, expected 1 (target 3138, accept 3168)
    BENCH FAIL reset_apb_late: 13 errors, first: STATUS read with rst_n falling 100 ns after its setup cycle: PSLVERR 0, PRDATA 00000000
    BENCH FAIL strobes: 13 errors, first: event 23: invalid-target flag 0, expected 1 (target 3165, accept 3171)

The bench stops after 12 errors, so the full counts above come from a copy
with a higher limit, outside the repository. In that copy case c put its 13
accepts on the faulting strobe and the twelve after it; the committed case c
puts them on the 13 strobes after the faulting one, and fails on the old RTL
as well (first error above). On the old lane netlist
the pin check listed, for example::

    MISS: coef_write$_DFF_P_/D <- ... comes from request_valid$_DFF_PN0_, whose RESET_B is on reset_n
    MISS: coef_write$_DFF_P_/D <- ... comes from lane_number\[1\]$_DFF_PN0_, whose RESET_B is on reset_n
    check_sram_pins: 3 SRAMs, 225 driving flop pins, 217 pin registers, 2633 flops in their fan-in (0 exempt notes), 1342 misses

The flops named there were ``sample_run_hop``, ``run_stage[2]``,
``run_stage[3]``, ``request_valid`` and ``lane_number`` (217 pin registers
each), ``sample_strobe_hop``, ``slot_next[0]``, ``slot_line[0]`` (which
synthesis had merged with ``slot_next[1]``), the gain bits of
``sample_hop`` and the 15 phase-bin bits. The floorplan checks' new
condition, that the starting utilization is counted on a database whose
every flop is a scan flop (commit ``51cb25e``, after this run), failed as
it must when pointed at ``2_1_floorplan``: 2082 flops without scan in the
lane (``make lane-check-floorplan-bad``), 2225 in the top.

Result
------

The lane gives SIGNOFF PASS, in the run and under the release bars. The top
fails sign-off on one check, ``electrical``: two latency SRAM data pins are
over their slew limit. The own checks are listed below. This run is not
release 1.2.

.. image:: release_5_top.png

The routed top of this run (``scripts/spare_picture.py``): spare groups in
red, decaps in dark blue, logic cells in grey, macros in green.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Figures
   * - ``vattern_lane``
     - SIGNOFF PASS (29 passed; frozen, rebuilt, levels, faults and record
       not applicable); ``--release``: SIGNOFF PASS (30 passed)
     - setup +0.621 ns, hold +0.232 ns, power 32.34 mW, IR 0.130%, clock
       slew 64.8 ps
   * - ``vattern_top``
     - SIGNOFF FAIL (29 passed; failed ``electrical``; frozen, rebuilt,
       faults and record not applicable)
     - setup +0.356 ns, hold +0.069 ns, power 145.11 mW of which the clock
       network 5.99 mW, IR 0.069%, clock slew 44.3 ps

Sign-off's ``electrical`` on the top::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_latency_buffer.bank[1].u_sram.u_macro/A_DIN[36] 1.097 ns (at most 0.5952), u_latency_buffer.bank[2].u_sram.u_macro/A_DIN[36] 1.096 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 2 pins over; worst ... A_DIN[36] 0.6464 ns (at most 0.476), ... 0.6447 ns (at most 0.476)

The same in ``shift``. The ECO's own closing report had listed both pins::

    u_latency_buffer.bank[1].u_sram.u_macro/A_DIN[36]    0.60    1.10   -0.50 (VIOLATED)
    u_latency_buffer.bank[2].u_sram.u_macro/A_DIN[36]    0.60    1.10   -0.50 (VIOLATED)

Cause
-----

The net of write data bit 36 reached its three SRAM pins through a buffer
from the placement repair (``wire6696``). Before routing, the global
router's antenna repair put five diodes on it (``ANTENNA_58`` to
``ANTENNA_62``), which took its fanout to 9 against the kit's limit of 8.
The ECO's ``repair_design`` split the net with a new buffer, ``fanout6765``,
and chose ``sg13g2_buf_1``: the split net had no extracted parasitics, so
the repair saw its load without wire. That buf_1 drove the pins of banks 1
and 2 and the five diodes, and the check for nets over a limit, which runs
right after the repair, saw no wire on that net either. After the ECO's
incremental routing the net came out at 1.10 ns of slew.

Commit ``a23ad23`` gives every buffer that the ECO's repair adds
``sg13g2_buf_8``. On a copy of this run's build with that ECO
(``runs/eco-fanout-1.rst``) the top gives SIGNOFF PASS.

Own checks
----------

Every own check of ``make signoff`` passed, and each bad-input run failed as
it must: scan shift on both placed levels (7 chains, 554 cycles; 8 chains,
1,755 cycles), the four-state reset simulation, latency on the RTL and on
the routed netlists (18 cycles on every channel), TopMetal2 spacing on both
GDS, utilization, clock insertion, the clock trunk's wires (7 nets), flat
timing, the bus layer report, the top's own GDS, the stricter antenna deck
(no gate shape over 200 on either level; ``release-4`` had 266.0 on the
top), and the spare checks (lane 624 of 624 spares kept, farthest of 25,684
logic cells 133.6 um; top 897 of 897, farthest of 9,664 logic cells
140.5 um). The hand-off views were written (``make handoff``). These
figures are of this run's top, whose sign-off failed.

Flat timing (``make flat-timing``)::

    session       setup_wns  setup_tns   hold_wns   hold_tns cross_setup cross_hold unconstr
    slow_func         0.383      0.000      0.249      0.000      0.733      1.027        0
    slow_shift        2.106      0.000      0.249      0.000     32.417      1.027        0
    fast_func         2.444      0.000      0.068      0.000      5.335      0.411        0
    fast_shift        5.918      0.000      0.068      0.000     37.019      0.411        0
    FLAT PASS

Clock insertion (``make lane-clock-insertion top-clock-insertion``, slow
corner): lane registers 1.591 to 1.846 ns (mean 1.737); top ``clk``
registers 2.043 to 2.418 ns (mean 2.167), port registers 2.067 to 2.418 ns,
lane clock pins 0.684 to 0.714 ns (spread 0.030).

Layout figures: 331 hold delay cells at the top (``hold*``; 281 in
``release-4``), of which 35 from the hold repair on the global routes;
decaps lane 24,743 (294,013 um2) and top 40,634 (502,634 um2) placed before
detailed routing, of which the lane's antenna stage and the top's ECO put
back all but 2 and 52; spares lane 48 groups (8,361 um2), top 69 groups
(12,019 um2). Starting utilization after scan replacement (``make
lane-utilization top-utilization UTIL_STAGE=2_floorplan``): lane 55.28%, top
54.46%; the lane's figure before scan replacement is 52.45%. Final: lane
65.91%, top 61.04%.

Not run: ``signoff run --release`` on the top, since its sign-off failed.
