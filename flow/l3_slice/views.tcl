# l3_slice hand-off views at one corner (VIEW_CORNER: SS, TT or FF); the corner-free views come with SS
source $::env(PROJECT_ROOT)/flow/l3_slice/common.tcl
set_thread_count 4

set corner $::env(VIEW_CORNER)
set views $::env(SLICE_BUILD)/views
file mkdir $views

read_asap7_liberty $corner
read_db $::env(SLICE_BUILD)/6_final.odb

# Constraints
# The view is written without the ports' driving cell: write_timing_model would count it into every
# arc, and the quadrant would read hold about 23 ps better than flat timing.
set ::clock_tree_built 1
set ::slice_view 1
read_sdc $::env(PROJECT_ROOT)/flow/l3_slice/l3_slice.func.sdc

# Parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/l3_slice_$corner.spef
read_spef $views/l3_slice_$corner.spef

# Timing model
write_timing_model -library_name l3_slice_$corner $views/l3_slice_$corner.lib

# Clock latency
# The quadrant balances its spine to each slice's clock pin plus the mean latency of the slice's
# flops as this view sees them, with no driving cell on the clock port.
set flop_times [dict values [dict get [clock_latencies default] flop]]
set stream [open $views/l3_slice_$corner.latency w]
puts $stream [format "mean clock latency %.1f ps over %d flops, %.1f to %.1f ps" [mean $flop_times] \
  [llength $flop_times] [tcl::mathfunc::min {*}$flop_times] [tcl::mathfunc::max {*}$flop_times]]

# Port registers of each port group, as the quadrant's tree takes them: least, mean and most latency
set latencies [dict get [clock_latencies default] flop]
set port_groups {
  snp {snp_*} cresp {cresp_*} din {din_*} l2 {l2_*} rst_n {rst_n} slice_index {slice_index*}
  reg {reg_*} scan {scan_in* scan_out*} presp {presp_*} dout {dout_*}
}
set block [ord::get_db_block]
foreach {group patterns} $port_groups {
  foreach direction {INPUT OUTPUT} {
    set registers [dict create]
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne $direction || [$bterm getNet] eq "NULL"} continue
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} { set matched 1 }
      }
      if {!$matched} continue
      set queue [list [$bterm getNet]]
      set visited [dict create]
      while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $visited [$net getId]]} continue
        dict set visited [$net getId] 1
        foreach iterm [$net getITerms] {
          set toward [expr {$direction eq "INPUT" ? "INPUT" : "OUTPUT"}]
          if {[[$iterm getMTerm] getIoType] ne $toward} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [string match ICG* [$master getName]]} continue
          if {[$master isSequential]} {
            dict set registers [string map {\\ {}} [$inst getName]]/CLK 1
            continue
          }
          foreach other [$inst getITerms] {
            if {[[$other getMTerm] getIoType] eq $toward || [$other getNet] eq "NULL"} continue
            if {[[$other getMTerm] getSigType] in {POWER GROUND}} continue
            lappend queue [$other getNet]
          }
        }
      }
    }
    set times {}
    foreach pin [dict keys $registers] {
      if {[dict exists $latencies $pin]} {
        lappend times [dict get $latencies $pin]
      }
    }
    if {![llength $times]} continue
    puts $stream [format "port group %s %s %d registers least %.1f mean %.1f most %.1f ps" $group \
      [string tolower $direction] [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] \
      [tcl::mathfunc::max {*}$times]]
  }
}
close $stream

# Abstract, netlist and constraints
# Fill and tap cells carry no logic and stay out of the netlist.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/l3_slice.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/l3_slice.v
  write_sdc -no_timestamp $views/l3_slice.sdc
}
