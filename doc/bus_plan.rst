Vattern-DSP bus plan
====================

Every bus between the west strip, the four lanes and the east region is
registered at each lane it passes, so a bus is a chain of short hops from one
station to the next. A station is the register group that captures the bus.
One lane layout serves all four positions, so every inter-lane wire runs
straight across the 30 um channel from an east pin of lane ``p`` to the
west pin of lane ``p+1`` at the same height.

Buses and stations
------------------

The stations below are read from the RTL and confirmed from the linked
netlist by ``scripts/bus_segments.tcl``, which names the registers that start
and end every timed path through the lane ports.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits per hop
     - Direction
     - Stations
   * - Samples, strobe and run bit
     - 119 (lane 0: 158)
     - west to east
     - ``u_capture`` west input register (``field.value``, ``sample_strobe``,
       ``sample_run``), then ``sample_hop``, ``sample_strobe_hop`` and
       ``sample_run_hop`` in lanes 0 to 3
   * - Energies
     - 144, plus strobe and valid of lane 3
     - west to east
     - lane output register (``energy_field.value``) and ``energy_hop`` of
       lanes 0 to 2, ``energy_hop`` of the next lane, then ``u_framer``
       (``eng_data``, ``eng_sof``, ``eng_valid``, ``eng_slot``)
   * - Coefficient request
     - 78
     - east to west
     - ``u_coef_ctrl.request_fields`` and ``request_valid``, then
       ``request_fields`` and ``request_valid`` in lanes 3 to 0
   * - Coefficient response
     - 65
     - west to east
     - ``response`` of lane ``p``, ``response_hop`` of lane ``p+1``, then
       ``u_coef_ctrl.read_data`` and ``u_regs``
   * - Scan chains 0 to 6
     - 7
     - west to east
     - last flop of each chain in a lane, first flop in the next

The samples and the coefficient request pass each lane in one register, which
is both the lane's input and output register. The energies pass in one
register as well, but the lane's own energy group comes from a second register
at the east edge. The coefficient response passes two registers in each lane,
its input register ``response_hop`` and ``response``, which merges the lane's
answer.

Unused ports are tied or left open at the top as the interface document lists
them. The netlist gives the same count: ``sample_in[155:117]`` tied in lanes 1
to 3 (39 pins), ``energy_in`` and ``coef_resp_in`` tied in lane 0, 50 energy
outputs open in lanes 0 to 2, and ``sample_out``, its strobes and lane 0's
``coef_req_out`` open.

Layers and feedthrough positions
--------------------------------

All bus pins of the lane are on Metal3 at the west (x = 0) and east
(x = 830 um) edges. The scan pins are on Metal5. The top routes on Metal2 to
TopMetal1; TopMetal2 carries power only.

The layers that each bus uses at the top are read from the routed database
by ``scripts/bus_layers.py`` (``make bus-layers``), which sums each bus's
routed wire by layer and lists every net with wire more than 2 um inside an
SRAM's outline, the lanes' SRAMs included. Figures of run ``release-1``:

.. list-table::
   :header-rows: 1

   * - Bus (top nets)
     - Nets
     - Wire (um)
     - Metal2 / Metal3 / Metal4 / Metal5 / TopMetal1
     - Nets over an SRAM
   * - Samples
     - 751
     - 49,928
     - 36.0 / 33.6 / 23.4 / 7.0 / 0.0%
     - 0
   * - Energies
     - 920
     - 26,228
     - 17.1 / 80.3 / 1.6 / 1.0 / 0.0%
     - 0
   * - Coefficient request
     - 390
     - 18,712
     - 22.4 / 73.0 / 2.3 / 2.4 / 0.0%
     - 0
   * - Coefficient response
     - 325
     - 13,820
     - 12.6 / 84.0 / 0.9 / 2.6 / 0.0%
     - 0
   * - Scan
     - 37
     - 7,827
     - 9.2 / 23.8 / 37.9 / 27.9 / 1.3%
     - 2
   * - Framer to the latency SRAMs
     - 155
     - 80,061
     - 17.5 / 7.3 / 25.4 / 47.4 / 2.5%
     - 109
   * - Readout to the east pins
     - 66
     - 3,027
     - 34.3 / 57.7 / 8.0 / 0.0 / 0.0%
     - 0

