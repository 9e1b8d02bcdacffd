#!/bin/bash
# usage: scripts/scan_shift.sh NETLIST WORKDIR
set -euo pipefail
netlist=$1
work=$2
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$work"

# cells from their Liberty functions, flattened into one model
yosys -q -l "$work/yosys.log" -p "
  read_liberty -ignore_miss_func $cells
  read_verilog scripts/scan_cells.v
  read_verilog $netlist
  hierarchy -check -top brownsea_cls
  flatten
  opt_clean
  write_verilog -noattr $work/model.v
"

# the design's scan flops; the spare clusters' flip-flops stay off the chains
flops=$(grep -E '^\s*sg13g2_sdf\w+ ' "$netlist" | grep -cvE '^\s*sg13g2_sdf\w+ spare_')
verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
  --Mdir "$work/obj" -o scan_shift "$work/model.v" scripts/scan_shift_tb.sv > "$work/verilator.log" 2>&1 \
  || { tail -20 "$work/verilator.log"; exit 1; }
"$work/obj/scan_shift" +flops="$flops"
