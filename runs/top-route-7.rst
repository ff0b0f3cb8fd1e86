top-route-7: the top signed off
===============================

The top rebuilt from synthesis (``make TOP_WORK=build/top7 top-final``, 8
threads) with the changes of ``top-route-6`` and three more:

- the die solved within the specification's outline goal: 4182.72 x
  1398.60 um (5,849,952 um2, 2.99:1), 54.03% starting utilization;
- the scan stitch removes the whole buffer chain behind a scan output's tie
  cell (no undriven buffer was left: the ECO's cleanup removed 0);
- the SDC is read again after each clock balance, at global route and in the
  ECO, so that the port budgets count from the balanced tree's mean arrival.

Flow
----

Timing-driven placement, the scan-enable tree (2,283 loads, 322 buffers on
two levels), the register tree's root chain removed (22 buffers), the tree
balanced after its build (128 buffers, slow-corner target 3.638 ns) and on
the global routes (31 buffers, target 4.202 ns), 0 overflow, detailed route
to 0 violations with the flow's antenna rounds.

The ECO (``flow/top/eco.tcl``, margins 0.3 ns setup and 0.05 ns hold):

.. code-block:: text

   [INFO FLW-0931] Clock balance round 0: target 3.731 ns, sinks 3.186 to 4.036 ns, 21 buffers added.
   [INFO FLW-0940] sized slow  setup   0.061 tns    0.000  hold   0.037 tns    0.000
   [INFO FLW-0940] skewed slow  setup   0.173 tns    0.000  hold   0.037 tns    0.000
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO FLW-0941] ECO repair: 169 cells added, moved or resized; wires of 255 nets destroyed.
   [INFO FLW-0945] ECO: 9 nets over the antenna ratio after the detailed route.
   [INFO FLW-0941] ECO antennas: 17 cells added, moved or resized; wires of 0 nets destroyed.
   [INFO FLW-0940] eco slow  setup   0.137 tns    0.000  hold   0.224 tns    0.000
   [INFO FLW-0940] eco fast  setup   2.312 tns    0.000  hold   0.048 tns    0.000

The antenna round repaired the 9 nets with diodes and routed them on global
routes of their own: 0 violations and 0 antenna nets at the end. (The
diodes' nets had no detailed wires left to destroy; the repair had already
taken them off.)

Sign-off
--------

``signoff run signoff/vattern_top.toml --record`` (17 minutes at 8 threads),
after the lane's own run of this session (SIGNOFF PASS, with the outline goal
of 1,085,540 um2 against 1,090,000):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS vattern_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Project's report (``func``, same layout)
   * - setup, slow
     - +0.121 ns (``ro_ready`` to ``u_readout.read_same``)
     - +0.206 ns
   * - hold, slow / fast
     - +0.224 / +0.048 ns
     - +0.224 / +0.048 ns
   * - port skew, clk, slow
     - 0.339 ns (limit 0.5), mean 3.505 ns
     - 
   * - clock slew, typical
     - 49.6 ps (limit 150)
     - 
   * - IR drop VDD / VSS
     - 0.167% / 0.135%
     - 
   * - power
     - 148.3 mW
     - 
   * - die
     - 5,849,952 um2 (goal 5,850,000)
     - 

The project's setup reads 0.085 ns better than sign-off's, within the 2% of
the period (0.166 ns) that sign-off's ``record`` allows; hold agrees exactly.

Flat timing and own checks
--------------------------

Flat timing with ``lane-route-4`` on sign-off RC (``flat-6``): setup +0.157
ns, hold +0.048 ns, lane-boundary paths +0.602 ns setup and +0.279 ns hold,
no unconstrained endpoint, FLAT PASS; the bus segments are in the bus plan.

.. code-block:: text

   session       setup_wns  setup_tns   hold_wns   hold_tns cross_setup cross_hold unconstr
   slow_func         0.157      0.000      0.224      0.000      0.602      1.134        0
   slow_shift        2.123      0.000      0.224      0.000     32.286      1.134        0
   fast_func         2.397      0.000      0.048      0.000      5.281      0.279        0
   fast_shift        5.850      0.000      0.048      0.000     36.965      0.279        0

Clock arrival at the slow corner (``scripts/clock_insertion.tcl`` on this
run, and the flat sessions of ``flat-6`` with their 5% derate):

.. list-table::
   :header-rows: 1

   * - Registers
     - Top alone, slow (min / mean / max)
     - Flat, slow, derated (min / mean / max)
     - Flat, fast, derated (min / mean / max)
   * - top, ``clk``
     - 3.287 / 3.505 / 3.844
     - 3.452 / 3.680 / 4.037
     - 1.508 / 1.659 / 1.827
   * - lanes 0 to 3
     - pins at 1.913 to 2.182
     - 3.367 / 3.50 to 3.83 / 3.898
     - 1.497 / 1.56 to 1.66 / 1.695

The top's own insertion is 3.3 to 3.8 ns at the slow corner (it was 3.2 to
4.0 in ``top-route-4``); a trunk on the upper metals was not tried.

Own checks on this run: TopMetal2 spacing 0 violations (no wide parallel run
within 30 um), utilization 60.90% at ``6_final``, the top's own GDS written
(4 empty lane references), the scan shift simulation through all 8 chains of
the placed top with 0 mismatches.

Delay cells: 843 in the final database (``top-route-4``: 619); 282 of them
feed scan inputs, 192 functional ``D`` pins, the rest the inputs of other
delay cells and gates on the same hold paths.

The stricter antenna deck of ``signoff help closing`` on this run's
assembled GDS (once, 11 minutes, one thread) lists six gates over a ratio of
200 without a diode that joins below the metal in question: 242.9 in lane 0
(Metal2, 397.3, 250.9 um), 241.0 in the east region (3623.1, 393.2 um), and
218.4, 209.6, 206.7 and 200.6. The first two exceed the 220 that the help lets
stand. The lane pin diodes join these nets only through a higher metal. They
are not repaired, and the item stands in ``signoff/pending``.
