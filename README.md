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

![Assembled block after routing, run top-route-7](runs/top_route_7.png)

The assembled block after routing (run `top-route-7`): the west strip, the
four lanes, and the east region with the three latency SRAMs turned and
their pin channels.

## Targets and results

Both levels are signed off: `signoff run` gives SIGNOFF PASS on the lane
(`lane-route-4`, run again this session with the outline goal) and on the top
(`top-route-7`, commit of this record), and flat timing of both levels meets
setup and hold at both corners in both modes with every bus segment
(`flat-6`). `signoff/pending` holds one row of the project's own, the
stricter antenna deck's findings (below). Release 1.0 (a `make signoff` from a
clean checkout, then `signoff run --release`) has not been run.

| Target (requirements) | Measured | Run |
|---|---|---|
| 12 energies per crossing, 4.0 per cycle | 4.0 | bench `workload` |
| Latency at most 27 cycles, equal for all 12 channels | 18 cycles for each channel, spread 0 (RTL) | bench `workload`, `make latency-report` |
| Setup at 8.316 ns, slow corner, lane | +0.838 ns (sign-off, extracted) | `lane-route-4` |
| Hold at both corners, lane | +0.181 ns over all corners (sign-off) | `lane-route-4` |
| Setup and hold, top | setup +0.121 ns, hold +0.048 ns, every mode and corner (sign-off) | `top-route-7` |
| Flat timing across both levels | setup +0.157 ns, hold +0.048 ns, lane boundaries +0.602 / +0.279 ns; every bus segment met | `flat-6` |
| Lane starting utilization 52% | 52.0% | `lane-place-2`, floorplan check |
| Top 3:1 outline, 54% starting utilization | 2.99:1, 54.03% (60.90% routed) | `top-route-7`, floorplan check, `make top-utilization` |
| Outline goals (lock): lane 1,090,000 um2, top 5,850,000 um2 | lane 1,085,540 um2, top 5,849,952 um2 (sign-off `goals`) | `lane-route-4`, `top-route-7` |
| Channels at most 40 um | 30 um | floorplan check |
| Cells: 17,000 per lane, 13,000 top (estimates) | 19,580 synthesized per lane, 7,213 top (sign-off `size`; the locked ceilings are 34,000 and 26,000) | `lane-route-4`, `top-route-7` |
| Static IR drop 3% (1.5% per level) | lane 0.09%, top 0.17% (sign-off) | `lane-route-4`, `top-route-7` |
| Clock insertion and skew, slow corner | lane 1.52 to 1.71 ns (skew 0.19); top 3.29 to 3.84 ns (skew 0.56, port registers 0.34 against 0.5); flat, derated, 3.37 to 4.04 ns over all registers | `make lane-clock-insertion`, `top-route-7`, `flat-6` |
| Clock slew (sign-off limit 150 ps at typical) | top 49.6 ps | `top-route-7` |
| TopMetal2 spacing (TM2.bR) | no violation on the routed top's GDS (no wide parallel run within 30 um) | `make tm2-spacing-top`, `top-route-7` |
| GDS of lane, top and assembled block | all three: lane, top alone (`make top-only-gds`), assembled block | `lane-route-4`, `top-route-7` |

The top synthesizes to far fewer cells than the requirements' estimate of
13,000: the energies waiting for readout and the readout's frame data live
in the three latency SRAMs, not in flops. The figure is reported as
synthesized; nothing is added to reach the estimate.

Bench figures come from `signoff run signoff/vattern_top.toml --only design,bench`.
The run records are in `runs/`, with the table of runs in `runs/runs.rst`.

RTL freeze: the RTL is frozen at commit `4ff99da`. After it, the readout was
restructured for timing (registered decodes, match ahead and read select),
with the routed reports of `top-route-4` as the reason, every port of the top
unchanged in every cycle, and a k-induction proof against the frozen pair
(`make readout-equivalence`).

## Status

Closed:

- Specification, interface, bus plan and review table (`doc/`), with the
  closure findings C1 to C10.
- Bit-exact model (`model/`), full RTL (`rtl/`) and the self-checking bench
  (`tb/`, ten runs). The bench passes on both levels, and coverage is 100% of
  lines and branches (in CI). Mutants caught (sign-off): top 30 of 30 and 20
  of 20, lane 28 of 30 and 19 of 20.
- Constraints for both levels and modes (`constraints/`), the flow hooks
  (`flow/`), scan replacement and eight chains ordered west to east.
- The lane: routed, GDS, SIGNOFF PASS, rebuilt from an empty folder to the
  same database (`lane-clean-1`), and its hand-off views (LEF, Liberty at
  slow, typical and fast, each written in a session of its own, netlist,
  SPEF).
- The top: routed, GDS of the top alone and of the assembled block, SIGNOFF
  PASS (`top-route-7`), flat timing passed (`flat-6`).

Open:

- Release 1.0 (a `make signoff` from a clean checkout, then `signoff run
  --release`) is not done. `make handoff` builds the hand-off views; they
  were built from `top-route-7` and `lane-route-4` by its no-stage variant
  (`make handoff-files`), not by a full `make handoff`.
- The stricter antenna deck of `signoff help closing` on the assembled GDS
  of `top-route-7` shows six gates over a ratio of 200 without a diode that
  joins below the metal in question: 242.9 in lane 0 and 241.0 in the east
  region, over the 220 that the help lets stand, and four between 200 and
  220. The lane pin diodes join those nets only through a higher metal. Not
  repaired; listed in `signoff/pending` as a project row.
- The channel latency is measured on the RTL only, not yet on the routed
  netlists.
