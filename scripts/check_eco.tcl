# the ECO's database in the session, the frozen one beside it
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN)/final.odb
set frozen_block [[$frozen_db getChip] getBlock]

set banned {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1}
set limit 0.05
set failures 0
proc verdict {item ok detail} {
  puts [format "%-4s %-10s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}
proc box {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}
proc describe {names} {
  set count [llength $names]
  return "$count[expr {$count ? ", such as [join [lrange [lsort $names] 0 4] {, }]" : ""}]"
}

# every standard cell and macro with its master and place, fill aside
proc places {block} {
  set cells {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set place [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$master isBlock]} {
      dict set macros [$inst getName] $place
    } else {
      dict set cells [$inst getName] $place
    }
  }
  return [list $cells $macros]
}
lassign [places $frozen_block] frozen_cells frozen_macros
lassign [places $block] cells macros

# no banned cell
set left {}
dict for {name place} $cells {
  if {[lindex $place 0] in $banned} {
    lappend left "$name ([lindex $place 0])"
  }
}
verdict banned [expr {[llength $left] == 0}] "banned instances: [describe $left]"

# macros in their frozen places
set displaced {}
dict for {name place} $frozen_macros {
  if {![dict exists $macros $name] || [dict get $macros $name] ne $place} {
    lappend displaced $name
  }
}
verdict macros [expr {[llength $displaced] == 0 && [dict size $macros] == [dict size $frozen_macros]}] \
  "[dict size $frozen_macros] frozen, [dict size $macros] now, displaced: [describe $displaced]"

# pins: the same ports with the same shapes
proc pin_shapes {block} {
  set shapes {}
  foreach bterm [$block getBTerms] {
    set list {}
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend list [list [[$shape getTechLayer] getName] {*}[box $shape]]
      }
    }
    dict set shapes [$bterm getName] [lsort $list]
  }
  return $shapes
}
set frozen_pins [pin_shapes $frozen_block]
set pins [pin_shapes $block]
set changed {}
dict for {name shapes} $frozen_pins {
  if {![dict exists $pins $name] || [dict get $pins $name] ne $shapes} {
    lappend changed $name
  }
}
verdict pins [expr {[llength $changed] == 0 && [dict size $pins] == [dict size $frozen_pins]}] \
  "[dict size $frozen_pins] frozen, [dict size $pins] now, changed: [describe $changed]"

# outline and power grid: die, core and every special wire of the supplies
verdict outline [expr {[box [$block getDieArea]] eq [box [$frozen_block getDieArea]]
  && [box [$block getCoreArea]] eq [box [$frozen_block getCoreArea]]}] "die [box [$block getDieArea]]"
proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          set layer [[$shape getTechLayer] getName]
        } elseif {[$shape getTechVia] ne "NULL"} {
          set layer [[$shape getTechVia] getName]
        } else {
          set layer [[$shape getBlockVia] getName]
        }
        lappend shapes [list [$net getName] $layer {*}[box $shape]]
      }
    }
  }
  return [lsort $shapes]
}
set frozen_grid [grid_shapes $frozen_block]
set grid [grid_shapes $block]
set same [expr {$grid eq $frozen_grid}]
verdict grid $same "[llength $frozen_grid] supply shapes frozen, [llength $grid] now[expr {$same ? "" : ", not the same"}]"

# Standard cells: swaps of banned cells in place are free; every other moved, added or removed
# cell counts against 5% of the frozen cells. A swapped cell that had to move counts as moved.
set swapped 0
set moved {}
set added {}
set removed {}
set resized 0
dict for {name place} $frozen_cells {
  if {![dict exists $cells $name]} {
    lappend removed $name
    continue
  }
  set now [dict get $cells $name]
  if {[lindex $place 0] in $banned} {
    incr swapped
  } elseif {[lindex $now 0] ne [lindex $place 0]} {
    incr resized
  }
  if {[lrange $now 1 end] ne [lrange $place 1 end]} {
    lappend moved $name
  }
}
dict for {name place} $cells {
  if {![dict exists $frozen_cells $name]} {
    lappend added $name
  }
}
set frozen_count [dict size $frozen_cells]
set share [expr {double([llength $moved] + [llength $added] + [llength $removed]) / $frozen_count}]
verdict cells [expr {$share <= $limit}] [format "%.2f%% of %d frozen cells (at most %.0f%%): moved %d, added %d, removed %d; %d banned cells swapped, %d resized" \
  [expr {100 * $share}] $frozen_count [expr {100 * $limit}] [llength $moved] [llength $added] [llength $removed] $swapped $resized]

if {$failures} {
  puts "check_eco: $failures failed"
  exit 1
}
puts "check_eco: passed"
