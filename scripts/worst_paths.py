import json
import re
import sys

# An RST table of sign-off's worst setup and hold of each mode and corner, registers and ports apart,
# from the report.json of one or more runs: worst_paths.py TITLE REPORT...
title = sys.argv[1]
kinds = ["setup", "output_setup", "hold", "output_hold"]
item_pattern = re.compile(r"^([-\d.e]+) ns \(at least 0\), (.+)$")

rows = []
for report in sys.argv[2:]:
    with open(report) as file:
        data = json.load(file)
    items = data["checks"]["slack"]["items"]
    found = {}
    for item in items:
        kind, mode, corner = item["name"].split("/")
        if kind not in kinds:
            continue
        match = item_pattern.match(item["text"])
        if not match:
            sys.exit(f"worst_paths: unread item in {report}: {item['name']}: {item['text']}")
        found[(mode, corner, kind)] = (float(match.group(1)), match.group(2), item["status"])
    modes = sorted({key[0] for key in found}, key=lambda mode: ["func", "shift", "capture"].index(mode))
    corners = sorted({key[1] for key in found}, key=lambda corner: ["slow", "typ", "fast"].index(corner.split("_")[0]))
    for mode in modes:
        for corner in corners:
            for kind in kinds:
                if (mode, corner, kind) not in found:
                    sys.exit(f"worst_paths: {report} has no {kind}/{mode}/{corner}")
                slack, path, status = found[(mode, corner, kind)]
                if status != "pass":
                    path += f" ({status})"
                rows.append((data["name"], mode, corner.split("_")[0], kind.replace("_", " "), f"{slack:+.3f}", path))

print(f".. list-table:: {title}")
print("   :header-rows: 1")
print()
header = ("Configuration", "Mode", "Corner", "Check", "Slack (ns)", "Path")
print(f"   * - {header[0]}")
for cell in header[1:]:
    print(f"     - {cell}")
for row in rows:
    print(f"   * - {row[0]}")
    for cell in row[1:5]:
        print(f"     - {cell}")
    print(f"     - ``{row[5]}``")
