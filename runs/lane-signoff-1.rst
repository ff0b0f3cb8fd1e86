lane-signoff-1: first full sign-off of the lane
===============================================

``signoff run signoff/vattern_lane.toml`` (all checks, 4 cores, 14 min 53 s)
on the routed lane of ``lane-route-1``. Verdict SIGNOFF FAIL: 23 checks passed,
six failed.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      0 of 20 items passed
   FAIL  equiv        4 of 6 items passed
   FAIL  rtl          3 of 6 items passed
   FAIL  slack        39 of 42 items passed
   FAIL  electrical   10 of 19 items passed
   ERROR record       0 of 1 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (worst mode and corner)
     - +0.724 ns
   * - Hold slack
     - -0.037 ns (slow), -0.017 ns (typical), -0.016 ns (fast)
   * - Static IR drop
     - 0.116% (1.40 mV), limit 1.5%
   * - Power on the workload
     - 31.1 mW (clock 11.9 mW, SRAMs 3.9 mW)
   * - DRC violations
     - 0
   * - Wire length
     - 1.117 m (TopMetal1 17 mm)

Causes and fixes
----------------

* ``gatesim``: every run failed on an RTL assertion of the readout, evaluated
  on the random start state before any reset had acted. The bench now pulls
  both resets low before the first clock edge. A rerun of ``gatesim``,
  ``equiv`` and ``rtl`` then passed (20 of 20, 6 of 6, 6 of 6).
* ``equiv`` and ``rtl``: the configuration did not list the scan that the flow
  inserts. It now holds ``scan_en`` at 0 under ``[[inserted]]``; both pass.
* ``slack``: hold misses of up to 37 ps at SRAM data pins, from hold repair on
  placement estimates. The back end now repairs hold with a 0.35 ns margin
  (``lane-route-2``).
* ``electrical``: the coefficient SRAM's pins exceed their slew and load limits
  on nets that cross taps B, and the ``scan_out`` ports have no buffer. Both are
  open and listed in ``signoff/pending``.
* ``record``: ``runs/signoff.csv`` is written once the lane passes.
