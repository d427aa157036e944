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
set failing [expr {$setup_failing || $hold_failing}]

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
eco_release_resized $block $before
detailed_placement

# Nets of every cell that is new, resized or moved lose their wires and are routed again, and so
# do nets whose pins changed. The router still takes the whole slice through its passes, so even
# one new buffer costs about as long as the first detailed route.
lassign [eco_end $block $before] changed_cells changed_nets
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt
set stream [open $summary a]
puts $stream "ECO: [llength $port_ports] input buffers, $changed_cells cells new or changed, [dict size $changed_nets] nets rerouted"
close $stream

if {[dict size $changed_nets]} {
  detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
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
