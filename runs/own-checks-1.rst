own-checks-1: project checks on the placed levels
=================================================

The project's own checks were run on the databases of ``lane-place-2`` and
``top-place-1`` and on the RTL of the same commit. Each was also run once on a
bad input and failed there.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input
   * - Scan shift, lane (``make lane-scan-sim``)
     - pass: chains 0 to 2, 4 and 5 of 297 flops, 3 and 6 of 298; 554 cycles;
       ``A_MEN`` of the 3 SRAMs low throughout; 10 s
     - two scan inputs swapped: 132 and 153 mismatches on chains 0 and 1
   * - Scan shift, top (``make top-scan-sim``)
     - pass: chains 0 to 6 of 1482 to 1490 flops, each through the four lanes;
       chain 7 (``pclk``) of 84; 1,746 cycles; ``A_MEN`` of all 15 SRAMs low;
       about 150 s
     - not run on the top
   * - SRAM pin registers (``check_sram_pins``)
     - pass: lane 225 driving flop pins of 3 SRAMs, top 228 of 3
     - one pin register's reset reconnected: 1 miss
   * - Four-state reset (``reset_xcheck``)
     - pass: ``eng_sof``, ``eng_valid``, ``ro_valid``, ``ro_last``,
       ``apb_pready`` and ``apb_pslverr`` known for 200 cycles after both resets
     - no reset applied: 400 unknown samples

.. code-block:: text

   check_sram_pins: 7 SRAMs, 228 driving flop pins, 0 misses
   XCHECK PASS: control outputs known for 200 cycles after reset

Not checked by the scan simulation: a chain that mixes clocks (both clocks run
in phase) and a chain that ends on a synchronizer's first stage. The shift
timing and the capture cycle were not simulated.
