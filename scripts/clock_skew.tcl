# Flat clk_core skew and insertion over every flop and SRAM clock pin, at SS or FF (run by sta from the root)
# usage: [CLOCK_SCOPE=slice] [CLOCK_CORNER=FF] SLICE_ODB=... QUADRANT_ODB=... sta -no_init -exit scripts/clock_skew.tcl
#   or SLICE_NETLIST, SLICE_SPEF, QUADRANT_NETLIST, QUADRANT_SPEF for routed and extracted views.
# The quadrant is held to 100 ps of skew and 595 ps of insertion from its clock pin, and the slice
# alone to its own tree's 40 ps and 260 ps from the slice's clock pin.
set scope [expr {[info exists ::env(CLOCK_SCOPE)] ? $::env(CLOCK_SCOPE) : "quadrant"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]

proc give_up {message} {
  puts "clock_skew: $message"
  puts "CLOCK SKEW FAIL"
  exit 1
}

if {$scope eq "quadrant"} {
  set skew_limit 100.0
  set insertion_limit 595.0
  set sdc flow/l3_quadrant/l3_quadrant.func.sdc
} elseif {$scope eq "slice"} {
  set skew_limit 40.0
  set insertion_limit 260.0
  set sdc flow/l3_slice/l3_slice.func.sdc
} else {
  give_up "CLOCK_SCOPE is quadrant or slice, not $scope"
}
if {$corner ni {SS FF}} {
  give_up "CLOCK_CORNER is SS or FF, not $corner"
}

if {[catch {
  source $::env(PROJECT_ROOT)/scripts/flat_design.tcl
  set sources [read_flat $scope $corner]
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $sdc
} message]} {
  give_up $message
}

# Nominal tree
# The tree is judged without the SDC's on-chip-variation derates, which the timing checks apply.
unset_timing_derate
set_propagated_clock [all_clocks]

# Annotation
# A clock net without parasitics would read early, so every driver with a load must have them.
if {[catch {missing_parasitics} counts]} {
  give_up $counts
}
lassign $counts unannotated missing partial
puts "clock_skew: $unannotated drivers without parasitics ($missing with loads), $partial partly without"

# Sinks
# Every edge-triggered register clock pin of clk_core, and the write clocks of the register files,
# which the timer does not list as register clock pins.
set clock [get_clocks -quiet clk_core]
if {$clock eq ""} {
  give_up "no clock clk_core in $sdc"
}
set sinks [all_registers -clock_pins -clock $clock -edge_triggered]
foreach pin [get_pins -quiet -hierarchical */wclk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64" && [lsearch -exact $sinks $pin] < 0} {
    lappend sinks $pin
  }
}
if {![llength $sinks]} {
  give_up "no clk_core sinks found"
}

# Arrival of the rising edge at each sink, from the clock pin
set latest ""
set earliest ""
set groups [dict create]
set srams 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    give_up "no clock arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_slice\d)/} $name -> instance] ? $instance : ($scope eq "slice" ? "l3_slice" : "spine")}]
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $ref]} {
    incr srams
  }
  if {![dict exists $groups $group]} {
    dict set groups $group [list $arrival $arrival 0]
  }
  lassign [dict get $groups $group] low high count
  dict set groups $group [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
}

# Report
puts "clock_skew: $scope, $corner, clk_core, [llength $sinks] sinks ($srams SRAM clock pins), parasitics [join $sources {; }]"
dict for {group range} $groups {
  lassign $range low high count
  puts [format "clock_skew: %-8s %6d sinks, latency %7.1f to %7.1f ps" $group $count $low $high]
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set insertion [lindex $latest 0]
puts [format "clock_skew: earliest %.1f ps at %s" {*}$earliest]
puts [format "clock_skew: latest %.1f ps at %s" {*}$latest]
puts [format "clock_skew: skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f)" \
  $skew $skew_limit $insertion $insertion_limit]
if {[lsearch -glob $sources placement*] >= 0} {
  puts "clock_skew: parasitics are estimated from placement, so these figures are estimates"
}
set pass [expr {$missing == 0 && $partial == 0 && $skew <= $skew_limit && $insertion <= $insertion_limit}]
puts [expr {$pass ? "CLOCK SKEW PASS" : "CLOCK SKEW FAIL"}]
exit [expr {$pass ? 0 : 1}]
