Runs
====

One row for each flow run that decided something. Slack is in ns at
slow_1p08V_125C in mode ``func``, with scan flops, clock gates, 5% derates and
250 ps of setup uncertainty, on placement-estimated parasitics and ideal
clocks unless the row says otherwise. Hold is not judged before the clock
tree, so it is left out of placement rows. Area is the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
   * - ``lane-synth-taps``
     - lane
     - synthesis, TAPS 5 to 9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``lane-place-1``
     - lane
     - detailed placement, TAPS 7
     - +0.16
     - 0
     - not judged
     - 0 (trial global route)
     - not run
     - 1.183 (830 x 1425.06 um)
   * - ``lane-place-2``
     - lane
     - detailed placement, TAPS 5
     - +0.34
     - 0
     - not judged
     - not run
     - not run
     - 1.082 (830 x 1304.10 um)
   * - ``top-place-1``
     - top
     - detailed placement, lanes as macros (views of ``lane-place-2``)
     - +0.095
     - 0
     - not judged
     - not run
     - not run
     - 5.861 (4190.88 x 1398.60 um)
   * - ``lane-route-1``
     - lane
     - GDS (``6_final``), extracted timing of the project's own report
     - +1.808
     - 0
     - -0.255 slow, -0.101 fast
     - 0
     - 0 (router)
     - 1.082
   * - ``top-cts-1``
     - top
     - clock tree; global route failed
     - -0.399 (CTS)
     - -3.63
     - +0.054 slow, -0.081 fast (CTS)
     - 42,236
     - not run
     - 5.861
   * - ``lane-signoff-1``
     - lane
     - full ``signoff run`` on ``lane-route-1``
     - +0.724
     - 0
     - -0.037 slow, -0.016 fast
     - 0
     - 0 (KLayout deck)
     - 1.082
   * - ``top-place-2``
     - top
     - detailed placement, east region facing east
     - +0.194
     - 0
     - not judged
     - 4,772 (trial global route)
     - not run
     - 5.861
   * - ``lane-route-2``
     - lane
     - GDS and full ``signoff run`` (lane-signoff-2)
     - +0.745
     - 0
     - +0.287
     - 0
     - 0
     - 1.082
   * - ``lane-route-3``
     - lane
     - GDS and full ``signoff run``: SIGNOFF PASS
     - +0.644
     - 0
     - +0.231
     - 0
     - 0
     - 1.082
   * - ``top-route-1``
     - top
     - GDS (assembled) and full ``signoff run``: FAIL
     - -12.698
     - see record
     - -2.047 slow, -1.702 fast
     - 0 (60 iterations; detours)
     - 312 (NW.b1)
     - 5.829 (4179.36 x 1394.82 um)
   * - ``flat-1``
     - both
     - flat timing of ``top-route-1`` with ``lane-route-3``
     - -10.751
     - -1111.5
     - -1.945 fast
     - n/a
     - n/a
     - n/a
   * - ``lane-route-4``
     - lane
     - GDS and full ``signoff run`` on the frozen RTL: SIGNOFF PASS
     - +0.838
     - 0
     - +0.181
     - 0
     - 0
     - 1.086 (830 x 1307.88 um)
   * - ``top-route-2``
     - top
     - detailed route (not finished): 9 violations after 64 iterations
     - -2.75 (global route)
     - -202.9 (global route)
     - -0.256 fast (tree)
     - 0
     - not run
     - 5.835 (4183.20 x 1394.82 um)
   * - ``top-route-3``
     - top
     - detailed route, 0 violations (1 antenna net); routed ECO stopped (GRT-0116)
     - -0.840 (routed, extracted)
     - -17.9 (routed, extracted)
     - -0.418 slow, -0.213 fast (routed)
     - 0
     - 0 (router)
     - 5.835 (4183.20 x 1394.82 um)
   * - ``top-route-4``
     - top
     - GDS after seven ECO rounds; sign-off FAIL (setup, slew and load, antennas)
     - -2.371 (sign-off)
     - see record
     - +0.006, met at every corner (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 5.835 (4183.20 x 1394.82 um)
   * - ``flat-2``
     - both, flat
     - extracted timing of ``top-route-4`` with ``lane-route-4``
     - -1.653 (flat)
     - -37.9 (flat)
     - +0.013 fast (flat)
     - n/a
     - n/a
     - n/a
   * - ``rc-corners-1``
     - top
     - timing of ``top-route-4`` on sign-off's RC (flow report and flat)
     - -2.371 (was -1.653)
     - -89.1
     - +0.006 fast (was +0.013)
     - n/a
     - n/a
     - n/a
   * - ``lane-clean-1``
     - lane
     - ``lane-final`` from an empty folder; equal to ``lane-route-4``
     - +0.838 (sign-off, ``lane-route-4``)
     - 0
     - +0.181
     - 0
     - 0
     - 1.086
   * - ``top-route-5``
     - top
     - GDS after one ECO round (restructured readout, tree balanced on the global routes)
     - +0.156 (routed, extracted, sign-off RC); -0.117 at global route
     - 0
     - +0.048 fast (routed, extracted)
     - 0
     - 0 (router)
     - 5.835 (4183.20 x 1394.82 um)
   * - ``flat-4``
     - both, flat
     - extracted timing of ``top-route-5`` with ``lane-route-4`` on sign-off RC
     - -0.288 (flat, ``ro_ready`` into the readout)
     - -0.508 (flat)
     - +0.063 fast (flat)
     - n/a
     - n/a
     - n/a
   * - ``top-route-6``
     - top
     - GDS; sign-off FAIL on the outline goal only (5,851,967 um2)
     - +0.201 (routed, extracted, project's report)
     - 0
     - +0.059 fast
     - 0
     - 0 (sign-off ``drc``)
     - 5.852 (4184.16 x 1398.60 um)
   * - ``flat-5``
     - both, flat
     - extracted timing of ``top-route-6`` with ``lane-route-4``
     - +0.201 (flat)
     - 0
     - +0.059 fast (flat)
     - n/a
     - n/a
     - n/a
   * - ``top-route-7``
     - top
     - GDS; SIGNOFF PASS
     - +0.121 (sign-off)
     - 0
     - +0.048 fast (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 5.850 (4182.72 x 1398.60 um)
   * - ``flat-6``
     - both, flat
     - extracted timing of ``top-route-7`` with ``lane-route-4``; FLAT PASS
     - +0.157 (flat)
     - 0
     - +0.048 fast (flat)
     - n/a
     - n/a
     - n/a
   * - ``clean-1``
     - both
     - ``make signoff`` from a clean checkout of ``8720d55``; SIGNOFF PASS on both levels, figures equal to ``lane-route-4`` and ``top-route-7``
     - lane +0.838, top +0.121 (sign-off)
     - 0
     - lane +0.181, top +0.048 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 1.086 / 5.850
   * - ``latency-gate-1``
     - both, gate level
     - workload run on the routed netlists of ``top-route-7`` and ``lane-route-4``: 18 cycles on every channel
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``antenna-eco-1``
     - both
     - diodes beside six SRAM pins on copies of ``lane-route-4`` and ``top-route-7``; stricter antenna deck: none over 220
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router)
     - n/a
   * - ``release-1``
     - both
     - release 1.0: ``make signoff`` from a clean checkout of ``ab8fd33``, then ``signoff run --release``; SIGNOFF PASS on both levels
     - lane +0.838, top +0.154 (sign-off)
     - 0
     - lane +0.181, top +0.024 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 1.086 / 5.850
   * - ``top-trunk-1``
     - top
     - clock tree and global route with the clock trunk (global-route estimates)
     - +0.212 (global route)
     - 0
     - +0.106 fast (global route)
     - 0
     - not run
     - 5.850
   * - ``top-route-8``
     - top
     - GDS with the clock trunk; every sign-off check passes but ``record`` (cell area and wire fell); flat timing passes
     - +0.200 (sign-off), +0.144 (flat)
     - 0
     - +0.078 fast (sign-off and flat)
     - 0
     - 0 (sign-off ``drc``)
     - 5.850
   * - ``top-eco-skew-1``
     - top
     - trial ECO with useful skew at readout clock gates and a second hold pass, on ``top-route-8``; ``electrical`` fails (two nets over 0.30 pF), 497 delay cells; not taken
     - +0.340 (sign-off), +0.246 (flat)
     - 0
     - +0.049 fast (sign-off and flat)
     - 0
     - 0 (sign-off ``drc``)
     - 5.850
   * - ``release-2``
     - both
     - release 1.1: ``make signoff`` from a clean checkout of ``8f67298``, then ``signoff run --release``; SIGNOFF PASS on both levels; flat setup under release 1.0's
     - lane +0.838, top +0.200 (sign-off), +0.144 (flat)
     - 0
     - lane +0.181, top +0.078 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 1.086 / 5.850
   * - ``spares-1``
     - lane
     - GDS with spare groups and decaps; sign-off fails ``electrical`` (two SRAM inputs over their slew limit, one output over its load) and ``record``
     - +0.607 (sign-off)
     - 0
     - +0.265 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 1.086
   * - ``spares-1``
     - top
     - GDS with spare groups and decaps, on the lane views of ``release-2``; sign-off fails ``record`` only (cell area +4.6%)
     - +0.312 (sign-off)
     - 0
     - +0.065 fast (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 5.850
   * - ``release-3``
     - both
     - release 1.2 candidate: ``make signoff`` from a clean checkout of ``2b510dc``; lane SIGNOFF PASS (and ``--release``), top SIGNOFF FAIL on ``electrical`` (one net at 2.85 ns of slew) and ``antenna`` (one net at 237); 474 hold delay cells at the top
     - lane +0.680, top +0.326 (sign-off)
     - 0
     - lane +0.264, top +0.063 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 1.086 / 5.850
   * - ``eco-limits-1``
     - top
     - the ECO of ``b3eabac`` on ``release-3``'s routed top, to GDS; sign-off ``electrical`` and ``antenna`` pass (DRC, LVS and power not run)
     - +0.327 (sign-off)
     - 0
     - +0.063 fast (sign-off)
     - 0
     - not run
     - 5.850
   * - ``hold-balance-1``
     - top
     - ``release-3``'s top from its tree with ``b3eabac``'s balance and ECO, to GDS; 281 hold delay cells (474 before); sign-off timing, clocks, electrical and antenna pass (DRC, LVS and power not run)
     - +0.326 (sign-off)
     - 0
     - +0.061 fast (sign-off)
     - 0
     - not run
     - 5.850
   * - ``release-4``
     - both
     - release 1.2 candidate: ``make signoff`` from a clean checkout of ``b3eabac``; SIGNOFF PASS on both levels, also ``--release``; 281 hold delay cells at the top; the stricter antenna deck fails on the top (266.0 inside latency SRAM 2)
     - lane +0.680, top +0.326 (sign-off), +0.346 (flat)
     - 0
     - lane +0.264, top +0.061 (sign-off and flat)
     - 0
     - 0 (sign-off ``drc``)
     - 1.086 / 5.850
   * - ``antenna-eco-2``
     - top
     - ``release-4``'s top with the ECO of ``535ed2e`` (two more SRAM pin diodes), to GDS; SIGNOFF PASS, stricter antenna deck none over 220, flat timing passes (a copy, not a clean run)
     - +0.325 (sign-off), +0.346 (flat)
     - 0
     - +0.061 (sign-off and flat)
     - 0
     - 0 (sign-off ``drc``)
     - 5.850
   * - ``release-5``
     - both
     - ``make signoff`` from a clean checkout of ``1e76ceb`` (the mends of review R1 to R4); lane SIGNOFF PASS, also ``--release``; top SIGNOFF FAIL on the slew at two latency SRAM data pins (1.10 ns, at most 0.60) after the ECO's fanout repair; every own check passes, the stricter antenna deck lists no gate over 200
     - lane +0.621, top +0.356 (sign-off), +0.383 (flat)
     - 0
     - lane +0.232, top +0.069 (sign-off), +0.068 (flat)
     - 0
     - 0 (sign-off ``drc``)
     - 1.086 / 5.850
   * - ``eco-fanout-1``
     - top
     - ``release-5``'s build with the ECO of ``a23ad23`` (the repair's added buffers are buf_8), ECO to GDS; ``--release`` SIGNOFF PASS (the plain run failed only ``record``, against ``release-4``'s figures); every own check of ``make signoff`` passes, the stricter antenna deck lists no gate over 200 (a copy, not a clean run)
     - +0.351 (sign-off), +0.377 (flat)
     - 0
     - +0.069 (sign-off), +0.068 (flat)
     - 0
     - 0 (sign-off ``drc``)
     - 5.850
   * - ``release-6``
     - both
     - ``make signoff`` from a clean checkout of ``0575947`` (release 1.2: the mends of review R1 to R4 and the ECO's buf_8 buffers); SIGNOFF PASS on both levels, also ``--release``; every own check passes, the stricter antenna deck lists no gate over 200
     - lane +0.621, top +0.351 (sign-off), +0.377 (flat)
     - 0
     - lane +0.232, top +0.069 (sign-off), +0.068 (flat)
     - 0
     - 0 (sign-off ``drc``)
     - 1.086 / 5.850
