top-route-5: restructured readout, clock balanced on the global routes
======================================================================

The top rebuilt from synthesis on the readout of commit 0c2bb6d (registered
decodes, match ahead and read select, proved equal to the frozen pair), with
the sign-off RC at every corner (``rc-corners-1``), timing-driven placement,
the scan-enable tree and the new scan stitch, at 8 threads. Timing below is
the project's own report (``flow/top/report_stage.tcl``, func mode) on
sign-off RC: estimates at placement and global route, extraction after
detailed routing.

Placement
---------

The placed top meets setup by +0.189 ns (ideal clocks). Its worst path is now
in the input capture (``u_capture.phase_count[0]`` to ``crossing_index[9]``,
four ``buf_8`` repeaters across the west strip); the readout's worst is
+2.089 ns (lane 3 into ``entry[14].address_match``). The same flow on the
frozen RTL placed at +0.228 ns, and the frozen RTL placed for wire length
alone at -0.330 ns.

Global route
------------

Each row is one try of the global-route stage; the clock tree and placement
are the same unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Setup slow
     - Hold slow / fast
     - Result
   * - a
     - as before
     - n/a
     - n/a
     - 33 overflows on Metal5 where the frame buffer words cross the SRAMs;
       the reroute after power recovery stopped (GRT-0116)
   * - b
     - incremental reroutes accept a residue
     - n/a
     - n/a
     - antenna repair's reroute left no routes (EST-0005)
   * - c
     - Metal5 region adjustment 0 over the SRAMs
     - n/a
     - n/a
     - the router's resource table broke (-2042% reduction), 122 overflows
   * - d
     - Metal5 layer adjustment 0
     - -0.439
     - -0.127 / -0.360
     - 0 overflow; gated readout registers 4.93 ns, free 4.60 ns (median)
   * - e
     - tree balanced on the global routes with ``insert_buffer``
     - n/a
     - n/a
     - EST-0104 (the resizer cannot edit under global-route parasitics)
   * - f
     - arrivals read on the global routes, buffers inserted on placement
       estimates
     - -0.124
     - +0.047 / -0.126
     - registers 4.67 to 5.10 ns
   * - g
     - and the flow's repair after the balance
     - -0.194
     - -0.124 / -0.148
     - 9 buffers, 31 resized, 11 hold buffers; no gain on ``ro_ready``
   * - h
     - buffers every 500 um, register-root delay chain (24 buffers) removed
     - -0.117 (one endpoint)
     - -0.052 / -0.182
     - registers at 4.41 ns (90th percentile), kept

The one setup miss of try h is ``ro_ready`` into a readout entry flag: the
input budget counts from the mean clock arrival, and the capture register
comes 5% early under the derate.

Detailed route
--------------

18 minutes to 0 violations, then two rounds of the flow's antenna repair
(44 and 8 nets) with a detailed route each, 0 violations and 0 antenna nets
at the end (24 minutes in all).

Routed and extracted before the ECO:

.. code-block:: text

   slow  setup  -0.215 tns   -0.215  hold   0.013 tns    0.000
   fast  setup   2.402 tns    0.000  hold   0.008 tns    0.000

One endpoint misses: ``ro_ready`` into the clock gate of
``frame_buffer[2]`` (its enable ``_7631_`` drives 0.2 pF at 1.3 ns of slew,
and a gate's check counts from the clock at the gate). No slew, load or
fanout item fails.

ECO
---

``make top-eco`` with margins of 0.1 ns (setup) and 0.05 ns (hold): the tree
balanced once on the extracted parasitics (35 buffers, 90th percentile
3.867 ns), setup repaired by sizing, 10 hold buffers, 157 cells touched and
the wires of 252 nets rerouted (0 violations), 0 antenna nets, so the new
antenna round was not needed.

.. code-block:: text

   [INFO FLW-0940] routed slow  setup  -0.215 tns   -0.215  hold   0.013 tns    0.000
   [INFO FLW-0940] sized slow  setup   0.134 tns    0.000  hold   0.114 tns    0.000
   [INFO FLW-0940] eco slow  setup   0.156 tns    0.000  hold   0.152 tns    0.000
   [INFO FLW-0940] eco fast  setup   2.526 tns    0.000  hold   0.048 tns    0.000

Against ``top-route-4``:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4 (sign-off)
     - top-route-5 (after the ECO, project's report)
   * - setup, slow
     - -2.371
     - +0.156
   * - hold, fast
     - +0.006
     - +0.048
   * - slew, load and fanout items
     - 23
     - 0
   * - antenna nets after the ECO
     - 11
     - 0
   * - delay cells (``sg13g2_dlygate*``)
     - 619
     - 805
   * - register clock arrival, slow (median)
     - 3.7
     - 3.9

The delay cells rose. Many feed scan inputs (``SCD``), which the flow's
hold repair sees because its constraints leave ``scan_en`` free; the count
by end pin was not taken in full for this run. None lies on a path that
misses setup.

Not done in this run: a trunk on the upper metals to bring the insertion
near 3 ns; the stricter antenna deck on the assembled GDS.

Sign-off
--------

``signoff run signoff/vattern_top.toml --record`` on this layout (the lane's
own run beside it gave SIGNOFF PASS with the outline goal): SIGNOFF FAIL.

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.037176 ns (at least 0), ro_ready to
           u_readout.frame_buffer[2].u_clock_gate.u_cell/GATE; 1 of 6197 endpoints miss
   FAIL  structure    6 of 7 items passed
           fail undriven: 1 undriven nets and pins not listed under [[allow]]: place6141.A
   FAIL  goals        3 of 4 items passed
           fail die_area_um2: 5.852e+06 (at most 5.85e+06)
   SIGNOFF FAIL vattern_top (not signed off): 25 passed; failed: structure, antenna,
   electrical, goals; open: slack

``antenna`` and ``electrical`` failed only because their pending rows of
``top-route-4`` had nothing left under them (no antenna net, no slew, load or
fanout item). Hold passes at every corner (+0.063 ns), and so do clocks,
crossings, equivalence, gate-level runs, DRC, LVS, IR and power (147.9 mW).

- The project's report read +0.156 ns where sign-off reads -0.037 ns. The
  ECO timed with the flow's constraints, which leave ``scan_en`` free, and
  the mean clock arrival that the ``ro_ready`` budget counts from differs
  between the two sets. The project's report with the ``func`` constraints
  is the one to compare with sign-off.
- The undriven buffer: timing-driven placement had put a buffer between a
  scan output's tie cell and its port buffer, and the scan stitch removed
  only the tie. The stitch now removes the whole chain of buffers behind a
  tie, and the ECO removes any buffer whose input nothing drives.
- The die grew with the readout's registers (5,851,967 um2 against the
  specification's 5,850,000); the sizing script now gives the excess back
  from the east region.
- The frame buffers' clock gates now stay with the readout control instead
  of moving into the SRAM pin channels with their registers.

The stricter antenna deck of ``signoff help closing`` on this run's
assembled GDS (once, 11 minutes) lists five gates over a ratio of 200 without
a diode that joins below the metal in question: 242.9 (Metal2, in lane 0 at
397.3, 250.9 um), 218.4 (lane 0 at 420.3, 250.9), 202.9 and 201.5 (east region
at 3876, 632 and 3915, 576) and 200.6 (lane 0 at 410, 1196). Only the first
exceeds the 220 that the help lets stand. The lane pin diodes join these
nets through a higher metal. This is not repaired.
