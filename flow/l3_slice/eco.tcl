# l3_slice ECO on the routed database: clock leaf flavours and timing repair on extracted parasitics
source $::env(PROJECT_ROOT)/flow/l3_slice/common.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
set_thread_count 8

open_slice_corners 5_route.odb
set ::clock_tree_built 1
read_slice_sdc
set_propagated_clock [get_clocks clk_core]
set block [ord::get_db_block]
set reports $::env(SLICE_BUILD)/reports
set summary $reports/5_2_eco_summary.txt
file delete $summary
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extraction drops the router's patches from the database in memory, so the route stage's extraction
# of this same database is read here, and the database is extracted again only once it is written.
proc read_extraction {} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SLICE_BUILD)/5_2_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SLICE_BUILD)/5_2_eco.spef
  }
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SLICE_BUILD)/5_route.spef
}
report_slack $summary "routed, before the ECO (extracted parasitics)" slow fast

set setup_floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set hold_floor [expr {min(10.0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]

# Clock figures as sign-off's skew check takes them
# That check reads each sink's late arrival at SS without derates, which on the data array's gated
# trees lies up to 8 ps after the midpoint that report_clock_tree takes. The derates are off until
# the leaves are settled.
proc clock_sinks {} {
  return [concat [sta::all_registers -clock_pins -edge_triggered] [get_pins -quiet */wclk]]
}

proc report_late_clock {file title} {
  global port_pins
  set times [lmap pin [clock_sinks] {get_property $pin arrival_max_rise}]
  set flop_times [lmap pin [sta::all_registers -clock_pins -edge_triggered] {
    if {[[[$pin instance] cell] name] in [list $::tag_master $::data_master]} continue
    get_property $pin arrival_max_rise
  }]
  set mean [mean $flop_times]
  set port_times [lmap pin $port_pins {get_property $pin arrival_max_rise}]
  set lines [list "$title, clk_core at SS, late arrival without derates" \
    [format "  insertion %.1f ps, skew %.1f ps over %d sinks" [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]] \
    [format "  %d port registers %+.1f to %+.1f ps from the flops' mean of %.1f ps" [llength $port_times] \
      [expr {[tcl::mathfunc::min {*}$port_times] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$port_times] - $mean}] $mean]]
  set stream [open $file a]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}

set port_pins [lmap name [port_registers] {get_pins [string map {\\ {}} $name]/CLK}]
unset_timing_derate
report_late_clock $summary "routed, before the ECO"

# In report mode the routed slice passes on unchanged. The repair below routes the whole slice
# again, and on the build with the R24 to R26 fixes its detailed route stopped after 70 minutes on a
# pin without an access point (DRT-1231), on a net that the ECO had not touched.
if {$::env(ECO_MODE) eq "report"} {
  file copy -force $::env(SLICE_BUILD)/5_route.odb $::env(SLICE_BUILD)/5_2_eco.odb
  set stream [open $summary a]
  puts $stream "ECO: report mode, the routed database passes on unchanged"
  close $stream
  exit
}

# Clock leaves
# The tree is balanced on placement estimates, which put some leaves of the data array's gated
# trees 10 to 15 ps off their extracted latency, so the routed tree comes out wider than the tree
# stage saw it. A leaf buffer whose earliest sink lies more than 33 ps before the latest sink takes
# a slower threshold voltage: LVT (about 5 ps later at SS), then RVT (about 14 ps). The flavours
# share their layout, so no wire changes. Resizing was tried first and moved a lightly loaded leaf
# by under 1 ps.
set leaves [dict create]
foreach pin [clock_sinks] {
  set driver ""
  foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $pin]] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUFx* [[$driver getMaster] getName]]} {
    dict lappend leaves [$driver getName] $pin
  }
}

proc leaf_span {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set db [ord::get_db]
set flavours {SL L R}
set latest [tcl::mathfunc::max {*}[lmap pin [clock_sinks] {get_property $pin arrival_max_rise}]]
set window 33.0
set goal [expr {$latest - $window}]
set leaf_masters [dict create]
for {set round 0} {$round < [llength $flavours] - 1} {incr round} {
  set stepped [dict create]
  dict for {name pins} $leaves {
    if {[lindex [leaf_span $pins] 0] >= $goal} continue
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} continue
    set step [lsearch -exact $flavours $flavour]
    if {$step == [llength $flavours] - 1} continue
    $inst swapMaster [$db findMaster $stem[lindex $flavours $step+1]]
    dict set stepped $name $master
    if {![dict exists $leaf_masters $name]} {
      dict set leaf_masters $name $master
    }
  }
  # A leaf that would end within 1 ps of the latest sink keeps its flavour.
  set taken_back 0
  dict for {name master} $stepped {
    if {[lindex [leaf_span [dict get $leaves $name]] 1] > $latest - 1.0} {
      [$block findInst $name] swapMaster [$db findMaster $master]
      incr taken_back
    }
  }
  puts "clock leaves, round $round: [dict size $stepped] slower, $taken_back taken back"
}

