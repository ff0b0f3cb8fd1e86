release-6: make signoff from a clean checkout at commit 0575947 (release 1.2)
=============================================================================

``make -k signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``0575947`` with an empty build folder, run without ``-j``: both flows from
synthesis to GDS (lane at 6 threads, top at 8), ``signoff run`` on both
levels (8 threads), the final own checks and the hand-off views. The run
started at 04:15 and ended at 07:21 (3 h 06 min). ``signoff run --release``
ran on each level beside the run, once that level's sign-off had passed (4
threads, an output folder of its own): lane 05:15 to 05:35, top 06:31 to
06:46.

Against ``release-5`` (commit ``1e76ceb``) the commit changes the top's ECO
alone: every buffer that the ECO's ``repair_design`` adds is
``sg13g2_buf_8`` (commit ``a23ad23``, ``runs/release-5.rst``, Cause). The
other changes after ``1e76ceb`` are in documents and run records, in the
floorplan checks (the starting figure counted on a database of scan flops
only, and the lane's bad case) and in a message of the SRAM pin check; no
flow stage reads them.

Result
------

Both levels give SIGNOFF PASS, in the run and under the release bars. Every
own check passed. This run is release 1.2.

.. image:: release_6_top.png

The routed top of this run (``make spare-pictures``): spare groups in red,
decaps in dark blue, logic cells in grey, macros in green.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``--release``
     - Figures
   * - ``vattern_lane``
     - SIGNOFF PASS (29 passed; frozen, rebuilt, levels, faults and record
       not applicable)
     - SIGNOFF PASS (30 passed)
     - setup +0.621 ns, hold +0.232 ns, power 32.34 mW, IR 0.130%, clock
       slew 64.8 ps, port skew 0.147 ns
   * - ``vattern_top``
     - SIGNOFF PASS (30 passed; frozen, rebuilt, faults and record not
       applicable)
     - SIGNOFF PASS (31 passed)
     - setup +0.351 ns, hold +0.069 ns, power 145.12 mW of which the clock
       network 5.99 mW, IR 0.069%, clock slew 44.3 ps, port skew 0.251 ns
       (``clk``) and 0.402 ns (``pclk``)

The lane's sign-off figures equal those of ``release-5`` in every digit; the
top's equal those of ``eco-fanout-1`` (a copy of ``release-5``'s build with
this ECO) except the simulation time. ``runs/signoff.csv`` holds this run's
figures; against ``release-5`` the top's setup slack reads 0.351 for 0.356
ns, its power 145.117 for 145.114 mW and its cell area 266,938 for 266,889
um2, from the ECO's larger buffers.

Own checks
----------

Every own check of ``make signoff`` passed, and each bad-input run in it
failed as it must (latency on a top netlist with three lane instances, clock
insertion without SPEF and without a clock, the trunk's wires before routing,
the bus layer report on the placed top, the antenna report with a gate shape
at 230.5, a moved spare and a reach of 50 um):

* scan shift on both placed levels: 7 chains, 554 cycles, 0 mismatches; 8
  chains, 1,755 cycles, 0 mismatches;
* four-state reset simulation: control outputs known for 200 cycles after
  reset;
* latency: every channel 18 cycles on the RTL and on the routed netlists;
* TopMetal2 spacing: none in the lane, 0 violations on the top (closest long
  lines 5.000 um apart);
* the clock trunk's wires: 7 nets on their rule;
* the stricter antenna deck: no gate shape over 200 on either level;
* spares: lane 624 of 624 kept, 25,684 logic cells, farthest 133.6 um; top
  897 of 897 kept, 9,664 logic cells, farthest 140.5 um;
* the top's own GDS and the hand-off views (``make handoff``).

Flat timing (``make flat-timing``)::

    session       setup_wns  setup_tns   hold_wns   hold_tns cross_setup cross_hold unconstr
    slow_func         0.377      0.000      0.250      0.000      0.756      1.027        0
    slow_shift        2.103      0.000      0.250      0.000     32.440      1.027        0
    fast_func         2.444      0.000      0.068      0.000      5.341      0.412        0
    fast_shift        5.911      0.000      0.068      0.000     37.025      0.412        0
    FLAT PASS

Clock insertion (``make lane-clock-insertion top-clock-insertion``, slow
corner): lane registers 1.591 to 1.846 ns (mean 1.737, skew 0.256); top
``clk`` registers 2.042 to 2.418 ns (mean 2.167), port registers 2.067 to
2.418 ns; lane clock pins 0.684, 0.696, 0.714 and 0.705 ns (spread 0.030);
``pclk`` registers 0.446 to 0.910 ns.

Layout figures, counted on the final databases after the run: 331 hold
delay cells at the top (``hold*``); decaps placed before detailed routing
lane 24,743 (294,013 um2) and top 40,634 (502,634 um2), of which the lane's
antenna stage put back 24,741 and the top's ECO 40,577; spares lane 48
groups, top 69 groups. Utilization (``make lane-utilization
top-utilization``): starting, after scan replacement, lane 55.28% (target
52%, missed) and top 54.46%; final lane 65.91%, top 61.04%.

Not run: the scan shift simulation on the routed databases (it runs on the
placed ones, as in every release).
