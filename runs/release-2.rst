release-2: release 1.1, make signoff from a clean checkout at commit 8f67298
============================================================================

``make -k signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``8f67298`` with an empty build folder: both flows from synthesis to GDS
(lane at 6 threads, top at 8), ``signoff run`` on both levels (8 threads),
the final own checks and the hand-off views. Then ``signoff run --release``
on both levels, each with its own output folder: the lane's beside the top's
flow (4 threads), the top's beside the final checks (6 threads). The layout
pictures are ``release_2.png`` and ``release_2_clock.png``.

The ``make signoff`` run started at 02:59 and ended at 05:44 (2 h 45 min) with exit
status 0. The first 14 lines of its log are not its own: they are the
last output of the top-level ``make`` of an earlier clone at the same path
(commit ``c91632e``), whose stages had been stopped by hand; that ``make``
went on under ``-k`` to the top's placement, failed at once on the missing
lane views of the new, empty build folder and wrote nothing into it. Every
stage of both levels ran in this run (the stage logs and stamps carry its
times, 03:00 to 04:29).

.. image:: release_2.png

.. image:: release_2_clock.png

The clock nets of the routed top (``make top-clock-picture
TOP_TIMING_STAGE=6_final``): the trunk along the north band, the west strip's
leaf trees and the east region's.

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
       synthesized cells, IR 0.093%, power 32.67 mW: equal to ``release-1``
   * - ``vattern_top``
     - SIGNOFF PASS (30 passed; frozen, rebuilt, faults and record not
       applicable)
     - SIGNOFF PASS (31 passed, ``record`` 21 of 21 within its tolerance;
       frozen, rebuilt and faults not applicable)
     - setup +0.200 ns, hold +0.078 ns, port skew 0.323 ns for ``clk``
       (``u_capture.strobe_pin``, limit 0.5) and 0.377 ns for ``pclk`` (limit
       1.2) at the slow corner, clock slew 45.7 ps, IR 0.080%, die 5,849,952
       um2, 7,213 synthesized cells, power 146.55 mW of which the clock
       network 6.09 mW

``--record`` wrote both levels' figures to ``runs/signoff.csv``, which is
committed with this record; against release 1.0 the top's cell area fell
from 265,423 to 255,952 um2 and its wire from 1.075e6 to 1.019e6 um. Every
figure of the top equals that of run ``top-route-8``, built from the same
scripts: the ECO's log reads the same slacks at each step (routed +0.148 /
+0.078 ns, after it +0.200 / +0.078 ns) and the balance the same target
(2.236 ns, no buffer added).

Targets of release 1.1
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, sign-off RC)
     - ``release-1``
     - ``release-2``
     - Target
   * - ``clk`` at the lane clock pins (``make top-clock-insertion``)
     - 2.210 to 2.486 ns
     - 0.672 to 0.701 ns (fast: 0.301 to 0.320)
     - at most 1.2 ns, spread at most 0.1
   * - top ``clk`` registers
     - mean 3.711 ns (3.556 to 4.058)
     - mean 2.114 ns (2.033 to 2.437; fast 0.942)
     - mean at most 3.0
   * - skew at the top's port registers (sign-off)
     - 0.215 ns
     - 0.323 ns
     - at most 0.5
   * - hold delay cells at the top (``hold*`` instances)
     - 827
     - 357
     - at most 400
   * - clock balance buffers at the top (``clkbal_*``)
     - 180
     - 84
     -
   * - power, of it the clock network (sign-off, workload)
     - 148.35 mW, 7.72 mW
     - 146.55 mW, 6.09 mW
     - neither above release 1.0's
   * - setup / hold, top (sign-off)
     - +0.154 / +0.024 ns
     - +0.200 / +0.078 ns
     - not below release 1.0's
   * - flat setup / hold
     - +0.232 / +0.020 ns
     - +0.144 / +0.078 ns
     - not below release 1.0's: setup missed (``signoff/pending``)
   * - lane
     - SIGNOFF PASS
     - SIGNOFF PASS, every figure equal
     - unchanged

The count of 357 delay cells equals that of ``top-route-8``, whose record
gives them by place (not counted again on this build): in front of the west input buffers (158, the ``adc_*``
ports), on scan inputs (148), in front of the east input buffers (45) and on
functional ``D`` pins (3).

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
     - pass: every channel 18 cycles on the routed netlists; the bad top
       netlist refused
   * - TopMetal2 spacing
     - lane: no TopMetal2; top: 0 wide lines, 0 violations, closest long
       lines 5.000 um apart
   * - Utilization (final)
     - lane 64.54%, top 60.11%
   * - Clock insertion, slow corner
     - lane registers 1.513 to 1.699 ns (mean 1.637); top ``clk``
       registers 2.033 to 2.437 ns (mean 2.114, skew 0.403), ``pclk`` 0.445
       to 0.872 ns (mean 0.822); lane clock pins 0.672 to 0.701 ns
   * - Clock trunk wires (``make top-clock-trunk-wires``)
     - pass: 7 nets
   * - Flat timing (``flat-final`` of this build)
     - FLAT PASS: setup +0.144 ns (slow, ``func``), hold +0.078 ns (fast),
       lane boundaries +1.487 / +0.372 ns, 0 unconstrained endpoints; the
       bus plan's segment table is written from it
   * - Bus layers (``make bus-layers``)
     - 7 buses, 109 nets with wire over an SRAM
   * - Top without the lane's layout
     - 4 empty lane references, 16 lane cells removed
   * - Stricter antenna deck, lane
     - pass: 4 gate shapes over 200 (218.4 and 200.6, two shapes each),
       none over 220
   * - Stricter antenna deck, assembled block
     - pass: 8 gate shapes over 200 (the lane's 218.4 and 200.6, and 213.1
       and 200.0 in the top; two shapes each), none over 220
   * - Hand-off (``make handoff``)
     - every view of both levels (24 files and the manifest, "from commit
       8f67298"; the manifest notes uncommitted changes, which were the
       sign-off figures that ``--record`` had just written to
       ``runs/signoff.csv``)

Flat setup
----------

Flat setup stays at +0.144 ns, under release 1.0's +0.232 ns, and is listed
in ``signoff/pending`` with its cause and the three attempts
(``runs/top-route-8.rst``, ``runs/top-eco-skew-1.rst``). The worst flat
paths run from ``ro_ready`` into the readout, whose input budget counts in
flat timing from a lane register with a late clock arrival 0.26 ns above
its midpoint (0.12 ns for the top's own reference); no flat path that does
not start at ``ro_ready`` is under +0.8 ns.

CI (``.ci/run`` with an empty ``HOME``) passed on a fresh clone of the
commit with this release's documents but not yet this record (``4e1ff8d``)
in 13 min 24 s.
