import sys

# An RST table of cells by kind from scripts/cell_kinds.tcl's logs: kind_table.py TITLE LABEL=LOG...
title = sys.argv[1]
order = ["logic", "flip_flops", "clock_buffers", "clock_gates", "hold_cells", "ties", "spares", "antenna_diodes", "sram", "fill"]
columns = []
for argument in sys.argv[2:]:
    label, path = argument.split("=", 1)
    kinds = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields or fields[0] != "cell_kinds":
                continue
            if fields[1] == "cell_area":
                kinds["cell_area"] = float(fields[3])
            elif len(fields) == 8 and fields[4] == "um2" and fields[7] == "mW":
                kinds[fields[1]] = (int(fields[2]), float(fields[3]), fields[5], float(fields[6]))
            else:
                sys.exit(f"kind_table: unread line in {path}: {line.strip()}")
    # logs from before release 1.3 have no spares
    missing = [kind for kind in order + ["cell_area"] if kind not in kinds and kind != "spares"]
    if missing or len(kinds) not in (10, 11):
        sys.exit(f"kind_table: {path} does not give the kinds and the cell area")
    columns.append((label, kinds))
print(f".. list-table:: {title}")
print("   :header-rows: 1")
print()
print("   * - Kind")
for label, kinds in columns:
    print(f"     - {label}")
for kind in order:
    print(f"   * - {kind.replace('_', ' ')}")
    for label, kinds in columns:
        if kind not in kinds:
            print("     - none")
            continue
        count, area, share, power = kinds[kind]
        if kind in ("antenna_diodes", "sram", "fill"):
            print(f"     - {count:,}, {area:,.0f} um2, {power:.2f} mW")
        else:
            print(f"     - {count:,}, {area:,.0f} um2 ({share}), {power:.2f} mW")
print("   * - cell area")
for label, kinds in columns:
    print(f"     - {kinds['cell_area']:,.0f} um2")
