lane-synth-taps: cell count and the tap count
=============================================

The lane was synthesized with the project's flow settings (slow library,
``ABC_AREA = 1``, flat, ABC buffers removed) for every allowed tap count. Logic
cells exclude buffers and tie cells. TAPS 7 was the RTL's first value, and the
other counts came from copies of the same run with the parameter set on the
flow's command line.

.. list-table::
   :header-rows: 1

   * - TAPS
     - All cells
     - ABC buffers
     - Logic cells
     - Flops
     - Clock gates
     - Cell area (um2)
   * - 5
     - 19,251
     - 988
     - 18,263
     - 2,081
     - 16
     - 271,316
   * - 6
     - 21,985
     - 1,139
     - 20,846
     - 2,169
     - 16
     - 300,711
   * - 7
     - 27,588
     - 4,868
     - 22,720
     - 2,287
     - 16
     - 354,942
   * - 8
     - 30,445
     - 5,418
     - 25,027
     - 2,374
     - 16
     - 388,881
   * - 9
     - 33,292
     - 5,896
     - 27,396
     - 2,461
     - 16
     - 419,861

Each tap adds an 18 x 14 multiplier and a wider adder tree, about 2,300 logic
cells. TAPS 5 comes nearest the planned 17,000 cells per lane (18,263, 7%
over), so ``TAPS`` was set to 5 in the lane's source. Throughput does not
depend on it. The bench's tap count and the model's vectors were changed with
it, and all 14 bench items pass.

About 2,270 tie cells join at the floorplan, one for each constant pin, most
of them on the ``RESET_B`` pins of flops without a reset. They are not logic.
