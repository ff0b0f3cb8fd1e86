lane-place-2: lane placement with TAPS 5
========================================

The same flow as ``lane-place-1`` after ``TAPS`` was set to 5. The outline
script solved the height again from the new synthesis.

.. code-block:: text

   Lane outline: 20323 cells (274531 um2), SRAMs 279542 um2, die 0 0 830.00 1304.10, core 2.88 3.78 827.04 1296.54, utilization 52.00%
   Design area 601933 um^2 56% utilization.
   worst slack max 0.34
   tns max 0.00
   clk period_min = 7.97 fmax = 125.44
   u_unfold.product_1[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.71    7.37    0.34 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-place-1 (TAPS 7)
     - lane-place-2 (TAPS 5)
   * - Synthesized cells
     - 27,588
     - 19,254
   * - Die height (um)
     - 1425.06
     - 1304.10
   * - WNS (ns)
     - +0.16
     - +0.34
   * - Flops on 7 chains
     - 2,287
     - 2,081

The worst path is now the recurrence's first product (``u_unfold.product_1``),
inside the three-register loop, with 0.34 ns to spare. The floorplan check and
the flow check (legal placement, supplies, unconstrained endpoints) are clean
on this database.

.. image:: lane_place_taps5.png

Not run: clock tree, routing, DRC, hold repair.
