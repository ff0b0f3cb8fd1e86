rc-corners-1: the project's timing on sign-off's RC
===================================================

The routed top of ``top-route-4`` had read -1.653 ns of setup at the slow
corner in the project's own reports and in flat timing, where sign-off read
-2.371 ns. Two causes were found by reading sign-off's parasitics folder
(its extraction script and the headers of its SPEF files):

- The project extracted after sourcing the platform's ``setRC.tcl``, which
  gives every cut a tenth of the technology LEF's resistance (2 ohm for
  Via1 to Via4 against 20). Sign-off extracts with the LEF's figures.
- The project read one nominal SPEF into both corners. Sign-off's slow SPEF
  carries ``*C_UNIT 1.12 PF`` and its fast one ``*C_UNIT 0.88 PF``, so all
  capacitance is 12% over nominal at the slow corner and 12% under at the
  fast one.

``flow/common/extract_corners.tcl`` now restores the LEF's cut resistances
before extraction and reads a copy of the SPEF for each corner with that
corner's ``C_UNIT`` (the scales stand in ``flow/common/corner_rc.tcl``, which
also scales the placement and global-route estimates for each corner).

``make top-stage-timing`` on the same ``6_final`` database, func mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (nominal, one SPEF)
     - After (sign-off RC)
     - Sign-off (``top-route-4``)
   * - setup, slow
     - -1.653
     - -2.371
     - -2.371
   * - setup TNS, slow
     - -37.9
     - -89.1
     - see record
   * - hold, fast
     - +0.013
     - +0.006
     - +0.006

Flat timing of the same layouts on sign-off RC (``flat-3``): setup -2.371
ns, hold +0.006 ns, and lane 3's energy strobe into the readout now misses
by 0.182 ns where ``flat-2`` showed +0.073.

.. code-block:: text

   session       setup_wns  setup_tns   hold_wns   hold_tns cross_setup cross_hold unconstr
   slow_func        -2.371    -89.125      0.173      0.000     -0.182      0.949        0
   slow_shift        1.642      0.000      0.173      0.000     31.502      0.949        0
   fast_func         2.232      0.000      0.006      0.000      4.894      0.214        0
   fast_shift        5.685      0.000      0.006      0.000     36.578      0.214        0

The ECO had timed without clock reconvergence pessimism removal in the
belief that sign-off does not remove it. Sign-off's setup report of
``top-route-4`` shows 0.2816 ns of it on the worst path, so the ECO now
keeps it.

The unconstrained endpoint of ``flat-2`` (``u_latency_buffer.u_enable_sync.stage1``)
is bounded by the reset pins' ``set_max_delay`` in flat timing as in the top
alone; ``check_setup`` lists it in both because its only start is a port
without a clock. Flat timing now counts such an endpoint as constrained when
the timer finds a bounded path to it, and fails on any other
(``make flat-timing-unconstrained-bad``, with the bound removed, fails with
one unconstrained endpoint in each ``func`` session).
