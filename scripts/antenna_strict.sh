#!/bin/bash
set -euo pipefail

# usage: antenna_strict.sh GDS TOP OUTPUT_FOLDER
# klayout reads the report's path from the deck's folder, so paths are made absolute
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
threads=${ANTENNA_THREADS:-4}
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"

# The kit's deck takes a gate as protected once any diffusion joins its net, even through a metal above
# the layer it judges. This run-time copy counts each layer's metal unless a diffusion joins the gate
# at or below that layer, and it reads the wires inside the SRAMs, which check_antennas does not see.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck'|" "$deck/antenna.drc" > "$out/strict.drc"
for change in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck'"; do
  if [ "$(grep -cF "$change" "$out/strict.drc")" != 1 ]; then
    echo "antenna_strict: the kit's antenna.drc no longer takes the change: $change" >&2
    exit 1
  fi
done

if [ ! -s "$gds" ]; then
  echo "antenna_strict: no stream $gds" >&2
  exit 1
fi
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/antenna.log" 2>&1 || { tail -20 "$out/antenna.log"; exit 1; }
$PYTHON_EXE scripts/antenna_report.py "$out/antenna.lyrdb" > "$out/antenna.check" || { cat "$out/antenna.check"; exit 1; }
tail -1 "$out/antenna.check"
