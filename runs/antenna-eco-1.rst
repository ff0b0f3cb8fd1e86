antenna-eco-1: diodes beside the SRAM pins that the stricter antenna deck flagged
===================================================================================

Copies of the routed ``lane-route-4`` and ``top-route-7``, outside the flow's
build folders. The stricter antenna deck of the sign-off tool's closing notes
(now ``scripts/antenna_strict.sh``) was run on the lane's GDS alone and on
the assembled block; each then got an antenna diode beside three SRAM pins,
placed and routed on the routed database, and the deck was run again on the
new GDS (lane, then the assembled block with the new lane inside).

What the deck lists
-------------------

The deck reports each gate shape in the cell that holds it, in that cell's
coordinates. The lane's shapes are therefore the same in all four lane
instances; the record of ``top-route-7`` had read them as lane 0's at top
coordinates, which was wrong. Every listed gate lies inside an SRAM, about
40 um from its pin edge (an input's first gate). The LEF gives those pins a
gate area of 0.20085 um2 and 1.8 to 13.9 um2 of the SRAM's own Metal2; the
rest is the router's wire, which meets its driver only on a higher metal.

.. list-table::
   :header-rows: 1

   * - Cell
     - Gate shape at (um)
     - Worst ratio
     - Nearest pins
     - After the diodes
   * - ``vattern_lane``
     - 397.3, 250 (``u_taps_b``)
     - 242.9 (Metal2)
     - ``A_ADDR[6]`` (net from a buffer), ``A_BIST_ADDR[6]`` (tie)
     - not listed
   * - ``vattern_lane``
     - 420.3, 250 (``u_taps_b``)
     - 218.4 (Metal2)
     - ``A_BIST_ADDR[5]`` (tie), ``A_ADDR[5]``
     - 218.4, unchanged
   * - ``vattern_lane``
     - 410.1, 1196 (``u_taps_a``)
     - 200.6 (Metal3)
     - ``A_MEN``, ``A_CLK`` (clock)
     - 200.6, unchanged
   * - ``vattern_top``
     - 3623.6, 393.3 (bank 0)
     - 241.0 (Metal4)
     - ``A_ADDR[6]``
     - not listed
   * - ``vattern_top``
     - 3657.2, 33.1 (bank 0)
     - 209.6 (Metal5)
     - ``A_DIN[1]``
     - not listed
   * - ``vattern_top``
     - 3876.1, 485.6 (bank 1)
     - 206.7 (Metal4)
     - ``A_DIN[35]``
     - not listed

The diodes went beside ``A_ADDR[6]``, ``A_ADDR[5]`` and ``A_MEN`` in the
lane and beside the three top pins above. The two lane gates that did not
change are probably not the pins chosen (the nearest pins are a tie-driven
BIST address and the SRAM clock); both stand under the 220 that the closing
notes let stand, and were left.

Results
-------

* Lane: the ECO (3 threads) placed the three diodes, rerouted their nets with
  0 routing violations and 0 antenna violations by the router's check.
  Stricter deck: 4 gate shapes over 200, none over 220 (pass).
* Assembled block: the ECO on the top placed its three diodes, routed with 0
  violations; the GDS was merged with the lane's new GDS. Stricter deck (724 s,
  3 threads): 4 gate shapes over 200 (the two lane gates above, two shapes
  each), none over 220 (pass).
* Timing, sign-off and the other checks were not run on these copies. The
  diodes are now part of the flow (a lane stage after routing and the top's
  ECO, lists in ``flow/lane/antenna_pins.txt`` and
  ``flow/top/antenna_pins.txt``); the clean run after this change gives the
  signed-off figures.
