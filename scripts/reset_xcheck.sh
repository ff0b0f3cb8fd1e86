#!/usr/bin/env bash
# Four-state reset simulation of the top RTL in Icarus; exits non-zero on an unknown control output.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/reset_xcheck
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/vattern_top.json"))["files"]))')

iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s reset_xcheck_tb \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    $rtl tests/reset_xcheck/reset_xcheck_tb.v > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }

vvp -n "$out/xcheck.vvp" "$@" | tee "$out/run.log"
grep -q '^XCHECK PASS' "$out/run.log"
