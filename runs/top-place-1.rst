top-place-1: first top placement at 8.316 ns
============================================

The top was synthesized with the four lanes as hardened blocks, given a
scripted floorplan, scan replacement, the power grid, global placement with
eight chains, and detailed placement with setup repair. The lanes are macros
from views written from the placed lane of ``lane-place-2``, one corner a
session, with ideal clocks, because a placed lane has no clock tree yet.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 4190.88 x 1398.60 um (3.00:1)
   * - Starting utilization (specification's definition)
     - 54.0% solved, 54.6% on the floorplan with tie cells, 56.3% placed
   * - West strip
     - 50 um
   * - Channels between lanes
     - 39.76 um
   * - North band
     - 56.7 um
   * - East region
     - 661 um, the three 512x64 SRAMs at R270 with pins facing west
   * - Top cells after synthesis
     - 6,488 (2,154 scan flops)

The top has about half of the planned 13,000 cells, so 3:1 and 54% can only
both hold because the lane shrank to 1304.10 um with ``TAPS`` 5. With the
1425 um lane of TAPS 7 a 3:1 die reached only 38.6%.

Fixes during the run
--------------------

* ``scan_out[4]`` read -5.2 ns because its port buffer sat at a load in the
  west strip. Each chain now ends on the flop nearest its ``scan_out`` pin.
* Repeaters were placed over the lanes and detailed placement failed with
  DPL-0036. A hook moves any cell other than a tie cell found over a lane or a
  channel into the north band, before and after setup repair.
* Timing-driven global placement crashed with RSZ-2008 while buffering the
  ``scan_en`` net (about 2,200 loads). It is off, and setup is repaired before
  legalization instead.
* Before repair, the readout path ``send_pointer`` to ``entry[*].invalid_flag``
  read -4.0 ns from unbuffered fanout. Repair closed it without an RTL change.

Result
------

.. code-block:: text

   worst slack max 0.095
   tns max 0.000
   worst path: u_latency_buffer.bank[1] A_DOUT -> u_latency_buffer.bank[1].data[49], 7.44 ns (7.10 ns in the SRAM)
   out of the lanes: u_lane3/energy_strobe_out -> u_readout.entry[8].invalid_flag, +0.43 ns
   into the lanes: rst_n distribution into u_lane0, +4.1 ns

.. image:: top_place_1.png

Open after this run
-------------------

* Electrical misses before the tree: three buffers over the fanout limit of 8,
  and the latency SRAMs' ``A_DOUT`` pins over their 0.06 pF limit (up to
  0.24 pF on ``bank[1]`` bit 49), which the read-data registers must be moved
  closer to fix.
* The lane views come from an unrouted lane with an ideal clock, so every
  slack across a lane pin is provisional.
* Hold reads -0.43 ns at SRAM data inputs before the tree. Not repaired.
* The TopMetal2 spacing rule holds by construction (every TopMetal2 line at most
  5 um wide, neighbours 10 um apart) and was not measured.
* Not run: clock tree, routing, IR drop, DRC.