No lane bus crosses an SRAM strip: their pins sit in the logic band between
the northern and southern SRAMs. Two scan nets (chains 0 and 3, from lane 3
to the east region) and 109 of the framer's nets into the latency SRAMs cross
a neighbouring latency SRAM on Metal5 (10 of them partly on TopMetal1);
Metal4 over the SRAMs is kept free for their supply pins. None of these wires
has a repeater or register over the SRAM, since no cell can stand there; the
script lists the cells on each such net, its drivers, loads, buffers and
diodes (``build/bus_layers/bus_layers_over_sram.csv``).
Their slack is in the top's sign-off (``release-1``: setup +0.154 ns over
all paths).

The lane floorplan script ``flow/lane/pins.tcl`` places west and east pins in
pairs, so that row ``i`` holds input bit ``i`` on the west edge and output bit
``i`` on the east edge. The rows are as follows (heights from the lane's
bottom edge, on the 0.42 um Metal3 track).

.. list-table::
   :header-rows: 1

   * - Rows
     - West edge
     - East edge
     - Height (um)
   * - Samples
     - ``sample_strobe_in``, ``sample_run_in``, ``sample_in[0..155]``
     - ``sample_strobe_out``, ``sample_run_out``, ``sample_out[0..116]``
     - evenly spread from the logic band's bottom to below 830
   * - Energies
     - ``energy_in[0..143]``
     - ``energy_out[0..191]``, ``energy_strobe_out``, ``energy_valid_out``
     - 830.34 to 992.46 at 0.84 pitch
   * - Coefficient request
     - ``coef_req_out[0..77]``
     - ``coef_req_in[0..77]``
     - 993.30 to 1057.98
   * - Coefficient response
     - ``coef_resp_in[0..64]``
     - ``coef_resp_out[0..64]``
     - 1058.82 to 1112.58
   * - Scan
     - ``scan_in[0..6]``
     - ``scan_out[0..6]``
     - one per seventh of the logic band, Metal5

The energy, request and response heights follow from the script's floor of
830 um and its pitch of two tracks. The sample pitch depends on the band's
bottom edge, which the lane outline sets.

Segment slack
-------------

``make flat-timing`` runs ``scripts/flat_timing.sh``, which times the top
with all four lane copies as one netlist in four sessions (slow and fast
corner, ``func`` and ``shift``). Each session sources
``scripts/bus_segments.tcl``, which finds every path through the lane ports
of a bus and groups it by the station where it starts and ends.
``make bus-segments`` prints the combined table, and each session leaves
``bus_segments.csv`` and a text table in its report.

The figures below come from the flat timing of run ``release-1`` (release
1.0, commit ``ab8fd33``, ``make signoff`` from a clean checkout): the routed
top with its parasitics extracted as sign-off extracts them, and the routed
lane with its parasitics read under each of the four instances; every corner reads its capacitance scale (x1.12 slow, x0.88
fast). Setup is at the slow corner and hold at the fast corner, ``func`` for
the data buses and ``shift`` for scan. The table is written by
``scripts/bus_plan_table.py`` from the run's ``bus_segments.csv``.

