#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# ARGUMENTS
# scan_shift_sim.sh [--break] OUT_DIR PLACED_DB [LANE_DB]
# With --break two scan inputs are swapped in the netlist copy, so the run must fail.
broken=""
if [ "${1:-}" = "--break" ]; then
    broken=swap
    shift
fi
out=$1
database=$2
lane_database=${3:-}

rm -rf "$out"
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$SECONDS

# LANE NETLIST
# A top is simulated with the lane netlist written from LANE_DB.
macro_files=()
if [ -n "$lane_database" ]; then
    mkdir -p "$out/lane"
    SCAN_SIM_DB=$lane_database SCAN_SIM_DIR=$out/lane \
        openroad -exit -no_init -log "$out/lane/trace.log" scripts/scan_shift_sim.tcl > /dev/null \
        || { grep "Scan trace" "$out/lane/trace.log" || tail -20 "$out/lane/trace.log"; echo "SCAN SHIFT FAIL: lane trace"; exit 1; }
    export SCAN_SIM_MACRO_CHAINS=$out/lane/scan_chains.txt
    macro_files=("$out/lane/netlist.v")
fi

# TRACE AND NETLIST
SCAN_SIM_DB=$database SCAN_SIM_DIR=$out SCAN_SIM_BREAK=$broken \
    openroad -exit -no_init -log "$out/trace.log" scripts/scan_shift_sim.tcl > /dev/null \
    || { grep "Scan trace" "$out/trace.log" || tail -20 "$out/trace.log"; echo "SCAN SHIFT FAIL: trace"; exit 1; }
grep "^Scan" "$out/trace.log"
echo "trace and netlist: $((SECONDS - start)) s"

# CELL MODELS
# The kit's flops change Q in the same time step as their clock, so a flop
# behind a clock gate can take the new value of its predecessor. A copy
# with 0.1 ns on every flop and latch output keeps the shift exact.
sed -E 's/buf \((Q|Q_N), (int_fwire_IQN?)\);/buf #0.1 (\1, \2);/' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_q_delay.v"
if ! grep -q 'buf #0.1 (Q,' "$out/sg13g2_stdcell_q_delay.v"; then
    echo "SCAN SHIFT FAIL: no flop output found in the cell models"
    exit 1
fi

# COMPILE
step=$SECONDS
iverilog -g2012 -DFUNCTIONAL -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$out/sg13g2_stdcell_q_delay.v" \
    "${macro_files[@]}" "$out/netlist.v" tests/scan_shift/scan_shift_tb.v > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; echo "SCAN SHIFT FAIL: compile"; exit 1; }
echo "compile: $((SECONDS - step)) s"

# SIMULATE
step=$SECONDS
vvp -n "$out/scan_shift.vvp" > "$out/run.log" 2>&1 \
    || { tail -20 "$out/run.log"; echo "SCAN SHIFT FAIL: simulator"; exit 1; }
grep -v 'finish called' "$out/run.log"
echo "simulation: $((SECONDS - step)) s, total $((SECONDS - start)) s"
grep -q '^SCAN SHIFT PASS' "$out/run.log" && ! grep -qi 'error' "$out/run.log"
