read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# The database refuses to change a dont-touch instance or move a FIRM one, so each fault clears the
# mark first and sets it again.
proc spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "bad_spares: no instance $name"
  }
  $inst setDoNotTouch 0
  return $inst
}

proc destroy_spare {inst} {
  set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}]
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# only the two northern band rows and the east clusters left
set destroyed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![regexp {^spare_(band_2_|band_3_|east_)} $name]} {
    destroy_spare [spare $name]
    incr destroyed
  }
}
puts "bad_spares: $destroyed spares destroyed"

# one spare 10 um east
set inst [spare spare_band_2_1_buffer]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [ord::microns_to_dbu 10.0]}] $y
$inst setPlacementStatus FIRM
$inst setDoNotTouch 1

# one spare gone
destroy_spare [spare spare_band_2_3_nand]

# one spare no longer fixed
set inst [spare spare_band_3_0_inverter_0]
$inst setPlacementStatus PLACED
$inst setDoNotTouch 1

# one output on a net
set inst [spare spare_band_3_2_buffer]
[$inst findITerm X] connect [odb::dbNet_create $block case_output]
$inst setDoNotTouch 1

# one input on a tie of its own, 50 um west of its cluster
set inst [spare spare_east_1_mux]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] case_tie]
lassign [$inst getLocation] x y
$tie setLocation [expr {$x - [ord::microns_to_dbu 50.0]}] $y
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block case_low]
[$tie findITerm L_LO] connect $net
set input [$inst findITerm S]
$input disconnect
$input connect $net
$inst setDoNotTouch 1

write_db $::env(FLOW_BAD_DB)
