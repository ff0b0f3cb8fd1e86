release-4: release 1.2 candidate, make signoff from a clean checkout at commit b3eabac
=====================================================================================

``make -k signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``b3eabac`` with an empty build folder: both flows from synthesis to GDS
(lane at 6 threads, top at 8), ``signoff run`` on both levels (8 threads),
the final own checks and the hand-off views. The run started at 12:54 and
ended at 15:52. ``signoff run --release`` ran on each level beside the run
(4 threads, an output folder of its own). Against ``release-3`` the commit
changes the top's ECO (a buffer beside the driver of a net left over a
limit; antenna rounds with a diode beside each pin that the check on the
detailed routes names) and the balance on the global routes (held to the
hold margin); the lane's scripts are unchanged, and every figure of its
sign-off equals ``release-3``'s.

Both levels give SIGNOFF PASS, in the run and under the release bars. One
own check of ``make signoff`` fails: the stricter antenna deck on the
assembled top lists a gate shape at 266.0 (at most 220), so this run is not
release 1.2. ``make -k`` stopped the final checks' list there, and the
spare checks that follow it were run by hand on this build
(``make lane-check-spares top-check-spares check-spares-bad``).

.. image:: release_4_top_spares.png

The routed top of this run (``scripts/spare_picture.py``): spare groups in
red, decaps in dark blue, logic cells in grey, macros in green.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Figures
   * - ``vattern_lane``
     - SIGNOFF PASS (29 passed; frozen, rebuilt, levels, faults and record
       not applicable); ``--release``: SIGNOFF PASS (30 passed)
     - setup +0.680 ns, hold +0.264 ns, power 32.71 mW, IR 0.124%, clock
       slew 48.4 ps
   * - ``vattern_top``
     - SIGNOFF PASS (30 passed; frozen, rebuilt, faults and record not
       applicable); ``--release``: SIGNOFF PASS (31 passed)
     - setup +0.326 ns, hold +0.061 ns, power 146.01 mW of which the clock
       network 5.34 mW, IR 0.113%, clock slew 45.0 ps, port skew 0.337 ns
       for ``clk`` (``u_capture.strobe_pin``, limit 0.5) and 0.375 ns for
       ``pclk``

What the top's stages printed::

    5_1_grt  [INFO FLW-0931] Clock balance round 0: target 2.265 ns, sinks 2.019 to 2.574 ns, 5 buffers added.
    5_1_grt  [INFO RSZ-0032] Inserted 8 hold buffers.
    5_2_route [INFO FLW-0961] Decaps placed: 40838 cells, 504703 um2.
    eco      [INFO FLW-0949] ECO: 0 nets over their slew or capacitance limit buffered at the driver.
    eco      [INFO RSZ-0033] No hold violations found.
    eco      [INFO FLW-0962] Decaps: 40798 of 40838 put back after the ECO.
    eco      [INFO FLW-0945] ECO: 0 nets over the antenna ratio after detailed route 0.
    eco      [INFO FLW-0940] eco slow  setup   0.329 tns    0.000  hold   0.270 tns    0.000
    eco      [INFO FLW-0940] eco fast  setup   2.489 tns    0.000  hold   0.061 tns    0.000

Own checks
----------

Passed: scan shift on both placed levels (7 chains, 554 cycles; 8 chains,
1,755 cycles), the four-state reset simulation, latency on the RTL and on
the routed netlists (18 cycles on every channel), TopMetal2 spacing on both
GDS, utilization (lane 65.43%, top 60.85%), clock insertion, the clock
trunk's wires, flat timing, the bus layer report, the top's own GDS, the
stricter antenna deck on the lane (two gate shapes at 201.1), and the spare
checks (lane 624 of 624 spares kept, farthest of 25,082 logic cells
134.1 um; top 884 of 884, farthest of 9,625 logic cells 140.9 um). Each
bad-input run failed as it must.

