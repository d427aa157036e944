# Cells of one level's database by kind, against its synthesized netlist
# usage: CHECK_ODB=build/l3_quadrant/6_final.odb openroad -exit -no_init scripts/cell_kinds.tcl
# Kinds follow the names that each step gives its cells. A name that matches no kind is counted as
# "other" and listed, so that a new step of the flow shows up here.
set check_name cell_kinds
set check_verdict "CELL KINDS"
source [file join [file dirname [info script]] check_db.tcl]

# Kinds, first match wins
set kinds {
  {taps and end caps}     {^(TAP_|PHY_EDGE_ROW_)}
  {fill}                  {^FILLER_}
  {clock padding}         {^clock_pad_}
  {clock tree}            {^(clkbuf_|clkload|clock_)}
  {port buffers}          {^(input|output)[0-9]+$}
  {scan buffers}          {^scan_}
  {hold buffers}          {^hold[0-9_]}
  {repair: long wires}    {^wire[0-9]+$}
  {repair: fanout}        {^fanout[0-9]+$}
  {repair: slew and load} {^(load_slew|max_cap|max_length|split|rebuffer|gate_clone|clone)[0-9]+$}
  {synthesis}             {^_[0-9]+_$|\$_|\.}
}

set counts [dict create]
set areas [dict create]
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  set found other
  foreach {kind pattern} $kinds {
    if {[regexp $pattern $name]} {
      set found $kind
      break
    }
  }
  if {$found eq "other"} {
    lappend others $name
  }
  dict incr counts $found
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set areas $found [expr {[dict exists $areas $found] ? [dict get $areas $found] + $area : $area}]
}
if {![dict size $counts]} {
  give_up "no standard cells in [$block getName]"
}

puts [format "cell_kinds: %s (%s)" [$block getName] \
  [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "database given"}]]
puts [format "cell_kinds: %-24s %8s %10s" kind cells "area um2"]
set total 0
set total_area 0.0
foreach {kind pattern} [concat $kinds {other {}}] {
  if {![dict exists $counts $kind]} continue
  puts [format "cell_kinds: %-24s %8d %10.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
  if {$kind ni {{taps and end caps} fill}} {
    incr total [dict get $counts $kind]
    set total_area [expr {$total_area + [dict get $areas $kind]}]
  }
}
puts [format "cell_kinds: %-24s %8d %10.1f" "cells, taps and fill aside" $total $total_area]
if {[llength $others]} {
  puts "cell_kinds: other, first names: [lrange [lsort $others] 0 9]"
}
puts "CELL KINDS DONE"
