clean-1: make signoff from a clean checkout at commit 8720d55
=============================================================

``make -k signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``8720d55`` with an empty build folder: both flows from synthesis to GDS
(lane at 6 threads, top at 8), ``signoff run`` on both levels (8 threads),
the final own checks and the hand-off views. It took 1 h 34 min and ended
with exit status 0.

Sign-off
--------

* ``vattern_lane``: SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels,
  faults and record not applicable). Setup +0.838 ns, hold +0.181 ns, 19,580
  synthesized cells, die 1,085,540 um2, power 32.67 mW.
* ``vattern_top``: SIGNOFF PASS (30 checks passed; frozen, rebuilt, faults
  and record not applicable). Setup +0.121 ns, hold +0.048 ns, 7,213
  synthesized cells, die 5,849,952 um2, power 148.33 mW.

``--record`` wrote the figures of both runs to ``runs/signoff.csv``; the
file came out unchanged, since every figure equals that of the runs
``lane-route-4`` and ``top-route-7``. The lane's GDS has the size of
``lane-route-4``'s and the top's that of ``top-route-7``'s (45,979,084
bytes); their checksums differ, as each stream carries its date.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, lane (placed)
     - pass: 7 chains, 554 cycles, 0 mismatches
   * - Scan shift, top with the lane netlist (placed)
     - pass: 8 chains, 1,755 cycles, 0 mismatches
   * - Four-state reset simulation
     - pass: control outputs known for 200 cycles after reset
   * - Channel latency, RTL
     - pass: every channel 18 cycles
   * - TopMetal2 spacing
     - lane: no TopMetal2; top: 0 wide lines, 0 violations, closest long
       lines 5.000 um apart
   * - Utilization (final)
     - lane 64.54%, top 60.90%
   * - Clock insertion, slow corner
     - lane registers 1.521 to 1.707 ns; top ``clk`` registers 3.287 to
       3.844 ns (mean 3.505), ``pclk`` 0.486 to 0.927 ns; lane clock pins
       1.913 to 2.182 ns
   * - Flat timing (``flat-final`` of this build)
     - FLAT PASS: setup +0.157 ns (slow, ``func``), hold +0.048 ns (fast),
       lane boundaries +0.602 / +0.279 ns, 0 unconstrained endpoints
   * - Top without the lane's layout
     - 4 empty lane references, 17 lane cells removed
   * - Hand-off (``make handoff``)
     - every view of both levels built, manifest from commit ``8720d55``

The stricter antenna deck and the channel latency on the routed netlists
were not part of this commit's ``make signoff``; they were run apart (runs
``antenna-eco-1`` and ``latency-gate-1``).
