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

![Assembled block after routing, run release-2](runs/release_2.png)

The assembled block after routing (run `release-2`, release 1.1): the west
strip, the four lanes, the clock trunk along the north band, and the east
region with the three latency SRAMs turned and their pin channels.

## Release 1.2

Release 1.2 is commit `0575947`, built by run `release-6`
(`runs/release-6.rst`): `make -k signoff SIGNOFF_ARGS=--record` from a clean
checkout with an empty build folder, followed by `signoff run --release` on
both levels. Both levels give SIGNOFF PASS, in the run and under the release
bars; flat timing of both levels meets setup and hold at both corners in both
modes with every bus segment; every own check of `make signoff` passes. The
figures of both sign-off runs are in `runs/signoff.csv`.

Release 1.2 adds spare groups for metal-only fixes and decap cells at both
levels (the specification's Spare and decap cells, review P1 to P11), and
mends three faults of the function and one of counting (review R1 to R4):

- A target before a strobe fault is flagged invalid (header bit 61), whatever
  `RUN`. The west strip restarts the crossing count that judges a target at
  every strobe error after the lock.
- A `clk` reset that meets an APB access while its acknowledge crosses into
  `pclk` ends the access with the answer given before the reset or with
  `PSLVERR`, never with a cleared one. The response flops have no reset.
- A `clk` reset can no longer write a wrong word of a lane SRAM. Every lane
  register in the fan-in of an SRAM pin register is cleared through D from
  the SRAM reset copy, and `scripts/check_sram_pins.tcl` traces that fan-in.
  The latency buffer keeps its structure, because a word that a reset writes
  there is never read as a valid target (specification, Memories).
- Both levels count their starting utilization after scan replacement. The
  lane misses its 52% on that basis (targets table below) and keeps its
  released outline, whose height sets the top's outline and pins.

`clk` must now run while `rst_n` is low, because the lane registers above
clear through D (integration notes, Resets). The ports, outlines and pin
sides are release 1.1's; both levels were laid out again, so pin positions
come from this release's abstracts. The bench has two new runs,
`strobe_restart` and `reset_apb_late`, and its rule for header bit 61 counts
strobe errors. Each new run or check fails on the RTL or netlist from before
the mends and passes after them (`runs/release-5.rst`). The top's ECO gives
every buffer that its repair adds `sg13g2_buf_8`, since the repair sizes
them before the new nets have wire (`runs/release-5.rst`, Cause).

| Figure (slow corner, sign-off RC) | Release 1.1 (`release-2`) | Release 1.2 (`release-6`) | Target |
|---|---|---|---|
| spare cells, lane | none | 48 groups, 624 cells, 8,361 um2, farthest logic cell 133.6 um | about 2%, every logic cell within 150 um |
| spare cells, top | none | 69 groups, 897 cells, 12,019 um2 (the reach sets the count), farthest logic cell 140.5 um | about 2%, every logic cell within 150 um |
| decap cells placed before detailed routing | none | lane 24,743 (294,013 um2), top 40,634 (502,634 um2) | every gap that fits one |
| setup / hold at sign-off, lane | +0.838 / +0.181 ns | +0.621 / +0.232 ns | at least +0.100 / +0.050 |
| setup / hold at sign-off, top | +0.200 / +0.078 ns | +0.351 / +0.069 ns | at least +0.100 / +0.050 |
| flat setup / hold | +0.144 / +0.078 ns | +0.377 / +0.068 ns | at least +0.100 / +0.050 |
| `clk` at the lane clock pins | 0.672 to 0.701 ns | 0.684 to 0.714 ns | at most 1.2, spread at most 0.1 |
| top `clk` registers, mean | 2.114 ns | 2.167 ns | at most 3.0 |
| skew at the top's `clk` port registers (sign-off) | 0.323 ns | 0.251 ns | at most 0.5 |
| hold delay cells at the top | 357 | 331 | at most 400 |
| power on the workload | lane 32.67 mW, top 146.55 mW | lane 32.34 mW, top 145.12 mW | at most 1% above release 1.1 |
| starting utilization after scan replacement | lane about 54.8% (given as 52.0%, counted before scan replacement), top 54.03% | lane 55.28% (52.45% before scan replacement), top 54.46% | lane 52%: missed; top 54% |
| die area, outline, pin sides | as locked | unchanged | unchanged |
| both levels | SIGNOFF PASS | SIGNOFF PASS, also under the release bars | SIGNOFF PASS, `--release` PASS from one clean run |

The lane's starting utilization misses 52% when it is counted after scan
replacement, as the top counts its own: the 2,082 scan flops are about
30,200 um2 larger than the plain ones, and 52% on that basis needs a core
of about 1,136,000 um2, a die over the lane's die-area goal of 1,090,000
um2. Release 1.1's README counted the lane before scan replacement and the
top after it.

The runs on the way: `spares-1`, `release-3`, `eco-limits-1`,
`hold-balance-1`, `release-4` and `antenna-eco-2` for the spares and decaps
(review P1 to P11), then `release-5` and `eco-fanout-1` for the mends and the
ECO's buffers.

## Release 1.1

Release 1.1 is commit `8f67298`, built by run `release-2`
(`runs/release-2.rst`): `make -k signoff SIGNOFF_ARGS=--record` from a clean
checkout with an empty build folder, followed by `signoff run --release` on
both levels. Both levels give SIGNOFF PASS, in the run and under the release
bars; flat timing of both levels meets setup and hold at both corners in both
modes with every bus segment; every own check of `make signoff` passes. The
figures of both sign-off runs are in the run record (`runs/signoff.csv` now
holds those of `release-6`, release 1.2). The lane is release
1.0's: its scripts are unchanged and every figure of its sign-off is equal.

Release 1.1 changes the top's clock and nothing of the function: `clk` runs
from its pin in a fixed trunk of `buf_16` stations along the north band on
double-width Metal5 (`flow/top/clock_trunk.tcl`, the specification's Clock
trunk), and the tree builder builds only the leaf trees below the trunk's
taps. The thread count of every run is set once, in the Makefile.

| Figure (slow corner, sign-off RC) | Release 1.0 (`release-1`) | Release 1.1 (`release-2`) | Target |
|---|---|---|---|
| `clk` at the lane clock pins | 2.210 to 2.486 ns | 0.672 to 0.701 ns (spread 0.029) | at most 1.2 ns, spread at most 0.1 |
| top `clk` registers, mean | 3.711 ns | 2.114 ns (2.033 to 2.437) | at most 3.0 ns |
| skew at the top's port registers (sign-off) | 0.215 ns | 0.323 ns (`u_capture.strobe_pin`) | at most 0.5 ns |
| hold delay cells at the top | 827 | 357 | at most 400 |
| top power, of it the clock network (sign-off) | 148.35 mW, 7.72 mW | 146.55 mW, 6.09 mW | neither above release 1.0's |
| setup / hold at sign-off, top | +0.154 / +0.024 ns | +0.200 / +0.078 ns | not below release 1.0's |
| flat setup / hold | +0.232 / +0.020 ns | +0.144 / +0.078 ns | not below release 1.0's: setup missed |
| lane | SIGNOFF PASS | SIGNOFF PASS, figures unchanged | unchanged |

In release 1.1 flat setup missed its target and was listed in
`signoff/pending` under `flat_setup` with its cause and three attempts; the
release 1.2 meets it (+0.377 ns in `release-6`), and the row is
removed. In release 1.1 every flat path under
+0.232 ns runs from `ro_ready` into the readout. Its input budget counts in
flat timing from a lane register whose late clock arrival lies 0.26 ns
above its midpoint (0.12 ns for the top's own reference), so the same paths
read 0.112 ns worse flat than in the top alone; no other flat path is under
+0.8 ns. The third attempt, useful skew at the readout's clock gates in the
ECO, met it (+0.246 ns) but broke the delay-cell target and a load limit
(`runs/top-eco-skew-1.rst`, review C15) and was not taken.

Closed in this release: the two unexplained figures of release 1.0 (review
C12: the ECO's -7.747 ns was a stale required time in the timer's total, now
found again before each report; C13: the +0.020 ns flat hold path came from a
balance chain that the ECO's hold repair saw 0.032 ns early, and no register
input is now pushed below the hold margin); the clock plan's review (T1 to
T7).

## Release 1.0

Release 1.0 is commit `ab8fd33`, built by run `release-1`: `make -k signoff
SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder (both
flows to GDS, `signoff run` on both levels, the own checks on the final
layouts and the hand-off views), followed by `signoff run --release` on both
levels. Both levels give SIGNOFF PASS, in the run and under the release bars;
flat timing of both levels meets setup and hold at both corners in both
modes with every bus segment; every own check of `make signoff` passes;
`signoff/pending` is empty. The bus layer report (`make bus-layers`) was
written after the run and run on its databases. The run record is `runs/release-1.rst`, with the figures of both
sign-off runs.

The same `make signoff` from a clean checkout of the commit before the
stricter antenna deck's diodes (`8720d55`, run `clean-1`) also gave SIGNOFF
PASS on both levels, with every figure equal to those of the runs
`lane-route-4` and `top-route-7`.

## Targets and results

Every figure below is from run `release-6` (release 1.2, commit `0575947`)
unless the row names another run. The lane's starting utilization misses
its 52% on the basis that both levels now share, because 52% after scan
replacement needs a die over the lane's die-area goal (Release 1.2, above).

| Target (requirements) | Measured | Run |
|---|---|---|
| 12 energies per crossing, 4.0 per cycle | 4.0 | bench `workload` (sign-off `bench`) |
| Latency at most 27 cycles, equal for all 12 channels | 18 cycles for each channel, spread 0, on the RTL and on the routed netlists (the lane's under each of the four instances) | `make latency-report`, `make latency-gate` |
| Setup at 8.316 ns, slow corner, lane | +0.621 ns (sign-off, extracted; release 1.1: +0.838) | `release-6` |
| Hold at both corners, lane | +0.232 ns over all corners (sign-off; release 1.1: +0.181) | `release-6` |
| Setup and hold, top | setup +0.351 ns, hold +0.069 ns, every mode and corner (sign-off; release 1.1: +0.200, +0.078) | `release-6` |
| Flat timing across both levels | setup +0.377 ns, hold +0.068 ns, lane boundaries +0.756 / +0.412 ns; every bus segment met, no unconstrained endpoint (release 1.1: +0.144, +0.078) | `release-6` (`make flat-timing`) |
| Starting utilization 52% in the lane and 54% at the top, both counted after scan replacement on the floorplan database | lane 55.28%: **missed** (52.45% before scan replacement; about 54.8% for release 1.1's lane, which this table gave as 52.0%, counted before it); top 54.46% (release 1.1: 54.03%) | `release-6`, `make lane-utilization top-utilization UTIL_STAGE=2_floorplan`, floorplan checks |
| Top 3:1 outline | 2.99:1 (61.04% routed) | floorplan check, `make top-utilization` |
| Outline goals (lock): lane 1,090,000 um2, top 5,850,000 um2 | lane 1,085,540 um2, top 5,849,952 um2 (sign-off `goals`) | `release-6` |
| Channels at most 40 um | 30 um | floorplan check |
| Cells: 17,000 per lane, 13,000 top (estimates) | 20,154 synthesized per lane, 7,140 top; without buffers and ties 19,075 and 6,667 against the 34,000 and 26,000 planned (sign-off `size`) | `release-6` |
| Static IR drop 3% (1.5% per level) | lane 0.13%, top 0.07% (sign-off) | `release-6` |
| Clock insertion and skew, slow corner | lane 1.591 to 1.846 ns (skew 0.256); top `clk` registers 2.042 to 2.418 ns (mean 2.167, skew 0.376), port registers within 0.251 ns of their mean against 0.5 (sign-off); lane clock pins 0.684 to 0.714 ns (release 1.1: lane pins 0.672 to 0.701, registers mean 2.114, port 0.323) | `make lane-clock-insertion top-clock-insertion`, `release-6` |
| Clock slew (sign-off limit 150 ps at typical) | lane 64.8 ps, top 44.3 ps | `release-6` |
| TopMetal2 spacing (TM2.bR) | no violation on the routed top's GDS (no wide line; closest long lines 5.000 um apart) | `make tm2-spacing-top`, `release-6` |
| Antenna ratio with diffusion counted only below the metal judged (stricter deck; 220 may stand) | no gate shape over 200 on either level (release 1.1: lane 218.4 and 200.6, assembled block adds 213.1 and 200.0) | `make antenna-strict-lane antenna-strict-top`, `release-6` |
| GDS of lane, top and assembled block | all three: lane, top alone (`make top-only-gds`), assembled block | `release-6` |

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

- Specification, interface, bus plan, integration notes and review table
  (`doc/`), with the closure findings C1 to C15 and the clock trunk review
  T1 to T7.
- Bit-exact model (`model/`), full RTL (`rtl/`) and the self-checking bench
  (`tb/`, twelve runs). The bench passes on both levels, and coverage is 100%
  of lines and branches (in CI). Mutants caught (sign-off, `release-6`): top
  30 of 30 and 20 of 20, lane 29 of 30 and 19 of 20.
- Constraints for both levels and modes (`constraints/`), the flow hooks
  (`flow/`), scan replacement and eight chains ordered west to east.
- Both levels routed to GDS and signed off from a clean checkout
  (`release-6`, release 1.2; `release-2`, release 1.1; `release-1`, release
  1.0), with the top's own
  GDS, the assembled block and the hand-off views of both levels
  (`make handoff`).
- The top's clock trunk (release 1.1): `clk` at the lane pins 0.672 to 0.701
  ns, the top's registers at a mean of 2.114 ns, 357 hold delay cells, and
  lower power than release 1.0 (`release-2`).
- The stricter antenna deck: diodes beside the SRAM pins that it flagged
  (a lane stage after routing and the top's ECO; run `antenna-eco-1`), and
  the deck as an own check in `make signoff`. In release 1.2 it lists no
  gate shape over 200 on either level (`release-6`).
- Channel latency on the routed netlists (`make latency-gate`).
- The two unexplained figures of `release-1` (review C12, C13), fixed in the
  flow of release 1.1.

- Spare groups and decap cells at both levels, with their checks
  (`scripts/check_spares.tcl`) and the table of groups in the integration
  notes (release 1.2, `release-6`).
- The mends of review R1 to R4 in the RTL, the bench, the SRAM pin check
  and the floorplan checks, each new run or check seen failing on the
  design from before the mends (`release-5`), signed off in release 1.2
  (`release-6`).
- The top's ECO gives every buffer that its repair adds `sg13g2_buf_8`
  (`runs/release-5.rst`, Cause).

Open:

- The lane's starting utilization misses 52% after scan replacement
  (55.28%), with no taller die inside its die-area goal
  (`signoff/pending`, `lane_starting_utilization`).
- The top's balance after the tree works on Metal4 estimates of the trunk
  that come out 0.26 ns late, and raises some groups too far (review T5): in
  release 1.1 the ttc pin registers came 0.32 ns after the mean (port skew
  0.323 against 0.5); in release 1.2 the port skew is 0.251 ns
  (`u_capture.ecr_pin`, `release-6`). Estimating the trunk on Metal5's
  figures stopped the global-route stage on EST-0104
  (`runs/top-route-8.rst`).
- Known weaknesses: lane mutant survivors 6, 26 and 99 and top mutant 108
  judged unobservable, not proved (in `release-6` the lane's survivors are
  26 and 99, the top catches 30 of 30 and 20 of 20); counter saturation and
  the 24-bit event wrap untested; the readout proof assumes that no SRAM
  capture meets a full pin register, which the latency buffer's timing keeps
  but nothing proves.
- The latency buffer's pin registers still take inputs from flops that a
  reset clears at once. That a word written there at a reset is never read
  as a valid target is argued in the specification (Memories), not tested.
- In `reset_apb_late` every `STATUS` trial ends with the answer given before
  the reset, so that run never reaches the `PSLVERR` ending of a read; the
  sweeps of `reset_clk` reach it. The clock phase between `clk` and `pclk`
  is fixed by the seed.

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

The sign-off of the whole design:

    make -k signoff

It rebuilds both levels to GDS from the committed files, runs `signoff run`
on the lane and then on the top (whose `levels` check needs the lane's
passing run), and the own checks on the final layouts: scan shift, reset
simulation, channel latency on the RTL and on the routed netlists, TopMetal2
spacing, utilization, clock insertion, flat timing with the bus segments,
the stricter antenna deck and the spares' place and reach. `SIGNOFF_ARGS=--record` writes the sign-off
figures to `runs/signoff.csv`. From a clean checkout it took 3 h 06 min on
this machine (run `release-6`; 3 h 13 min for `release-5`, 2 h 45 min for
`release-2`). Run it without
`-j`: the flow's own make inherits the job count, and its stages then race
each other.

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
the ECO and flat timing. The top's `clk` reaches the four lane pins and the
roots of its leaf trees through a fixed trunk of `buf_16` stations in the
north band on double-width Metal5 (`flow/top/clock_trunk.tcl`, the
specification's Clock trunk), and the tree builder builds only the leaf
trees below its taps. The top's registers are balanced after the tree is
built, on the global routes and in the ECO (`flow/top/clock_balance.tcl`)
to the lanes' mean register arrival, which each lane view carries beside it.

The lane's back end has a stage after routing (`make lane-antenna`,
`flow/lane/antenna_eco.tcl`) that places a diode beside each SRAM pin listed
in `flow/lane/antenna_pins.txt` and routes its net again; the top's ECO does
the same for `flow/top/antenna_pins.txt`. The lists name the pins nearest
the SRAM gates that the stricter antenna deck listed over 200 on
`lane-route-4` and `top-route-7` (`runs/antenna-eco-1.rst`).

The top's back end ends with a scripted ECO on the routed database
(`make top-eco`, `flow/top/eco.tcl`): parasitics extracted in a session of
their own, the clock balanced on them, a buffer beside the driver of each
net that the repair leaves over its slew or capacitance limit, setup
repaired by sizing, useful skew at failing registers, hold repair with clock
reconvergence pessimism removed as sign-off removes it, incremental global
and detailed routing, and up to three antenna rounds, each of which puts a
diode beside every pin that the router's check on the detailed routes names
and routes those nets again.
`make top-only-gds` writes the top's own GDS, with the lane cells left
empty, beside the assembled one.

Both levels carry spare groups for metal-only fixes and decap cells
(release 1.2, the specification's Spare and decap cells). The groups are
placed after global placement and scan stitching (`flow/common/spares.tcl`,
`scripts/spare_plan.py`), fixed and kept from repair. The decaps fill every
gap of four sites or more before detailed routing (`flow/common/decaps.tcl`),
and the ECO and the lane's antenna stage put them back after their own
legalization. `make spare-table` writes the table of groups in the
integration notes from the final layouts, and `make spare-pictures` a
picture of each level with its groups marked.

Other targets: `make lane-final`, `make top-final`, `make top-timing`,
`make flat-timing`, `make bus-segments`, `make latency-report`,
`make latency-gate`, `make antenna-strict-lane`, `make antenna-strict-top`,
`make lane-picture`, `make top-picture`, `make top-clock-picture`,
`make top-clock-trunk-wires`, `make lane-check-spares`,
`make top-check-spares`. Each flow stage reruns only when the content
of its inputs changes, and every flow stage takes its thread count from the
Makefile (6 for the lane, 8 for the top), because a run repeats exactly
only at a fixed count.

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
| `scripts/check_floorplan.tcl` | lane outline (830 x 1307.88 um), utilization before and after scan replacement, the starting figure counted on a database of scan flops only, SRAM places and orientation, halos, pin sides and slot heights, supply pins, 7 chains, layers | a copy with taps A turned, and the starting figure counted on `2_1_floorplan` (`make lane-check-floorplan-bad`) |
| `scripts/check_lane_flow.tcl` | unconstrained endpoints, unmatched constraints, legal placement, connected supplies | the first lane SDC, which left `rst_n` unconstrained (`runs/lane-place-1.rst`) |
| `scripts/check_top_floorplan.tcl` | top outline, lanes and channels, SRAM orientation, keep-outs, pin sides, the starting utilization counted on a database of scan flops only, 8 chains | the 2.78:1 outline of the TAPS 7 lane (`runs/top-place-1.rst`); the top's `2_1_floorplan` of `release-5` (2225 flops without scan, `runs/release-5.rst`) |
| `scripts/check_top_floorplan.tcl` (chains) | every chain runs west to east: no step back west of more than half a lane pitch (429.8 um) at the place stage | a copy with chain 0's west-strip segment behind lane 2 (`make top-check-floorplan-bad`) |
| `scripts/check_sram_pins.tcl` | every SRAM pin register free of asynchronous reset, and every flop in the fan-in of its D input and of its clock gates too; at the top the latency buffer's fan-in is listed, not judged (specification, Memories) | a copy with one such reset reconnected, and one with a reset on a flop of that fan-in (`make check-sram-pins-bad`); the lane netlist of `9e4c9fd`, from before the mend (1342 misses) |
| `scripts/scan_shift_sim.sh` | a pattern through every scan chain of the placed lane and top, every SRAM `A_MEN` low in shift | a copy with two scan inputs swapped (`make scan-sim-bad`) |
| `scripts/reset_xcheck.sh` | no control output unknown after reset (Icarus, four-state) | a run without reset (`make reset-xcheck-bad`) |
| `tests/readout_equivalence/` | framer and readout equal in every cycle at every port to their copies from before the registered read select (sby, k-induction and a 10-cycle bound, Yices) | a copy with the overwrite check's other-epoch term inverted (bounded run) and one whose entries miss the epoch step at the 0x1ff wrap (induction) (`make readout-equivalence-bad`) |
| `scripts/check_tm2_spacing.py` | TopMetal2 lines over 5 um wide keep 5 um to any line beside them for over 50 um; the lane has no TopMetal2 | a generated layout with two 6 um lines 4 um apart (`make tm2-spacing-bad`) |
| `scripts/utilization.tcl` | utilization by the architecture's definition at any stage | a bound of 30% (`make utilization-bad`) |
| `scripts/latency_report.sh` | measured latency of each of the 12 channels, all equal and at most 27 cycles, on the RTL and (`--gate`) on the routed netlists, the lane's under each of the four instances | a log with channel 7 three cycles late (`make latency-report-bad`); a top netlist with a lane instance replaced (`make latency-gate-bad`) |
| `scripts/antenna_strict.sh` | the kit's antenna deck with diffusion counted only where it joins below the metal judged (the stricter copy of `signoff help closing`), built from the kit's deck at run time; no gate shape over 220 | a report with one gate shape at 230.5 (`make antenna-strict-bad`); the layouts of `top-route-7` and `lane-route-4` (242.9 and 241.0, `runs/antenna-eco-1.rst`) |
| `scripts/top_only_gds.py` | the top's GDS without the lane's layout: lane cell kept empty and placed, no lane-only cell left, one top cell | the lane's own GDS given as the assembled layout (`make top-only-gds-bad`) |
| `scripts/flat_timing.sh`, `scripts/bus_segments.tcl` | both levels timed flat with each lane's SPEF under its instance, both corners and modes on sign-off's RC (capacitance x1.12 slow, x0.88 fast); setup slack of every station-to-station bus segment; no unconstrained endpoint | a lane SPEF with one net renamed (`make flat-timing-bad`); constraints without the reset pins' bound (`make flat-timing-unconstrained-bad`) |
| `scripts/clock_insertion.tcl` | clock arrival (minimum, maximum, mean) and skew at the register clock pins of each clock, all registers and those on port paths, and the top's arrival at each lane's clock pin, both corners on sign-off RC | a run without SPEF and one with the clock cut from its registers (`make clock-insertion-bad`) |
| `scripts/check_spares.tcl` | every spare of the placed database in the final layout with its master, place, orientation, status and tie nets; every logic cell (tie cells aside) within 150 um (Manhattan, centre to group centre) of a spare group | a copy with one spare moved by a site, and a reach of 50 um (`make check-spares-bad`) |
| `scripts/clock_trunk_wires.py` | every routed wire of the top's clock trunk on its rule: Metal4 and Metal5 segments at the rule's double width, the three band nets at least 80% on Metal5 | the top after the clock tree, whose trunk has no wire yet (`make clock-trunk-wires-bad`) |

The kit's own TM2.bR rule in its DRC deck reported nothing on the bad layout
above (a wide line's own wide part shields it), so the script measures the
spacing itself rather than mirroring that rule.
