release-3: release 1.2 candidate, make signoff from a clean checkout at commit 2b510dc
=====================================================================================

``make -k signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``2b510dc`` with an empty build folder: both flows from synthesis to GDS
(lane at 6 threads, top at 8) with the spare groups and decap cells,
``signoff run`` on both levels (8 threads), the final own checks and the
hand-off views. The run started at 08:40. The lane gave SIGNOFF PASS, and
``signoff run --release`` on it (4 threads, beside the top's flow, its own
output folder) gave SIGNOFF PASS as well. The top gave SIGNOFF FAIL on two
nets, so this run is not release 1.2, and ``signoff run --release`` was not
run on the top.

.. image:: release_3_top_spares.png

.. image:: release_3_lane_spares.png

The routed top and lane of this run (``make spare-pictures``): spare groups
in red, decaps in dark blue, logic cells in grey, macros in green.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Figures
   * - ``vattern_lane``
     - SIGNOFF PASS (29 passed; frozen, rebuilt, levels, faults and record
       not applicable); ``--release``: SIGNOFF PASS (30 passed, ``record``
       within its tolerance)
     - setup +0.680 ns, hold +0.264 ns, power 32.71 mW, IR 0.124%, clock
       slew 48.4 ps
   * - ``vattern_top``
     - SIGNOFF FAIL (28 passed; ``electrical`` and ``antenna`` failed;
       frozen, rebuilt, faults and record not applicable)
     - setup +0.326 ns, hold +0.063 ns, power 146.06 mW of which the clock
       network 5.34 mW, IR 0.075%, clock slew 45.4 ps, port skew 0.299 ns
       for ``clk`` (``u_capture.strobe_pin``, limit 0.5) and 0.375 ns for
       ``pclk``

The top's two failures, each on one net::

    fail slew/func/slow_1p08V_125C: 5 pins over; worst _7607_/B 2.85 ns (at most 2.507), u_latency_buffer.bank[2].read_enable$_DFF_P_/D 2.849 ns (at most 2.507)
    fail nets: 1 nets break an antenna rule: u_readout.entry[5].event_value[18] on Metal2 at scan_out_buffer5/A (ratio 237.07, at most 200.00)

* ``u_latency_buffer.bank[2].read`` is driven by a ``nor4_2`` above the
  latency SRAMs and runs down into the pin channels on both sides of SRAM 1,
  over the SRAM on TopMetal1. It was over its limit on the routed database
  already (the ECO's first report), and the ECO's ``repair_design
  -match_cell_footprint`` left it. In ``spares-1``, from another global
  placement of the same RTL, no net crossed SRAM 1 so.
* ``u_readout.entry[5].event_value[18]`` feeds the scan output buffer of
  chain 5 at the north-east corner. It carries six diodes from the router's
  and the ECO's antenna rounds, the nearest 91 um from that pin, and the
  ECO's closing ``check_antennas`` passed it, so the ECO's and sign-off's
  figures differ on this net.

Both stand in ``signoff/pending`` under ``vattern_top:electrical`` and
``vattern_top:antenna``. The fix is a script of the ECO (a slew repair that
may resize across footprints or buffer at the driver, and a diode at the
failing pin); it needs another clean run of both levels, which did not fit
in this session.

Targets of release 1.2
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, sign-off RC)
     - ``release-2``
     - ``release-3``
     - Target
   * - spare cells, lane
     - none
     - 48 groups (624 cells, 8,361 um2, 2.0% of the final cells), farthest
       logic cell 134.1 um
     - about 2%, every logic cell within 150 um
   * - spare cells, top
     - none
     - 68 groups (884 cells, 11,844 um2, 4.4% of the final cells), farthest
       logic cell 140.9 um
     - about 2%, every logic cell within 150 um
   * - decaps placed before detailed routing
     - none
     - lane 25,148 (299,505 um2), top 40,537 (501,299 um2), of which the
       lane's antenna stage and the top's ECO put back all but 3 and 14
     - every gap that fits one, area given
   * - setup / hold at sign-off, lane
     - +0.838 / +0.181 ns
     - +0.680 / +0.264 ns
     - at least +0.100 / +0.050
   * - setup / hold at sign-off, top
     - +0.200 / +0.078 ns
     - +0.326 / +0.063 ns
     - at least +0.100 / +0.050
   * - top ``clk`` registers, mean (sign-off)
     - 2.114 ns
     - 2.165 ns
     - at most 3.0
   * - hold delay cells at the top (``hold*``)
     - 357
     - 474: missed
     - at most 400
   * - power on the workload (sign-off)
     - lane 32.67 mW, top 146.55 mW
     - lane 32.71 mW (+0.12%), top 146.06 mW (-0.3%)
     - at most 1% above
   * - die area, outline, pins
     - as locked
     - unchanged (sign-off ``goals``, lock)
     - unchanged
   * - both levels
     - SIGNOFF PASS
     - lane PASS, top FAIL (two nets)
     - SIGNOFF PASS, ``--release`` PASS

Own checks
----------

``scripts/check_spares.tcl`` on both levels (run on this build's databases
by hand, beside the final checks of ``make signoff``): lane 624 of 624
spares kept, farthest of 25,082 logic cells 134.1 um (``input2497``); top
884 of 884 kept, farthest of 9,826 logic cells 140.9 um
(``clkbuf_3_0__f_u_regs.response_clk``). Both pass. The scan shift
simulation passed on both placed levels (7 chains, 554 cycles; 8 chains,
1,755 cycles). The other final checks were still running when this record
was written.

Hold delay cells
----------------

The top's hold repair at global route added 201 delay cells, against 75 in
``spares-1``, which ran on release 1.1's lane views. Of the 474 in the
final layout, 247 feed scan inputs (140 in ``spares-1``), 203 the west input
buffers (203) and 24 functional ``D`` pins (0). The lane of this run clocks
its registers later than release 1.1's (mean 1.693 against 1.637 ns at the
slow corner), and the top balances its registers to that mean (balance
target 2.265 against 2.229 ns at global route). Which paths that moves into
the repair was not traced in this session. The miss is listed in
``signoff/pending`` under ``hold_cells``, after one attempt.
