antenna-eco-2: two more listed SRAM pin diodes on release-4's routed top
=========================================================================

A copy of the build of ``release-4`` with commit ``535ed2e``, which adds
latency bank 2's ``A_ADDR[5]`` and bank 0's ``A_DIN[50]`` to the SRAM pins
that get a diode in the top's ECO (``flow/top/antenna_pins.txt``). ``make
top-final`` reran the ECO and the final stage only (every earlier stage's
inputs unchanged), then ``make top-rc-spef``, ``signoff run
signoff/vattern_top.toml`` (all checks, 8 threads), and beside it ``make
antenna-strict-top``, ``make flat-timing`` and ``make top-check-spares``.
The lane is ``release-4``'s. This is a copy, not a clean run: release 1.2
still needs ``make signoff`` from a clean checkout of this commit.

.. image:: antenna_eco_2_top.png

The top after this ECO (``scripts/spare_picture.py``): spare groups in red,
decaps in dark blue, logic cells in grey, macros in green.

What the ECO printed::

    [INFO FLW-0950] Antenna diode antenna_eco_3 beside u_latency_buffer.bank\[2\].u_sram.u_macro/A_ADDR[5] on net net6110.
    [INFO FLW-0950] Antenna diode antenna_eco_4 beside u_latency_buffer.bank\[0\].u_sram.u_macro/A_DIN[50] on net net6034.
    [INFO FLW-0962] Decaps: 40795 of 40838 put back after the ECO.
    [INFO FLW-0945] ECO: 0 nets over the antenna ratio after detailed route 0.
    [INFO FLW-0940] eco slow  setup   0.327 tns    0.000  hold   0.260 tns    0.000
    [INFO FLW-0940] eco fast  setup   2.488 tns    0.000  hold   0.061 tns    0.000

The stricter antenna deck on the assembled top (657 s)::

    201.1  Ant.b_Metal3     vattern_lane   (410.055,1196.83;410.055,1197.815;410.185,1197.815;410.185,1196.83)
    201.0  Ant.b_Metal3     vattern_top    (20.78,932.65;20.78,933.07;20.91,933.07;20.91,932.65)
    201.0  Ant.b_Metal5     vattern_top    (3877.65,100.515;3877.65,100.645;3878.21,100.645;3878.21,100.515)
    ...
    8 gate shapes listed, 8 over 200, 0 over 220 (coordinates are in the cell named)
    ANTENNA STRICT PASS: no gate shape over 220

The two shapes at 266.0 and the two at 201.8 of ``release-4`` are not
listed.

Sign-off of the top: SIGNOFF PASS (31 passed; frozen, rebuilt and faults
not applicable), setup +0.325 ns, hold +0.061 ns, power 146.01 mW, IR
0.113%, DRC 0. Flat timing: FLAT PASS, setup +0.346 ns, hold +0.061 ns.
Spare check: 884 of 884 spares kept, farthest of 9,625 logic cells
140.9 um.
