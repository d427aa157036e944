# l3_quadrant hand-off views at one corner (VIEW_CORNER: SS, TT or FF); the abstract comes with SS
source flow/l3_quadrant/common.tcl
set_thread_count 4

set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

read_libraries $corner
read_db $build/6_final.odb

# Parasitics
# They are read ahead of the SDC, whose mean-arrival reference register is chosen on the parasitics
# loaded at the time, as in sign-off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/l3_quadrant_$corner.spef
read_spef $views/l3_quadrant_$corner.spef

# Constraints
# The top's SDC gives every input a BUFx4 driver, and write_timing_model would count it into every
# arc, as it did at the slice (hold about 23 ps better than flat timing). The SDC has no switch for
# it, so the view reads a copy without the set_driving_cell line. Sign-off's functional mode holds
# scan_en low, and so does the view.
set stream [open flow/l3_quadrant/l3_quadrant.func.sdc]
set text [read $stream]
close $stream
set removed [regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} $text "" text]
if {$removed != 1 || [string first set_driving_cell $text] >= 0} {
    error "expected one set_driving_cell line in the functional SDC, found $removed"
}
set copy $views/l3_quadrant_view_$corner.sdc
set stream [open $copy w]
puts -nonewline $stream $text
close $stream

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $copy

# The constraints as the timer holds them must give no port a driving cell.
set written $views/l3_quadrant_$corner.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
if {[string first set_driving_cell $text] >= 0} {
    error "$written still gives a port a driving cell"
}

# Every driver that has a load must be annotated, or the view would time its net as an ideal wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable parasitic annotation report"
}
set missing 0
set section ""
foreach line [split $annotation \n] {
    if {[string match "Found * unannotated drivers*" $line]} {
        set section [expr {[string match "*partially*" $line] ? "partial" : "none"}]
    } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> driver]} {
        set pin [get_pins -quiet $driver]
        set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
        if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                           || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
            incr missing
        }
    }
}
puts "views: $corner: $unannotated drivers without parasitics ($missing with loads), $partial partly without"
if {$missing || $partial} {
    error "every driver with a load must have parasitics"
}

# Timing model
write_timing_model -library_name l3_quadrant_$corner -cell_name l3_quadrant $views/l3_quadrant_$corner.lib

# Abstract
# make checks the pins' edge before it takes the file as l3_quadrant.lef.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/l3_quadrant.unchecked.lef
}
