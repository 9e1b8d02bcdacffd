source flow/brownsea_cls/setup.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# names as spare_<cluster>_<kind>
set kinds [concat {*}[lmap spare_row $spare_rows {dict keys $spare_row}]]
set name_pattern "^spare_((?:band|channel)_\\d+_\\d+|east_\\d+)_([join $kinds |])\$"

set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp $name_pattern $name -> cluster kind]} {
    error "spare_list: $name names no cluster and kind"
  }
  set box [$inst getBBox]
  lappend lines [join [list $name [[$inst getMaster] getName] $cluster $kind \
    [format %.3f [ord::dbu_to_microns [$box xMin]]] [format %.3f [ord::dbu_to_microns [$box yMin]]] [$inst getOrient]] \t]
}
if {![llength $lines]} {
  error "spare_list: no spare_* instance in $::env(FLOW_DB)"
}

set file [open $::env(SPARE_LIST) w]
puts $file [join {instance cell cluster kind x_um y_um orientation} \t]
foreach line [lsort $lines] {
  puts $file $line
}
close $file
puts "spare_list: [llength $lines] spares written to $::env(SPARE_LIST)"