.. list-table::
   :header-rows: 1

   * - Bus
     - From
     - To
     - Endpoints
     - Setup (ns)
     - Hold, fast (ns)
   * - Samples
     - ``u_capture``
     - lane 0
     - 158
     - 3.414
     - 0.516
   * - Samples
     - lane 0
     - lane 1
     - 119
     - 3.838
     - 0.835
   * - Samples
     - lane 1
     - lane 2
     - 119
     - 3.861
     - 0.764
   * - Samples
     - lane 2
     - lane 3
     - 119
     - 4.119
     - 0.738
   * - Energies
     - lane 0
     - lane 1
     - 144
     - 2.754
     - 0.832
   * - Energies
     - lane 1
     - lane 2
     - 144
     - 2.774
     - 0.766
   * - Energies
     - lane 2
     - lane 3
     - 144
     - 3.033
     - 0.740
   * - Energies
     - lane 3
     - ``u_framer``
     - 81
     - 2.247
     - 0.349
   * - Energies
     - lane 3
     - ``u_readout``
     - 96
     - 0.623
     - 0.700
   * - Coefficient request
     - ``u_coef_ctrl``
     - lane 3
     - 78
     - 4.939
     - 0.401
   * - Coefficient request
     - lane 3
     - lane 2
     - 78
     - 2.823
     - 0.901
   * - Coefficient request
     - lane 2
     - lane 1
     - 78
     - 2.976
     - 0.830
   * - Coefficient request
     - lane 1
     - lane 0
     - 78
     - 3.091
     - 0.796
   * - Coefficient response
     - lane 0
     - lane 1
     - 65
     - 3.989
     - 0.968
   * - Coefficient response
     - lane 1
     - lane 2
     - 65
     - 4.004
     - 0.898
   * - Coefficient response
     - lane 2
     - lane 3
     - 65
     - 4.269
     - 0.872
   * - Coefficient response
     - lane 3
     - ``u_coef_ctrl``
     - 65
     - 4.089
     - 0.573
   * - Coefficient response
     - lane 3
     - ``u_regs``
     - 3
     - 4.741
     - 0.574
   * - Scan
     - ``u_capture``
     - lane 0
     - 7
     - 36.837
     - 0.663
   * - Scan
     - lane 0
     - lane 1
     - 7
     - 35.997
     - 0.876
   * - Scan
     - lane 1
     - lane 2
     - 7
     - 36.017
     - 0.807
   * - Scan
     - lane 2
     - lane 3
     - 7
     - 36.278
     - 0.784
   * - Scan
     - lane 3
     - ``u_clk_reset_sync``
     - 1
     - 37.109
     - 0.547
   * - Scan
     - lane 3
     - ``u_coef_ctrl``
     - 2
     - 37.449
     - 0.521
   * - Scan
     - lane 3
     - ``u_framer``
     - 1
     - 36.540
     - 0.691
   * - Scan
     - lane 3
     - ``u_latency_buffer``
     - 1
     - 37.210
     - 0.475
   * - Scan
     - lane 3
     - ``u_readout``
     - 2
     - 36.224
     - 0.699

Findings
--------

* Every segment of every bus meets setup and hold on sign-off's RC. The
  tightest data segment is lane 3's energies into the readout, +0.623 ns of
  setup, and the tightest hold at the fast corner is lane 3's energies into
  the framer, +0.349 ns (``release-1``; +0.602 and +0.279 ns in ``flat-6``).
* Lane 3's ``energy_strobe_out`` into the readout, which missed by 0.182 ns
  on sign-off's RC in ``flat-3`` (``top-route-4``), now drives a final mux
  only: the readout's entry matches and accept check are worked out for both
  values of the crossing end and selected last.
* The top is balanced to the lanes' mean register arrival. In ``flat-6`` the
  top's registers and the four lanes' means lay at 3.50 to 3.83 ns at the
  slow corner; in ``release-1`` the top's registers averaged 3.711 ns alone
  (``make top-clock-insertion``).
* In ``shift`` every chain runs west to east (the floorplan check fails on a
  step back west of more than half a lane pitch). Slack is not at risk at
  40 ns.

Open points
-----------

* The figures rest on the layouts of ``release-1``; a rebuild of either
  level moves them.
