lane-route-1: first lane clock tree, route and GDS
=================================================

The placed lane of ``lane-place-2`` was taken through the clock tree, global
route, detailed route with antenna repair, fill and GDS (``make lane-final``).
The run used the flow files of commit f67a81b without that commit's hold
margin line, which it motivated. Timing at ``6_final`` is from the project's own report on extracted
parasitics, one extraction corner for both slow and fast, not from
``signoff``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow
     - Hold WNS / TNS, slow
     - Hold WNS / TNS, fast
     - Overflow
     - Cells
     - Run time
   * - ``4_cts`` (placement estimate)
     - +0.308 / 0
     - +0.031 / 0
     - +0.015 / 0
     - n/a
     - 23,570
     - 38 s
   * - ``5_1_grt`` (route estimate)
     - +0.154 / 0
     - +0.050 / 0
     - -0.005 / -0.005
     - 0
     - 24,289 (474 diodes)
     - 3 min
   * - ``6_final`` (extracted)
     - +1.808 / 0
     - -0.255 / -9.49
     - -0.101 / -2.59
     - n/a
     - 24,297 (482 diodes)
     - 27.5 min route, 1 min final

Routing DRC went 4,171, 38, 34 and reached 0 at the 13th iteration. Antenna
repair added 8 diodes, and ``check_antennas`` then reported none. Metal2 was
53.1% used at global route, Metal3 42.0%.

Findings and fixes
------------------

* The tree builder delayed each SRAM branch by about 1 ns, which with the
  SRAMs' 0.97 ns data hold time cost 634 hold buffers. The post-tree hook now
  removes the delay buffers that reach only SRAM clock pins (15). Hold buffers
  fell to 306 and the SRAM read paths gained 1 ns.
* A first detailed route stalled at about 129 violations from iteration 3 and
  was stopped at iteration 9. The shorts were on Metal4 inside the taps B
  outline, where its blockage has gaps, and between TopMetal1 vias. 163 nets
  cross taps B between the coefficient band and the main band. The global
  router is now kept off Metal4 over every SRAM and given half the TopMetal1
  capacity, and the route then closed.
* Slew and capacitance margins of 20% at global route keep an SRAM data pin
  within its Liberty limits.

Diagnosis of the hold miss
--------------------------

All hold misses are at SRAM data pins (``A_DIN``): 136 endpoints at slow, 42 at
fast. They were repaired against estimates that put the registers' clock at
1.91 ns, where extraction gives 1.34 ns, so the launch moved 0.57 ns earlier
after routing. The same gap explains the setup gain. The next run repairs hold
with a margin of 0.35 ns (``lane-route-2``).

.. image:: lane_route_1.png

Not run: ``signoff``, KLayout DRC and LVS, IR drop. No decap cells are placed.
The 50 um coefficient band holds more logic than the coefficient SRAM's
interface, which makes 163 nets cross taps B; a fence for the band is not
tried yet.
