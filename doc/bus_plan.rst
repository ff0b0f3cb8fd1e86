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
is both the lane's input and output register. The energies and the
coefficient response pass in one register as well, but the lane's own energy
group and its merged response come from a second register at the east edge.

Unused ports are tied or left open at the top as the interface document lists
them. The netlist gives the same count: ``sample_in[155:117]`` tied in lanes 1
to 3 (39 pins), ``energy_in`` and ``coef_resp_in`` tied in lane 0, 50 energy
outputs open in lanes 0 to 2, and ``sample_out``, its strobes and lane 0's
``coef_req_out`` open.

Layers and feedthrough positions
--------------------------------

All bus pins of the lane are on Metal3 at the west (x = 0) and east
(x = 830 um) edges. The scan pins are on Metal5. The top routes the hops on
Metal2 to TopMetal1 and TopMetal2 carries power only. A hop never crosses an
SRAM strip, because the pins sit in the logic band between the northern and
southern SRAMs.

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

The figures below come from run ``flat-6``: the routed top of
``top-route-7`` with its parasitics extracted as sign-off extracts them, and
the routed lane of ``lane-route-4`` with its parasitics read under each of the
four instances; every corner reads its capacitance scale (x1.12 slow, x0.88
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
     - 3.011
     - 0.523
   * - Samples
     - lane 0
     - lane 1
     - 119
     - 3.696
     - 0.889
   * - Samples
     - lane 1
     - lane 2
     - 119
     - 3.860
     - 0.763
   * - Samples
     - lane 2
     - lane 3
     - 119
     - 4.115
     - 0.739
   * - Energies
     - lane 0
     - lane 1
     - 144
     - 2.606
     - 0.884
   * - Energies
     - lane 1
     - lane 2
     - 144
     - 2.773
     - 0.763
   * - Energies
     - lane 2
     - lane 3
     - 144
     - 3.026
     - 0.739
   * - Energies
     - lane 3
     - ``u_framer``
     - 81
     - 1.566
     - 0.279
   * - Energies
     - lane 3
     - ``u_readout``
     - 96
     - 0.602
     - 0.692
   * - Coefficient request
     - ``u_coef_ctrl``
     - lane 3
     - 78
     - 4.950
     - 0.401
   * - Coefficient request
     - lane 3
     - lane 2
     - 78
     - 2.825
     - 0.898
   * - Coefficient request
     - lane 2
     - lane 1
     - 78
     - 2.973
     - 0.829
   * - Coefficient request
     - lane 1
     - lane 0
     - 78
     - 3.217
     - 0.734
   * - Coefficient response
     - lane 0
     - lane 1
     - 65
     - 3.846
     - 1.021
   * - Coefficient response
     - lane 1
     - lane 2
     - 65
     - 4.004
     - 0.897
   * - Coefficient response
     - lane 2
     - lane 3
     - 65
     - 4.266
     - 0.873
   * - Coefficient response
     - lane 3
     - ``u_coef_ctrl``
     - 65
     - 4.158
     - 0.556
   * - Coefficient response
     - lane 3
     - ``u_regs``
     - 3
     - 4.724
     - 0.616
   * - Scan
     - ``u_capture``
     - lane 0
     - 7
     - 36.846
     - 0.593
   * - Scan
     - lane 0
     - lane 1
     - 7
     - 35.854
     - 0.929
   * - Scan
     - lane 1
     - lane 2
     - 7
     - 36.017
     - 0.804
   * - Scan
     - lane 2
     - lane 3
     - 7
     - 36.275
     - 0.784
   * - Scan
     - lane 3
     - ``u_clk_reset_sync``
     - 1
     - 37.156
     - 0.575
   * - Scan
     - lane 3
     - ``u_coef_ctrl``
     - 2
     - 37.411
     - 0.539
   * - Scan
     - lane 3
     - ``u_framer``
     - 1
     - 36.034
     - 0.913
   * - Scan
     - lane 3
     - ``u_latency_buffer``
     - 1
     - 36.571
     - 0.685
   * - Scan
     - lane 3
     - ``u_readout``
     - 2
     - 36.625
     - 0.620

Findings
--------

* Every segment of every bus meets setup and hold on sign-off's RC. The
  tightest data segment is lane 3's energies into the readout, +0.602 ns of
  setup, and the tightest hold at the fast corner is lane 3's energies into
  the framer, +0.279 ns.
* Lane 3's ``energy_strobe_out`` into the readout, which missed by 0.182 ns
  on sign-off's RC in ``flat-3`` (``top-route-4``), now drives a final mux
  only: the readout's entry matches and accept check are worked out for both
  values of the crossing end and selected last.
* The top's registers and the four lanes' registers arrive within 0.35 ns of
  each other at the slow corner (means 3.50 to 3.83 ns), since the top is
  balanced to the lanes' mean register arrival.
* In ``shift`` every chain runs west to east (the floorplan check fails on a
  step back west of more than half a lane pitch). Slack is not at risk at
  40 ns.

Open points
-----------

* The figures rest on the lanes of ``lane-route-4`` and the top of
  ``top-route-7``; a rebuild of either moves them.
