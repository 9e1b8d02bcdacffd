import re
import sys
import xml.etree.ElementTree as tree

# usage: antenna_report.py LYRDB; prints each gate that the strict deck marks, with the first rule that
# it breaks and that rule's ratio. Sign-off's closing notes for this kit let a cumulative metal ratio
# up to 220 stand on this reading, against the technology LEF's 200; the script fails on any other
# marker, or on a report without the deck's rules.
report = sys.argv[1]
try:
    root = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    sys.exit(f"antenna_report: cannot read {report}: {error}")

categories = {element.findtext("name") for element in root.iter("category")}
for rule in ("Ant.a", "Ant.b_Metal1", "Ant.b_Metal4", "Ant.b_TopMetal2", "Ant.d_TopVia2", "Ant.i"):
    if rule not in categories:
        sys.exit(f"antenna_report: {report} has no rule {rule}, so the deck did not finish")

# the cumulative ratio that each rule of the deck compares with its limit
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
short = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
ratio_of = {f"Ant.b_{layer}": "m1_ratio" if name == "m1" else f"sum_m1_{name}" for layer, name in zip(layers, short)}
ratio_of.update({f"Ant.e_{layer}": ratio for layer, ratio in
                 ((key[6:], value) for key, value in list(ratio_of.items()))})
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
via_short = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
for index, (via, name) in enumerate(zip(vias, via_short)):
    ratio = "sum_v1" if index == 0 else f"sum_v1_{name}"
    ratio_of[f"Ant.d_{via}"] = ratio
    ratio_of[f"Ant.f_{via}"] = ratio
order = [f"Ant.{kind}_{layer}" for layer in layers for kind in "be"] + [f"Ant.{kind}_{via}" for via in vias for kind in "df"]

gates = {}
count = 0
for item in root.iter("item"):
    count += 1
    rule = item.findtext("category", "").strip("'")
    polygon = ""
    ratios = {}
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon:") or text.startswith("box:"):
            polygon = text.split(":", 1)[1].strip()
        match = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if match:
            ratios[match[1]] = float(match[2])
    gate = gates.setdefault(polygon, {})
    gate[rule] = ratios.get(ratio_of.get(rule, ""), float("nan"))

allowed_ratio = 220.0
over = 0
for polygon, rules in sorted(gates.items()):
    first = min(rules, key=lambda rule: order.index(rule) if rule in order else len(order))
    point = polygon.strip("()").split(";")[0]
    allowed = all(rule.startswith("Ant.b_") and ratio <= allowed_ratio for rule, ratio in rules.items())
    over += not allowed
    print(f"antenna_report: gate at {point}: {first} ratio {rules[first]:.1f}, {len(rules)} rules broken, highest ratio "
          f"{max(rules.values()):.1f}, {'within' if allowed else 'beyond'} the {allowed_ratio:g} that may stand")

print(f"antenna_report: {len(gates)} gates with {count} markers in {report}, {over} beyond the {allowed_ratio:g} that may "
      f"stand, by the strict deck's {len(categories)} rules")
if over:
    sys.exit(1)
