# l3_slice ECO on the routed database: input buffers and timing repair on extracted parasitics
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

# Clock figures as sign-off's skew check takes them
# That check reads each sink's late arrival at SS without derates, which on the data array's gated
# trees lies up to 8 ps after the midpoint that report_clock_tree takes.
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
read_slice_sdc
set_propagated_clock [get_clocks clk_core]

# In report mode the routed slice passes on unchanged.
if {$::env(ECO_MODE) eq "report"} {
  file copy -force $::env(SLICE_BUILD)/5_route.odb $::env(SLICE_BUILD)/5_2_eco.odb
  set stream [open $summary a]
  puts $stream "ECO: report mode, the routed database passes on unchanged"
  close $stream
  exit
}

# The clock tree stays as routed. Its port registers' latencies go into the slice's views, and the
# top's tree is built to them, so a tree change here would leave the top built to old figures.

# Unbuffered inputs
# An input port whose net still reaches logic other than a buffer gets one beside its pin, as
# cresp_valid needed on slice_route_5, which was placed before placement buffered every input.
# scan_en fans out to scan enables alone, and its flops are registers, not logic.
proc unbuffered_inputs {} {
  global block
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_core scan_en}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}
set port_ports [unbuffered_inputs]

# Setup is judged with scan_en held low, as in functional mode, since shifting runs at 100 MHz.
# Hold is judged with scan_en free, so that it covers the shift paths.
read_sdc $::env(PROJECT_ROOT)/flow/l3_slice/l3_slice.func.sdc
set_propagated_clock [get_clocks clk_core]
set setup_failing [expr {[sta::worst_slack_cmd max] < 0}]
read_slice_sdc
set_propagated_clock [get_clocks clk_core]
set hold_failing [expr {[sta::worst_slack_cmd min] < 0}]

# Slew on the extracted wires
# The earlier stages judge slew on estimated wires, which read a long net of many loads too fast: a
# tracker payload enable with 31 loads over 50 um reached 333 ps at FF once extracted, against the
# Liberty limit of 320 ps. Nets over 300 ps at either corner are found here and split below.
proc slew_nets {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators}
  set nets [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
    }
  }
  read_slice_sdc
  set_propagated_clock [get_clocks clk_core]
  return [dict values $nets]
}
set long_nets [slew_nets 300]
set failing [expr {$setup_failing || $hold_failing || [llength $long_nets]}]

# A routed slice that meets setup and hold, with every input buffered, passes on unchanged.
if {!$failing && ![llength $port_ports]} {
  file copy -force $::env(SLICE_BUILD)/5_route.odb $::env(SLICE_BUILD)/5_2_eco.odb
  set stream [open $summary a]
  puts $stream "ECO: nothing to repair, the routed database passes on unchanged"
  close $stream
  exit
}

# The resizer prices the nets that it changes on global routes, so the routed database gets them
# again.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50

set before [eco_begin $block]
global_route -start_incremental

# Port buffers
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm $port_ports {
  set name [$bterm getName]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set loads [$net getITerms]
  set buffered [odb::dbNet_create $block port_buffer_${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "ECO: buffer on input $name"
}
global_connect

# Repair
# Cells that exist now are locked, so that only new and resized cells move in legalization. Setup
# and hold are repaired with 5 ps to spare, against the 10 to 20 ps of the earlier stages, because
# only the changed nets are routed again. Buffer removal is left out: on one routed slice its slew
# estimate crashed the resizer (signal 11 in stitchTrees), and it would reroute nets that are fine.
if {$setup_failing} {
  read_sdc $::env(PROJECT_ROOT)/flow/l3_slice/l3_slice.func.sdc
  set_propagated_clock [get_clocks clk_core]
  repair_timing -setup -setup_margin 5 -skip_buffer_removal
  read_slice_sdc
  set_propagated_clock [get_clocks clk_core]
}
if {$hold_failing} {
  repair_hold 5
}

# Long nets
# The loads farther from the driver than the median get a buffer of their own at their centre, so
# that each driver sees about half of the wire.
set slew_buffer 0
foreach net $long_nets {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getAvgXY]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq {} || [llength $loads] < 4} continue
  lassign [lrange $driver 1 2] driver_x driver_y
  set ranked [lsort -real -index 0 [lmap iterm $loads {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y
  }]]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set pins [lmap entry $far {
    set iterm [lindex $entry 1]
    get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far] / double($dbu)}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 3}]] / [llength $far] / double($dbu)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
    -buffer_name slew_buffer -net_name slew_net
  puts "ECO: net [$net getName] split, [llength $far] of [llength $loads] loads behind a new buffer"
  incr slew_buffer
}
eco_release_resized $block $before
detailed_placement

# Nets of every cell that is new, resized or moved lose their wires and are routed again, and so
# do nets whose pins changed. The router still takes the whole slice through its passes, so even
# one new buffer costs about as long as the first detailed route.
lassign [eco_end $block $before] changed_cells changed_nets

# Neighbours of new and moved cells
# The router stopped on a flop's D pin beside a new slew buffer with no access point (DRT-1231),
# because that pin's net kept its wires. The nets of every cell within 3 um of a new, resized or
# moved cell are routed again too.
set cells_before [lindex $before 1]
set areas {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - 3000}] [expr {[$box yMin] - 3000}] \
    [expr {[$box xMax] + 3000}] [expr {[$box yMax] + 3000}]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set changed_nets [$net getName] $net
      }
    }
    break
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt
set stream [open $summary a]
puts $stream "ECO: [llength $port_ports] input buffers, $slew_buffer slew buffers, $changed_cells cells new or changed, [dict size $changed_nets] nets rerouted"
close $stream

# Should the router still find a pin without an access point, every signal net loses its wires
# and the slice is routed again from its guides, which takes about as long.
if {[dict size $changed_nets]} {
  if {[catch {detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1} message]} {
    puts "ECO: detailed route stopped ($message), every signal net is routed again"
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
  }
}
check_antennas -report_file $reports/5_2_eco_antennas.rpt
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
