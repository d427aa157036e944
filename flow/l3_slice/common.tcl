# Two-corner timing and clock tree figures for the slice's stages after placement
source $::env(PROJECT_ROOT)/flow/common/asap7.tcl
source $::env(PROJECT_ROOT)/flow/l3_slice/settings.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl

# A stage's database with the slow and fast Liberty, the SRAM views in both, the functional
# constraints and the platform's wire model
proc open_slice_corners {odb} {
  global platform_dir asap7_dont_use
  set dir $platform_dir/lib/NLDM
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach flavour {L R SL} {
      read_liberty -corner $corner $dir/asap7sc7p5t_AO_${flavour}VT_${kit_corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $dir/asap7sc7p5t_INVBUF_${flavour}VT_${kit_corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $dir/asap7sc7p5t_OA_${flavour}VT_${kit_corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $dir/asap7sc7p5t_SIMPLE_${flavour}VT_${kit_corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $dir/asap7sc7p5t_SEQ_${flavour}VT_${kit_corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $dir/fakeregfile_64x64.lib
    read_liberty -corner $corner $dir/fakeram_256x128.lib
  }
  read_db $::env(SLICE_BUILD)/$odb
  source $platform_dir/setRC.tcl
  set_dont_use $asap7_dont_use
}

# The functional constraints with scan_en left free, so that hold repair also sees the shift paths
# into every scan input. Shift mode differs from functional mode only in its period, which does
# not change a hold check.
proc read_slice_sdc {} {
  read_sdc $::env(PROJECT_ROOT)/flow/l3_slice/l3_slice.func.sdc
  unset_case_analysis [get_ports scan_en]
}

# Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the platform's dont-use list
# bars along with every other xp cell. They give more delay for their area than BUFx2, and with
# BUFx2 alone hold buffers took 11% of the slice's cell area.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

# Flops whose data comes from an input port, or that drive an output port, through combinational
# cells alone. clk_core and scan_en are not followed, and clock gates are no registers here.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set visited [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk_core scan_en} || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend queue [list [$bterm getNet] [$bterm getIoType]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net direction
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    set toward [expr {$direction eq "INPUT" ? "INPUT" : "OUTPUT"}]
    set onward [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne $toward} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[$master isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getIoType] ne $onward || [$other getNet] eq "NULL"} continue
        if {[[$other getMTerm] getSigType] in {POWER GROUND}} continue
        lappend queue [list [$other getNet] $direction]
      }
    }
  }
  return [dict keys $found]
}

# Latency in ps of the rising clock at one corner, midway between its early and late arrival, at
# every flop and SRAM clock pin (clock gates left out): {flop {pin latency ...} sram {pin latency ...}}
# The timer lists no write clock of a register file among the register clock pins, so those are
# added, as sign-off counts them.
proc clock_latencies {corner} {
  sta::worst_slack_cmd max
  set latencies [dict create flop {} sram {}]
  foreach pin [concat [sta::all_registers -clock_pins] [get_pins -quiet */wclk]] {
    if {[string match ICG* [[[$pin instance] cell] name]]} continue
    set kind [expr {[[[$pin instance] cell] name] in [list $::tag_master $::data_master] ? "sram" : "flop"}]
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ clk_core \^ \(clock prop\)} [$path tag] -> path_corner]
            && $path_corner eq $corner} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if {[llength $times]} {
      set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
      dict set latencies $kind [get_full_name $pin] [sta::time_sta_ui $middle]
    }
  }
  return $latencies
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Insertion, skew over flops and SRAM clock pins, and the port registers against the flops' mean
# latency, at one corner; also written to a report file
proc report_clock_tree {corner file title} {
  set latencies [clock_latencies $corner]
  set flop_times [dict values [dict get $latencies flop]]
  set sram_times [dict values [dict get $latencies sram]]
  set all_times [concat $flop_times $sram_times]
  set mean [mean $flop_times]
  set port_times {}
  foreach name [port_registers] {
    set pin [string map {\\ {}} $name]/CLK
    if {[dict exists $latencies flop $pin]} {
      lappend port_times [dict get $latencies flop $pin]
    }
  }
  set lines [list \
    [format "%s, clk_core at %s" $title $corner] \
    [format "  insertion %.1f ps, skew %.1f ps over %d flops and %d SRAM clock pins" \
      [tcl::mathfunc::max {*}$all_times] \
      [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}] \
      [llength $flop_times] [llength $sram_times]] \
    [format "  flops %.1f to %.1f ps, mean %.1f ps" \
      [tcl::mathfunc::min {*}$flop_times] [tcl::mathfunc::max {*}$flop_times] $mean] \
    [format "  SRAM clock pins %.1f to %.1f ps" \
      [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]] \
    [format "  %d port registers %+.1f to %+.1f ps from the mean" [llength $port_times] \
      [expr {[tcl::mathfunc::min {*}$port_times] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$port_times] - $mean}]]]
  set stream [open $file a]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}

