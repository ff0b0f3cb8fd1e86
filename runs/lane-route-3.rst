lane-route-3: coefficient SRAM pins buffered, bus rows raised, lane signed off
==============================================================================

``lane-route-2`` left ``electrical`` open on the coefficient SRAM: four
``A_DIN`` pins over the 0.595 ns slew limit and 13 ``A_DOUT`` pins over their
64 fF load, all on nets from registers in the main band across taps B. The
top's trial global route on ``top-place-2`` also showed 116 to 143 nets of the
coefficient chain of ``u_lane3`` crossing the turned latency SRAMs, because the
coefficient rows sat at the bottom of the lane's east edge.

Changes
-------

* The energy and coefficient rows (337 on the east edge) start at 830 um
  (``LANE_EAST_BUS_FLOOR``) at two Metal3 tracks a row, above the top's latency
  SRAMs, which end at 784.48 um on the same south core edge. The sample rows
  share the band below.
* A first try moved every cell on a coefficient SRAM pin net into the
  coefficient band. Global route then overflowed by 1,620 over taps B, with
  285 nets crossing it, because the moved registers' far sides fan out into
  the main band. That change was dropped.
* Instead, after global placement every coefficient SRAM pin whose net leaves
  the band gets a ``sg13g2_buf_2`` beside it in the band (80 pins), and the
  SRAM's tie cells go beside their pins (206). One wire a signal crosses taps
  B on TopMetal1: 167 crossing nets at placement against 190 in
  ``lane-route-2``.

The lane was rebuilt from synthesis to GDS (``make lane-final``, 26 minutes
at 6 threads). Global route had no overflow, and detailed route ended at 0
violations.

Sign-off
--------

``signoff run signoff/vattern_lane.toml --record -j 7``:

.. code-block:: text

   PASS  electrical   (20 of 20 in the run before, whose only miss was the
                       stale pending row)
   PASS  slack, clocks, corners, parasitics, drc, lvs, routing, antenna, grid, ir
   PASS  gatesim, equiv, rtl, structure, crossings, bench, coverage, mutants
   SIGNOFF PASS vattern_lane: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record

``record`` was written by this run (``runs/signoff.csv``) and is not judged
on the run that writes it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane-route-2
     - lane-route-3
   * - Setup slack, slow
     - +0.745 ns
     - +0.644 ns
   * - Hold slack, fast
     - +0.287 ns
     - +0.231 ns
   * - SRAM pins over slew or load
     - 17
     - 0
   * - Cell area
     - 409,287 um2
     - 409,160 um2
   * - Utilization (cells and SRAMs over core)
     - 64.6%
     - 64.6%
   * - Static IR drop
     - 0.119%
     - 0.120%
   * - Power on the workload
     - 32.3 mW
     - 32.2 mW
   * - Clock skew / latency, slow
     - n/a
     - 0.253 / 1.537 ns
   * - DRC violations
     - 0
     - 0

.. image:: lane_route_3.png

The cyan TopMetal1 wires over taps B are the crossings between the
coefficient band and the main band.

Not judged here: the lane inside the top (see the top's run), and the
mutant survivors 6, 26 and 99, which the bench does not catch and which were
not proved unobservable.
