#!/usr/bin/env bash
# Flat timing of vattern_top with every lane copy, at both corners and in both modes.
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: $0 [--fail-on-violation] [--top-placed ODB] OUT_DIR" >&2
    echo "  env: TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF, optional LANE_ODB TOP_ODB FLAT_SDC_DIR" >&2
    exit 2
}

fail_on_violation=0
top_placed=""
while [[ $# -gt 1 ]]; do
    case $1 in
        --fail-on-violation) fail_on_violation=1; shift ;;
        --top-placed) top_placed=$2; shift 2 ;;
        *) usage ;;
    esac
done
[[ $# -eq 1 ]] || usage
out=$1
mkdir -p "$out"
out=$(cd "$out" && pwd)
timeout_seconds=${FLAT_TIMEOUT:-3600}

for name in LANE_NETLIST LANE_SPEF; do
    [[ -n ${!name:-} && -r ${!name} ]] || { echo "FLAT FAIL: $name missing (${!name:-unset})"; exit 1; }
done
if [[ -z $top_placed ]]; then
    for name in TOP_NETLIST TOP_SPEF; do
        [[ -n ${!name:-} && -r ${!name} ]] || { echo "FLAT FAIL: $name missing (${!name:-unset})"; exit 1; }
    done
else
    [[ -r $top_placed ]] || { echo "FLAT FAIL: placed top $top_placed missing"; exit 1; }
fi

# NETLISTS WITH ANTENNA DIODES
# The flow's final netlist leaves out physical-only cells, but the SPEF keeps
# the diodes as nodes inside RC trees, which then break at the diode. Where
# the final database is given, its netlist is written again with the diodes
# and without fill and decap.
write_netlist() {
    local odb=$1 netlist=$2 log=$3
    cat > "$out/write_netlist.tcl" <<'TCL'
read_db $::env(NETLIST_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
TCL
    NETLIST_ODB=$odb NETLIST_OUT=$netlist timeout 600 openroad -exit -no_init -threads 1 -log "$log" "$out/write_netlist.tcl" > /dev/null \
        || { echo "FLAT FAIL: netlist from $odb (see $log)"; exit 1; }
}

lane_netlist=$LANE_NETLIST
if [[ -n ${LANE_ODB:-} ]]; then
    lane_netlist=$out/vattern_lane_diodes.v
    write_netlist "$LANE_ODB" "$lane_netlist" "$out/lane_netlist.log"
fi

# TOP PARASITICS
# A placed top has no SPEF yet: its netlist and estimated parasitics come from
# the placed database, and the sessions mark every figure as an estimate.
top_parasitics=extracted
top_tree=1
if [[ -n $top_placed ]]; then
    top_parasitics=estimated
    top_tree=0
    top_netlist=$out/vattern_top_placed.v
    top_spef=$out/vattern_top_estimated.spef
    cat > "$out/estimate_top.tcl" <<'TCL'
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(TOP_PLACED)
write_verilog $::env(TOP_NETLIST_OUT)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(TOP_SPEF_OUT)
TCL
    TOP_PLACED=$top_placed TOP_NETLIST_OUT=$top_netlist TOP_SPEF_OUT=$top_spef \
        timeout 600 openroad -exit -no_init -threads 1 -log "$out/estimate_top.log" "$out/estimate_top.tcl" > /dev/null \
        || { echo "FLAT FAIL: parasitic estimate of $top_placed (see $out/estimate_top.log)"; exit 1; }
else
    top_netlist=$TOP_NETLIST
    top_spef=$TOP_SPEF
    if [[ -n ${TOP_ODB:-} ]]; then
        top_netlist=$out/vattern_top_diodes.v
        write_netlist "$TOP_ODB" "$top_netlist" "$out/top_netlist.log"
    fi
fi

# CORNER PARASITICS
# Each corner reads copies whose C_UNIT carries the capacitance scale that
# sign-off applies there (flow/common/corner_rc.tcl).
scales=$(sed -n 's/^set ::corner_rc_scale {\(.*\)}$/\1/p' flow/common/corner_rc.tcl)
scale_copy() {
    local spef=$1 scale=$2 copy=$3
    awk -v scale="$scale" '!done && /^\*C_UNIT / { $2 = $2 * scale; done = 1 } { print } END { exit !done }' "$spef" > "$copy" \
        || { echo "FLAT FAIL: no C_UNIT line in $spef"; exit 1; }
}
for corner in slow fast; do
    scale=$(echo "$scales" | awk -v corner=$corner '{ for (i = 1; i < NF; i += 2) if ($i == corner) print $(i + 1) }')
    [[ -n $scale ]] || { echo "FLAT FAIL: no capacitance scale for $corner in flow/common/corner_rc.tcl"; exit 1; }
    scale_copy "$top_spef" "$scale" "$out/vattern_top_$corner.spef"
    scale_copy "$LANE_SPEF" "$scale" "$out/vattern_lane_$corner.spef"
done

# SESSIONS
# One corner and one mode a session, four at a time, one thread each.
declare -A pids
for corner in slow fast; do
    for mode in func shift; do
        session=$out/${corner}_$mode
        rm -rf "$session"
        mkdir -p "$session"
        FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$session FLAT_SDC=${FLAT_SDC_DIR:-constraints}/vattern_top_$mode.sdc \
        FLAT_RUN=$(basename "$out") FLAT_SEGMENTS=1 FLAT_FAIL_ON_VIOLATION=$fail_on_violation \
        TOP_NETLIST=$top_netlist TOP_SPEF=$out/vattern_top_$corner.spef TOP_PARASITICS=$top_parasitics FLAT_TOP_TREE=$top_tree \
        LANE_NETLIST=$lane_netlist LANE_SPEF=$out/vattern_lane_$corner.spef \
            timeout "$timeout_seconds" sta -no_splash -exit -threads 1 scripts/flat_timing.tcl > "$session/session.log" 2>&1 &
        pids[${corner}_$mode]=$!
    done
done

status=0
for session in slow_func slow_shift fast_func fast_shift; do
    if ! wait "${pids[$session]}"; then
        echo "FLAT FAIL: session $session (see $out/$session/session.log)"
        grep -h '^FLAT FAIL' "$out/$session/session.log" || tail -3 "$out/$session/session.log"
        status=1
    fi
done

# SUMMARY
summary=$out/summary.txt
{
    printf '%-12s %10s %10s %10s %10s %10s %10s %8s\n' session setup_wns setup_tns hold_wns hold_tns cross_setup cross_hold unconstr
    for session in slow_func slow_shift fast_func fast_shift; do
        figures=$out/$session/figures.txt
        if ! grep -q '^complete 1' "$figures" 2>/dev/null || [[ ! -s $out/$session/bus_segments.csv ]]; then
            echo "$session incomplete"
            status=1
            continue
        fi
        value() { awk -v key="$1" '$1 == key { print $2 }' "$figures"; }
        printf '%-12s %10s %10s %10s %10s %10s %10s %8s\n' "$session" "$(value setup_wns_ns)" "$(value setup_tns_ns)" \
            "$(value hold_wns_ns)" "$(value hold_tns_ns)" "$(value boundary_setup_wns_ns)" "$(value boundary_hold_wns_ns)" \
            "$(value unconstrained_endpoints)"
        if [[ $(value unconstrained_endpoints) != 0 ]]; then
            echo "$session: $(value unconstrained_endpoints) unconstrained endpoints ($out/$session/unconstrained.rpt)"
            status=1
        fi
    done
    [[ $top_parasitics == estimated ]] && echo "ESTIMATE: top parasitics estimated from placement, ideal clocks"
} > "$summary"
cat "$summary"

head -1 "$out/slow_func/bus_segments.csv" > "$out/bus_segments.csv" 2>/dev/null || true
for session in slow_func slow_shift fast_func fast_shift; do
    tail -n +2 "$out/$session/bus_segments.csv" >> "$out/bus_segments.csv" 2>/dev/null || true
done

if [[ $status -ne 0 ]]; then
    echo "FLAT FAIL"
    exit 1
fi
echo "FLAT PASS: $out"
