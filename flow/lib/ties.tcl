# Tie cells shared by position. The loads of each kind are cut into groups of at most $tie_fanout loads
# that fit in a box of side $tie_distance um, and each group keeps one tie cell at its box's centre for
# detailed placement to legalise. A tie net that reaches a port keeps its own tie.
set block [ord::get_db_block]
set box_side [ord::microns_to_dbu $tie_distance]

proc tie_box {group} {
  set xs [lmap load $group {lindex $load 0}]
  set ys [lmap load $group {lindex $load 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# halves across the longer side: whole groups of the fanout to one side while too many, else at the widest gap
proc tie_split {loads distance fanout} {
  lassign [tie_box $loads] x0 y0 x1 y1
  set count [llength $loads]
  if {$count <= $fanout && $x1 - $x0 <= $distance && $y1 - $y0 <= $distance} {
    return [list $loads]
  }
  # sorted on both axes, so that the same loads give the same groups in any order
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set loads [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $loads]]
  if {$count > $fanout} {
    set cut [expr {$fanout * max(1, round($count / (2.0 * $fanout)))}]
  } else {
    set cut 1
    set widest -1
    for {set i 1} {$i < $count} {incr i} {
      set gap [expr {[lindex $loads $i $axis] - [lindex $loads $i-1 $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
  }
  return [concat [tie_split [lrange $loads 0 $cut-1] $distance $fanout] [tie_split [lrange $loads $cut end] $distance $fanout]]
}

# columns as wide as the box, each filled upwards in runs of at most the fanout within the box's height
proc tie_columns {loads distance fanout} {
  set columns {}
  foreach load $loads {
    dict lappend columns [expr {[lindex $load 0] / $distance}] $load
  }
  set groups {}
  foreach column [lsort -integer [dict keys $columns]] {
    set group {}
    foreach load [lsort -integer -index 1 [lsort -integer -index 0 [dict get $columns $column]]] {
      if {[llength $group] == $fanout || ([llength $group] && [lindex $load 1] - [lindex $group 0 1] > $distance)} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
  }
  return $groups
}

# The cuts leave part-filled groups on either side of each cut. A group whose loads all fit into
# neighbours with room, each within the box, is shared out among them; smallest groups first, until none goes.
proc tie_gather {groups distance fanout} {
  set changed 1
  while {$changed} {
    set changed 0
    array unset member
    array unset box
    array unset bucket
    set id 0
    foreach group [lmap item [lsort -integer -index 0 [lmap group $groups {list [llength $group] $group}]] {lindex $item 1}] {
      set member($id) $group
      set box($id) [tie_box $group]
      lassign [lindex $group 0] x y
      lappend bucket([expr {$x / $distance}],[expr {$y / $distance}]) $id
      incr id
    }

    # a group's first load never changes, so any group that can take a load stands in the 3 by 3 buckets round it
    for {set i 0} {$i < $id} {incr i} {
      if {[llength $member($i)] >= $fanout} {
        continue
      }
      array unset trial_box
      array unset trial_size
      set plan {}
      set placed 1
      foreach load $member($i) {
        lassign $load x y
        set best {}
        foreach column [list [expr {$x / $distance - 1}] [expr {$x / $distance}] [expr {$x / $distance + 1}]] {
          foreach row [list [expr {$y / $distance - 1}] [expr {$y / $distance}] [expr {$y / $distance + 1}]] {
            if {![info exists bucket($column,$row)]} {
              continue
            }
            foreach j $bucket($column,$row) {
              if {$j == $i || ![info exists member($j)]} {
                continue
              }
              if {![info exists trial_size($j)]} {
                set trial_size($j) [llength $member($j)]
                set trial_box($j) $box($j)
              }
              if {$trial_size($j) >= $fanout} {
                continue
              }
              lassign $trial_box($j) bx0 by0 bx1 by1
              set ux0 [expr {min($bx0, $x)}]
              set uy0 [expr {min($by0, $y)}]
              set ux1 [expr {max($bx1, $x)}]
              set uy1 [expr {max($by1, $y)}]
              if {$ux1 - $ux0 > $distance || $uy1 - $uy0 > $distance} {
                continue
              }
              set growth [expr {($ux1 - $ux0 + $uy1 - $uy0) - ($bx1 - $bx0 + $by1 - $by0)}]
              if {$best eq "" || $growth < [lindex $best 0]} {
                set best [list $growth $j [list $ux0 $uy0 $ux1 $uy1]]
              }
            }
          }
        }
        if {$best eq ""} {
          set placed 0
          break
        }
        lassign $best growth j trial
        dict lappend plan $j $load
        set trial_box($j) $trial
        incr trial_size($j)
      }
      if {$placed} {
        dict for {j loads} $plan {
          set member($j) [concat $member($j) $loads]
          set box($j) $trial_box($j)
        }
        unset member($i)
        set changed 1
      }
    }
    set groups [lmap i [lsort -integer [array names member]] {set member($i)}]
  }
  return $groups
}

foreach tie [list $tie_high $tie_low] {
  lassign $tie master_name pin_name
  set master [[ord::get_db] findMaster $master_name]

  # tie nets and their loads
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set output [$inst findITerm $pin_name]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "ties: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on tie net [$net getName] has no pin shape"
      }
      lappend loads [list $x $y $iterm $inst]
    }
  }
  if {![llength $loads]} {
    error "ties: no loads on $master_name"
  }

  # The halves keep groups compact where loads crowd; the columns fill the SRAMs' pin edges, which are
  # lines of pins, and sparse areas better. The cut that needs fewer ties is kept. An SRAM input gets
  # an antenna diode of its own on its net before global routing (block_diodes.tcl), so SRAM inputs
  # are grouped apart, at half the fanout.
  set groups {}
  foreach {kind fanout} [list block [expr {$tie_fanout / 2}] cell $tie_fanout] {
    set part [lmap load $loads {
      expr {([[[[lindex $load 2] getInst] getMaster] isBlock] ? "block" : "cell") eq $kind ? $load : [continue]}
    }]
    if {![llength $part]} {
      continue
    }
    set halves [tie_gather [tie_split $part $box_side $fanout] $box_side $fanout]
    set columns [tie_gather [tie_columns $part $box_side $fanout] $box_side $fanout]
    lappend groups {*}[expr {[llength $columns] < [llength $halves] ? $columns : $halves}]
  }

  # one tie for each group: the nearest of its loads' ties that no other group keeps, else a spare one
  set kept {}
  set farthest 0
  set plans {}
  foreach group $groups {
    lassign [tie_box $group] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set keeper ""
    foreach load $group {
      lassign $load lx ly iterm inst
      set reach [expr {abs($lx - $x) + abs($ly - $y)}]
      set farthest [expr {max($farthest, $reach)}]
      if {![dict exists $kept $inst] && ($keeper eq "" || $reach < $nearest)} {
        set keeper $inst
        set nearest $reach
      }
    }
    if {$keeper ne ""} {
      dict set kept $keeper 1
    }
    lappend plans [list $group $x $y $keeper]
  }
  set spares [lmap inst $ties {expr {[dict exists $kept $inst] ? [continue] : $inst}}]
  set created 0

  # each tie moved to the centre of its loads, where detailed placement finds it a site
  foreach plan $plans {
    lassign $plan group x y keeper
    if {$keeper eq "" && [llength $spares]} {
      set spares [lassign $spares keeper]
    } elseif {$keeper eq ""} {
      set keeper [odb::dbInst_create $block $master "tie_${created}_[[lindex $group 0 2] getId]"]
      [$keeper findITerm $pin_name] connect [odb::dbNet_create $block "[$keeper getName]_net"]
      foreach pin $supply_nets {
        [$keeper findITerm $pin] connect [$block findNet $pin]
      }
      incr created
    }
    dict set kept $keeper 1
    $keeper setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $keeper setPlacementStatus PLACED
    set net [[$keeper findITerm $pin_name] getNet]
    foreach load $group {
      set iterm [lindex $load 2]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }

  # the ties that drive nothing now
  set removed 0
  foreach inst $ties {
    if {[dict exists $kept $inst]} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[llength [$net getITerms]] != 1} {
      error "ties: [$inst getName] still drives [expr {[llength [$net getITerms]] - 1}] loads"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set largest [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]]
  puts [format "ties: %s, %d loads on %d ties, of at most %d loads each, within %.1f um of the centre; %d removed, %d added" \
    $master_name [llength $loads] [dict size $kept] $largest [ord::dbu_to_microns $farthest] $removed $created]
}
