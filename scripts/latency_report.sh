#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/latency
limit=27
channels=12
mkdir -p "$out"

# ARGUMENTS
# latency_report.sh                         the RTL
# latency_report.sh --gate TOP.v LANE.v     the routed netlists: the top's, with the
#                                           lane's netlist under each of its four instances
# latency_report.sh --log LOG               only reads a workload log
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=$(python3 -c 'import json; print(json.load(open("designs/vattern_top.json"))["clocks"][0]["period_ns"])')

# SIMULATION
# Without --log the bench is built with Verilator and the kit's cell and SRAM models,
# and its workload run is read. With --log only the given log is read.
what="the RTL"
if [[ ${1:-} == --log ]]; then
    what="the log"
    log=${2:-}
    [[ -f $log ]] || { echo "LATENCY FAIL: no log $log"; exit 1; }
elif [[ ${1:-} == --gate ]]; then
    top_netlist=${2:-}
    lane_netlist=${3:-}
    for f in "$top_netlist" "$lane_netlist"; do
        [[ -f $f ]] || { echo "LATENCY FAIL: no netlist $f"; exit 1; }
    done
    grep -q '^module vattern_top' "$top_netlist" || { echo "LATENCY FAIL: $top_netlist has no module vattern_top"; exit 1; }
    grep -q '^module vattern_lane' "$lane_netlist" || { echo "LATENCY FAIL: $lane_netlist has no module vattern_lane"; exit 1; }
    instances=$(grep -c '^ *vattern_lane ' "$top_netlist" || true)
    [[ $instances == 4 ]] || { echo "LATENCY FAIL: $instances lane instances in $top_netlist, not 4"; exit 1; }
    what="the routed netlists"
    out=$out/gate
    mkdir -p "$out"
    log=$out/workload.log
    bench=$out/obj/bench

    # CELL MODELS
    # Verilator ignores specify blocks, and the kit's flops read their clock and
    # data only through the delayed copies that the timing checks drive, so the
    # copy assigns each delayed signal from its pin. Every flop and latch output
    # gets 0.1 ns, so that a flop on a later branch of the zero-delay clock tree
    # cannot take the new value of its predecessor.
    python3 - "$cells/sg13g2_stdcell.v" "$out/sg13g2_stdcell_gate.v" <<'PY'
import re, sys
lines, delayed, q_delays = [], 0, 0
for line in open(sys.argv[1]):
    line, n = re.subn(r'buf \((Q|Q_N), (int_fwire_IQN?)\);', r'buf #0.1 (\1, \2);', line)
    q_delays += n
    lines.append(line)
    m = re.match(r'\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;', line)
    if m:
        for pin in re.findall(r'delayed_(\w+)', m.group(1)):
            lines.append(f'\tassign delayed_{pin} = {pin};\n')
            delayed += 1
if delayed < 50 or q_delays < 20:
    sys.exit(f"LATENCY FAIL: cell models changed in {delayed} delayed signals and {q_delays} outputs")
open(sys.argv[2], 'w').writelines(lines)
PY
    sources="$cells/sg13g2_udp.v $out/sg13g2_stdcell_gate.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $lane_netlist $top_netlist tb/vattern_tb.sv"
    digest=$(cat $sources | sha1sum)
    if [[ ! -x $bench || $(cat "$out/obj/sources.sha1" 2>/dev/null) != "$digest" ]]; then
        rm -rf "$out/obj"
        verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
            -DFUNCTIONAL --top-module vattern_tb --Mdir "$out/obj" -o bench \
            $sources > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "LATENCY FAIL: bench build"; exit 1; }
        echo "$digest" > "$out/obj/sources.sha1"
    fi
    "$bench" +test=workload +period_ns="$period" > "$log" 2>&1 || { tail -20 "$log"; echo "LATENCY FAIL: simulation"; exit 1; }
else
    log=$out/workload.log
    sources=$(python3 -c 'import json; d = json.load(open("designs/vattern_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
    bench=$out/obj/bench

    # The bench is built again whenever a source differs from the last build.
    digest=$(cat $sources | sha1sum)
    if [[ ! -x $bench || $(cat "$out/obj/sources.sha1" 2>/dev/null) != "$digest" ]]; then
        verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
            -DFUNCTIONAL --top-module vattern_tb --Mdir "$out/obj" -o bench \
            "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
            $sources > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "LATENCY FAIL: bench build"; exit 1; }
        echo "$digest" > "$out/obj/sources.sha1"
    fi
    "$bench" +test=workload +period_ns="$period" > "$log" 2>&1 || { tail -20 "$log"; echo "LATENCY FAIL: simulation"; exit 1; }
fi

# TABLE
# Every channel must print one line with samples, one latency from first to
# last sample, the same on all channels, and no more than the limit.
table=${log%.log}_table.txt
awk -v limit="$limit" -v channels="$channels" -v table="$table" '
    /^BENCH PASS/ { passed = 1 }
    /^BENCH FAIL/ { failed = 1 }
    /^LATENCY / {
        if (NF != 9 || $2 != "channel" || $4 != "min" || $6 != "max" || $8 != "samples" ||
            $3 !~ /^[0-9]+$/ || $5 !~ /^-?[0-9]+$/ || $7 !~ /^-?[0-9]+$/ || $9 !~ /^[0-9]+$/) {
            print "LATENCY FAIL: unreadable line: " $0; bad = 1; next
        }
        channel = $3 + 0
        if (channel in seen) { print "LATENCY FAIL: channel " channel " printed twice"; bad = 1 }
        seen[channel] = 1; low[channel] = $5 + 0; high[channel] = $7 + 0; count[channel] = $9 + 0
    }
    END {
        if (!passed || failed) { print "LATENCY FAIL: the workload run did not pass"; bad = 1 }
        printf "%-8s %-5s %-5s %-8s %-8s %s\n", "channel", "lane", "slot", "min", "max", "samples" > table
        for (c = 0; c < channels; c++) {
            if (!(c in seen)) { print "LATENCY FAIL: no line for channel " c; bad = 1; continue }
            printf "%-8d %-5d %-5d %-8d %-8d %d\n", c, int(c / 3), c % 3, low[c], high[c], count[c] > table
            if (count[c] == 0) { print "LATENCY FAIL: no samples on channel " c; bad = 1 }
            if (low[c] != high[c]) { print "LATENCY FAIL: channel " c " varies from " low[c] " to " high[c]; bad = 1 }
            if (high[c] > limit) { print "LATENCY FAIL: channel " c " takes " high[c] " cycles, over " limit; bad = 1 }
            if (!reference_set) { reference = high[c]; reference_channel = c; reference_set = 1 }
            if (high[c] != reference || low[c] != reference) {
                print "LATENCY FAIL: channel " c " takes " low[c] " to " high[c] " cycles, channel " reference_channel " " reference; bad = 1
            }
        }
        for (c in seen) if (c + 0 >= channels) { print "LATENCY FAIL: unknown channel " c; bad = 1 }
        close(table)
        exit bad
    }' "$log" || { cat "$table" 2>/dev/null; echo "LATENCY FAIL: $log"; exit 1; }

cat "$table"
echo "LATENCY PASS: every channel $(awk 'NR == 2 { print $5 }' "$table") cycles on $what, limit $limit"
