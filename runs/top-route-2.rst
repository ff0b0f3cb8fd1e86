top-route-2: the top with the fixes of top-route-1 (not finished)
=================================================================

This run takes the top through the changes that ``top-route-1`` called for:
the lane's open bottom strip and the die margin below the core blocked for
signal routing, rows 2.5 um from macro sides, 30 um lane channels with 44.1 um
east pin channels, the port buffers of tied scan outputs removed with their
ties, a second hold pass that keeps setup, and the views of the lane of
``lane-route-4``. It did not reach GDS in this session, so it has no sign-off.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Global route settings
     - Result
   * - 1
     - reductions 0.3 / 0.3 / 0.5 (Metal2 / Metal3 / TopMetal1), repair on
       global routes, hold pass allowed to break setup
     - GRT-0116, overflow 95 above the SRAM tops; a trial showed ten hold delay
       cells on the strobe-to-flag path (-5.7 ns)
   * - 2
     - 0.15 / 0.15 / 0.3, hold pass keeps setup
     - GRT-0116, overflow 1
   * - 3
     - as 2, overflow left to the detailed router
     - GRT-0232 in the flow's incremental reroute after repair
   * - 4
     - as 3, no repair on global routes
     - GRT-0116 in the incremental reroute after power recovery (overflow 1)
   * - 5 (this record)
     - 0.1 / 0.1 / 0.2
     - overflow 0; detailed route below

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - top-route-2
   * - Global route overflow
     - 0 (with nets detoured under the lanes)
     - 0 (south strips blocked)
   * - Slew / load misses at global route
     - 114 / 29 at sign-off
     - 4 / 1 (flow estimate)
   * - Setup WNS / TNS at global route, slow (flow estimate)
     - n/a
     - -2.75 / -202.9 ns
   * - Hold after the tree, fast (flow estimate)
     - n/a
     - -0.256 ns (``u_readout.entry[3].invalid_flag``)

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13637.    (first iteration)
   ...
   [INFO DRT-0199]   Number of violations = 9.        (64th iteration)
   [INFO DRT-0195] Start 1st optimization iteration.  (reroute after antenna repair)
   [INFO DRT-0199]   Number of violations = 2276.

The smaller reductions left the detailed router much more work than in
``top-route-1``: 64 iterations ended at 9 violations after about 80 minutes,
mostly in stubborn tiles at a single thread, and the reroute after antenna
repair had started when the session ended. Not run: fill, GDS, ``signoff``,
flat timing.

Next
----

* The setup misses at global route are the readout's flag and select paths
  from ``u_lane3``'s energy strobe and ``send_word``, which the placement
  repair does not see at their routed length. They need a registered copy of
  the strobe in the readout or placement of that logic nearer the channels.
* Detailed routing time: restore larger reductions on Metal2 and Metal3 outside
  the east region and keep the small ones there, or widen the east channels'
  routing by moving the register bands, before the next full run.
