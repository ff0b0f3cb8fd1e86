latency-gate-1: channel latency on the routed netlists
======================================================

``scripts/latency_report.sh --gate`` (``make latency-gate``) on the routed
netlists of ``top-route-7`` (``6_final.v`` of the top, four ``vattern_lane``
instances) and ``lane-route-4`` (the lane's ``6_final.v``, under each of
the four instances), with the kit's cell and SRAM models, the bench's
``workload`` run at 8.316 ns, in Verilator 5.046 without cell delays.

Before the run, a first build showed every flop of the netlist held in
reset: the kit's flop models read clock, data and reset only through the
delayed copies that their timing checks drive, and Verilator ignores timing
checks, so those copies were never driven. The script's copy of the cell
models now assigns each delayed signal from its pin, and fails if it finds
fewer than 50 of them or fewer than 20 flop outputs to delay by 0.1 ns.

Result (build 18 minutes on 4 threads, simulation 234 s)::

    channel  lane  slot  min      max      samples
    0        0     0     18       18       3634
    1        0     1     18       18       3633
    2        0     2     18       18       3632
    3        1     0     18       18       3632
    4        1     1     18       18       3633
    5        1     2     18       18       3633
    6        2     0     18       18       3632
    7        2     1     18       18       3635
    8        2     2     18       18       3633
    9        3     0     18       18       3632
    10       3     1     18       18       3633
    11       3     2     18       18       984
    LATENCY PASS: every channel 18 cycles on the routed netlists, limit 27

The bench passed as a whole on the netlists (``BENCH PASS``, 340 frames
clean), with the same figures as on the RTL. The table's reader is the one
that fails on a late channel (``latency-report-bad``); the gate mode also
refuses a top netlist without four lane instances (``latency-gate-bad``).
A timing simulation with delays from the layout was not run.
