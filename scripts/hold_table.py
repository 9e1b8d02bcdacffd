import re
import sys

# usage: hold_table.py LOG... with the sessions of scripts/hold_paths.tcl in the order they ran
cell_line = re.compile(r"^hold_paths (\S+) (\S+) ([\d.]+) (\S+) (\S+) (-?[\d.]+) \{(.+)\}$")
area_line = re.compile(r"^hold_paths: cell area ([\d.]+)$")
count_line = re.compile(r"^hold_paths: (\S+) (\d+) of (\d+) cells on a timed path, (\d+) left$")

classes = {}
cell_area = None
left = None
placed = set()
for path in sys.argv[1:]:
    counted = False
    for line in open(path):
        line = line.rstrip("\n")
        if not line.startswith("hold_paths"):
            continue
        if match := cell_line.match(line):
            mode, name, area, _, _, _, kind = match.groups()
            if name in placed:
                sys.exit(f"hold_table: {name} placed twice, again in {path}")
            placed.add(name)
            entry = classes.setdefault((kind, mode), [0, 0.0])
            entry[0] += 1
            entry[1] += float(area)
        elif match := area_line.match(line):
            cell_area = float(match.group(1))
        elif match := count_line.match(line):
            left = int(match.group(4))
            counted = True
        elif not line.startswith("hold_paths: ") or " cells, " not in line:
            sys.exit(f"hold_table: cannot read '{line}' in {path}")
    if not counted:
        sys.exit(f"hold_table: {path} has no count line, so its session did not end")
if cell_area is None or not placed:
    sys.exit("hold_table: no hold cell and no cell area in the logs")

total = len(placed) + left
rows = sorted(classes.items(), key=lambda item: -item[1][0])
width = max(len(kind) for (kind, _), _ in rows) + 2
rule = f"{'=' * width} ====== ====== ========= ======"
print(rule)
print(f"{'Path class':{width}} Mode   Cells  Area um2  Share")
print(rule)
for (kind, mode), (count, area) in rows:
    print(f"{kind:{width}} {mode:6} {count:6,d} {area:9,.0f} {100 * area / cell_area:5.2f}%")
if left:
    print(f"{'on no timed path':{width}} {'-':6} {left:6,d} {'-':>9} {'-':>6}")
print(rule)
print(f"{total:,d} hold cells, cell area {cell_area:,.0f} um2")
