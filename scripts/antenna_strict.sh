#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# STRICTER ANTENNA DECK
# The kit's antenna deck passes a gate once any diffusion joins its net, even
# where that diffusion (a driver or a diode) joins only through a metal above
# the one being judged. The sign-off tool's closing notes give a stricter copy
# of the deck, which counts diffusion only where it joins below that metal, and
# let a ratio of up to 220 stand against the rule's 200. This script builds
# that copy from the kit's deck at run time, runs it on a GDS and reads its
# report: it fails on any gate shape over 220, and lists those over 200. A
# transistor's gate can be drawn as more than one shape, each listed.
#
#   antenna_strict.sh GDS TOPCELL OUT_DIR     run the deck, then read its report
#   antenna_strict.sh --report LYRDB          read a report only
limit=220
rule=200

if [[ ${1:-} == --report ]]; then
    report=${2:-}
else
    gds=${1:?GDS}
    topcell=${2:?TOPCELL}
    out=${3:?OUT_DIR}
    [[ -f $gds ]] || { echo "ANTENNA STRICT FAIL: no GDS $gds"; exit 1; }
    command -v klayout > /dev/null || { echo "ANTENNA STRICT FAIL: no klayout"; exit 1; }
    rm -rf "$out"
    mkdir -p "$out"
    # klayout reads the report's path from the GDS's folder: both absolute.
    out=$(cd "$out" && pwd)
    gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
    decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    [[ -f $decks/antenna.drc ]] || { echo "ANTENNA STRICT FAIL: no $decks/antenna.drc"; exit 1; }
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
    # Each of the four edits must have found its text in the kit's deck.
    for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$decks'"; do
        grep -qF "$pattern" "$out/strict.drc" || { echo "ANTENNA STRICT FAIL: the deck has no '$pattern' after the edit"; exit 1; }
    done
    if grep -qF 'area(d) > 0.16 ? 1 : 0' "$out/strict.drc"; then
        echo "ANTENNA STRICT FAIL: the deck still counts any diffusion as a diode"
        exit 1
    fi
    report=$out/antenna.lyrdb
    start=$SECONDS
    klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$report" \
        -rd threads="${ANTENNA_THREADS:-2}" > "$out/klayout.log" 2>&1 \
        || { tail -20 "$out/klayout.log"; echo "ANTENNA STRICT FAIL: klayout"; exit 1; }
    echo "deck: $((SECONDS - start)) s"
fi

[[ -f $report ]] || { echo "ANTENNA STRICT FAIL: no report $report"; exit 1; }
python3 - "$report" "$limit" "$rule" <<'PY'
import sys
import xml.etree.ElementTree as ET

report, limit, rule = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
try:
    root = ET.parse(report).getroot()
except ET.ParseError as error:
    sys.exit(f"ANTENNA STRICT FAIL: unreadable report: {error}")
items = root.find('items')
if items is None:
    sys.exit("ANTENNA STRICT FAIL: the report has no items section")

# A gate shape is listed once for each metal; it counts once, at its worst.
gates = {}
for item in items:
    category = (item.findtext('category') or '').strip("'")
    cell = item.findtext('cell') or '?'
    values = [v.text or '' for v in item.find('values')]
    polygons = [v for v in values if v.startswith('polygon:')]
    ratios = []
    for value in values:
        if value.startswith('[#'):
            try:
                ratios.append(float(value.split()[-1]))
            except ValueError:
                sys.exit(f"ANTENNA STRICT FAIL: unparsed value '{value}' in {category}")
    if len(polygons) != 1 or not ratios:
        sys.exit(f"ANTENNA STRICT FAIL: unparsed item {category} in {cell}: {values[:2]}")
    key = (cell, polygons[0])
    worst = max(ratios)
    if worst > gates.get(key, (0.0, ''))[0]:
        gates[key] = (worst, category)

over_rule = sorted(((r, c, p, cat) for (c, p), (r, cat) in gates.items() if r > rule), reverse=True)
over_limit = [g for g in over_rule if g[0] > limit]
for ratio, cell, polygon, category in over_rule:
    print(f"{ratio:8.1f}  {category:16s} {cell:14s} {polygon[9:]}")
print(f"{len(gates)} gate shapes listed, {len(over_rule)} over {rule:g}, {len(over_limit)} over {limit:g} "
      f"(coordinates are in the cell named)")
if over_limit:
    sys.exit(f"ANTENNA STRICT FAIL: {len(over_limit)} gate shapes over {limit:g}")
print(f"ANTENNA STRICT PASS: no gate shape over {limit:g}")
PY
