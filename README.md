# Vattern-DSP

Vattern-DSP is the 12-channel pulse deconvolution and energy-unfolding block of a
tile-calorimeter readout ASIC, in IHP SG13G2 at 120.24 MHz. Every 40.08 MHz bunch
crossing it takes 12 ADC samples with their gain bits, subtracts pedestals, scales
the gain, runs a 5-tap FIR deconvolution and a two-term unfolding recurrence per
channel, and sends 12 signed 16-bit energies east, three cycles per crossing. A
latency buffer of 512 crossings serves level-0 accepts as readout frames. The block
is four instances of one hardened lane partition (`vattern_lane`, three channels
each) under a top level (`vattern_top`) with input capture, the latency buffer,
the framer, the readout and an APB register file.

![Top level after routing, run top-route-4](runs/top_route_4.png)

The assembled block after routing (run `top-route-4`): the west strip, the
four lanes, and the east region with the three latency SRAMs turned and
their pin channels.

## Targets and results

The design is **not signed off**. The lane alone is: `signoff run` gives SIGNOFF
PASS on its routed layout (`lane-route-4`, on the frozen RTL). The top is
routed to an assembled GDS with a routed ECO stage, and its recorded `signoff
run` (`top-route-4`) fails on three groups only: setup at the slow corner
(-2.371 ns on the readout's flag logic), slew and load on the same nets, and
11 antenna nets that the ECO rerouted. Hold at every corner, the clock port
skew and slew, crossings, structure, equivalence, gate-level runs, DRC and LVS
of the assembled block pass. Open misses stand in `signoff/pending`.

| Target (requirements) | Measured | Run |
|---|---|---|
| 12 energies per crossing, 4.0 per cycle | 4.0 | bench `workload` |
| Latency at most 27 cycles, equal for all 12 channels | 18 cycles for each channel, spread 0 | bench `workload`, `make latency-report` |
| Setup at 8.316 ns, slow corner, lane | +0.838 ns (sign-off, extracted) | `lane-route-4` |
| Hold at both corners, lane | +0.181 ns over all corners (sign-off) | `lane-route-4` |
| Setup and hold, top | setup -2.371 ns: not met; hold +0.006 ns, met at every corner (sign-off) | `top-route-4` |
| Flat timing across both levels | setup -1.653 ns (inside the readout): not met; hold +0.013 ns; every bus segment met | `flat-2` |
| Lane starting utilization 52% | 52.0% | `lane-place-2`, floorplan check |
| Top 3:1 outline, 54% starting utilization | 3.00:1, 54.0% (60.91% routed) | `top-route-4`, floorplan check, `make top-utilization` |
| Channels at most 40 um | 30 um (32 um in `top-route-1`) | floorplan check |
| Cells: 17,000 per lane, 13,000 top | 18,514 logic cells per lane, 6,045 top | `lane-route-4`, `top-route-1` |
| Static IR drop 3% (1.5% per level) | lane 0.09%, top 0.19% (sign-off) | `lane-route-4`, `top-route-4` |
| TopMetal2 spacing (TM2.bR) | no violation on the routed top's GDS (closest lines 5.000 um) | `make tm2-spacing-top`, `top-route-4` |
| GDS of lane, top and assembled block | all three: lane, top alone (`make top-only-gds`), assembled block; the top's not signed off | `lane-route-4`, `top-route-4` |

Bench figures come from `signoff run signoff/vattern_top.toml --only design,bench`.
The run records are in `runs/`, with the table of runs in `runs/runs.rst`.

RTL freeze: the RTL is frozen at commit `4ff99da`. Later RTL changes need a
reason from a report, a review or a failing test.

## Status

Closed:

- Specification, interface, bus plan and review table (`doc/`).
- Bit-exact model (`model/`), full RTL (`rtl/`) and the self-checking bench
  (`tb/`, ten runs). The bench passes on both levels, and coverage is 100% of
  lines and branches (in CI). Mutants caught: top 29 of 30 and 19 of 20, lane
  28 of 30 and 19 of 20.
- Constraints for both levels and modes (`constraints/`), the flow hooks
  (`flow/`), scan replacement and eight chains.
- The lane: routed, GDS, SIGNOFF PASS, and its hand-off views (LEF, Liberty at
  slow, typical and fast, each written in a session of its own, netlist, SPEF).

Open:

- Top timing: setup -2.371 ns at the slow corner on the readout's flag logic
  (124 endpoints), 20 slew and 3 load misses on the same nets, 11 antenna
  nets after the routed ECO (`runs/top-route-4.rst`, with what to try next).
- Flat timing (`flat-2`) misses setup inside the readout by 1.653 ns; every
  bus segment of the bus plan meets setup and hold.
- The locked planned cell counts (34,000 lane, 26,000 top) are twice the
  requirements' estimates; listed in `signoff/pending`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the four-state reset simulation, the scan shift simulation, the lane
and top flows through placement with their checks (unconstrained endpoints,
unmatched constraints, legal macros, connected supplies, floorplan and scan
targets, SRAM pin registers, utilization, the TopMetal2 grid), each own check
once on a bad input, and `signoff run --early` on both placed levels. It takes
about 10 minutes on 14 threads.

The sign-off of the whole design, which takes a few hours:

    make -k signoff

It rebuilds both levels to GDS from the committed files, runs `signoff run`
on the lane and then on the top (whose `levels` check needs the lane's
passing run), and the own checks on the final layouts: scan shift, reset
simulation, channel latency, TopMetal2 spacing, utilization and flat timing
with the bus segments. The lane's hand-off views (LEF, Liberty per corner,
netlist, SPEF, GDS) are copied to `build/handoff/vattern_lane/`
(`make lane-handoff`).

