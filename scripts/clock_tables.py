import sys

# An RST table of one build's clock figures from scripts/clock_report.tcl's lines at slow and fast:
# clock_tables.py TITLE SLOW_FILE FAST_FILE
title, slow_file, fast_file = sys.argv[1:4]
figures = {}
for corner, path in (("slow", slow_file), ("fast", fast_file)):
    with open(path) as file:
        lines = file.read().splitlines()
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "clock_report":
            continue
        if len(fields) != 6 or fields[1] != corner:
            sys.exit(f"clock_tables: unread line in {path}: {line}")
        figures[(corner, fields[2], fields[3])] = (fields[4], fields[5])


def value(corner, subject, name):
    key = (corner, subject, name)
    if key not in figures:
        sys.exit(f"clock_tables: no {name} of {subject} at {corner}")
    return figures[key]


def span(subject, group, label):
    cells = []
    for corner in ("slow", "fast"):
        for side in ("early", "late"):
            low = value(corner, subject, f"{group}_{side}_min_ns")[0]
            high = value(corner, subject, f"{group}_{side}_max_ns")[0]
            cells.append(f"{low} to {high}")
    return cells


def count(subject, name):
    return f"{int(value('slow', subject, name)[0]):,}"


rows = []
kinds = {"register": "flip-flops and latches", "gate": "clock gates", "sram": "SRAMs"}
for clock, groups in (("clk", ("register", "gate", "sram")), ("axi_clk", ("register", "gate"))):
    for group in groups:
        label = kinds[group] if not (clock == "axi_clk" and group == "register") else "flip-flops"
        pin = value("slow", clock, f"{group}_late_max_ns")[1]
        rows.append([f"``{clock}`` insertion, {count(clock, group + '_sinks')} {label}"] + span(clock, group, label) + [f"``{pin}``"])
    rows.append([f"``{clock}`` skew"] + [value(corner, clock, f"skew_{side}_ns")[0]
                                          for corner in ("slow", "fast") for side in ("early", "late")] + [""])
for launch, capture in (("clk", "axi_clk"), ("axi_clk", "clk")):
    subject = f"{launch}_to_{capture}"
    pair = value("slow", subject, "offset_late_max_ns")[1].replace("/CLK", "").split("->")
    label = (f"Offset, ``{launch}`` to ``{capture}``, {count(subject, 'crossing_pairs')} pairs of "
             f"{count(subject, 'launch_registers')} and {count(subject, 'capture_registers')} registers")
    rows.append([label] + span(subject, "offset", "") + [f"``{pair[0]}`` to ``{pair[1]}``"])

print(f".. list-table:: {title}")
print("   :header-rows: 1")
print()
header = ["Figure", "Slow, early", "Slow, late", "Fast, early", "Fast, late", "Latest sink or widest pair, slow, late"]
for row in [header] + rows:
    print(f"   * - {row[0]}")
    for cell in row[1:]:
        print(f"     - {cell}".rstrip())
