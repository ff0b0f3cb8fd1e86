top-route-6: lanes balanced to their register arrival, frame-buffer gates with the readout
==========================================================================================

The top of ``top-route-5`` rebuilt from synthesis (``make TOP_WORK=build/top6
top-final``, 8 threads) with three changes: the top's clock balance counts
each lane at its mean register arrival (1.59 ns at the slow corner, written
beside the lane's view) instead of the view's clock tree path (1.45 ns); the
frame buffers' clock gates stay with the readout control; the ECO repairs
setup to a margin of 0.3 ns and reads the SDC again after its clock balance.
The die is still the one of ``top-route-5`` (5,851,967 um2).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow / fast
   * - global route (estimate)
     - +0.194
     - +0.108 / -0.160
   * - routed, extracted, before the ECO
     - +0.081
     - -0.228 / -0.143
   * - after the ECO (6_final, ``func``)
     - +0.201
     - +0.190 / +0.059

The ECO removed the two buffers left with an undriven input, sized 300
cells, added 23 hold buffers and, after its detailed route, repaired 3
antenna nets with 6 diodes and routed them on global routes of their own:
0 violations and 0 antenna nets at the end.

Sign-off (``--out build/signoff/top6``, not recorded): SIGNOFF FAIL on the
outline goal only (5.852e6 um2), besides the pending rows that nothing fails
under any more (``slack``, ``structure``) and ``record`` against
``top-route-5``. Every other check passes: slack at every mode and corner,
electrical, antenna, clocks, crossings, equivalence, gate-level runs, DRC,
LVS, IR, power.

Flat timing of this run with ``lane-route-4`` on sign-off RC (``flat-5``):

.. code-block:: text

   session       setup_wns  setup_tns   hold_wns   hold_tns cross_setup cross_hold unconstr
   slow_func         0.201      0.000      0.190      0.000      0.663      0.734        0
   slow_shift        2.354      0.000      0.190      0.000     32.348      0.734        0
   fast_func         2.502      0.000      0.059      0.000      5.307      0.203        0
   fast_shift        5.976      0.000      0.059      0.000     36.991      0.203        0
   FLAT PASS

Delay cells in the final database: 864 (``top-route-4``: 619).
