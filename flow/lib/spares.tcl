# Spare cells into the boxes that spare_plan.tcl kept free, fixed (FIRM) and marked dont-touch, so that no later
# stage moves, sizes, buffers or removes them. Every input is tied low through the cluster's own ties:
# the gates' outputs then rest at a known level, and each flip-flop is held in reset with its clock low.
# Outputs stay open.
foreach blockage $spare_blockages {
  odb::dbBlockage_destroy $blockage
}
set spare_area 0.0
set spare_cells 0
foreach {cluster found} $spare_clusters {
  lassign $found box plan

  # cells row by row from the box's west edge
  set insts {}
  foreach spare_row $spare_rows place $plan {
    lassign $place x y orient
    foreach {kind master_name} $spare_row {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
      if {$inst eq "NULL"} {
        error "spares: could not create spare_${cluster}_$kind"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach net $supply_nets {
        [$inst findITerm $net] connect [$block findNet $net]
      }
      lappend insts $kind $inst
      incr x [$master getWidth]
      set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr spare_cells
    }
  }

  # inputs on the ties in listed order, tie_fanout to a tie
  set ties [lmap {kind inst} $insts {expr {[[$inst getMaster] getName] eq [lindex $tie_low 0] ? $inst : [continue]}}]
  set loads {}
  foreach {kind inst} $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] > [llength $ties] * $tie_fanout} {
    error "spares: cluster $cluster has [llength $loads] inputs for [llength $ties] ties"
  }
  foreach tie $ties index [lsearch -all $ties *] {
    set net [odb::dbNet_create $block spare_${cluster}_low_$index]
    [$tie findITerm [lindex $tie_low 1]] connect $net
    foreach iterm [lrange $loads [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
  }
  foreach {kind inst} $insts {
    $inst setDoNotTouch 1
  }
}
puts [format "spares: %d cells in %d clusters, %.1f um2" $spare_cells [dict size $spare_clusters] $spare_area]
