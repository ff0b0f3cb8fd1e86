top-route-1: first routed top, GDS and full sign-off
=====================================================

The top was taken from synthesis to GDS (``make top-final``, 29 minutes from
the tree at 4 threads) against the views of the routed lane of
``lane-route-3``. Its GDS holds the lane's, so it is the assembled block.

Floorplan changes before this run
---------------------------------

A trial of the back end on ``top-place-2`` stopped in the tree's
legalization (DPL-0036). A scan flop is 16.8 um wide, so each 27.8 um pin
channel took one flop a row, and the middle channel held 208 flops in 207
rows. The floorplan was changed in two steps, judged by trial global routes
on the tree stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - West strip / lane channels / east pin channels (um)
     - Result
   * - top-place-2 layout
     - 50 / 39.8 / 27.8, 27.8, 27.8
     - DPL-0036 at the tree (middle channel full)
   * - 1
     - 25 / 40 / 27.8, 40.2, 40.2
     - tree passes; global route overflow 6,438, Metal3 over ``u_lane0``, because
       156 capture nets ran up and down a 25 um strip
   * - 2 (this run)
     - 40 / 32 / 27.8, 39.3, 39.3
     - overflow 9 at 30 iterations, 0 at 60

Each frame buffer now shares its bank's channel, with ``ro_data`` and its
select in the east channel. The clock-tree hook leaves read registers that
placement put in their channel, and a second hold repair runs after the joint
one. The starting utilization stays at 54.0% (``size.tcl``).

Results
-------

Detailed route ended at 0 violations. ``signoff run signoff/vattern_top.toml
-j 8`` (16 minutes):

.. code-block:: text

   PASS  lock, size, design, bench, coverage, mutants, sdc, constrained, exceptions, goals
   pass on their items, failing only on stale pending rows: placement, macros,
         grid, routing, antenna, power, ir, lvs, corners, parasitics, levels
   OPEN  slack        setup -12.698 ns (func, slow), hold -2.047 ns (slow)
   OPEN  electrical   slew 114 pins, worst _5825_/A_N 16.09 ns; load 29 pins, worst _5819_/Y 1218 fF
   OPEN  clocks       port skew 2.25 ns (at most 0.5); clock slew 305 ps (typ)
   OPEN  drc          312 x NW.b1 along the east edge of the third latency SRAM
   OPEN  structure    apb_paddr[1:0], apb_penable unread; 7 dangling scan-out port buffers
   OPEN  crossings    1,807 crossings with no [[crossing]] entry
   OPEN  equiv, rtl   scan compared with scan_en free (no [[inserted]] entry)
   OPEN  gatesim      a lane RTL assertion fires from a random start before reset
   SIGNOFF FAIL vattern_top

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-route-1
   * - Setup slack, func slow / typ / fast
     - -12.698 / -4.239 / +0.254 ns
   * - Hold slack, func slow / fast
     - -2.047 / -1.702 ns
   * - Clock latency / skew
     - 3.11 / 3.84 ns
   * - Static IR drop (top)
     - 0.18%
   * - Power on the workload (lanes by their views)
     - 146.6 mW
   * - DRC violations
     - 312 (NW.b1)
   * - Cells (top) / all levels
     - 13,800 placed / 79,089

Diagnosis
---------

* The worst setup path runs from ``u_readout.send_word[1]`` to
  ``ro_data[40]``. Its select wire from ``_5819_`` (north of the SRAMs) to
  ``_5825_`` (east channel) is 528 um apart, but the routed wire spans x 2,627
  to 4,161 um and y 7 to 1,336 um and loads 1.09 pF. The global router, driven
  to zero overflow, ran nets along the open 3.56 um strip at the bottom of the
  lane abstract and the die margin below the core. The hold misses (up to
  -2.05 ns at ``u_readout.frame_buffer[0]``) come from gated clock nets of the
  same kind (935 fF on one leaf driver).
* A trial global route on this run's tree database with both strips blocked
  for signal routing gave overflow 1 and no net over 300 fF, with setup
  -2.49 ns and hold -0.36 ns on global-route estimates, against 25 nets over
  300 fF and -8.57 ns without the blockage.
* NW.b1: the rows start 2.1 um east of an SRAM's pin edge, which brings the
  first cell's well within 1.8 um of the SRAM's well.
* The scan stitch left the port buffers of the tied-off scan outputs of
  chains 0 to 6 in place with an undriven input.

Fixes for the next run: the south strips blocked for signal routing, repair
on the global routes with the north-band move, 2.5 um row halos at the sides
of macros (30 um lane channels keep two flops a row in the pin channels), the
port buffers removed with their ties, and the sign-off configuration's
[[inserted]], [[crossing]] and [[allow]] entries.

.. image:: top_route_1.png

Flat timing (``make flat-timing``, run ``flat-1``, on this run and
``lane-route-3``): setup -10.751 ns (slow, func), hold -1.945 ns (fast),
the worst path across a lane boundary -2.203 ns setup; the same detoured
nets.
