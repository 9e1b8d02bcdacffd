#!/bin/bash
# RESET_ORDER_TOP may name a file that takes the place of rtl/brownsea_cls.sv
set -uo pipefail
work=$(realpath -m "${1:?usage: scripts/reset_order.sh WORKDIR}")
top=${RESET_ORDER_TOP:+$(realpath -m "$RESET_ORDER_TOP")}
cd "$(dirname "$0")/.."
mkdir -p "$work"
cases="axi_link_late axi_reset_late core_link_late core_reset_late"

# the design's files in their listed order
files=()
placed=0
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  if [ -n "$top" ] && [ "$file" = rtl/brownsea_cls.sv ]; then
    file=$top
    placed=1
  fi
  files+=("$file")
done
built=1
if [ -n "$top" ] && { [ ! -f "$top" ] || [ "$placed" -eq 0 ]; }; then
  echo "reset_order: cannot put $top in place of rtl/brownsea_cls.sv" >&2
  built=0
fi

# the kit's clock gate and SRAM models
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ "$built" -eq 1 ]; then
  rm -rf "$work/obj"
  verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module reset_order_tb --Mdir "$work/obj" -o reset_order_tb \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${files[@]}" tb/reset_order_tb.sv > "$work/verilator.log" 2>&1 \
    || { tail -20 "$work/verilator.log" >&2; built=0; }
fi

failed=0
for name in $cases; do
  log=$work/$name.log
  rm -f "$log"
  if [ "$built" -eq 1 ]; then
    timeout 60 "$work/obj/reset_order_tb" +case="$name" +verilator+quiet > "$log" 2>&1
    code=$?
  else
    code=1
  fi
  # Verilator's own lines, such as its note of $finish, begin with "- "
  last=$(grep -v '^- ' "$log" 2>/dev/null | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "RESET ORDER PASS" ] && ! grep -q "RESET ORDER FAIL" "$log"; then
    echo "reset_order: $name pass"
  else
    echo "reset_order: $name fail"
    failed=1
  fi
done
exit "$failed"
