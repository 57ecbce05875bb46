# usage: strict_antenna_judge.py REPORT.lyrdb RULES.json [TARGET]
import json
import re
import sys
import xml.etree.ElementTree as ElementTree

report, rules = sys.argv[1], json.load(open(sys.argv[2])).get("drc_rules", {})
# TARGET, where given, is the design's own bound on the worst metal ratio, below the kit's.
target = float(sys.argv[3]) if len(sys.argv) > 3 else None
limits = {name: float(rules[name]) for name in ("Ant_b", "Ant_d") if name in rules}
if len(limits) != 2:
    print("FAIL strict antenna: the kit's rules give no Ant_b or Ant_d limit")
    sys.exit(1)

root = ElementTree.parse(report).getroot()
categories = [category.findtext("name") for category in root.findall("./categories/category")]
if not categories:
    print("FAIL strict antenna: the report lists no rule")
    sys.exit(1)
listed = {name: 0 for name in categories}
over = {name: 0 for name in categories}
worst = {"metal": (0.0, "", ""), "via": (0.0, "", "")}
for item in root.iter("item"):
    name = item.findtext("category").strip("'")
    listed[name] = listed.get(name, 0) + 1
    ratios = {}
    place = ""
    for value in item.iter("value"):
        match = re.match(r"\[#(\w+)\] float: (\S+)", value.text or "")
        if match:
            ratios[match.group(1)] = float(match.group(2))
        elif (value.text or "").startswith("polygon"):
            place = value.text.split(": ", 1)[1]
    if name.startswith("Ant.b_") or name.startswith("Ant.d_"):
        kind, limit, prefix = ("metal", limits["Ant_b"], "sum_m1") if name.startswith("Ant.b_") else \
            ("via", limits["Ant_d"], "sum_v1")
        steps = [ratio for key, ratio in ratios.items()
                 if key.startswith(prefix) or (kind == "metal" and key == "m1_ratio")]
        if not steps:
            print(f"FAIL strict antenna: a {name} marker carries no ratio")
            sys.exit(1)
        ratio = max(steps)
        if ratio >= limit:
            over[name] += 1
        if ratio > worst[kind][0]:
            worst[kind] = (ratio, name, place)
    else:
        over[name] += 1

print(f"{'rule':20s} {'listed':>7s} {'over':>7s}")
for name in categories:
    print(f"{name:20s} {listed[name]:7d} {over[name]:7d}")
for kind, limit in (("metal", limits["Ant_b"]), ("via", limits["Ant_d"])):
    ratio, name, place = worst[kind]
    if name:
        print(f"FIGURE strict_antenna_worst_{kind}_ratio {ratio:.1f} (limit {limit:g}) {name} at {place}")
    else:
        print(f"FIGURE strict_antenna_worst_{kind}_ratio none listed, so below the listing threshold")
total = sum(over.values())
print(f"{'PASS' if total == 0 else 'FAIL'} strict antenna: {total} markers over the limits")
missed = target is not None and worst["metal"][0] > target
if target is not None:
    print(f"{'FAIL' if missed else 'PASS'} strict antenna target: worst metal ratio {worst['metal'][0]:.1f}, "
          f"target at most {target:g}")
sys.exit(1 if total or missed else 0)
