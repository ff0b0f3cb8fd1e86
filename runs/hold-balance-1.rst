hold-balance-1: the top's clock balance on the global routes held to the hold margin
====================================================================================

The top of ``release-3`` built again from its clock tree with commit
``b3eabac``'s flow, in a copy of that run's build: global route at 8
threads (``make top-global-route``, whose balance now passes the hold
margin, as the ECO's already did), detailed route (``make top-route``, 8
threads), then the ECO of ``b3eabac`` (7 threads), ``do-finish``,
``do-gds`` and ``signoff run --only
electrical,antenna,timing,clocks,placement,routing`` (7 threads, an output
folder of its own). The lane is ``release-3``'s. DRC, LVS, power, flat
timing and the function checks were not run on this copy.

.. image:: hold_balance_1_top.png

The top after the ECO (``scripts/spare_picture.py``): spare groups in red,
decaps in dark blue, logic cells in grey, macros in green.

Cause
-----

In ``release-3`` the balance on the global routes put a ``buf_4`` in front
of the clock gates of readout frame buffers 0 and 1 (``clkbal_16593`` and
``clkbal_06592``), 24 buffers in all. The frame buffers' registers take
their data and scan input straight from the latency buffer's data
registers, whose branch also clocks the SRAMs and is never raised. At the
fast corner on sign-off's parasitics the capture clock came 0.17 ns after
the launch clock (``u_readout.frame_buffer[0].value[30]``, slack
+0.0628 ns, the top's worst hold path). The hold repair at a 0.1 ns margin
then found 256 endpoints under it (worst +0.068 ns) and added 201 delay
cells, 101 of them on frame buffer data inputs.

What the stages printed
-----------------------

::

    release-3       5_1_grt  [INFO FLW-0931] Clock balance round 0: target 2.265 ns, sinks 2.019 to 2.574 ns, 24 buffers added.
    release-3       5_1_grt  [INFO RSZ-0046] Found 256 endpoints with hold violations.
    release-3       5_1_grt  [INFO RSZ-0032] Inserted 201 hold buffers.
    hold-balance-1  5_1_grt  [INFO FLW-0931] Clock balance round 0: target 2.265 ns, sinks 2.019 to 2.574 ns, 5 buffers added.
    hold-balance-1  5_1_grt  [INFO RSZ-0032] Inserted 8 hold buffers.
    hold-balance-1  5_1_grt  slow  setup   0.185 tns    0.000  hold   0.312 tns    0.000   (make top-stage-timing)
    hold-balance-1  5_1_grt  fast  setup   2.432 tns    0.000  hold   0.101 tns    0.000
    hold-balance-1  eco      [INFO FLW-0931] Clock balance round 0: target 2.283 ns, sinks 2.027 to 2.606 ns, 18 buffers added.
    hold-balance-1  eco      [INFO RSZ-0033] No hold violations found.
    hold-balance-1  eco      [INFO FLW-0945] ECO: 0 nets over the antenna ratio after detailed route 0.
    hold-balance-1  eco      [INFO FLW-0940] eco slow  setup   0.329 tns    0.000  hold   0.270 tns    0.000
    hold-balance-1  eco      [INFO FLW-0940] eco fast  setup   2.489 tns    0.000  hold   0.061 tns    0.000

Detailed routing took 37 min, beside another run of 7 threads.

Sign-off
--------

Placement, routing, timing, clocks, electrical and antenna passed; the
copy's pending list still held the rows for ``electrical`` and ``antenna``,
which sign-off asked to remove (they are removed in ``b3eabac``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-3``
     - ``hold-balance-1``
   * - hold delay cells at the top (``hold*``), final
     - 474
     - 281 (203 before the west input buffers, 77 on scan inputs, 1 on a
       functional ``D`` pin)
   * - setup / hold at sign-off
     - +0.326 / +0.063 ns
     - +0.326 / +0.061 ns
   * - skew at the ``clk`` port registers, slow corner
     - 0.299 ns
     - 0.337 ns (at most 0.5)
   * - ``clk`` port registers, mean arrival
     - 2.166 ns
     - 2.144 ns
   * - decaps before detailed routing
     - 40,537
     - 40,838
