source flow/lib/load.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# The next flop of the chain may sit behind buffers and, after repair, delay cells on a net that also
# fans out to logic, so every such branch is searched.
proc next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {[[$load getMTerm] getName] eq "SCD"} {
        return [$load getInst]
      }
      if {[[$load getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [[[$load getInst] findITerm X] getNet]
      }
    }
  }
  error "bad_chain: no scan input follows [$net getName] in chain 3"
}

# chain 3 broken two hundred flops in: that flop shifts its own output back in
set net [[$block findBTerm {scan_in[3]}] getNet]
for {set step 0} {$step < 200} {incr step} {
  set flop [next_in_chain $net]
  set net [[$flop findITerm Q] getNet]
}
set scan_data [$flop findITerm SCD]
$scan_data disconnect
$scan_data connect [[$flop findITerm Q] getNet]
puts "bad_chain: [$flop getName] shifts its own output"

write_verilog $::env(FLOW_NETLIST)
