source flow/brownsea_cls/setup.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set failures {}

proc verdict {name passed text} {
  puts "[expr {$passed ? {PASS} : {FAIL}}] $name $text"
  if {!$passed} {
    lappend ::failures $name
  }
}

proc some {items} {
  set count [llength $items]
  if {!$count} {
    return none
  }
  set text [join [lrange [lsort $items] 0 4] {, }]
  return [expr {$count > 5 ? "$count, such as $text" : $text}]
}

# names as spare_<cluster>_<kind>, and each kind's cell
set kinds [concat {*}[lmap spare_row $spare_rows {dict keys $spare_row}]]
set kind_cells [concat {*}$spare_rows]
set name_pattern "^spare_((?:band|channel)_\\d+_\\d+|east_\\d+)_([join $kinds |])\$"
set tie_cell [lindex $tie_low 0]
set tie_pin [lindex $tie_low 1]

# the list as spare_list.tcl writes it, stopping at a line that does not read
set file [open $::env(SPARE_LIST)]
set header [gets $file]
if {$header ne [join {instance cell cluster kind x_um y_um orientation} \t]} {
  error "spares: $::env(SPARE_LIST) starts with '$header'"
}
set listed {}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  lassign $fields name cell cluster kind x y orient
  if {[llength $fields] != 7 || "" in $fields || ![string is double -strict $x] || ![string is double -strict $y]
      || $orient ni {R0 R90 R180 R270 MY MX MXR90 MYR90} || [dict exists $listed $name]} {
    error "spares: unread line in $::env(SPARE_LIST): $line"
  }
  dict set listed $name [lrange $fields 1 end]
}
close $file
if {![dict size $listed]} {
  error "spares: no spare listed in $::env(SPARE_LIST)"
}

# spares of the database by cluster and kind
set spares {}
set clusters {}
set unparsed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  dict set spares $name $inst
  if {[regexp $name_pattern $name -> cluster kind]} {
    dict set clusters $cluster $kind $inst
  } else {
    lappend unparsed $name
  }
}
puts "spares: [dict size $spares] spares in [dict size $clusters] clusters, [dict size $listed] listed in $::env(SPARE_LIST)"

# list against database
set unlisted {}
set changed {}
set fields {cell cluster kind x_um y_um orientation}
dict for {name inst} $spares {
  if {![dict exists $listed $name]} {
    lappend unlisted $name
    continue
  }
  set cluster ""
  set kind ""
  regexp $name_pattern $name -> cluster kind
  set box [$inst getBBox]
  set here [list [[$inst getMaster] getName] $cluster $kind \
    [format %.3f [ord::dbu_to_microns [$box xMin]]] [format %.3f [ord::dbu_to_microns [$box yMin]]] [$inst getOrient]]
  set differences {}
  foreach field $fields value $here listed_value [dict get $listed $name] {
    if {$field in {x_um y_um} ? abs($value - $listed_value) > 0.0005 : $value ne $listed_value} {
      lappend differences "$field $listed_value listed, $value here"
    }
  }
  if {[llength $differences]} {
    lappend changed "$name ([join $differences {, }])"
  }
}
set gone [lmap name [dict keys $listed] {expr {[dict exists $spares $name] ? [continue] : $name}}]
verdict list [expr {![llength $unlisted] && ![llength $changed] && ![llength $gone]}] \
  "[dict size $listed] listed, [dict size $spares] in the database; changed: [some $changed]; not in the database: [some $gone]; not listed: [some $unlisted]"

# every kind once in each cluster, on its own cell
set whole {}
set incomplete {}
dict for {cluster members} $clusters {
  set faults {}
  foreach kind $kinds {
    if {![dict exists $members $kind]} {
      lappend faults "no $kind"
    } elseif {[[[dict get $members $kind] getMaster] getName] ne [dict get $kind_cells $kind]} {
      lappend faults "$kind on [[[dict get $members $kind] getMaster] getName]"
    }
  }
  if {[llength $faults]} {
    lappend incomplete "$cluster [join $faults {, }]"
  } else {
    lappend whole $cluster
  }
}
verdict kinds [expr {[dict size $clusters] && ![llength $incomplete] && ![llength $unparsed]}] \
  "[llength $whole] of [dict size $clusters] clusters hold each of the [llength $kinds] kinds once; incomplete: [some $incomplete]; names without cluster and kind: [some $unparsed]"

# fixed and dont-touch
set loose {}
dict for {name inst} $spares {
  if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
    lappend loose "$name [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? "" : " not dont-touch"}]"
  }
}
verdict fixed [expr {![llength $loose]}] "[dict size $spares] spares; not FIRM or not dont-touch: [some $loose]"

