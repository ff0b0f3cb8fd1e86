spares-1: spare groups and decap cells at both levels
=====================================================

The first run of the spare and decap plan (the specification's Spare and
decap cells) on both levels, in the dev build: the lane from synthesis to
GDS at 6 threads, and the top from global placement to GDS at 8 threads. The
top's back end was run beside the lane on the routed lane views of
``release-2``, since the new lane was not routed yet, so its timing against
the lanes is an estimate. Sign-off then ran on both (lane at 4 threads).

.. image:: spares_1_top.png

.. image:: spares_1_lane.png

The routed top and lane (``make spare-pictures``): spare groups in red,
decaps in dark blue, logic cells in grey, macros in green.

What the stages printed
-----------------------

::

    lane 3_3_place_gp  [INFO FLW-0960] Spares: 48 groups (48 on the 135.3 um grid, 0 to close reach), 8361 um2, 2.59% of 322776 um2 of placed cells, farthest row point 135.1 um.
    top  3_3_place_gp  [INFO FLW-0960] Spares: 67 groups (0 on the 432.9 um grid, 67 to close reach), 11670 um2, 5.65% of 206466 um2 of placed cells, farthest row point 140.0 um.
    lane 5_2_route     [INFO FLW-0961] Decaps placed: 25307 cells, 301230 um2.
    top  5_2_route     [INFO FLW-0961] Decaps placed: 40539 cells, 501754 um2.
    lane 5_2_route     [INFO GRT-0015] Inserted 12 diodes.   (Total Placement Failures: 0)
    top  5_2_route     [INFO GRT-0015] Inserted 38 diodes.   (Total Placement Failures: 0)
    lane antenna_eco   [INFO FLW-0962] Decaps: 25304 of 25307 put back after the ECO.
    top  eco           [INFO FLW-0962] Decaps: 40530 of 40539 put back after the ECO.
    top  eco           [INFO FLW-0940] eco slow  setup   0.312 tns    0.000  hold   0.253 tns    0.000
    top  eco           [INFO FLW-0940] eco fast  setup   2.437 tns    0.000  hold   0.065 tns    0.000

The router's antenna diodes found room between the fixed decaps at both
levels. Detailed routing converged at both levels, but took 41 min at each,
with the two runs sharing the machine (``release-2``: 17 and 21 min alone).

Failures on the way
-------------------

* The first lane route stopped in the hook before detailed routing::

      [ERROR DPL-0002] Could not fill gap of 66 sites (31.68x3.78 um) at (2.88, 128.52) um between core_left and hold7973

  ``filler_placement`` must close every gap, and 66 sites cannot be made of
  the decaps' 7 and 4 sites by its largest-first choice. The hook now adds
  ``fill_2`` and ``fill_1`` to the masters and takes those out again, which
  leaves gaps of one to three sites to the router's diodes and the fill
  after routing.
* The first ECO at the top stopped at its closing fill::

      [INFO DPL-0001] Placed 43743 filler instances.
      [WARNING DPL-0005] Overlap check failed (38639).

  ``filler_placement`` reuses the legalizer's cells from its last run, which
  came before the decaps were put back, so it filled over them.
  ``flow/common/fill.tcl`` now legalizes the legal layout once more before
  the fill and stops if any cell moves. The lane's antenna stage, which has
  the same order, uses it too, and its second run placed 12,927 fill cells
  with no overlap.
* The top's floorplan check failed on the first placement with spares in
  the lane channels (``spare_52_flop lies over a channel``, 132 failures).
  The channels carry only the straight hops and tie cells, so the planner now
  takes them and the gap west of the SRAMs as obstacles, and no longer
  counts tie cells as logic.
* ``check_lane_flow`` listed the 48 spare flops as unclocked register pins,
  and the scan shift simulation as flops on no chain. Both scripts now accept
  exactly the spare flops whose clock and scan enable sit on a spare tie net,
  and still fail on any other.

Sign-off
--------

``signoff run`` on both levels of the dev builds. The top passed every
check but ``record``, whose cell area rose 4.6% with the spares (SIGNOFF
FAIL on that item alone). The lane failed ``electrical`` and ``record``::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_taps_b.u_macro/A_DIN[40] 0.6288 ns (at most 0.5952), u_coef.u_macro/A_DIN[31] 0.6125 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_taps_b.u_macro/A_DOUT[1] 75.49 fF (at most 64)
    fail setup_slack_ns: 0.60661, recorded as 0.83823 (within 0.166)

The registers at both inputs stand where they did in ``release-2``, but the
scan stitch links each to the next register of its chain across an SRAM
(``write_register[1].value[40]`` in the logic band to
``write_register[2].value[40]`` in the coefficient band), and that wire hangs
on the SRAM pin's net. In ``release-2`` the same nets passed by a small
margin. ``A_DOUT[1]`` had a buffer 30 um above taps B in ``release-2``, where
``spare_06`` now stands, and drove its register 180 um away directly. The
flow now buffers every SRAM pin whose net reaches more than 100 um after the
stitch (104 pins in the lane), and the lane's groups keep 40 um from the taps
SRAMs' pin edges (review P7). ``drc`` and ``lvs`` passed on both levels, with
the decaps placed before detailed routing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Spare groups (cells)
     - 48 (624 cells), 8,361 um2
     - 67 (871 cells), 11,670 um2
   * - Spares kept on the final layout (``check_spares``)
     - 624 of 624
     - 871 of 871
   * - Farthest logic cell from a group
     - 134.1 um (``input2497``)
     - 140.5 um (``u_readout.entry[7].bunch_value[11]``)
   * - Decaps placed before detailed routing
     - 25,307 cells, 301,230 um2
     - 40,539 cells, 501,754 um2
   * - Hold delay cells
     - 3,288
     - 344
   * - Utilization after placement (own script)
     - 57.20%
     - 56.97%
   * - Setup / hold at sign-off
     - +0.607 / +0.265 ns
     - +0.312 / +0.065 ns
   * - Power on the workload (sign-off)
     - 32.49 mW
     - 146.49 mW
