lane-route-4: the lane on the frozen RTL, SIGNOFF PASS
=======================================================

The top's gate-level runs from random start states failed on the lane's SRAM
write assertion (run ``top-route-1``), so the assertion now also waits for
``rst_n``. Synthesis drops assertions, but the netlist came out slightly
different (19,580 cells against 19,251), so the lane was rebuilt from
synthesis (``make lane-final``, 21 minutes at 6 threads; detailed route
needed 55 stubborn-tile iterations to reach 0) and signed off again with
``signoff run signoff/vattern_lane.toml --record -j 8``:

.. code-block:: text

   PASS  all 28 checks that apply, drc and lvs included
   SIGNOFF PASS vattern_lane: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane-route-3
     - lane-route-4
   * - Setup slack, slow
     - +0.644 ns
     - +0.838 ns
   * - Hold slack, fast
     - +0.231 ns
     - +0.181 ns
   * - Die
     - 830 x 1304.10 um
     - 830 x 1307.88 um
   * - Cell area
     - 409,160 um2
     - 410,082 um2
   * - Utilization (cells and SRAMs over core)
     - 64.6%
     - 64.5%
   * - Static IR drop
     - 0.120%
     - 0.093%
   * - Power on the workload
     - 32.2 mW
     - 32.7 mW
   * - Clock skew / latency, slow
     - 0.253 / 1.537 ns
     - 0.186 / 1.645 ns
   * - Mutants caught (all / control)
     - 93.3% / 95%
     - 93.3% / 95%

The die grew by one row, since the outline is solved from the synthesized
area. This is the lane that the top of ``top-route-2`` instantiates, and its
views (LEF, Liberty at slow, typical and fast, each written in a session of
its own from the extracted layout) are the top's. Their clock insertion is
1.428, 0.945 and 0.681 ns.

.. image:: lane_route_4.png
