# Spare clusters are planned on the floorplan and their boxes blocked for global placement; the cells
# go in after the ties are shared (spares.tcl), since tie repair and sharing would take their tie nets.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# strips and the channels between facing strips
set strips [lsort -real -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $sram_master ? [list [ord::dbu_to_microns [[$inst getBBox] xMin]] $inst] : [continue]}
}]]
set first_box [[lindex $strips 0 1] getBBox]
set strip_south [ord::dbu_to_microns [$first_box yMin]]
set strip_north [ord::dbu_to_microns [$first_box yMax]]
set row_east [ord::dbu_to_microns [[[lindex $strips end 1] getBBox] xMax]]
set channels {}
foreach west [lrange $strips 0 end-1] east [lrange $strips 1 end] {
  set gap_west [ord::dbu_to_microns [[[lindex $west 1] getBBox] xMax]]
  set gap_east [ord::dbu_to_microns [[[lindex $east 1] getBBox] xMin]]
  if {$gap_east - $gap_west > $pair_gap + 1.0} {
    lappend channels [expr {($gap_west + $gap_east) / 2.0}]
  }
}

# cluster centres
set centres {}
set band_width [expr {$core_east - $core_west}]
set band_height [expr {$strip_south - $core_south}]
for {set row 0} {$row < $spare_band_rows} {incr row} {
  for {set column 0} {$column < $spare_band_columns} {incr column} {
    lappend centres band_${row}_$column \
      [expr {$core_west + ($column + 0.5) * $band_width / $spare_band_columns}] \
      [expr {$core_south + ($row + 0.5) * $band_height / $spare_band_rows}]
  }
}
foreach x $channels index [lsearch -all $channels *] {
  for {set level 0} {$level < $spare_channel_levels} {incr level} {
    lappend centres channel_${index}_$level $x \
      [expr {$strip_south + ($level + 0.5) * ($strip_north - $strip_south) / $spare_channel_levels}]
  }
}
set east_north [expr {$die_height - $keepout_size}]
for {set level 0} {$level < $spare_east_levels} {incr level} {
  lappend centres east_$level [expr {($row_east + $core_east) / 2.0}] \
    [expr {$strip_south + ($level + 0.5) * ($east_north - $strip_south) / $spare_east_levels}]
}

# rows by their south edge, each a list of segments
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments {}
foreach cell_row [$block getRows] {
  set box [$cell_row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$cell_row getOrient]]
}
set row_bottoms [lsort -integer [dict keys $segments]]

# cells held at the floorplan: a cluster must not cover one
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# widths of the packed rows
set cluster_width 0
foreach spare_row $spare_rows {
  set width 0
  foreach {kind master_name} $spare_row {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_plan: no master $master_name"
    }
    incr width [$master getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set rows_needed [llength $spare_rows]

# Each cluster takes the rows nearest its centre whose segments hold its width clear of held cells,
# trying rows further up and down in turn.
set spare_clusters {}
foreach {cluster x y} $centres {
  set x_dbu [ord::microns_to_dbu $x]
  set y_dbu [ord::microns_to_dbu $y]
  set nearest 0
  foreach bottom $row_bottoms index [lsearch -all $row_bottoms *] {
    if {abs($bottom + $row_height / 2 - $y_dbu) < abs([lindex $row_bottoms $nearest] + $row_height / 2 - $y_dbu)} {
      set nearest $index
    }
  }
  set found {}
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set first [expr {$nearest + $shift - $rows_needed / 2}]
    if {$first < 0 || $first + $rows_needed > [llength $row_bottoms]} {
      continue
    }
    set bottoms [lrange $row_bottoms $first [expr {$first + $rows_needed - 1}]]
    if {[lindex $bottoms end] - [lindex $bottoms 0] != ($rows_needed - 1) * $row_height} {
      continue
    }
    set west [expr {$x_dbu - $cluster_width / 2}]
    set plan {}
    foreach bottom $bottoms {
      foreach segment [dict get $segments $bottom] {
        lassign $segment segment_west segment_east orient
        set snapped [expr {$segment_west + (($west - $segment_west) / $site_width) * $site_width}]
        if {$snapped >= $segment_west && $snapped + $cluster_width <= $segment_east} {
          lappend plan [list $snapped $bottom $orient]
          break
        }
      }
    }
    if {[llength $plan] != $rows_needed || [llength [lsort -unique [lmap item $plan {lindex $item 0}]]] != 1} {
      continue
    }
    set box [list [lindex $plan 0 0] [lindex $bottoms 0] [expr {[lindex $plan 0 0] + $cluster_width}] \
      [expr {[lindex $bottoms end] + $row_height}]]
    set clear 1
    foreach cell $held {
      if {[lindex $cell 0] < [lindex $box 2] && [lindex $box 0] < [lindex $cell 2]
          && [lindex $cell 1] < [lindex $box 3] && [lindex $box 1] < [lindex $cell 3]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set found [list $box $plan]
      break
    }
  }
  if {![llength $found]} {
    error [format "spare_plan: no room for cluster %s near %.1f, %.1f um" $cluster $x $y]
  }
  dict set spare_clusters $cluster $found
}

# Every row within reach of a cluster's centre, at its ends and every 2 um between. The distance grows
# by at most half the step between two points, so the points keep that much in hand.
set step [ord::microns_to_dbu 2.0]
set reach [expr {[ord::microns_to_dbu $spare_reach] - $step / 2}]
set centres_placed [lmap {cluster found} $spare_clusters {
  lassign [lindex $found 0] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}]
set farthest 0
foreach bottom $row_bottoms {
  set y [expr {$bottom + $row_height / 2}]
  foreach segment [dict get $segments $bottom] {
    lassign $segment segment_west segment_east
    set points [list $segment_east]
    for {set x $segment_west} {$x < $segment_east} {incr x $step} {
      lappend points $x
    }
    foreach x $points {
      set nearest_reach [tcl::mathfunc::min {*}[lmap centre $centres_placed {
        expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}
      }]]
      set farthest [expr {max($farthest, $nearest_reach)}]
      if {$nearest_reach > $reach} {
        error [format "spare_plan: row at %.2f um, x %.2f um is %.1f um from the nearest cluster" \
          [ord::dbu_to_microns $y] [ord::dbu_to_microns $x] [ord::dbu_to_microns $nearest_reach]]
      }
    }
  }
}

# boxes blocked for global placement
set spare_blockages [lmap {cluster found} $spare_clusters {
  odb::dbBlockage_create $block {*}[lindex $found 0]
}]
puts [format "spare_plan: %d clusters of %.2f x %.2f um, every row within %.1f um of a cluster's centre" \
  [dict size $spare_clusters] [ord::dbu_to_microns $cluster_width] [ord::dbu_to_microns [expr {$rows_needed * $row_height}]] \
  [ord::dbu_to_microns $farthest]]
