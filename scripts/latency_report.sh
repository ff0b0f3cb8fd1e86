#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/latency
limit=27
channels=12
mkdir -p "$out"

# SIMULATION
# Without --log the bench is built with Verilator and the kit's cell and SRAM models,
# and its workload run is read. With --log only the given log is read.
if [[ ${1:-} == --log ]]; then
    log=${2:-}
    [[ -f $log ]] || { echo "LATENCY FAIL: no log $log"; exit 1; }
else
    log=$out/workload.log
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    sources=$(python3 -c 'import json; d = json.load(open("designs/vattern_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
    period=$(python3 -c 'import json; print(json.load(open("designs/vattern_top.json"))["clocks"][0]["period_ns"])')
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
echo "LATENCY PASS: every channel $(awk 'NR == 2 { print $5 }' "$table") cycles, limit $limit"
