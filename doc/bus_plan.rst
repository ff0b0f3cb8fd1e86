Vattern-DSP bus plan
====================

Every bus between the west strip, the four lanes and the east region is
registered at each lane it passes, so a bus is a chain of short hops from one
station to the next. A station is the register group that captures the bus.
One lane layout serves all four positions, so every inter-lane wire runs
straight across the 39.76 um channel from an east pin of lane ``p`` to the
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
bottom edge and is fixed only when the lane database is rebuilt. The lane
copy used for the development run below is older and still has every row at
1.68 um pitch: response 352.38 to 459.90 um, request 461.58 to 590.94 um,
strobe and run 592.62 and 594.30 um, samples 595.98 to 856.38 um and energies
792.54 to 1116.78 um. Its pin pairs face each other as they do in the current
script, so the hops were straight there too.

Segment slack
-------------

``make flat-timing`` runs ``scripts/flat_timing.sh``, which times the top
with all four lane copies as one netlist in four sessions (slow and fast
corner, ``func`` and ``shift``). Each session sources
``scripts/bus_segments.tcl``, which finds every path through the lane ports
of a bus and groups it by the station where it starts and ends.
``make bus-segments`` prints the combined table, and each session leaves
``bus_segments.csv`` and a text table in its report.

The figures below come from the development run ``flat-placed``. It used the
placed top (``3_place``) with parasitics estimated from placement, an older
routed lane with its extracted SPEF, and ideal clocks at both levels, because
the top has no clock tree yet. They will be replaced by the run
``flat-final`` on the routed top. Setup is at the slow corner, hold at the
fast corner, ``func`` for the data buses and ``shift`` for scan.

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
     - 1.963
     - 0.733
   * - Samples
     - lane 0, 1, 2
     - lane 1, 2, 3
     - 119 each
     - 3.782
     - 0.976
   * - Energies
     - lane 0, 1, 2
     - lane 1, 2, 3
     - 144 each
     - 3.560
     - 0.989
   * - Energies
     - lane 3
     - ``u_framer``
     - 78
     - 2.826
     - 0.489
   * - Energies
     - lane 3 (``energy_strobe``)
     - ``u_readout``
     - 62
     - -0.029
     - 0.966
   * - Coefficient request
     - ``u_coef_ctrl``
     - lane 3
     - 78
     - 4.726
     - 0.709
   * - Coefficient request
     - lane 3, 2, 1
     - lane 2, 1, 0
     - 78 each
     - 3.771
     - 0.919
   * - Coefficient response
     - lane 0, 1, 2
     - lane 1, 2, 3
     - 65 each
     - 4.447
     - 1.033
   * - Coefficient response
     - lane 3
     - ``u_coef_ctrl``
     - 65
     - 5.352
     - 0.559
   * - Coefficient response
     - lane 3
     - ``u_regs``
     - 3
     - 4.462
     - 0.980
   * - Scan
     - ``u_capture``
     - lane 0
     - 7
     - 37.093
     - 0.824
   * - Scan
     - lane 0, 1
     - lane 1, 2
     - 7 each
     - 36.377
     - 0.972
   * - Scan
     - lane 2
     - lane 3
     - 3
     - 36.377
     - 0.972

The three inter-lane hops of a bus give the same figure to the picosecond,
because the lane copies are identical, the estimated channel wires are equal
and the clocks are ideal. With the top's tree and extracted channel wires we
expect them to differ.

Findings of the development run
-------------------------------

* The only setup miss is ``energy_strobe_out`` of lane 3, which the readout
  decodes in the same cycle through 35 cells after the lane's register
  (``u_readout.entry[6].invalid_flag``, -0.029 ns). The strobe leaves the lane
  through a hold buffer of 0.65 ns. The framer's registers take the same
  strobe with 2.8 ns to spare, so a readout that used the framer's registered
  copy would not meet this path at all. The change is to the RTL and has not
  been made.
* In ``shift``, four of the seven chains leave lane 2 for ``u_capture`` in
  the west strip and return to lane 3, and the chains end in the east region
  in ``u_coef_ctrl``, ``u_framer`` and ``u_latency_buffer``. The top's scan
  stitch orders top flops into the lane chains wherever they sit. Slack is
  not at risk at 40 ns (36.3 ns or more), but each detour is a wire back
  across two lanes and the west strip.
* Hold at the fast corner is met on every segment. The hold misses of the run
  (-0.443 ns slow, -0.172 ns fast) are inside the east region. The ten worst
  at the slow corner are at the latency buffer's data pins, and the placed
  top has had no hold repair yet.

Open points
-----------

* All figures are estimates until ``flat-final`` runs on the routed top with
  its extracted SPEF and clock tree, and on the lane built with the current
  pin script.
* The hop wires across the channels are not routed in the placed top, so the
  layer each one takes is not yet known. The table of layers above gives the
  pin layers only.
* ``u_latency_buffer.u_enable_sync.stage1`` is reported unconstrained in
  ``func``. Its D input comes from the ``rst_n`` pin, which has a maximum
  delay but no input delay in the top constraints.
