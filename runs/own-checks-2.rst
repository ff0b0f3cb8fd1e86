own-checks-2: the project's own checks on the routed levels
===========================================================

The checks that ``signoff`` does not make, run on the layouts of this
session. Each was first seen failing on its bad input (the targets ending in
``-bad``, which CI runs).

.. list-table::
   :header-rows: 1

   * - Check
     - Layout
     - Result
   * - Channel latency (``make latency-report``)
     - RTL at the freeze, bench ``workload``
     - every channel 18 cycles (min = max), 984 to 3,635 samples a channel,
       limit 27: pass
   * - Utilization (``scripts/utilization.tcl``)
     - ``lane-route-4``: floorplan / final
     - 52.0% start (floorplan check) / 64.54% final (cells 410,082 um2, SRAMs
       279,542 um2)
   * - Utilization
     - top of ``top-route-2``: floorplan / placement
     - 54.39% / 55.73% (cells 196,215 um2, SRAMs 450,307 um2; lane outlines,
       116,454 um2 of channels and the 3,326 um2 gap east of ``u_lane3`` left
       out)
   * - TopMetal2 spacing (``scripts/check_tm2_spacing.py``)
     - lane ``6_final.gds`` of ``lane-route-4``
     - no TopMetal2 shape, as the layer rule requires: pass
   * - TopMetal2 spacing
     - the top's grid (``2_floorplan``), streamed to GDS
     - no line over 5 um wide; the closest lines over 50 um long are 5.000 um
       apart: pass
   * - Flat timing and bus segments (``make flat-timing``)
     - ``top-route-1`` with ``lane-route-3`` (run ``flat-1``)
     - fail: setup -10.751 ns slow, hold -1.945 ns fast; table in the bus plan
   * - Scan shift, four-state reset
     - placed lane and top (CI)
     - pass: 7 lane chains, 8 top chains with chains 0 to 6 through all four
       lanes; no control output unknown after reset

TopMetal2 carries power only and the router stops at TopMetal1, so the grid
holds every TopMetal2 shape of the top. The check was not run on a routed
top's GDS in this session: the GDS of ``top-route-1`` was replaced by the
unfinished ``top-route-2`` before it was measured.

CI (``make ci`` through ``.ci/run`` on a fresh clone with an empty HOME,
coverage included) took 8 to 11 minutes.
