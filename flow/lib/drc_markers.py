"""Counts the markers of an antenna report database by rule, with the worst
cumulative ratio and its place, writes that to a text report and fails when
there is any marker."""
import re
import sys
import xml.etree.ElementTree as tree

database, report = sys.argv[1], sys.argv[2]
root = tree.parse(database).getroot()
categories = root.find("categories")
if categories is None or not len(categories):
    sys.exit(f"{database}: no rule categories, so the deck did not run")

# The cumulative ratio that each metal rule reads
ratio_names = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}

rules = {category.findtext("name"): [] for category in categories.findall("category")}
for item in root.find("items").findall("item"):
    rule = item.findtext("category").strip("'")
    values = {}
    place = ""
    for value in item.find("values").findall("value"):
        text = value.text or ""
        match = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif text.startswith("polygon:") and not place:
            place = text.split("(")[1].split(";")[0]
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    rules.setdefault(rule, []).append((values.get(ratio_names.get(layer, ""), float("nan")), place))

lines = []
total = 0
for rule, markers in rules.items():
    total += len(markers)
    if markers:
        ratio, place = max(markers, key=lambda marker: marker[0] if marker[0] == marker[0] else -1)
        lines.append(f"{rule}: {len(markers)} markers, worst cumulative ratio {ratio:.0f} at ({place})")
lines.append(f"markers: {total} over {len(rules)} rules")
with open(report, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if total else 0)
