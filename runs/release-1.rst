release-1: release 1.0, make signoff from a clean checkout at commit ab8fd33
============================================================================

``make -k signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``ab8fd33`` with an empty build folder: both flows from synthesis to GDS
(lane at 6 threads, top at 8), with the diodes beside the SRAM pins that the
stricter antenna deck had flagged (a lane stage after routing, the top's
ECO), ``signoff run`` on both levels (8 threads), the final own checks and
the hand-off views. Then ``signoff run --release`` on both levels, each
with its own output folder. The layout picture is ``release_1.png``.

The ``make signoff`` run took 2 h 29 min (14:33 to 17:02) and ended with exit
status 0. The lane's ``--release`` run (10 min) ran beside the top's flow,
and the top's (11 min) and CI on a fresh clone beside the final checks.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``signoff run --release``
     - Figures
   * - ``vattern_lane``
     - SIGNOFF PASS (29 passed; frozen, rebuilt, levels, faults and record
       not applicable)
     - SIGNOFF PASS (30 passed, ``record`` 20 of 20 within its tolerance;
       frozen, rebuilt, levels and faults not applicable)
     - setup +0.838 ns, hold +0.181 ns, die 1,085,540 um2, 19,580
       synthesized cells, IR 0.093%, power 32.67 mW
   * - ``vattern_top``
     - SIGNOFF PASS (30 passed; frozen, rebuilt, faults and record not
       applicable)
     - SIGNOFF PASS (31 passed, ``record`` 21 of 21 within its tolerance;
       frozen, rebuilt and faults not applicable)
     - setup +0.154 ns (``ro_ready`` to a frame-buffer clock gate), hold
       +0.024 ns, port skew 0.215 ns for ``clk`` (limit 0.5) and 0.387 ns for
       ``pclk`` (limit 1.2) at the slow corner, clock slew 49.7 ps, IR
       0.169%, die 5,849,952 um2, 7,213 synthesized cells, power 148.35 mW

``--record`` wrote both levels' figures to ``runs/signoff.csv``, which is
committed with this record. Against ``top-route-7`` (``clean-1``), the top
gained 0.033 ns of setup and lost 0.024 ns of hold: the lane's routed
antenna stage rerouted its diode nets, so the lane's timing views changed
(port capacitances and delays by up to 2%), and the top's tree balance and
ECO worked on them. The ECO placed 827 delay cells (843 in ``top-route-7``).

The ECO's report after its useful-skew step read -7.747 ns of setup at the
slow corner, after one clock buffer in front of one register; the report
after the closing extraction read +0.087 ns, and sign-off +0.154 ns. The
transient figure was not investigated; hold repair in between worked on it.

Antenna stage of the lane: three diodes placed, their nets rerouted, 0
routing violations, 0 antenna violations by the router's check. The top's
ECO placed its three diodes with its own repairs and its antenna round
repaired one net.

Own checks on the final layouts
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, lane (placed)
     - pass: 7 chains, 554 cycles, 0 mismatches
   * - Scan shift, top with the lane netlist (placed)
     - pass: 8 chains, 1,755 cycles, 0 mismatches
   * - Four-state reset simulation
     - pass: control outputs known for 200 cycles after reset
   * - Channel latency, RTL (``make latency-report``)
     - pass: every channel 18 cycles
   * - Channel latency, routed netlists (``make latency-gate``)
     - pass: every channel 18 cycles, bench passed on the netlists; the
       bad top netlist refused
   * - TopMetal2 spacing
     - lane: no TopMetal2; top: 0 wide lines, 0 violations, closest long
       lines 5.000 um apart
   * - Utilization (final)
     - lane 64.54%, top 60.91%
   * - Clock insertion, slow corner
     - lane registers 1.513 to 1.699 ns (mean 1.637); top ``clk``
       registers 3.556 to 4.058 ns (mean 3.711, skew 0.501), ``pclk`` 0.487 to
       0.926 ns; lane clock pins 2.210 to 2.486 ns
   * - Flat timing (``flat-final`` of this build)
     - FLAT PASS: setup +0.232 ns (slow, ``func``), hold +0.020 ns (fast),
       lane boundaries +0.623 / +0.349 ns, 0 unconstrained endpoints; the
       bus plan's segment table is written from it
   * - Top without the lane's layout
     - 4 empty lane references, 17 lane cells removed
   * - Stricter antenna deck, lane
     - pass: 4 gate shapes over 200 (218.4 and 200.6, two shapes each),
       none over 220
   * - Stricter antenna deck, assembled block
     - pass: 10 gate shapes over 200 (the lane's 218.4 and 200.6, and 203.8, 203.0 and 200.1 in the top; two shapes each), none over 220
   * - Hand-off (``make handoff``)
     - every view of both levels (24 files and the manifest, "from commit
       ab8fd33"; the manifest notes uncommitted changes, which were the
       sign-off figures that ``--record`` had just written to
       ``runs/signoff.csv``)

``scripts/bus_layers.py`` was written after this run and run once on its
routed databases (``make bus-layers`` reads the same files): every lane bus
keeps off the SRAMs; two scan nets and 109 of the framer's nets into the
latency SRAMs cross a neighbouring latency SRAM on Metal5 or TopMetal1 (the
bus plan's layer table).

Flat hold at the fast corner is +0.020 ns against +0.048 ns in ``flat-6``.
The lane's views changed with its antenna stage, and the top's registers came
0.2 ns later at the slow corner than in ``top-route-7``. The worst hold path
(flat report, fast corner, ``func``) is a scan input in the west strip:
``u_capture.field[1].value[51]`` into the ``SCD`` pin of
``u_capture.l0a_pin``, launched at 1.510 ns and captured at 1.807 ns of clock
arrival. Why the two registers' clocks lie 0.30 ns apart was not analysed.