The top's back end ends with a scripted ECO on the routed database
(`make top-eco`, `flow/top/eco.tcl`): parasitics extracted in a session of
their own, the clock balanced on them, setup repaired by sizing, useful skew
at failing registers, hold repair, and incremental global and detailed
routing. `make top-only-gds` writes the top's own GDS, with the lane cells
left empty, beside the assembled one.

Other targets: `make lane-final`, `make top-final`, `make top-timing`,
`make flat-timing`, `make bus-segments`, `make latency-report`,
`make lane-picture`, `make top-picture`. Each flow stage reruns only when the
content of its inputs changes.

## Tools

- `signoff`, the machine's sign-off command, which is the project's sign-off.
  Only SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator,
  Icarus Verilog and KLayout.
- The IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros.

## Own checks

These cover what `signoff` does not measure.

| Script | Checks | Seen failing on |
|---|---|---|
| `scripts/check_floorplan.tcl` | lane outline, utilization, SRAM places and orientation, halos, pin sides and slot heights, supply pins, 7 chains, layers | a copy with taps A turned (`make lane-check-floorplan-bad`) |
| `scripts/check_lane_flow.tcl` | unconstrained endpoints, unmatched constraints, legal placement, connected supplies | the first lane SDC, which left `rst_n` unconstrained (`runs/lane-place-1.rst`) |
| `scripts/check_top_floorplan.tcl` | top outline, lanes and channels, SRAM orientation, keep-outs, pin sides, 8 chains | the 2.78:1 outline of the TAPS 7 lane (`runs/top-place-1.rst`) |
| `scripts/check_sram_pins.tcl` | every SRAM pin register free of asynchronous reset | a copy with one such reset reconnected (`make check-sram-pins-bad`) |
| `scripts/scan_shift_sim.sh` | a pattern through every scan chain of the placed lane and top, every SRAM `A_MEN` low in shift | a copy with two scan inputs swapped (`make scan-sim-bad`) |
| `scripts/reset_xcheck.sh` | no control output unknown after reset (Icarus, four-state) | a run without reset (`make reset-xcheck-bad`) |
| `tests/readout_equivalence/` | framer and readout equal in every cycle at every port to their copies from before the registered read select (sby, k-induction and a 10-cycle bound, Yices) | a copy with the overwrite check's other-epoch term inverted (`make readout-equivalence-bad`) |
| `scripts/check_tm2_spacing.py` | TopMetal2 lines over 5 um wide keep 5 um to any line beside them for over 50 um; the lane has no TopMetal2 | a generated layout with two 6 um lines 4 um apart (`make tm2-spacing-bad`) |
| `scripts/utilization.tcl` | utilization by the architecture's definition at any stage | a bound of 30% (`make utilization-bad`) |
| `scripts/latency_report.sh` | measured latency of each of the 12 channels, all equal and at most 27 cycles | a log with channel 7 three cycles late (`make latency-report-bad`) |
| `scripts/top_only_gds.py` | the top's GDS without the lane's layout: lane cell kept empty and placed, no lane-only cell left, one top cell | the lane's own GDS given as the assembled layout (`make top-only-gds-bad`) |
| `scripts/flat_timing.sh`, `scripts/bus_segments.tcl` | both levels timed flat with each lane's SPEF under its instance, both corners and modes; setup slack of every station-to-station bus segment | a lane SPEF with one net renamed (`make flat-timing-bad`) |

The kit's own TM2.bR rule in its DRC deck reported nothing on the bad layout
above (a wide line's own wide part shields it), so the script measures the
spacing itself rather than mirroring that rule.
