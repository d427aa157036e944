# IR feed points of the quadrant's bumps, written as signoff/l3_quadrant.bumps.toml
# usage: BUMP_ODB=build/l3_quadrant/6_final.odb [BUMP_TOML=...] [BUMP_CHECK=1] openroad -exit -no_init scripts/bump_sources.tcl
# With BUMP_CHECK=1 the points already in BUMP_TOML are checked against the database's straps instead.
set odb [expr {[info exists ::env(BUMP_ODB)] ? $::env(BUMP_ODB) : "build/l3_quadrant/6_final.odb"}]
set toml [expr {[info exists ::env(BUMP_TOML)] ? $::env(BUMP_TOML) : "signoff/l3_quadrant.bumps.toml"}]

proc give_up {message} {
  puts "bump_sources: $message"
  puts "BUMP SOURCES FAIL"
  exit 1
}

if {![file readable $odb]} {
  give_up "cannot read $odb"
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Bump size
# M9 is thin, so a bump fed at a single point would overstate the drop: each bump feeds the straps
# under its 16 um pad every 2 um.
set pitch 50.0
set pad 16.0
set step 2.0

# M9 straps of each rail, west to east
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    give_up "no net $rail"
  }
  set straps {}
  set boxes($rail) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box getDX] >= [$box getDY]} {
        give_up "$rail has an M9 shape that is not an upright strap at [$box xMin] [$box yMin]"
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      lappend boxes($rail) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $straps] < 2} {
    give_up "$rail has [llength $straps] M9 straps"
  }
  set strap($rail) [lsort -integer -index 0 $straps]
}

# A feed point must lie on an M9 shape of its own rail and on none of the other.
proc on_rail {rail x y} {
  global boxes
  set other [expr {$rail eq "VDD" ? "VSS" : "VDD"}]
  foreach net [list $rail $other] {
    set hit($net) 0
    foreach box $boxes($net) {
      lassign $box x_low y_low x_high y_high
      if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
        set hit($net) 1
        break
      }
    }
  }
  return [expr {$hit($rail) && !$hit($other)}]
}

# Check of a written file
if {[info exists ::env(BUMP_CHECK)] && $::env(BUMP_CHECK) eq "1"} {
  if {![file readable $toml]} {
    give_up "cannot read $toml"
  }
  set file [open $toml]
  set rail ""
  set checked [dict create VDD 0 VSS 0]
  set missed 0
  while {[gets $file line] >= 0} {
    if {[regexp {^sources\.(\w+) = \[} $line -> rail]} {
      if {$rail ni {VDD VSS}} {
        give_up "$toml: sources of an unknown net $rail"
      }
    }
    foreach {point layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line] {
      if {$rail eq "" || $layer ne "M9"} {
        give_up "$toml: point $point outside a VDD or VSS list, or not on M9"
      }
      if {![on_rail $rail [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]} {
        puts "bump_sources: $rail point $x $y is not on a $rail M9 strap of $odb"
        incr missed
      }
      dict incr checked $rail
    }
  }
  close $file
  puts "bump_sources: [dict get $checked VDD] VDD and [dict get $checked VSS] VSS points of $toml against $odb, $missed off their straps"
  if {[dict get $checked VDD] == 0 || [dict get $checked VSS] == 0 || $missed} {
    puts "BUMP SOURCES FAIL"
    exit 1
  }
  puts "BUMP SOURCES PASS"
  exit 0
}

# Bump array
# Each rail has its bumps on a 50 um square pitch, and the VSS array sits half a pitch east and north
# of the VDD array. Both are centred in the die on a common 25 um grid.
set die [$block getDieArea]
proc centred {low length} {
  global pad pitch
  set count [expr {int(floor(($length - $pad) / ($pitch / 2))) + 1}]
  set first [expr {$low + ($length - ($count - 1) * $pitch / 2) / 2}]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [expr {$first + $index * $pitch / 2}]
  }
  return $centres
}
set xs [centred [expr {double([$die xMin]) / $dbu}] [expr {double([$die dx]) / $dbu}]]
set ys [centred [expr {double([$die yMin]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Feed points
# Every M9 strap of the pad's rail whose centre line lies under the pad is fed every 2 um along the
# pad's height.
set offsets {}
for {set offset [expr {-$pad / 2}]} {$offset <= $pad / 2 + 1e-6} {set offset [expr {$offset + $step}]} {
  lappend offsets $offset
}
foreach rail {VDD VSS} {
  set bumps($rail) {}
  set count($rail) 0
}
for {set column 0} {$column < [llength $xs]} {incr column} {
  set x [lindex $xs $column]
  for {set row 0} {$row < [llength $ys]} {incr row} {
    set y [lindex $ys $row]
    if {($column + $row) % 2} continue
    set rail [expr {$column % 2 ? "VSS" : "VDD"}]
    set points {}
    foreach line $strap($rail) {
      lassign $line center y_low y_high
      if {abs($center - $x * $dbu) > $pad / 2 * $dbu} continue
      foreach offset $offsets {
        set point_y [expr {round(($y + $offset) * $dbu)}]
        if {$point_y < $y_low || $point_y > $y_high} continue
        if {![on_rail $rail $center $point_y]} {
          give_up "$rail point $center $point_y is not on a $rail M9 strap alone"
        }
        lappend points [format {["M9", %.3f, %.3f]} [expr {double($center) / $dbu}] [expr {double($point_y) / $dbu}]]
      }
    }
    if {![llength $points]} {
      give_up [format "%s bump at %.3f %.3f has no strap under its pad" $rail $x $y]
    }
    lappend bumps($rail) [join $points ", "]
    incr count($rail) [llength $points]
  }
}

# Output
set file [open $toml w]
puts $file "# Generated by scripts/bump_sources.tcl (make quadrant-bumps) from the quadrant's power grid; do not edit."
puts $file "# One line for each bump: its feed points (layer, x, y in um) along the M9 straps under its pad."
puts $file {[power]}
foreach rail {VDD VSS} {
  puts $file "sources.$rail = \["
  puts $file "  [join $bumps($rail) ",\n  "],"
  puts $file "\]"
}
close $file

foreach rail {VDD VSS} {
  puts [format "bump_sources: %s %d bumps, %d feed points" $rail [llength $bumps($rail)] $count($rail)]
}
puts [format "bump_sources: pads at x %s and y %s um" [join [lmap x $xs {format %.1f $x}]] [join [lmap y $ys {format %.1f $y}]]]
puts "bump_sources: written to $toml from $odb"
puts "BUMP SOURCES PASS"
