#!/usr/bin/env bash
# usage: strict_antenna.sh GDS TOPCELL OUTPUT_DIR THREADS [FRACTION] [TARGET]
set -euo pipefail

gds=$1
top=$2
output=$3
threads=$4
fraction=${5:-0.5}
target=${6:-}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$gds" || { echo "FAIL strict antenna: no GDS '$gds'"; exit 1; }

# The deck takes a relative path from the GDS's folder, so every path is made absolute.
mkdir -p "$output"
output=$(cd "$output" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
test -f "$decks/antenna.drc" || { echo "FAIL strict antenna: no antenna deck in $decks"; exit 1; }

# STRICT DECK
# The kit's deck credits a diode to a gate on every layer once any layer joins them, so a
# diode that only a higher metal reaches hides the lower layers' ratios. The copy credits
# a diode only on the layers at and above the one that joins it. FRACTION scales the
# metal and via ratio limits down, so that the report also lists the nets that come near
# them. Each listed gate carries its ratios, which are judged here against the full limits.
deck=$output/strict_antenna.drc
rules=$decks/sg13g2_tech_default.json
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

# JUDGE
python3 "$(dirname "$0")/strict_antenna_judge.py" "$report" "$rules" $target
