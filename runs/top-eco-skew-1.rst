top-eco-skew-1: useful skew at the readout's clock gates, a trial of the ECO
=============================================================================

The third attempt on flat setup (``signoff/pending``, ``flat_setup``). In
``top-route-8`` every flat path under release 1.0's +0.232 ns ran from
``ro_ready`` into the readout, and each read 0.112 ns worse in flat timing
than in the top alone, since flat timing counts the input budget from a lane
register whose late clock arrival lies further above its midpoint. Of the
endpoints under +0.232 ns in flat timing, six were registers and three the
enables of readout clock gates (``entry[0]``, ``frame_buffer[0]``,
``frame_buffer[1]``; ``entry[10]``'s stood at +0.232 ns). The next flat path
that did not start at ``ro_ready`` had +0.809 ns.

The ECO was run again on ``top-route-8``'s routed database (8 threads, the
dev build) with its useful skew rewritten (commits ``e22e8e3`` and
``c91632e``, taken back in ``8f67298``): clock gates as well as registers,
hold room counted at each corner in that corner's buffer delay (0.11 ns slow,
0.06 ns fast), scan data inputs left to the hold repair, and a margin of
0.42 ns (the ECO's 0.3 ns plus the flat difference). The final stage, the
top's sign-off parasitics, flat timing and ``signoff run`` on the top
followed.

.. image:: top_eco_skew_1_clock.png

The clock nets of the trial's routed top (``make top-clock-picture
TOP_TIMING_STAGE=6_final``); the 18 skew buffers stand at the pins they feed
in the east region.

What the ECO did
----------------

From its log (``eco.log`` of the repair pass)::

    [INFO FLW-0940] sized slow  setup   0.201 tns    0.000  hold   0.295 tns    0.000
    [INFO FLW-0933] Useful skew: gate u_readout.entry\[0\].u_clock_gate.u_cell (setup 0.312 ns, room 3 buffers) clocked 1 buffers later.
    [INFO FLW-0933] Useful skew: gate u_readout.frame_buffer\[1\].u_clock_gate.u_cell (setup 0.334 ns, room 1 buffers) clocked 1 buffers later.
    [INFO FLW-0932] Useful skew: 5 clock gates and 11 registers clocked later, 18 buffers added.
    [INFO FLW-0940] skewed slow  setup   0.430 tns    0.000  hold   0.237 tns    0.000
    [INFO FLW-0940] skewed fast  setup   2.474 tns    0.000  hold   0.044 tns    0.000
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO FLW-0940] eco slow  setup   0.433 tns    0.000  hold   0.071 tns    0.000
    [INFO FLW-0940] eco fast  setup   2.481 tns    0.000  hold  -0.065 tns   -1.919

Hold at the fast corner was met before the reroute and missed by 0.065 ns
after it, on 62 scan inputs of readout entries 2, 14 and 15. The skew
buffers of the two frame-buffer gates sit on a net of the east region's
gated tree (``clknet_2_0__leaf_clk_leaf_east_gated``) that also feeds the
balance buffers in front of those three entries' clock gates. The ECO
routes every net whose pins change anew, and that net came back with 1,692
um of wire (Metal4 533, Metal5 946, TopMetal1 208) and 0.274 pF, where the
route stage had left 864 um (Metal4 515, Metal5 296, TopMetal1 51) and
0.174 pF. The entries behind it were clocked 0.15 ns later at the fast
corner (review C15).

A second pass of the ECO on the extracted output repaired hold alone::

    [INFO RSZ-0046] Found 155 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 135 hold buffers.
    [INFO FLW-0941] ECO hold: 475 cells added, moved or resized; wires of 657 nets destroyed.
    [INFO FLW-0940] eco_hold slow  setup   0.312 tns    0.000  hold   0.234 tns    0.000
    [INFO FLW-0940] eco_hold fast  setup   2.448 tns    0.000  hold   0.049 tns    0.000

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-8``
     - ``top-eco-skew-1`` (two passes)
   * - flat setup / hold
     - +0.144 / +0.078 ns
     - +0.246 / +0.049 ns
   * - sign-off setup / hold, top
     - +0.200 / +0.078 ns
     - +0.340 / +0.049 ns
   * - hold delay cells at the top
     - 357
     - 497
   * - power, of it the clock network (sign-off)
     - 146.55 mW, 6.09 mW
     - 146.67 mW, 6.20 mW
   * - ``signoff run`` on the top
     - every check but ``record``
     - ``electrical`` and ``record`` failed

Sign-off's ``electrical`` check::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place5838/X 366.6 fF (at most 300), _5502_/Y 310.1 fF (at most 300)

Both nets were rerouted by the second pass; ``place5838`` (a ``buf_1``)
had read 0.33 pF in the ECO's own report already, and ``_5502_`` was under
0.2 pF before the second pass. A load repair (``repair_design
-match_cell_footprint``) put ahead of the second pass's hold repair changed
neither: its closing report still read 0.37 and 0.31 pF. That version was
not taken through sign-off.

Outcome
-------

The trial met flat setup but broke the delay-cell target (400) and a load
limit, so it was not taken into the flow, and the release is built with
``top-route-8``'s ECO. Not tried: keeping the unchanged cells locked during
the ECO's legalization, which would reroute fewer nets, and skewing at
global route, where the detailed route would follow the edits.
