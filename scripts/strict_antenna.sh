#!/usr/bin/env bash
# usage: strict_antenna.sh GDS TOPCELL OUTPUT_DIR THREADS [FRACTION]
set -euo pipefail

gds=$1
top=$2
output=$3
threads=$4
fraction=${5:-1}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$output"
test -f "$gds" || { echo "FAIL strict antenna: no GDS '$gds'"; exit 1; }
test -f "$decks/antenna.drc" || { echo "FAIL strict antenna: no antenna deck in $decks"; exit 1; }

# STRICT DECK
# The kit's deck counts a diode on any net that reaches one, even where only a higher metal
# joins it, so the copy credits no diode at all. FRACTION below 1 scales the metal and via
# ratio limits down, which lists the nets that come near the limits.
deck=$output/strict_antenna.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    -e "s|^\(ant_[bd]_ratio = drc_rules\['Ant_[bd]'\].to_f\)|\1 * $fraction|" \
    "$decks/antenna.drc" > "$deck"
for pattern in '"d" => diode, var =>' "area(d) > 0.16 ? 0 : area" "put('has_diode', 0)" "to_f * $fraction"; do
    grep -qF "$pattern" "$deck" || { echo "FAIL strict antenna: the kit's deck no longer takes the edit '$pattern'"; exit 1; }
done

# RUN
report=$output/antenna.lyrdb
rm -f "$report"
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd threads="$threads" \
    > "$output/strict_antenna.log" 2>&1 || { tail -20 "$output/strict_antenna.log"; echo "FAIL strict antenna: the deck stopped"; exit 1; }
test -f "$report" || { echo "FAIL strict antenna: the deck wrote no report"; exit 1; }

# COUNT
"${PYTHON_EXE:-python3}" - "$report" "$fraction" <<'PYTHON'
import sys
import xml.etree.ElementTree as ElementTree

report, fraction = sys.argv[1], float(sys.argv[2])
root = ElementTree.parse(report).getroot()
categories = [category.findtext("name") for category in root.findall("./categories/category")]
if not categories:
    print("FAIL strict antenna: the report lists no rule")
    sys.exit(1)
counts = {name: 0 for name in categories}
for item in root.iter("item"):
    name = item.findtext("category").strip("'")
    counts[name] = counts.get(name, 0) + 1
for name in categories:
    print(f"{name:20s} {counts[name]}")
total = sum(counts.values())
if fraction != 1:
    print(f"FIGURE strict_antenna_markers_at_{fraction:g}_of_the_limits {total}")
    sys.exit(0)
print(f"{'PASS' if total == 0 else 'FAIL'} strict antenna: {total} markers")
sys.exit(1 if total else 0)
PYTHON
