# Stage summaries shared by the slice and the quadrant

# Worst slack and TNS for setup at the slow corner and hold at the fast one
proc report_slack {file title slow fast} {
  set lines [list $title]
  foreach {side corner} [list max $slow min $fast] {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    lappend lines [format "  %s at %s: worst slack %.1f ps, TNS %.1f ps, %d endpoints failing at any corner" $check $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]] \
      [sta::endpoint_violation_count $side]]
  }
  set stream [open $file a]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}

# Hold buffers against all standard-cell area, with taps, fill and blocks left out
proc report_hold_buffers {file} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set line [format "hold buffers: %d, %.1f um2 of %.1f um2 of cells (%.1f%%)" $hold_count $hold_area \
    $cell_area [expr {100 * $hold_area / $cell_area}]]
  set stream [open $file a]
  puts $stream $line
  close $stream
  puts $line
}
