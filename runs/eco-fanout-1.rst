eco-fanout-1: the top of release-5 with the ECO of commit a23ad23
================================================================

A copy of ``release-5``'s build folder with commit ``a23ad23`` checked out:
``make top-final`` ran the top's ECO and final stages again (the stages
before them had unchanged inputs), then ``signoff run`` on the top
(6 threads), ``signoff run --release`` on the top (4 threads) and ``make -k
final-checks``, each with an output folder of its own. The lane is
``release-5``'s. This is a copy, not a clean run.

The ECO now gives ``sg13g2_buf_8`` to every buffer that its
``repair_design`` adds, because the repair sizes them against nets without
wire. The three buffers of the fanout repair on this top::

    [INFO FLW-0963] ECO: 3 buffers added by the repair given sg13g2_buf_8.
    [INFO FLW-0940] eco slow  setup   0.353 tns    0.000  hold   0.250 tns    0.000
    [INFO FLW-0940] eco fast  setup   2.463 tns    0.000  hold   0.068 tns    0.000

The net of write data bit 36 into banks 1 and 2 is driven by
``fanout6765``, now a ``buf_8``. The ECO's closing report lists no pin over
its slew or capacitance limit (only ``clk_station_east``'s fanout of 10,
which sign-off passes on the clock tree).

.. image:: eco_fanout_1_top.png

The routed top of this run: spare groups in red, decaps in dark blue, logic
cells in grey, macros in green.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-5``
     - ``eco-fanout-1``
   * - sign-off
     - SIGNOFF FAIL (``electrical``)
     - SIGNOFF FAIL on ``record`` alone (30 passed), against the committed
       figures of ``release-4`` (see below); ``--release``: SIGNOFF PASS
       (31 passed)
   * - worst slew at the slow corner
     - 1.097 ns at bank 1 ``A_DIN[36]`` (at most 0.595)
     - 0.521 ns at bank 0 ``A_DIN[10]``
   * - setup / hold (sign-off)
     - +0.356 / +0.069 ns
     - +0.351 / +0.069 ns
   * - port skew, ``clk`` / ``pclk``
     - 0.251 / 0.402 ns
     - 0.251 / 0.402 ns (at most 0.5 / 1.2)
   * - power, of it the clock network
     - 145.11 mW, 5.99 mW
     - 145.12 mW, 5.99 mW
   * - IR drop, clock slew
     - 0.069%, 44.3 ps
     - 0.069%, 44.3 ps
   * - hold delay cells (``hold*``)
     - 331
     - 331

The first sign-off run compared its figures with the clone's committed
``runs/signoff.csv``, which held ``release-4``'s: ``excepted_endpoints``
676 against 674, over the 2% allowed. The ``--release`` run compared them
with ``release-5``'s figures, which the clean run had recorded, and passed.

Own checks
----------

``make -k final-checks`` on this build: every own check passed, and each
bad-input run failed as it must. Scan shift on both placed levels, the
four-state reset simulation, latency on the RTL and on the routed netlists
(18 cycles on every channel), TopMetal2 spacing, utilization (lane 65.91%,
top 61.04%), clock insertion, the clock trunk's wires, flat timing, the bus
layer report, the top's own GDS, the stricter antenna deck (no gate shape
over 200 on either level) and the spare checks (top 897 of 897 spares kept,
farthest of 9,664 logic cells 140.5 um; lane as ``release-5``).

Flat timing (``make flat-timing``)::

    session       setup_wns  setup_tns   hold_wns   hold_tns cross_setup cross_hold unconstr
    slow_func         0.377      0.000      0.250      0.000      0.756      1.027        0
    slow_shift        2.103      0.000      0.250      0.000     32.440      1.027        0
    fast_func         2.444      0.000      0.068      0.000      5.341      0.412        0
    fast_shift        5.911      0.000      0.068      0.000     37.025      0.412        0
    FLAT PASS

Clock insertion at the slow corner: top ``clk`` registers 2.042 to 2.418 ns
(mean 2.167), lane clock pins 0.684 to 0.714 ns.

Not run: a clean ``make signoff`` of ``a23ad23``. One was started as ``make
-j2 -k signoff`` and stopped itself at the lane's global placement: the
flow's own make inherited the job count and ran the stages
``3_1_place_gp_skip_io`` and ``3_2_place_iop`` side by side, so the second
found no database. A serial run takes about three hours and was not
started again.