- Known weaknesses: lane mutant survivors 6, 26 and 99 and top mutant 108
  judged unobservable, not proved; counter saturation and the 24-bit event
  wrap untested; the readout proof assumes that no SRAM capture meets a full
  pin register, which the latency buffer's timing keeps but nothing proves;
  the top's clock insertion stays at 3.3 to 3.8 ns (no trunk tried).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the four-state reset simulation, the readout's equivalence proof
against its frozen version (`make readout-equivalence`), the scan shift
simulation, the lane and top flows through placement with their checks
(unconstrained endpoints,
unmatched constraints, legal macros, connected supplies, floorplan and scan
targets, SRAM pin registers, utilization, the TopMetal2 grid), each own check
once on a bad input, and `signoff run --early` on both placed levels. It takes
about 12 minutes on 14 threads.

The sign-off of the whole design, which takes a few hours:

    make -k signoff

It rebuilds both levels to GDS from the committed files, runs `signoff run`
on the lane and then on the top (whose `levels` check needs the lane's
passing run), and the own checks on the final layouts: scan shift, reset
simulation, channel latency, TopMetal2 spacing, utilization and flat timing
with the bus segments.

The views for chip integration are built from the routed results of both
levels into `build/handoff/` by `make handoff`. Each level's folder holds its
GDS, abstract LEF, Liberty models at the slow, typical and fast corners,
netlist, SPEF per corner and the SDC of both modes. The top's folder has two
GDS files: the assembled block with the lanes' layout (`vattern_top.gds`) and
the top alone with its lane cells empty (`vattern_top_only.gds`). The top's
Liberty models time the lanes through their own views. `MANIFEST.txt` gives
the size, sha256 and source of every file and the commit they were built
from. `make handoff-files` builds the same folder from existing results
without running a flow stage.

Every corner is timed on the RC that sign-off uses there: the technology
LEF's cut resistances and the kit's extraction with capacitance x1.12 at the
slow corner and x0.88 at the fast one (`flow/common/corner_rc.tcl`,
`flow/common/extract_corners.tcl`), in the flow's estimates, its reports,
the ECO and flat timing. The top's clock tree is balanced after it is built
and again on the global routes (`flow/top/clock_balance.tcl`), to the lanes'
mean register arrival, which each lane view carries beside it.

The top's back end ends with a scripted ECO on the routed database
(`make top-eco`, `flow/top/eco.tcl`): parasitics extracted in a session of
their own, the clock balanced on them, setup repaired by sizing, useful skew
at failing registers, hold repair with clock reconvergence pessimism removed
as sign-off removes it, incremental global and detailed routing, and an
antenna round in which the repaired nets get global routes of their own.
`make top-only-gds` writes the top's own GDS, with the lane cells left
empty, beside the assembled one.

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
| `scripts/check_top_floorplan.tcl` (chains) | every chain runs west to east: no step back west of more than half a lane pitch (429.8 um) at the place stage | a copy with chain 0's west-strip segment behind lane 2 (`make top-check-floorplan-bad`) |
| `scripts/check_sram_pins.tcl` | every SRAM pin register free of asynchronous reset | a copy with one such reset reconnected (`make check-sram-pins-bad`) |
| `scripts/scan_shift_sim.sh` | a pattern through every scan chain of the placed lane and top, every SRAM `A_MEN` low in shift | a copy with two scan inputs swapped (`make scan-sim-bad`) |
| `scripts/reset_xcheck.sh` | no control output unknown after reset (Icarus, four-state) | a run without reset (`make reset-xcheck-bad`) |
| `tests/readout_equivalence/` | framer and readout equal in every cycle at every port to their copies from before the registered read select (sby, k-induction and a 10-cycle bound, Yices) | a copy with the overwrite check's other-epoch term inverted (bounded run) and one whose entries miss the epoch step at the 0x1ff wrap (induction) (`make readout-equivalence-bad`) |
| `scripts/check_tm2_spacing.py` | TopMetal2 lines over 5 um wide keep 5 um to any line beside them for over 50 um; the lane has no TopMetal2 | a generated layout with two 6 um lines 4 um apart (`make tm2-spacing-bad`) |
| `scripts/utilization.tcl` | utilization by the architecture's definition at any stage | a bound of 30% (`make utilization-bad`) |
| `scripts/latency_report.sh` | measured latency of each of the 12 channels, all equal and at most 27 cycles | a log with channel 7 three cycles late (`make latency-report-bad`) |
| `scripts/top_only_gds.py` | the top's GDS without the lane's layout: lane cell kept empty and placed, no lane-only cell left, one top cell | the lane's own GDS given as the assembled layout (`make top-only-gds-bad`) |
| `scripts/flat_timing.sh`, `scripts/bus_segments.tcl` | both levels timed flat with each lane's SPEF under its instance, both corners and modes on sign-off's RC (capacitance x1.12 slow, x0.88 fast); setup slack of every station-to-station bus segment; no unconstrained endpoint | a lane SPEF with one net renamed (`make flat-timing-bad`); constraints without the reset pins' bound (`make flat-timing-unconstrained-bad`) |
| `scripts/clock_insertion.tcl` | clock arrival (minimum, maximum, mean) and skew at the register clock pins of each clock, all registers and those on port paths, and the top's arrival at each lane's clock pin, both corners on sign-off RC | a run without SPEF and one with the clock cut from its registers (`make clock-insertion-bad`) |

The kit's own TM2.bR rule in its DRC deck reported nothing on the bad layout
above (a wide line's own wide part shields it), so the script measures the
spacing itself rather than mirroring that rule.
