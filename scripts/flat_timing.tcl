# Flat timing of the quadrant with both levels' netlists and parasitics, one mode and corner a session
# usage: FLAT_MODE=func|shift FLAT_CORNER=SS|FF SLICE_NETLIST=... SLICE_SPEF=... QUADRANT_NETLIST=...
#        QUADRANT_SPEF=... sta -no_init -exit scripts/flat_timing.tcl   (LEVEL_ODB estimates instead)
# Only extracted parasitics at both levels can pass. With an estimate the figures are printed and the
# run fails.
proc give_up {message} {
  puts "flat_timing: $message"
  puts "FLAT TIMING FAIL"
  exit 1
}

foreach {key values} {FLAT_MODE {func shift} FLAT_CORNER {SS FF}} {
  if {![info exists ::env($key)] || $::env($key) ni $values} {
    give_up "$key must be one of $values"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc flow/l3_quadrant/l3_quadrant.$mode.sdc

if {[catch {
  source $::env(PROJECT_ROOT)/scripts/flat_design.tcl
  set sources [read_flat quadrant $corner]
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $sdc
} message]} {
  give_up $message
}
set_propagated_clock [all_clocks]

# Annotation
# Every driver with a load must have parasitics.
if {[catch {missing_parasitics} counts]} {
  give_up $counts
}
lassign $counts unannotated missing partial
puts "flat_timing: $unannotated drivers without parasitics ($missing with loads), $partial partly without"

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach figure [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $figure]} {
    give_up "no slack figure (got '$figure'): nothing is constrained"
  }
}

# Worst paths
set report $flat_dir/timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -fields {slew cap} -digits 1 >> $report
puts "flat_timing: worst paths in $report"

# Worst boundary path of each slice instance, into or out of any of its pins
foreach index {0 1 2 3} {
  set pins [get_pins -quiet u_slice$index/*]
  if {![llength $pins]} {
    give_up "no pins on u_slice$index"
  }
  foreach {delay check} {max setup min hold} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -through $pins -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
    if {$worst eq ""} {
      give_up "no $check path through the pins of u_slice$index"
    }
    puts [format "flat_timing: u_slice%d %-5s boundary %8.1f ps  from %s to %s" $index $check {*}$worst]
  }
}

set extracted [expr {[lsearch -glob $sources placement*] < 0}]
puts "flat_timing: parasitics [join $sources {; }]"
puts [format "flat_timing: %-5s %s  setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {!$extracted} {
  puts "flat_timing: parasitics are estimated from placement, so this is no flat extracted timing"
}
set pass [expr {$extracted && $missing == 0 && $partial == 0 && $setup_wns >= 0.0 && $hold_wns >= 0.0}]
puts [expr {$pass ? "FLAT TIMING PASS" : "FLAT TIMING FAIL"}]
exit [expr {$pass ? 0 : 1}]