Flat timing (``make flat-timing``)::

    session       setup_wns  setup_tns   hold_wns   hold_tns cross_setup cross_hold unconstr
    slow_func         0.346      0.000      0.270      0.000      0.719      1.091        0
    slow_shift        2.426      0.000      0.270      0.000     32.403      1.091        0
    fast_func         2.477      0.000      0.061      0.000      5.323      0.382        0
    fast_shift        5.978      0.000      0.061      0.000     37.007      0.382        0
    FLAT PASS

Clock insertion (``make top-clock-insertion``, slow corner): ``clk``
registers 2.039 to 2.481 ns (mean 2.144), port registers 2.111 to 2.481 ns,
lane clock pins 0.693 to 0.717 ns (spread 0.024).

Failed, the stricter antenna deck on the assembled top (862 s)::

    266.0  Ant.b_Metal5     vattern_top    (4074.11,416.175;4074.11,416.305;4075.095,416.305;4075.095,416.175)
    266.0  Ant.b_Metal5     vattern_top    (4072.51,416.175;4072.51,416.305;4073.07,416.305;4073.07,416.175)
    201.8  Ant.b_Metal5     vattern_top    (3658.77,654.195;3658.77,654.325;3659.33,654.325;3659.33,654.195)
    ...
    12 gate shapes listed, 12 over 200, 2 over 220 (coordinates are in the cell named)
    ANTENNA STRICT FAIL: 2 gate shapes over 220

The two shapes at 266.0 lie inside latency SRAM 2, 0.1 um from the height
of its pin ``A_ADDR[5]``; that pin's net (``net6110``) runs 201 um on
Metal5 and 155 um on TopMetal1, and its driver (``place6111``) joins it
only on TopMetal1, so the stricter deck counts no diffusion below Metal5.
The shapes at 201.8 lie beside bank 0's ``A_DIN[50]``. Both pins were added
to ``flow/top/antenna_pins.txt`` (commit ``535ed2e``), whose diodes the ECO
places beside the SRAM pin.

Targets of release 1.2
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, sign-off RC)
     - ``release-2``
     - ``release-4``
     - Target
   * - spare cells, lane
     - none
     - 48 groups (624 cells, 8,361 um2, 2.0% of the final cells), farthest
       logic cell 134.1 um
     - about 2%, every logic cell within 150 um
   * - spare cells, top
     - none
     - 68 groups (884 cells, 11,844 um2, 4.5% of the final cells), farthest
       logic cell 140.9 um
     - about 2%, every logic cell within 150 um
   * - decaps placed before detailed routing
     - none
     - lane 25,148 (299,505 um2), top 40,838 (504,703 um2), of which the
       lane's antenna stage and the top's ECO put back all but 3 and 40
     - every gap that fits one, area given
   * - setup / hold at sign-off, lane
     - +0.838 / +0.181 ns
     - +0.680 / +0.264 ns
     - at least +0.100 / +0.050
   * - setup / hold at sign-off, top
     - +0.200 / +0.078 ns
     - +0.326 / +0.061 ns
     - at least +0.100 / +0.050
   * - flat setup / hold
     - +0.144 / +0.078 ns
     - +0.346 / +0.061 ns
     - at least +0.100 / +0.050
   * - ``clk`` at the lane clock pins
     - 0.672 to 0.701 ns
     - 0.693 to 0.717 ns (spread 0.024)
     - at most 1.2 ns, spread at most 0.1
   * - top ``clk`` registers, mean (sign-off)
     - 2.114 ns
     - 2.144 ns
     - at most 3.0
   * - hold delay cells at the top (``hold*``)
     - 357
     - 281
     - at most 400
   * - power on the workload (sign-off)
     - lane 32.67 mW, top 146.55 mW
     - lane 32.71 mW (+0.12%), top 146.01 mW (-0.37%)
     - at most 1% above
   * - die area, outline, pins
     - as locked
     - unchanged (sign-off ``goals``, lock)
     - unchanged
   * - both levels
     - SIGNOFF PASS
     - SIGNOFF PASS, ``--release`` PASS; the stricter antenna deck fails on
       the top
     - SIGNOFF PASS, ``--release`` PASS