# Slack of the leaves' registers
# With the derates back, a step is taken back while a register of its leaf has less setup slack than
# the slice's worst before the step (0 ps if that was positive), or less hold slack than the worst
# before (10 ps if that was more).
read_slice_sdc
set_propagated_clock [get_clocks clk_core]
proc leaf_slack {pins side} {
  set slacks {}
  foreach pin $pins {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      set slack [get_property $other slack_$side]
      if {[string is double -strict $slack]} {
        lappend slacks $slack
      }
    }
  }
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 1e9}]
}
for {set round 0} {$round < [llength $flavours] - 1} {incr round} {
  set taken_back 0
  dict for {name master} $leaf_masters {
    set inst [$block findInst $name]
    set now [[$inst getMaster] getName]
    if {$now eq $master} continue
    set pins [dict get $leaves $name]
    set setup [leaf_slack $pins max]
    set hold [leaf_slack $pins min]
    if {$setup >= $setup_floor && $hold >= $hold_floor} continue
    puts [format "clock leaves: %s taken back from %s, setup %.1f ps, hold %.1f ps" $name $now $setup $hold]
    regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $now -> stem flavour
    $inst swapMaster [$db findMaster $stem[lindex $flavours [lsearch -exact $flavours $flavour]-1]]
    incr taken_back
  }
  puts "clock leaves, slack round $round: $taken_back taken back"
  if {!$taken_back} break
}

set slower_leaves [dict create]
dict for {name master} $leaf_masters {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    dict incr slower_leaves [string range $now [string last _ $now]+1 end]
  }
}
set counts [lmap {flavour count} $slower_leaves {list $count to $flavour}]
set stream [open $summary a]
puts $stream [format "clock leaves: %s to a slower flavour, to reach %.1f ps, the latest sink less %.0f ps" \
  [expr {[llength $counts] ? [join $counts ", "] : "none"}] $goal $window]
close $stream
report_slack $summary "routed, leaves on slower flavours (extracted parasitics)" slow fast
unset_timing_derate
report_late_clock $summary "routed, leaves on slower flavours"
read_slice_sdc
set_propagated_clock [get_clocks clk_core]

# A routed slice that meets setup and hold, and whose tree needed no step, passes on unchanged.
if {![dict size $slower_leaves] && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  file copy -force $::env(SLICE_BUILD)/5_route.odb $::env(SLICE_BUILD)/5_2_eco.odb
  set stream [open $summary a]
  puts $stream "ECO: nothing to repair, the routed database passes on unchanged"
  close $stream
  exit
}

if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  # The resizer prices the nets that it changes on global routes, so the routed database gets them
  # again.
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route -congestion_iterations 50

  # Repair
  # Cells that exist now are locked, so that only new and resized cells move in legalization. Hold
  # is repaired with 5 ps to spare, against the 10 ps of the earlier stages, because each new buffer
  # here costs a reroute of its nets.
  set before [eco_begin $block]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_hold 5
  eco_release_resized $block $before
  detailed_placement

  # Nets of every cell that is new, resized or moved lose their wires and are routed again, and so
  # do nets whose pins changed.
  lassign [eco_end $block $before] changed_cells changed_nets
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt
  set stream [open $summary a]
  puts $stream "ECO: $changed_cells cells new or changed, [dict size $changed_nets] nets rerouted"
  close $stream

  if {[dict size $changed_nets]} {
    detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
  }
  check_antennas -report_file $reports/5_2_eco_antennas.rpt
}
write_db $::env(SLICE_BUILD)/5_2_eco.odb

# Extracted timing after the ECO
read_extraction
report_clock_tree slow $summary "after the ECO, extracted"
report_clock_tree fast $summary "after the ECO, extracted"
report_slack $summary "after the ECO (extracted parasitics)" slow fast
report_checks -path_delay max -group_path_count 10 -format summary -scenes slow > $reports/5_2_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format summary -scenes fast > $reports/5_2_eco_hold.rpt
unset_timing_derate
report_late_clock $summary "after the ECO, extracted"
