# The SRAM's abstract gives its pins the antenna figures of their Metal2 stubs alone, while on the GDS its
# own wires below a pin take up to 41% of the ratio, which check_antennas does not see. A gate that a
# block drives shares its net with the block's wires, and the block's driver protects it only from the
# metal that joins it. So each input of a hardened block, and each gate that a block drives, has a diode
# of its own beside it, joined below any wire that the router adds.

set block_diode_reach 20.0

proc block_diode_pins {} {
  global antenna_cell
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $antenna_cell} {
            lappend pins $load
          }
        }
      }
    }
  }
  return $pins
}

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Each pin with the distance in um to the diode of its net that it takes, or -1 where none is left.
# On each net the nearest pairs of pin and diode are taken first.
proc block_diode_claims {} {
  global antenna_cell
  set nets [dict create]
  foreach iterm [block_diode_pins] {
    dict lappend nets [[$iterm getNet] getId] $iterm
  }
  set claims {}
  dict for {id pins} $nets {
    set diodes {}
    foreach other [[[lindex $pins 0] getNet] getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getName] eq $antenna_cell} {
        set box [$inst getBBox]
        lappend diodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set pairs {}
    foreach iterm $pins {
      lassign [pin_centre $iterm] x y
      set diode 0
      foreach centre $diodes {
        lappend pairs [list [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}] $iterm $diode]
        incr diode
      }
    }
    set taken {}
    set distances {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance iterm diode
      if {![dict exists $distances $iterm] && ![dict exists $taken $diode]} {
        dict set distances $iterm [ord::dbu_to_microns $distance]
        dict set taken $diode 1
      }
    }
    foreach iterm $pins {
      lappend claims $iterm [expr {[dict exists $distances $iterm] ? [dict get $distances $iterm] : -1}]
    }
  }
  return $claims
}

# A pin without a diode of its own within reach um gets one, for a block's pin just outside the block's
# edge nearest the pin, for a gate at the gate, and the legaliser that follows takes each to a free site.
proc add_block_diodes {reach} {
  global antenna_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $antenna_cell]
  set width [$master getWidth]
  set height [$master getHeight]
  set index 0
  while {[$block findInst antenna_block_$index] ne "NULL"} {
    incr index
  }
  set claims [block_diode_claims]
  set added 0
  foreach {iterm distance} $claims {
    if {$distance >= 0 && $distance <= $reach} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
      switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
        west {set x [expr {[$box xMin] - $width}]; set y [expr {$y - $height / 2}]}
        east {set x [$box xMax]; set y [expr {$y - $height / 2}]}
        south {set x [expr {$x - $width / 2}]; set y [expr {[$box yMin] - $height}]}
        north {set x [expr {$x - $width / 2}]; set y [$box yMax]}
      }
    } else {
      set x [$box xMin]
      set y [$box yMin]
    }
    while {[$block findInst antenna_block_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master antenna_block_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr added
  }
  puts "block_diodes: [expr {[llength $claims] / 2}] pins at hardened blocks, $added diodes added"
  return $added
}

# every pin must have a diode of its own on its net, and the farthest is printed
proc check_block_diodes {} {
  global block_diode_reach
  set claims [block_diode_claims]
  set missing {}
  set far 0
  set farthest 0.0
  foreach {iterm distance} $claims {
    if {$distance < 0} {
      lappend missing [$iterm getName]
    } elseif {$distance > $block_diode_reach} {
      incr far
    }
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "block_diodes: %d pins, %d without a diode of their own, %d with their diode over %.1f um away, farthest %.1f um" \
    [expr {[llength $claims] / 2}] [llength $missing] $far $block_diode_reach $farthest]
  if {[llength $missing]} {
    error "block_diodes: no diode on the net of [join [lrange $missing 0 9] {, }]"
  }
}
