source flow/brownsea_cls/setup.tcl
set_thread_count 4

# openroad -db DATABASE has loaded the design already; otherwise take the flow's final database
if {![ord::db_has_tech]} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_db build/$design/final.odb
}
set block [ord::get_db_block]

# Clock buffers are the buffers and inverters that the clock ports reach through buffers, inverters and
# clock gates alone, whatever their names; the walk stops at registers and SRAMs.
set clock_buffers {}
set clock_gates {}
set nets [lmap port {clk axi_clk} {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} {
    error "cell_kinds: no port $port"
  }
  $term getNet
}]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $name]} {
        set kind clock_buffers
      } elseif {[regexp {^sg13g2_s?lgcp_} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set kind clock_gates
      } else {
        continue
      }
      if {[dict exists [set $kind] $inst]} {
        continue
      }
      dict set $kind $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
if {![dict size $clock_buffers]} {
  error "cell_kinds: the clock ports reach no buffer"
}

# kinds by master, hold cells by the repair's names and the delay cells, as the hold-buffer check counts them
proc kind {inst} {
  upvar #0 clock_buffers clock_buffers clock_gates clock_gates tie_high tie_high tie_low tie_low antenna_cell antenna_cell
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  } elseif {[string match spare_* [$inst getName]]} {
    return spares
  } elseif {[$master isFiller] || [regexp {^sg13g2_(fill|decap)} $name]} {
    return fill
  } elseif {$name eq $antenna_cell} {
    return antenna_diodes
  } elseif {$name in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
    return ties
  } elseif {[dict exists $clock_buffers $inst]} {
    return clock_buffers
  } elseif {[dict exists $clock_gates $inst]} {
    return clock_gates
  } elseif {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* $name]} {
    return hold_cells
  } elseif {[regexp {^sg13g2_(sdf|df|dll|dlh)} $name]} {
    return flip_flops
  }
  return logic
}

# power by instance from sign-off's power folder, where POWER_TSV names it
set power {}
if {[info exists ::env(POWER_TSV)]} {
  set file [open $::env(POWER_TSV)]
  set header [gets $file]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "cell_kinds: $::env(POWER_TSV) starts with '$header'"
  }
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "cell_kinds: unread line in $::env(POWER_TSV): $line"
    }
    dict set power [lindex $fields 0] [lindex $fields 5]
  }
  close $file
}

set kinds {logic flip_flops clock_buffers clock_gates hold_cells ties spares antenna_diodes sram fill}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
  set watts($kind) 0.0
}
set unpowered 0
foreach inst [$block getInsts] {
  set kind [kind $inst]
  set master [$inst getMaster]
  incr count($kind)
  set area($kind) [expr {$area($kind) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  # the database escapes the brackets in a name, and the power report does not
  set name [string map {\\ {}} [$inst getName]]
  if {[dict size $power]} {
    if {[dict exists $power $name]} {
      set watts($kind) [expr {$watts($kind) + [dict get $power $name]}]
      dict unset power $name
    } elseif {$kind ne "fill"} {
      incr unpowered
    }
  }
}
if {[info exists ::env(POWER_TSV)] && ($unpowered || [dict size $power])} {
  error "cell_kinds: $unpowered cells have no power in $::env(POWER_TSV), and it has [dict size $power] instances not in the database"
}

# cell area leaves out fill, antenna diodes and the SRAMs, as the hold-buffer check does; the spare
# clusters, their ties among them, count in it
set cell_area 0.0
foreach kind {logic flip_flops clock_buffers clock_gates hold_cells ties spares} {
  set cell_area [expr {$cell_area + $area($kind)}]
}
foreach kind $kinds {
  puts [format "cell_kinds %-15s %7d %11.1f um2 %6.2f%% %8.3f mW" $kind $count($kind) $area($kind) \
    [expr {100 * $area($kind) / $cell_area}] [expr {1e3 * $watts($kind)}]]
}
puts [format "cell_kinds %-15s %7s %11.1f um2" cell_area - $cell_area]
