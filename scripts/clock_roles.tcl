# Clock buffers of a database by the role that flow/brownsea_cls/clock.tcl names them after, and the
# balance pads by the branch below their chain. A buffer counts when its output net is a clock net.
set database $::env(CLOCK_DB)
if {![file readable $database]} {
  error "clock_roles: cannot read $database"
}
read_db $database
set block [ord::get_db_block]

set roles {trunk 0 tap 0 group 0 root 0 middle 0 leaf 0 sram 0 pad 0 other 0}
set patterns {clock_pad_* pad *_trunk_* trunk *_tap_* tap *_group_* group *_leaf_* leaf *_middle_* middle *_root root *_sram_* sram}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)_} $master]} {
    continue
  }
  set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set role other
  foreach {pattern name} $patterns {
    if {[string match $pattern [$inst getName]]} {
      set role $name
      break
    }
  }
  dict incr roles $role
}

# the branch of a pad chain is the first cell below it that is not a pad
set branches {}
foreach inst [$block getInsts] {
  if {![string match clock_pad_* [$inst getName]]} {
    continue
  }
  set below $inst
  while {[string match clock_pad_* [$below getName]]} {
    set next NULL
    foreach iterm [[[$below findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq "NULL"} {
      error "clock_roles: pad [$below getName] drives nothing"
    }
    set below $next
  }
  set name [$below getName]
  switch -regexp -- $name {
    {^link\\\[[01]\\\]\.ingress} { set branch "ingress FIFO gates, links 0 and 1" }
    {^link\\\[[23]\\\]\.ingress} { set branch "ingress FIFO gates, links 2 and 3" }
    {_tap_} { set branch "region taps" }
    {_group_} { set branch "group buffers" }
    {_sram_} { set branch "SRAM chains" }
    default { set branch "other gates" }
  }
  dict incr branches $branch
}

set total 0
dict for {role count} $roles {
  puts "clock_roles role $role $count"
  incr total $count
}
puts "clock_roles role all $total"
dict for {branch count} $branches {
  puts "clock_roles pads $count $branch"
}
