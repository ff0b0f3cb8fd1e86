eco-limits-1: the top's ECO with limit buffers and antenna rounds on release-3's routed top
=========================================================================================

The ECO of commit ``b3eabac`` (``flow/top/eco.tcl``) run on a copy of the
build of ``release-3``, from its routed database before the ECO
(``5_route_pre_eco.odb`` and its extracted parasitics), at 7 threads, then
the flow's ``do-finish`` and ``do-gds`` and ``signoff run --only
electrical,antenna,timing,clocks,placement,routing`` (7 threads, an output
folder of its own). The ECO is what changed against ``release-3``: a buffer
beside the driver of each net that its repair leaves over a slew or
capacitance limit, and antenna rounds that put a diode beside each pin that
the router's check on the detailed routes names. The global placement,
tree and detailed routes are ``release-3``'s. DRC, LVS, power and the
function checks were not run on this copy.

.. image:: eco_limits_1_top.png

The top after this ECO (``scripts/spare_picture.py``): spare groups in red,
decaps in dark blue, logic cells in grey, macros in green.

What the ECO printed
--------------------

::

    [INFO FLW-0940] routed slow  setup   0.077 tns    0.000  hold   0.259 tns    0.000
    [INFO FLW-0940] routed fast  setup   2.443 tns    0.000  hold   0.064 tns    0.000
    _5436_/Y                                2.51    2.84   -0.33 (VIOLATED)
    [INFO FLW-0949] ECO: 1 nets over their slew or capacitance limit buffered at the driver.
    [INFO FLW-0945] ECO: 1 nets over the antenna ratio after detailed route 0.
    [INFO FLW-0950] Antenna diode antenna_eco_r0_0 beside scan_out_buffer5/A on net u_readout.entry\[5\].event_value\[18\].
    [INFO FLW-0941] ECO antennas_0: 3 cells added, moved or resized; wires of 3 nets destroyed.
    [INFO FLW-0945] ECO: 0 nets over the antenna ratio after detailed route 1.
    [INFO FLW-0940] eco slow  setup   0.326 tns    0.000  hold   0.260 tns    0.000
    [INFO FLW-0940] eco fast  setup   2.486 tns    0.000  hold   0.063 tns    0.000

The limit report after the ECO lists no slew or capacitance violation. The
ECO took 14 min 21 s.

Sign-off
--------

::

    electrical  slew/func/slow_1p08V_125C  pass  0 pins over; worst u_latency_buffer.bank[2].u_sram.u_macro/A_ADDR[5] 0.5331 ns (at most 0.5952)
    antenna     nets                       pass  0 nets break an antenna rule
    clocks      port_skew/func/slow_1p08V_125C/clk  pass  0.29825 ns (at most 0.5), mean 2.166; 0 of 457 port registers over
    figures: setup_slack_ns=0.32745 hold_slack_ns=0.062782

Both checks also printed ``nothing fails under the pending row``
``vattern_top:electrical`` (and ``vattern_top:antenna``), ``remove the row``;
the rows were removed in the same commit. Placement, routing, timing and
clocks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-3``
     - ``eco-limits-1``
   * - worst slew of a signal net at the slow corner
     - 2.85 ns (limit 2.51), ``electrical`` fails
     - within limits, ``electrical`` passes
   * - antenna
     - one net at 237 (limit 200), ``antenna`` fails
     - ``antenna`` passes
   * - setup / hold at sign-off
     - +0.326 / +0.063 ns
     - +0.327 / +0.063 ns
