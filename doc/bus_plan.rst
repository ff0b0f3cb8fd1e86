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

The figures below come from run ``flat-1``: the routed top of
``top-route-1`` with its extracted SPEF and clock tree, and the routed lane of
``lane-route-3`` with its SPEF read under each of the four instances. Setup is
at the slow corner and hold at the fast corner, ``func`` for the data buses
and ``shift`` for scan.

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
     - 4.688
     - 0.518
   * - Samples
     - lane 0
     - lane 1
     - 119
     - 3.155
     - 0.867
   * - Samples
     - lane 1
     - lane 2
     - 119
     - 3.152
     - 0.849
   * - Samples
     - lane 2
     - lane 3
     - 119
     - 2.991
     - 0.970
   * - Energies
     - lane 0
     - lane 1
     - 144
     - 2.851
     - 0.896
   * - Energies
     - lane 1
     - lane 2
     - 144
     - 2.847
     - 0.878
   * - Energies
     - lane 2
     - lane 3
     - 144
     - 2.697
     - 0.998
   * - Energies
     - lane 3
     - ``u_framer``
     - 78
     - 0.347
     - -0.964
   * - Energies
     - lane 3
     - ``u_readout``
     - 62
     - -2.203
     - 0.202
   * - Coefficient request
     - ``u_coef_ctrl``
     - lane 3
     - 78
     - 4.647
     - 0.594
   * - Coefficient request
     - lane 3
     - lane 2
     - 78
     - 3.297
     - 0.721
   * - Coefficient request
     - lane 2
     - lane 1
     - 78
     - 3.204
     - 0.874
   * - Coefficient request
     - lane 1
     - lane 0
     - 78
     - 3.165
     - 0.844
   * - Coefficient response
     - lane 0
     - lane 1
     - 65
     - 4.127
     - 0.860
   * - Coefficient response
     - lane 1
     - lane 2
     - 65
     - 4.126
     - 0.842
   * - Coefficient response
     - lane 2
     - lane 3
     - 65
     - 3.956
     - 0.966
   * - Coefficient response
     - lane 3
     - ``u_coef_ctrl``
     - 65
     - 4.851
     - 0.434
   * - Coefficient response
     - lane 3
     - ``u_regs``
     - 3
     - 4.837
     - 0.020
   * - Scan
     - ``u_capture``
     - lane 0
     - 7
     - 37.011
     - 0.557
   * - Scan
     - ``u_capture``
     - lane 3
     - 3
     - 33.436
     - 0.503
   * - Scan
     - lane 0
     - lane 1
     - 7
     - 36.011
     - 0.899
   * - Scan
     - lane 1
     - lane 2
     - 7
     - 36.014
     - 0.881
   * - Scan
     - lane 2
     - ``u_capture``
     - 3
     - 32.657
     - 0.911
   * - Scan
     - lane 2
     - lane 3
     - 4
     - 35.905
     - 1.002
   * - Scan
     - lane 3
     - ``u_capture``
     - 1
     - 36.774
     - 0.879
   * - Scan
     - lane 3
     - ``u_coef_ctrl``
     - 1
     - 37.992
     - 0.499
   * - Scan
     - lane 3
     - ``u_framer``
     - 3
     - 35.879
     - 0.568
   * - Scan
     - lane 3
     - ``u_latency_buffer``
     - 1
     - 37.759
     - 0.233
   * - Scan
     - lane 3
     - ``u_readout``
     - 1
     - 32.188
     - 2.688

Findings
--------

* Every hop between lanes meets setup with 2.7 ns or more and hold with
  0.85 ns or more. The three hops of a bus differ by up to 0.16 ns, the last
  one (into lane 3) being the slowest.
* ``energy_strobe_out`` of lane 3 misses setup into the readout by 2.2 ns.
  The readout decodes the strobe in the same cycle through about 35 cells, and
  in ``top-route-1`` some of those nets were detoured under the lanes by the
  global router. The framer takes the same strobe with 0.35 ns to spare.
* Lane 3 to the framer misses hold at the fast corner by 0.96 ns
  (``write_index``), where the top's tree clocks the framer late.
* In ``shift``, three chains leave lane 2 for ``u_capture`` in the west strip
  and return to lane 3, and the chains end in the east region. Slack is not at
  risk at 40 ns (32 ns or more).

Open points
-----------

* The top of ``top-route-1`` predates the south-strip blockage and the other
  fixes of its record, so the energy and readout figures above are expected
  to change with the next routed top.
* ``u_latency_buffer.u_enable_sync.stage1`` is reported unconstrained in
  ``func``. Its D input comes from the ``rst_n`` pin, which has a maximum
  delay but no input delay in the top constraints.
