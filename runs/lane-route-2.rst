lane-route-2: hold repaired with a margin, and the second full sign-off
=======================================================================

``lane-route-1`` missed hold at SRAM data pins because hold was repaired on
placement estimates that put the register clock 0.57 ns later than
extraction. The back end now repairs hold after the tree with
``HOLD_SLACK_MARGIN = 0.35``; nothing else changed. The lane was rebuilt from
synthesis to GDS (``make lane-final``). The first detailed route needed 32
stubborn-tile iterations and 58 minutes to reach 0 violations. Antenna repair
then found 10 violations, and the second route ended at 0.

``signoff run`` on this layout (all checks, 8 cores), called lane-signoff-2:

.. code-block:: text

   PASS  slack, clocks, corners, parasitics, drc, lvs, routing, antenna, grid, ir
   PASS  gatesim 20 of 20, equiv 6 of 6, rtl 6 of 6, bench, coverage, mutants
   OPEN  electrical   11 of 19 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL vattern_lane: 26 passed; failed: slack; open: electrical, record

The one failing item of ``slack`` was the pending row written for the hold
miss of ``lane-route-1``, under which nothing failed any more. The row is
removed, so the same layout would now read OPEN.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane-signoff-1 (lane-route-1)
     - lane-signoff-2 (lane-route-2)
   * - Setup slack
     - +0.724 ns
     - +0.745 ns
   * - Hold slack
     - -0.037 ns
     - +0.287 ns
   * - Cell area
     - 362,050 um2
     - 409,287 um2
   * - Static IR drop
     - 0.116%
     - 0.119%
   * - Power on the workload
     - 31.1 mW
     - 32.3 mW
   * - DRC violations
     - 0
     - 0

The floorplan and routing look as in ``lane-route-1`` (``lane_route_1.png``).
This run's own picture was not saved before its build folder was reused, and
the routed database has to be rebuilt with ``make lane-final``.

Open
----

``electrical``: four SRAM data pins over the 0.595 ns slew limit (worst
``u_coef`` ``A_DIN[23]``, 0.788 ns) and 13 ``A_DOUT`` pins over their 64 fF
load (worst ``u_coef`` ``A_DOUT[25]``, 81 fF). These nets cross taps B between
the 50 um coefficient band and the main band. Registers at the pins on both
sides of the crossing, or a fence that keeps the band to the coefficient
SRAM's own interface, are the next changes. ``record`` waits for a passing
run. Hand-off views (LEF, Liberty per corner, netlist, SPEF) were not written
from this layout.
