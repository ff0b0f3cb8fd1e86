lane-place-1: first lane placement at 8.316 ns
==============================================

The lane (TAPS 7) was taken through synthesis, the scripted floorplan, scan
replacement, the power grid, global placement with chain stitching, and
detailed placement with setup repair to a margin of 0.2 ns.

Findings and fixes
------------------

* Placement stopped with RSZ-0169. The platform's copy of the 256x64 SRAM
  Liberty gives ``A_DOUT`` a maximum capacitance in farads inside a library in
  pF. The flow now reads the SRAM views from the PDK.
* The first SDC gave ``rst_n`` no input delay, and ``check_setup`` in the CI
  flow target reported one unconstrained endpoint. ``rst_n`` now has the lane's
  half-period budget like every other port.
* Buffers added by repair had no supply connections. ``global_connect`` now
  runs after each repair.
* ORFS drops ``SETUP_SLACK_MARGIN`` before placement, so the repair hook reads
  its own ``PLACE_SETUP_MARGIN``.

Result
------

.. code-block:: text

   worst slack max 0.16
   tns max 0.00
   worst path: taps_b_data[9] -> u_fir.products[187], 38 cells, 7.47 ns

Die 830 x 1425.06 um, 51.98% starting utilization by the specification's
definition, 56.7% as placed. 2,287 flops on 7 chains of 326 or 327. A trial
global route had no overflow (Metal2 52.7%, Metal3 43% used). Hold at the
SRAM data inputs reads -0.71 ns at the slow corner before the clock tree, which
is the main risk for the tree stage. Nothing after placement was run.