# Every input on a tie net of its own cluster. The nets that the spare ties drive are judged too,
# so that a tie whose loads all went elsewhere is seen.
proc tie_net_faults {net cluster} {
  global tie_cell tie_pin tie_fanout name_pattern
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  set faults {}
  if {[llength $drivers] != 1} {
    lappend faults "[llength $drivers] drivers"
  } else {
    set driver [lindex $drivers 0]
    set tie [$driver getInst]
    if {![regexp "^spare_${cluster}_tie_\\d+\$" [$tie getName]] || [[$tie getMaster] getName] ne $tie_cell
        || [[$driver getMTerm] getName] ne $tie_pin} {
      lappend faults "driven by [$tie getName]/[[$driver getMTerm] getName] ([[$tie getMaster] getName])"
    }
  }
  if {[llength $loads] > $tie_fanout} {
    lappend faults "[llength $loads] loads"
  }
  set strangers [lmap iterm $loads {
    set name [[$iterm getInst] getName]
    expr {[regexp $name_pattern $name -> load_cluster] && $load_cluster eq $cluster ? [continue] : $name}
  }]
  if {[llength $strangers]} {
    lappend faults "loads outside the cluster ([join [lsort -unique $strangers] {, }])"
  }
  if {[llength [$net getBTerms]]} {
    lappend faults "port [[lindex [$net getBTerms] 0] getName]"
  }
  return $faults
}
set inputs 0
set judged {}
set untied {}
dict for {name inst} $spares {
  set cluster ""
  regexp $name_pattern $name -> cluster kind
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$inst getMaster] getName] eq $tie_cell
        && ![dict exists $judged [$iterm getNet]]} {
      set net [$iterm getNet]
      dict set judged $net 1
      set faults [tie_net_faults $net $cluster]
      if {[llength $faults]} {
        lappend untied "net [$net getName] of $name: [join $faults {, }]"
      }
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    incr inputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend untied "$name/[[$iterm getMTerm] getName] open"
    } elseif {![dict exists $judged $net]} {
      dict set judged $net 1
      set faults [tie_net_faults $net $cluster]
      if {[llength $faults]} {
        lappend untied "$name/[[$iterm getMTerm] getName] on [$net getName]: [join $faults {, }]"
      }
    }
  }
}
verdict inputs [expr {$inputs && ![llength $untied]}] \
  "$inputs inputs on [dict size $judged] nets, each driven by a tie of its own cluster with at most $tie_fanout loads of that cluster; faults: [some $untied]"

# outputs of gates and flip-flops open
set outputs 0
set driving {}
dict for {name inst} $spares {
  if {[[$inst getMaster] getName] eq $tie_cell} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[$iterm getNet] ne "NULL"} {
        lappend driving "$name/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
      }
    }
  }
}
verdict outputs [expr {$outputs && ![llength $driving]}] "$outputs outputs of gates and flip-flops; on a net: [some $driving]"

# Every standard cell within reach of a whole cluster's centre, the centre of its cells' bounding box.
# Cells are counted as cell_kinds.tcl counts them, spares included.
proc standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {[string match spare_* [$inst getName]] || !([$master isBlock] || [$master isFiller]
    || [regexp {^sg13g2_(fill|decap)} [$master getName]] || [$master getName] eq $::antenna_cell)}]
}
set centres {}
foreach cluster $whole {
  set boxes [lmap inst [dict values [dict get $clusters $cluster]] {$inst getBBox}]
  set west [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set south [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set north [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend centres $cluster [expr {($west + $east) / 2.0}] [expr {($south + $north) / 2.0}]
}
set reach [ord::microns_to_dbu $spare_reach]
set cells 0
set beyond 0
set farthest {-1 {} {}}
if {[llength $centres]} {
  foreach inst [$block getInsts] {
    if {![standard_cell $inst]} {
      continue
    }
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    foreach {cluster centre_x centre_y} $centres {
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_cluster $cluster
      }
    }
    if {$nearest > $reach} {
      incr beyond
    }
    if {$nearest > [lindex $farthest 0]} {
      set farthest [list $nearest [string map {\\ {}} [$inst getName]] $nearest_cluster]
    }
  }
}
lassign $farthest distance farthest_cell farthest_cluster
set farthest_text [expr {$cells ? [format "%s, %.3f um from %s" $farthest_cell [expr {$distance / [$block getDbUnitsPerMicron]}] $farthest_cluster] : "none"}]
verdict reach [expr {$cells && !$beyond}] [format "%d cells, %d beyond %.1f um of the %d whole clusters; farthest %s" \
  $cells $beyond $spare_reach [expr {[llength $centres] / 3}] $farthest_text]

# spares' share of cell area
set share_limits {0.015 0.03}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![standard_cell $inst]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0.0}]
lassign $share_limits low high
verdict area [expr {$share >= $low && $share <= $high}] [format "spares %.1f um2 of %.1f um2 cell area, %.2f%%, between %.1f%% and %.1f%%" \
  $spare_area $cell_area [expr {100 * $share}] [expr {100 * $low}] [expr {100 * $high}]]

if {[llength $failures]} {
  error "spares: FAIL [join $failures {, }]"
}
puts "spares: PASS"
