import re
import sys

# usage: bad_abstract.py GOOD_LEF BAD_LEF; plants one fault of each kind that check_abstract.py must name
good, bad = sys.argv[1:3]
text = open(good).read()


def replace_pin(name, change):
    global text
    match = re.search(rf"\n  PIN {re.escape(name)}\n.*?\n  END {re.escape(name)}\n", text, re.S)
    if not match:
        sys.exit(f"bad_abstract: no pin {name} in {good}")
    text = text[:match.start()] + change(match.group(0)) + text[match.end():]


def shifted(west):
    def change(block):
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        return block.replace(rect.group(0), f"RECT  {west(x1):.2f} {y1:g} {west(x1) + x2 - x1:.2f} {y2:g} ;")
    return change


# a port without its pin
replace_pin("desc_valid", lambda block: "\n")

# a key pin taken to Metal4, and another moved 5 um into the block
replace_pin("key0_valid", lambda block: block.replace("LAYER Metal3 ;", "LAYER Metal4 ;"))
replace_pin("key1_valid", shifted(lambda x: x + 5))

# a descriptor pin on the west edge, where the keys stand
replace_pin("desc_data[0]", shifted(lambda x: 0))

# the ground pin on Metal5
replace_pin("VSS", lambda block: block.replace("LAYER TopMetal1 ;", "LAYER Metal5 ;"))

# the Metal4 obstruction cut back to leave the north-east corner open
start = text.find("\n  OBS\n")
obstruction = re.compile(r"(LAYER Metal4 ;\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;").search(text, start)
if start < 0 or not obstruction:
    sys.exit(f"bad_abstract: no Metal4 obstruction in {good}")
x1, y1, x2, y2 = (float(value) for value in obstruction.groups()[1:])
corner = f"{obstruction.group(1)}{x1:g} {y1:g} {x2 - 200:.2f} {y2:g} ;\n     RECT  {x1:g} {y1:g} {x2:g} {y2 - 200:.2f} ;"
text = text[:obstruction.start()] + corner + text[obstruction.end():]

# a shape on TopMetal2
text = text.replace("  END\nEND ", "    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n  END\nEND ", 1)
if "LAYER TopMetal2" not in text:
    sys.exit(f"bad_abstract: no end of the obstructions in {good}")

with open(bad, "w") as stream:
    stream.write(text)
