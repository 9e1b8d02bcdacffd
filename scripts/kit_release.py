import os
import re
import sys

# usage: kit_release.py OUT_DIR
out = sys.argv[1]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref/sg13g2_stdcell")
rules = os.path.join(kit, "libs.tech/librelane/openrcx/IHP_rcx_patterns.rules")

banned = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1", "sg13g2_inv_1"]
scaled_layers = ["Metal2", "Metal3", "Metal4", "Metal5"]
scale = 1.10
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def write(name, text):
    path = os.path.join(out, name)
    with open(path + ".partial", "w") as stream:
        stream.write(text)
    os.replace(path + ".partial", path)
    return path


def scaled(value):
    return f"{float(value) * scale:.6g}"


os.makedirs(out, exist_ok=True)

# Liberty without the banned cells, and beside it a library of the banned cells alone, by which the
# frozen database and its synthesised netlist can still be read; cell groups are found by counting braces
for corner in corners:
    source = os.path.join(cells, f"lib/sg13g2_stdcell_{corner}.lib")
    kept = []
    held = []
    removed = []
    cell = None
    depth = 0
    for line in open(source):
        if cell is None:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
            if match:
                cell = match.group(1)
                depth = 0
                if cell in banned:
                    removed.append(cell)
        if cell is None:
            kept.append(line)
            held.append(line)
            continue
        (held if cell in banned else kept).append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            cell = None
    if sorted(removed) != sorted(banned):
        sys.exit(f"kit_release: {source} lacks {sorted(set(banned) - set(removed))}")
    path = write(f"sg13g2_stdcell_{corner}.lib", "".join(kept))
    print(f"kit_release: {path} without {len(removed)} cells")
    text = re.sub(r"(library\s*\(\s*\"?)(\w+)", r"\1\2_banned", "".join(held), count=1)
    path = write(f"sg13g2_stdcell_banned_{corner}.lib", text)
    print(f"kit_release: {path} with the banned cells alone")

# cell LEF without the banned macros
kept = []
removed = []
skipping = None
for line in open(os.path.join(cells, "lef/sg13g2_stdcell.lef")):
    match = re.match(r"MACRO\s+(\w+)", line)
    if match and match.group(1) in banned:
        skipping = match.group(1)
        removed.append(skipping)
    if skipping:
        if re.match(rf"END\s+{skipping}\s*$", line):
            skipping = None
        continue
    kept.append(line)
if sorted(removed) != sorted(banned):
    sys.exit(f"kit_release: cell LEF lacks {sorted(set(banned) - set(removed))}")
path = write("sg13g2_stdcell.lef", "".join(kept))
print(f"kit_release: {path} without {len(removed)} macros")

# technology LEF: area and edge capacitance of Metal2 to Metal5
lines = []
layer = None
changes = 0
for line in open(os.path.join(cells, "lef/sg13g2_tech.lef")):
    match = re.match(r"\s*LAYER\s+(\w+)\s*$", line)
    if match:
        layer = match.group(1)
    elif re.match(r"\s*END\s+(\w+)\s*$", line):
        layer = None
    if layer in scaled_layers:
        match = re.match(r"(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)", line, re.S)
        if match:
            line = match.group(1) + scaled(match.group(2)) + match.group(3)
            print(f"kit_release: tech LEF {layer} {match.group(1).split()[-1]} {match.group(2)} -> {scaled(match.group(2))}")
            changes += 1
    lines.append(line)
if changes != 2 * len(scaled_layers):
    sys.exit(f"kit_release: scaled {changes} capacitance entries of the technology LEF, expected {2 * len(scaled_layers)}")
path = write("sg13g2_tech.lef", "".join(lines))
print(f"kit_release: {path}")

# OpenRCX rules. A table opens with "Metal N KIND ..." and each row below it reads
# "spacing coupling fringe resistance". In RESOVER tables the first two columns are spacings and
# the third is no capacitance, so those stay. Metal N counts from Metal1, so Metal2 to Metal5 are 2 to 5.
numbers = {name: str(scaled_layers.index(name) + 2) for name in scaled_layers}
lines = []
table = None
rows = {}
for line in open(rules):
    words = line.split()
    if len(words) >= 3 and words[0] == "Metal":
        table = (words[1], "OVERUNDER" if words[2] == "OVER" and "UNDER" in words[3:] else words[2])
    elif words[:2] == ["END", "DIST"]:
        pass
    elif table and table[0] in numbers.values() and table[1] != "RESOVER" and len(words) == 4:
        try:
            values = [float(word) for word in words]
        except ValueError:
            values = None
        if values is not None:
            line = f"{words[0]} {scaled(words[1])} {scaled(words[2])} {words[3]}\n"
            rows[table] = rows.get(table, 0) + 1
    lines.append(line)
for name in scaled_layers:
    kinds = {kind: count for (number, kind), count in rows.items() if number == numbers[name]}
    if not kinds:
        sys.exit(f"kit_release: no capacitance rows for {name} in {rules}")
    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"kit_release: rules Metal {numbers[name]} ({name}) coupling and fringe x{scale} in {sum(kinds.values())} rows: {summary}")
path = write("IHP_rcx_patterns.rules", "".join(lines))
print(f"kit_release: {path}")
