read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# a drive-2 buffer turned back into the banned drive-1 one
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_buf_2"} {
    $inst swapMaster [$db findMaster sg13g2_buf_1]
    break
  }
}

# the first macro 10 um east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu 10.0]}] $y
    break
  }
}

# the first pin 2.4 um along its edge
set pin [lindex [[lindex [$block getBTerms] 0] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set step [ord::microns_to_dbu 2.4]
set rectangle [list [expr {[$shape xMin] + $step}] [$shape yMin] [expr {[$shape xMax] + $step}] [$shape yMax]]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer {*}$rectangle

# one supply strap gone
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    foreach shape [[lindex [$net getSWires] 0] getWires] {
      if {![$shape isVia]} {
        odb::dbSBox_destroy $shape
        break
      }
    }
    break
  }
}

# every sixteenth standard cell one site west, 6% in all
set site [[lindex [$block getRows] 0] getSite]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  if {[incr count] % 16 == 0} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - [$site getWidth]}] $y
    $inst setPlacementStatus $status
  }
}

write_db $::env(FLOW_BAD_DB)
