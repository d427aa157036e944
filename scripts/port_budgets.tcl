# Slice port budgets from the routed quadrant timed flat with the routed slice (run by sta from the root)
# usage: BUDGET_STEP=slice|flat BUDGET_MODE=func|shift BUDGET_CORNER=SS|FF BUDGET_DIR=... with SLICE_NETLIST,
#          SLICE_SPEF, QUADRANT_NETLIST, QUADRANT_SPEF as for scripts/flat_timing.tcl, slice before flat
#        BUDGET_STEP=derive BUDGET_DIR=... BUDGET_RUN=... BUDGET_INCLUDE=flow/l3_slice/port_budgets.tcl
#        BUDGET_STEP=table BUDGET_DIR=... BUDGET_RUN=... BUDGET_INCLUDE=... BUDGET_LATENCY_SS=... BUDGET_LATENCY_FF=...
#          BUDGET_TABLE=..., after the slice and flat steps of both modes at SS and FF; fails on a copy beyond a budget
# The outside delay of a pin is the input or output delay that gives the slice, timed alone with its own
# SDC, the same slack on that pin as the flat run. It thus counts the spine's register, wires and buffers,
# the real drive and load at the pin, and the derate on the clock branches that the slice alone never sees.
proc give_up {message} {
  puts "port_budgets: $message"
  puts "PORT BUDGETS FAIL"
  exit 1
}

# Port groups, south to north along the slice's pin edge
set groups {
  snp {snp_*}
  cresp {cresp_*}
  din {din_*}
  l2 {l2_*}
  rst_n {rst_n}
  slice_index {slice_index*}
  reg {reg_*}
  scan_en {scan_en}
  scan {scan_in* scan_out*}
  presp {presp_*}
  dout {dout_*}
}
set instances {u_slice0 u_slice1 u_slice2 u_slice3}
set corners {SS FF}
set modes {func shift}

# Derivation
# The outside budget is the worst measured outside delay at SS, rounded up to 5 ps, plus 50 ps, about the
# width of the spine's clock window at SS, which moves with each build of the top's tree. The slice keeps
# the rest of the period after the 30 ps setup uncertainty. The least delay is the smallest measured at FF,
# rounded down to 5 ps, less the 20 ps that the plan keeps for boundary hold. Where the routed slice could
# not meet a budget with the whole margin, the room between the slice and the measured delay is split
# evenly instead. A group that the routed slice cannot meet at its measured delay, or that has no timed
# pin, keeps the budget that the slice was signed off with.
set step_ps 5.0
set setup_margin 50.0
set hold_margin 20.0
set setup_uncertainty 30.0

if {![info exists ::env(BUDGET_DIR)]} {
  give_up "BUDGET_DIR is not set"
}
set dir $::env(BUDGET_DIR)
file mkdir $dir
set step [expr {[info exists ::env(BUDGET_STEP)] ? $::env(BUDGET_STEP) : ""}]
if {$step ni {slice flat derive table}} {
  give_up "BUDGET_STEP must be slice, flat, derive or table, not '$step'"
}

proc port_group {name} {
  global groups
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Worst of some properties over pins, or INF when no pin has a finite value
proc worst {pins properties side} {
  set found ""
  foreach pin $pins {
    foreach property $properties {
      set value [get_property $pin $property]
      if {![finite $value]} continue
      if {$found eq "" || ($side eq "max" ? $value > $found : $value < $found)} {
        set found $value
      }
    }
  }
  return [expr {$found eq "" ? "INF" : $found}]
}

# Rising clock arrival midway between early and late
proc clock_time {pins} {
  return [expr {([worst $pins arrival_min_rise min] + [worst $pins arrival_max_rise max]) / 2.0}]
}

# Leaf pins of a net in one direction
proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

# One record a line, read back by the derivation
proc write_records {file name records} {
  set channel [open $file w]
  dict for {key record} $records {
    puts $channel [list set ${name}($key) $record]
  }
  close $channel
}

proc figure {value {format %.1f}} {
  return [expr {[string is double -strict $value] ? [format $format $value] : "-"}]
}

# Outside delay and flat slack of one pin, for setup at SS and then hold at FF, each pair empty where
# the pin has no path
proc outside_delays {where alone_ss flat_ss alone_ff flat_ff} {
  set found {}
  foreach {check corner alone_record flat_record side} [list setup SS $alone_ss $flat_ss max hold FF $alone_ff $flat_ff min] {
    set alone [dict get $alone_record slack_$side]
    set flat [dict get $flat_record slack_$side]
    if {[finite $alone] != [finite $flat]} {
      give_up "$where ($corner): $check slack $alone alone but $flat flat"
    }
    if {![finite $flat]} {
      lappend found {} {}
      continue
    }
    set budget [dict get $alone_record $side]
    lappend found [expr {$side eq "max" ? $alone + $budget - $flat : $flat - $alone + $budget}] $flat
  }
  return $found
}

# Records of the slice and flat steps of every mode and corner, into measured(KIND,MODE,CORNER)
proc read_measurements {} {
  global dir modes corners measured
  foreach mode $modes {
    foreach corner $corners {
      foreach kind {slice flat} {
        set file $dir/${kind}_${mode}_$corner.tcl
        if {![file readable $file]} {
          give_up "no $file: run the $kind step of $mode $corner first"
        }
        unset -nocomplain $kind
        source $file
        set measured($kind,$mode,$corner) [array get $kind]
      }
    }
  }
}

# reStructuredText tables for the integration notes
proc rst_table {channel header lines} {
  puts $channel ".. list-table::"
  puts $channel "   :header-rows: 1"
  puts $channel ""
  foreach line [concat [list $header] $lines] {
    set first 1
    foreach cell $line {
      puts $channel [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts $channel ""
}

# ==== one mode and corner of the slice alone, or of the flat quadrant ====
if {$step in {slice flat}} {
  foreach {key values} [list BUDGET_MODE $modes BUDGET_CORNER $corners] {
    if {![info exists ::env($key)] || $::env($key) ni $values} {
      give_up "$key must be one of $values"
    }
  }
  # Both levels come from their netlists and extracted SPEFs, never from a database's placement estimate.
  foreach level [expr {$step eq "slice" ? "SLICE" : "SLICE QUADRANT"}] {
    foreach kind {NETLIST SPEF} {
      if {![info exists ::env(${level}_$kind)] || $::env(${level}_$kind) eq ""} {
        give_up "${level}_$kind is not set"
      }
    }
  }
  set mode $::env(BUDGET_MODE)
  set corner $::env(BUDGET_CORNER)
  set slice_file $dir/slice_${mode}_$corner.tcl
  if {$step eq "flat"} {
    if {![file readable $slice_file]} {
      give_up "no $slice_file: run the slice step of $mode $corner first"
    }
    source $slice_file
  }
  set scope [expr {$step eq "slice" ? "slice" : "quadrant"}]
  set sdc [expr {$step eq "slice" ? "flow/l3_slice/l3_slice.$mode.sdc" : "flow/l3_quadrant/l3_quadrant.$mode.sdc"}]
  if {[catch {
    source $::env(PROJECT_ROOT)/scripts/flat_design.tcl
    set sources [read_flat $scope $corner]
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $sdc
  } message]} {
    give_up $message
  }
  set_propagated_clock [all_clocks]
  worst_slack -max

  # Annotation
  if {[catch {missing_parasitics} counts]} {
    give_up $counts
  }
  lassign $counts unannotated missing partial
  puts "port_budgets: $step $mode $corner: $unannotated drivers without parasitics ($missing with loads), $partial partly without"
  if {$missing || $partial} {
    give_up "every driver with a load must have parasitics"
  }
}

# ==== slice alone: budgets as read, slack on each port at the budget, port registers ====
if {$step eq "slice"} {
  set records [dict create]

  # Budgets as the timer holds them
  set written $dir/slice_${mode}_$corner.sdc
  write_sdc -no_timestamp $written
  set budget [dict create]
  set channel [open $written]
  while {[gets $channel line] >= 0} {
    if {![regexp {^set_(input|output)_delay (\S+) .*\[get_ports \{(.+)\}\]$} $line -> kind value names]} continue
    set sides {}
    foreach side {min max} {
      if {[string match "* -$side *" $line]} {
        lappend sides $side
      }
    }
    if {![llength $sides]} {
      set sides {min max}
    }
    foreach name $names {
      foreach side $sides {
        dict set budget $name $side $value
      }
    }
  }
  close $channel

  # Register instance of each flop and latch clock pin
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }

  # scan_en is held by case analysis in every mode, so it is measured once the case is lifted.
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ne "clk_core" && $name ne "scan_en"} {
      lappend ports $name
    }
  }
  lappend ports scan_en

  foreach name $ports {
    if {$name eq "scan_en"} {
      if {[catch {unset_case_analysis [get_ports scan_en]} message]} {
        give_up "scan_en: $message"
      }
    }
    set port [get_ports $name]
    set group [port_group $name]
    if {$group eq ""} {
      give_up "port $name belongs to no group"
    }
    set direction [get_property $port direction]
    if {![dict exists $budget $name max] || ![dict exists $budget $name min]} {
      give_up "$sdc gives $name no -max and -min delay"
    }
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set record [dict create group $group direction $direction \
      max [dict get $budget $name max] min [dict get $budget $name min]]

    # Worst path each way, and the registers at the slice's end of every path
    set found {}
    foreach side {max min} {
      set slack INF
      foreach end [find_timing_paths $through $port -path_delay $side -group_path_count 100000 \
          -endpoint_path_count [expr {$direction eq "input" ? 1 : 100}] -unique_paths_to_endpoint] {
        set value [get_property $end slack]
        if {[finite $value] && (![finite $slack] || $value < $slack)} {
          set slack $value
        }
        set pin [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [dict exists $registers [get_full_name $cell]]} {
          lappend found [get_full_name $cell]
        }
      }
      dict set record slack_$side $slack
    }
    dict set record registers [lsort -unique $found]
    dict set records $name $record
  }
  dict set records period [get_property [get_clocks clk_core] period]

  write_records $slice_file slice $records
  set timed 0
  dict for {name record} $records {
    if {$name ne "period" && [finite [dict get $record slack_max]]} {
      incr timed
    }
  }
  puts "port_budgets: slice $mode $corner: [expr {[dict size $records] - 1}] ports, $timed timed at setup, in $slice_file"
  exit 0
}

# ==== flat quadrant: slack, arrival and required time at every slice pin, port register latency ====
if {$step eq "flat"} {
  set records [dict create]
  set ports [lsort [lsearch -all -inline -not -regexp [array names slice] {^(clk_core|period)$}]]
  if {![llength $ports]} {
    give_up "$slice_file names no port"
  }

  # Every pin of every slice copy. scan_en is measured last, with the quadrant's case analysis lifted.
  foreach name [concat [lsearch -all -inline -not -exact $ports scan_en] scan_en] {
    # Property queries alone would read arrivals from before the change, so the timing is brought up to date.
    if {$name eq "scan_en"} {
      if {[catch {unset_case_analysis [get_ports scan_en]} message]} {
        give_up "scan_en: $message"
      }
      worst_slack -max
    }
    set direction [dict get $slice($name) direction]
    foreach instance $instances {
      set hier [get_pins -quiet $instance/$name]
      set inside [get_nets -quiet $instance/$name]
      if {$hier eq "" || $inside eq ""} {
        give_up "$instance has no pin or net $name"
      }
      set outside [get_nets -quiet -of_objects $hier]
      set record [dict create state timed]
      if {$direction eq "input"} {
        set loads [leaf_pins $inside input]
        set drivers [expr {$outside eq "" ? {} : [leaf_pins $outside output]}]
        set tied 0
        foreach driver $drivers {
          if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            set tied 1
          }
        }
        if {$tied} {
          dict set record state tied
        } elseif {![llength $loads]} {
          dict set record state unread
        }
        dict set record late [worst $loads {arrival_max_rise arrival_max_fall} max]
        dict set record early [worst $loads {arrival_min_rise arrival_min_fall} min]
      } else {
        set drivers [leaf_pins $inside output]
        set loads [expr {$outside eq "" ? {} : [leaf_pins $outside input]}]
        if {![llength $loads]} {
          dict set record state unread
        }
        # Required time at the pin: the arrival there and the slack of the paths beyond it
        set arrival [worst $drivers {arrival_max_rise arrival_max_fall} max]
        set slack [worst $loads slack_max min]
        dict set record late [expr {[finite $arrival] && [finite $slack] ? $arrival + $slack : "INF"}]
        set arrival [worst $drivers {arrival_min_rise arrival_min_fall} min]
        set slack [worst $loads slack_min min]
        dict set record early [expr {[finite $arrival] && [finite $slack] ? $arrival - $slack : "INF"}]
      }
      dict set record slack_max [worst $loads slack_max min]
      dict set record slack_min [worst $loads slack_min min]
      if {[dict get $record state] eq "timed" && ![finite [dict get $record slack_max]] && ![finite [dict get $record slack_min]]} {
        dict set record state untimed
      }
      dict set records $instance,$name $record
    }
  }

  # Clock tree and port register latency, without derates
  unset_timing_derate
  worst_slack -max

  # Insertion and skew over every clk_core sink of both levels, with the register files' write clocks,
  # which the timer does not list among register clock pins
  set sinks [all_registers -clock_pins -clock [get_clocks clk_core] -edge_triggered]
  foreach pin [get_pins -quiet -hierarchical */wclk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64" && [lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
  dict set records tree [dict create sinks [llength $sinks] earliest [worst $sinks arrival_max_rise min] \
    latest [worst $sinks arrival_max_rise max]]

  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  # Latency from the clock at the slice pin, midway between early and late. In shift mode OpenSTA passes
  # no edge through a clock gate whose test enable is held high, so the flops behind one are left out.
  foreach instance $instances {
    set entry [clock_time [leaf_pins [get_nets $instance/clk_core] input]]
    if {![finite $entry]} {
      give_up "no clock arrival at $instance/clk_core"
    }
    set total 0.0
    set count 0
    dict for {cell pin} $clock_pins {
      if {![string match $instance/* $cell] || [string match fake* [get_property [get_cells $cell] ref_name]]} continue
      set time [clock_time $pin]
      if {[finite $time]} {
        set total [expr {$total + $time - $entry}]
        incr count
      }
    }
    if {!$count} {
      give_up "$instance has no clocked flops"
    }
    dict set records $instance,clock [dict create pin $entry flops $count mean [expr {$total / $count}]]

    foreach name $ports {
      set latencies {}
      foreach register [dict get $slice($name) registers] {
        if {![dict exists $clock_pins $instance/$register]} {
          give_up "no clock pin on $instance/$register"
        }
        set time [clock_time [dict get $clock_pins $instance/$register]]
        if {[finite $time]} {
          lappend latencies [expr {$time - $entry}]
        }
      }
      dict set records $instance,$name latency $latencies
    }
  }

  set flat_file $dir/flat_${mode}_$corner.tcl
  write_records $flat_file flat $records
  set states [dict create]
  dict for {key record} $records {
    if {[dict exists $record state]} {
      dict incr states [dict get $record state]
    }
  }
  puts "port_budgets: flat $mode $corner: pins by state [join [lsort -stride 2 [dict get $states]] { }], in $flat_file"
  exit 0
}

# ==== table and check for the hand-off: budgets in force, port register latency, each copy's figures ====
# Every copy's measured outside delay must lie within its group's budget, in both modes, for setup at SS
# and hold at FF. scan_en is measured with its case analysis lifted and shown, but not judged, since every
# mode holds it constant and no path through it is timed.
if {$step eq "table"} {
  foreach key {BUDGET_RUN BUDGET_INCLUDE BUDGET_LATENCY_SS BUDGET_LATENCY_FF BUDGET_TABLE} {
    if {![info exists ::env($key)] || $::env($key) eq ""} {
      give_up "$key is not set"
    }
  }

  # Budgets of both modes as the slice's SDCs read them
  set include $::env(BUDGET_INCLUDE)
  if {[catch {source $include} message]} {
    give_up "$include: $message"
  }
  set rows {}
  foreach {group patterns} $groups {
    foreach direction {input output} {
      set found {}
      foreach mode $modes {
        foreach side {max min} {
          if {[info exists ${mode}_budget($group,$direction,$side)]} {
            lappend found $mode,$side
          }
        }
      }
      if {[llength $found] == 4} {
        lappend rows [list $group $direction]
      } elseif {[llength $found]} {
        give_up "$include gives $group ${direction}s only $found"
      }
    }
  }
  if {![llength $rows]} {
    give_up "$include sets no budget"
  }

  # Port register latency from the slice views. scan_en has no port register, because it goes
  # straight to the scan enable of every scan flop, so it alone has no line.
  foreach corner $corners {
    set file $::env(BUDGET_LATENCY_$corner)
    if {![file readable $file]} {
      give_up "cannot read $file"
    }
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      if {[string match "mean clock latency *" $line]} continue
      if {![regexp {^port group (\S+) (input|output) (\d+) registers least (\S+) mean (\S+) most (\S+) ps$} $line \
              -> group direction count least mean most]
          || ![string is double -strict $least] || ![string is double -strict $mean] || ![string is double -strict $most]} {
        give_up "$file line $number is not understood: $line"
      }
      if {[lsearch -exact $rows [list $group $direction]] < 0} {
        give_up "$file line $number names $group $direction, which has no budget in $include"
      }
      set latency($corner,$group,$direction) [list $count $least $mean $most]
    }
    close $channel
    foreach row $rows {
      lassign $row group direction
      if {$group ne "scan_en" && ![info exists latency($corner,$group,$direction)]} {
        give_up "$file has no line for port group $group $direction"
      }
    }
  }

  read_measurements

  set budget_lines {}
  set copy_lines {}
  set misses {}
  set unjudged {}
  set judged 0
  foreach mode $modes {
    set period [dict get $measured(slice,$mode,SS) period]
    foreach row $rows {
      lassign $row group direction
      set maximum [set ${mode}_budget($group,$direction,max)]
      set minimum [set ${mode}_budget($group,$direction,min)]
      set pins {}
      dict for {port record} $measured(slice,$mode,SS) {
        if {$port ne "period" && [dict get $record group] eq $group && [dict get $record direction] eq $direction} {
          lappend pins $port
        }
      }
      if {![llength $pins]} {
        give_up "$include budgets $group $direction, but the slice has no such port"
      }
      foreach instance $instances {
        set copy($instance) [dict create setup_outside "" setup_pin "" setup_slack "" \
          hold_outside "" hold_pin "" hold_slack "" states {} untimed 0]
      }

      foreach port $pins {
        set alone_ss [dict get $measured(slice,$mode,SS) $port]
        set alone_ff [dict get $measured(slice,$mode,FF) $port]
        # The slice must have been timed with the budgets that the table gives.
        if {abs([dict get $alone_ss max] - $maximum) > 0.05 || abs([dict get $alone_ff min] - $minimum) > 0.05} {
          give_up "$port ($mode) was measured at -max [dict get $alone_ss max] -min [dict get $alone_ff min], but $include gives $maximum and $minimum"
        }
        foreach instance $instances {
          foreach corner $corners {
            if {![dict exists $measured(flat,$mode,$corner) $instance,$port]} {
              give_up "the flat run of $mode at $corner has no record of $instance/$port"
            }
          }
          set flat_ss [dict get $measured(flat,$mode,SS) $instance,$port]
          set flat_ff [dict get $measured(flat,$mode,FF) $instance,$port]
          set states [list [dict get $flat_ss state] [dict get $flat_ff state]]
          # OpenSTA passes no edge in shift mode through a clock gate whose test enable is held high, so a
          # pin of a gated register is left untimed there, and the group's other pins give its figures.
          if {"untimed" in $states && $mode eq "shift"} {
            dict incr copy($instance) untimed
            continue
          }
          if {"untimed" in $states} {
            give_up "the flat run times no path through $instance/$port ($mode, states $states)"
          }
          if {[lindex $states 0] in {tied unread}} {
            dict set copy($instance) states [lsort -unique [concat [dict get $copy($instance) states] [lindex $states 0]]]
            continue
          }

          lassign [outside_delays "$instance/$port ($mode)" $alone_ss $flat_ss $alone_ff $flat_ff] \
            setup_delay setup_flat hold_delay hold_flat
          dict with copy($instance) {
            if {$setup_delay ne "" && ($setup_outside eq "" || $setup_delay > $setup_outside)} {
              set setup_outside $setup_delay
              set setup_pin $port
            }
            if {$setup_flat ne "" && ($setup_slack eq "" || $setup_flat < $setup_slack)} { set setup_slack $setup_flat }
            if {$hold_delay ne "" && ($hold_outside eq "" || $hold_delay < $hold_outside)} {
              set hold_outside $hold_delay
              set hold_pin $port
            }
            if {$hold_flat ne "" && ($hold_slack eq "" || $hold_flat < $hold_slack)} { set hold_slack $hold_flat }
          }
        }
      }

      if {[info exists latency(SS,$group,$direction)]} {
        set cells [list $mode $group $direction [llength $pins] [lindex $latency(SS,$group,$direction) 0]]
        foreach corner $corners {
          lassign $latency($corner,$group,$direction) count least mean most
          lappend cells "[figure $least] / [figure $mean] / [figure $most]"
        }
      } else {
        set cells [list $mode $group $direction [llength $pins] none - -]
      }
      lappend cells "$maximum / $minimum" [figure [expr {$period - $setup_uncertainty - $maximum}] %.0f]
      lappend budget_lines $cells

      # Verdict of each copy, on figures rounded to 0.1 ps as the table prints them
      foreach {check corner side} {setup SS max hold FF min} {
        set cells [list $mode $group $direction "$check at $corner"]
        set beyond {}
        foreach instance $instances {
          set outside [dict get $copy($instance) ${check}_outside]
          set slack [dict get $copy($instance) ${check}_slack]
          if {$outside ne ""} {
            set shown [figure $outside]
            set limit [expr {$side eq "max" ? $maximum : $minimum}]
            set over [expr {$side eq "max" ? $shown > $limit : $shown < $limit}]
            set cell "$shown / [figure $slack]"
            if {$over} {
              append cell ", beyond $limit"
              lappend beyond $instance
              set line [format "%s %s %s %s -%s at %s %s ps against %s ps, worst pin %s, flat slack %s ps" $mode \
                $instance $group $direction $side $corner $shown $limit [dict get $copy($instance) ${check}_pin] [figure $slack]]
              if {$group eq "scan_en"} {
                lappend unjudged $line
              } else {
                lappend misses $line
              }
            }
            if {$group ne "scan_en"} {
              incr judged
            }
          } elseif {[llength [dict get $copy($instance) states]]} {
            set cell [join [dict get $copy($instance) states] ", "]
          } else {
            set cell "not timed"
          }
          if {[dict get $copy($instance) untimed]} {
            append cell " ([dict get $copy($instance) untimed] pins behind a clock gate not timed)"
          }
          lappend cells $cell
        }
        if {$group eq "scan_en"} {
          lappend cells [expr {[llength $beyond] ? "not met; not judged, since every mode holds scan_en constant by case analysis and no path through it is timed" \
                                                 : "within; not judged, since every mode holds scan_en constant"}]
        } else {
          lappend cells [expr {[llength $beyond] ? "beyond in [join $beyond {, }]" : "within"}]
        }
        lappend copy_lines $cells
      }
    }
  }

  set table $::env(BUDGET_TABLE)
  file mkdir [file dirname $table]
  set channel [open $table w]
  puts $channel ".. Generated by scripts/port_budgets.tcl (make port-budget-table); do not edit."
  puts $channel ""
  puts $channel "Generated by ``scripts/port_budgets.tcl`` (``make port-budget-table``) from $::env(BUDGET_RUN),"
  puts $channel "with the budgets of ``$include`` and the port register latency of the slice views"
  puts $channel "``[file tail $::env(BUDGET_LATENCY_SS)]`` and ``[file tail $::env(BUDGET_LATENCY_FF)]``."
  puts $channel ""
  puts $channel "Times are in ps. The outside budget counts from the mean clock arrival at the slice's registers,"
  puts $channel "and the inside budget is what the period leaves after the [figure $setup_uncertainty %.0f] ps setup uncertainty and"
  puts $channel "the outside budget. The latency runs from the clock at the slice pin to the group's port registers,"
  puts $channel "as the slice view sees it."
  puts $channel ""
  rst_table $channel {mode group direction pins {port registers} {latency at SS, least / mean / most} {latency at FF} \
    {outside budget, -max / -min} {inside budget}} $budget_lines
  puts $channel "Each cell below gives a copy's measured outside delay and then its flat slack. A setup row takes the"
  puts $channel "largest outside delay at SS over the group's pins and the least setup slack, and a hold row the least"
  puts $channel "outside delay at FF and the least hold slack. A tied or unread pin has no path to measure. A delay"
  puts $channel "beyond the budget is marked in its cell. scan_en is measured with its case analysis lifted, since the"
  puts $channel "functional mode holds it at 0 and the shift mode at 1, so no path through it is timed in either mode,"
  puts $channel "and its rows are shown but not judged."
  puts $channel ""
  rst_table $channel [concat {mode group direction check} $instances verdict] $copy_lines
  close $channel

  foreach line $unjudged {
    puts "port_budgets: not judged (held constant in every mode): $line"
  }
  foreach line $misses {
    puts "port_budgets: beyond the budget: $line"
  }
  puts "port_budgets: table of [llength $rows] port groups and directions in [llength $modes] modes from $::env(BUDGET_RUN) in $table"
  if {[llength $misses]} {
    puts "PORT BUDGETS FAIL: [llength $misses] of $judged copy figures beyond their group's budget"
    exit 1
  }
  puts "PORT BUDGETS PASS: $judged copy figures within their group's budget, scan_en shown but not judged"
  exit 0
}

# ==== derivation: figures by group, the budgets, their table and the SDC include ====
foreach key {BUDGET_RUN BUDGET_INCLUDE} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    give_up "$key is not set"
  }
}
set run $::env(BUDGET_RUN)
set include $::env(BUDGET_INCLUDE)

read_measurements

proc round_up {value} {
  global step_ps
  return [expr {int(round($step_ps * ceil($value / $step_ps - 1e-9)))}]
}

proc round_down {value} {
  global step_ps
  return [expr {int(round($step_ps * floor($value / $step_ps + 1e-9)))}]
}

proc statistics {values} {
  if {![llength $values]} {
    return {- - -}
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Records of one pin: the slice alone and the flat run, at both corners
proc pin_records {mode instance port} {
  global measured
  set records {}
  foreach corner {SS FF} {
    lappend records [dict get $measured(slice,$mode,$corner) $port] [dict get $measured(flat,$mode,$corner) $instance,$port]
  }
  return $records
}

set rows {}
foreach mode $modes {
  set period [dict get $measured(slice,$mode,SS) period]
  set ports [lsort -dictionary [lsearch -all -inline -not -exact [dict keys $measured(slice,$mode,SS)] period]]
  foreach {group patterns} $groups {
    set matched 0
    foreach direction {input output} {
      set pins {}
      foreach port $ports {
        set record [dict get $measured(slice,$mode,SS) $port]
        if {[dict get $record group] eq $group && [dict get $record direction] eq $direction} {
          lappend pins $port
        }
      }
      if {![llength $pins]} continue
      incr matched
      set row [dict create mode $mode group $group direction $direction pins [llength $pins] \
        timed 0 tied 0 unread 0 untimed 0 signed_max {} signed_min {}]
      foreach name {outside outside_at least least_at capacity need late early} {
        set $name ""
      }
      foreach instance $instances {
        set setup_slack($instance) ""
        set hold_slack($instance) ""
      }
      set latency(SS) {}
      set latency(FF) {}

      foreach port $pins {
        foreach instance $instances {
          lassign [pin_records $mode $instance $port] alone_ss flat_ss alone_ff flat_ff
          set states [list [dict get $flat_ss state] [dict get $flat_ff state]]
          # OpenSTA passes no edge in shift mode through a clock gate whose test enable is held high, so
          # a pin of a gated register is left untimed there, and the group's other pins give its figures.
          if {"untimed" in $states && $mode eq "shift"} {
            dict incr row untimed
            continue
          }
          if {"untimed" in $states} {
            give_up "the flat run times no path through $instance/$port ($mode, states $states)"
          }
          if {[lindex $states 0] in {tied unread}} {
            dict incr row [lindex $states 0]
            continue
          }
          dict incr row timed
          foreach {key record side} [list signed_max $alone_ss max signed_min $alone_ff min] {
            set value [dict get $record $side]
            if {[dict get $row $key] eq "" || ($side eq "max" ? $value > [dict get $row $key] : $value < [dict get $row $key])} {
              dict set row $key $value
            }
          }

          lassign [outside_delays "$instance/$port ($mode)" $alone_ss $flat_ss $alone_ff $flat_ff] \
            setup_delay setup_flat hold_delay hold_flat

          # Setup at SS
          if {$setup_delay ne ""} {
            set delay $setup_delay
            set flat $setup_flat
            if {$outside eq "" || $delay > $outside} {
              set outside $delay
              set outside_at $instance
            }
            set room [expr {$delay + $flat}]
            set capacity [expr {$capacity eq "" ? $room : min($capacity, $room)}]
            set setup_slack($instance) [expr {$setup_slack($instance) eq "" ? $flat : min($setup_slack($instance), $flat)}]
            set time [dict get $flat_ss late]
            if {[finite $time]} {
              set late [expr {$late eq "" ? $time : ($direction eq "input" ? max($late, $time) : min($late, $time))}]
            }
          }

          # Hold at FF
          if {$hold_delay ne ""} {
            set delay $hold_delay
            set flat $hold_flat
            if {$least eq "" || $delay < $least} {
              set least $delay
              set least_at $instance
            }
            set room [expr {$delay - $flat}]
            set need [expr {$need eq "" ? $room : max($need, $room)}]
            set hold_slack($instance) [expr {$hold_slack($instance) eq "" ? $flat : min($hold_slack($instance), $flat)}]
            set time [dict get $flat_ff early]
            if {[finite $time]} {
              set early [expr {$early eq "" ? $time : ($direction eq "input" ? min($early, $time) : max($early, $time))}]
            }
          }

          lappend latency(SS) {*}[dict get $flat_ss latency]
          lappend latency(FF) {*}[dict get $flat_ff latency]
        }
      }

      # Budget
      set signed_max [dict get $row signed_max]
      set signed_min [dict get $row signed_min]
      if {$signed_max eq ""} {
        # Budgets as read by the slice, for a group that the flat run does not time
        set record [dict get $measured(slice,$mode,SS) [lindex $pins 0]]
        set signed_max [dict get $record max]
        set signed_min [dict get $record min]
      }
      if {$outside eq "" && $least eq ""} {
        set maximum [expr {int(round($signed_max))}]
        set minimum [expr {int(round($signed_min))}]
        set basis "no timed pin, kept as signed off"
      } else {
        if {$outside eq "" || $least eq ""} {
          give_up "$group $direction ($mode): only one of setup and hold is timed"
        }
        set margin [expr {[round_up $outside] + $setup_margin}]
        if {$capacity < $outside} {
          set maximum [expr {int(round($signed_max))}]
          set basis [format "setup kept as signed off (%.1f ps short)" [expr {$outside - $capacity}]]
        } elseif {$margin <= $capacity} {
          set maximum [expr {int($margin)}]
          set basis "setup with margin"
        } else {
          set maximum [expr {int(round(($outside + $capacity) / 2.0))}]
          set basis [format "setup room of %.1f ps split" [expr {$capacity - $outside}]]
        }
        set margin [expr {[round_down $least] - $hold_margin}]
        if {$least < $need} {
          set minimum [expr {int(round($signed_min))}]
          append basis [format ", hold kept as signed off (%.1f ps short)" [expr {$need - $least}]]
        } elseif {$margin >= $need} {
          set minimum [expr {int($margin)}]
          append basis ", hold with margin"
        } else {
          set minimum [expr {int(round(($least + $need) / 2.0))}]
          append basis [format ", hold room of %.1f ps split" [expr {$least - $need}]]
        }
      }
      dict set row max $maximum
      dict set row min $minimum
      dict set row basis $basis
      dict set row inside [expr {$period - $setup_uncertainty - $maximum}]
      dict set row slice_setup [expr {$capacity eq "" ? "" : $capacity - $maximum}]
      dict set row slice_hold [expr {$need eq "" ? "" : $minimum - $need}]
      foreach name {outside outside_at least least_at late early} {
        dict set row $name [set $name]
      }
      foreach instance $instances {
        dict set row setup_$instance $setup_slack($instance)
        dict set row hold_$instance $hold_slack($instance)
      }
      foreach corner $corners {
        lassign [statistics $latency($corner)] low mean high
        dict set row latency_$corner [list $low $mean $high]
      }
      lappend rows $row
    }
    if {!$matched} {
      give_up "group $group matches no slice port"
    }
  }
}

# Clock at each slice
set clocks {}
foreach instance $instances {
  set record [list $instance]
  foreach corner $corners {
    set clock [dict get $measured(flat,func,$corner) $instance,clock]
    lappend record [dict get $clock pin] [dict get $clock mean] [dict get $clock flops]
  }
  lappend clocks $record
}

# Table of every figure
set csv $dir/port_budgets.csv
set channel [open $csv w]
set columns {mode group direction pins timed tied unread untimed outside outside_at least least_at late early}
foreach instance $instances {
  lappend columns setup_$instance
}
foreach instance $instances {
  lappend columns hold_$instance
}
lappend columns latency_SS latency_FF max min inside slice_setup slice_hold basis
puts $channel [join [string map {latency_SS {latency_SS_least,latency_SS_mean,latency_SS_most} \
  latency_FF {latency_FF_least,latency_FF_mean,latency_FF_most}} $columns] ,]
foreach row $rows {
  set values {}
  foreach column $columns {
    set value [dict get $row $column]
    if {[string match latency_* $column]} {
      foreach part $value {
        lappend values [figure $part]
      }
    } elseif {$column eq "basis"} {
      lappend values "\"$value\""
    } elseif {[string is double -strict $value] && ![string is integer -strict $value]} {
      lappend values [figure $value]
    } else {
      lappend values $value
    }
  }
  puts $channel [join $values ,]
}
puts $channel ""
puts $channel "instance,clock_entry_SS,flop_latency_SS,flops_SS,clock_entry_FF,flop_latency_FF,flops_FF"
foreach record $clocks {
  lassign $record instance pin_ss mean_ss flops_ss pin_ff mean_ff flops_ff
  puts $channel [join [list $instance [figure $pin_ss] [figure $mean_ss] $flops_ss [figure $pin_ff] [figure $mean_ff] $flops_ff] ,]
}
puts $channel ""
puts $channel "corner,clk_core_sinks,earliest,insertion,skew"
foreach corner $corners {
  dict with measured(flat,func,$corner) tree {
    puts $channel [join [list $corner $sinks [figure $earliest] [figure $latest] [figure [expr {$latest - $earliest}]]] ,]
  }
}
close $channel

proc slack_list {row kind} {
  global instances
  set values {}
  foreach instance $instances {
    lappend values [figure [dict get $row ${kind}_$instance]]
  }
  return [join $values " / "]
}

set rst $dir/port_budgets.rst
set channel [open $rst w]
set lines {}
foreach row $rows {
  if {[dict get $row mode] ne "func"} continue
  lappend lines [list [dict get $row group] [dict get $row direction] [dict get $row pins] \
    "[figure [dict get $row late]] / [figure [dict get $row early]]" \
    [expr {[dict get $row outside] eq "" ? "-" : "[figure [dict get $row outside]] ([dict get $row outside_at])"}] \
    [expr {[dict get $row least] eq "" ? "-" : "[figure [dict get $row least]] ([dict get $row least_at])"}] \
    [slack_list $row setup] [slack_list $row hold]]
}
rst_table $channel {group dir pins {arrival or required time at the slice, SS / FF (ps)} {outside delay at SS (ps)} \
  {least outside delay at FF (ps)} {flat setup slack at SS, u_slice0 to 3 (ps)} {flat hold slack at FF, u_slice0 to 3 (ps)}} $lines

set lines {}
foreach row $rows {
  if {[dict get $row mode] ne "func"} continue
  set cells [list [dict get $row group] [dict get $row direction]]
  foreach corner $corners {
    lappend cells [join [lmap value [dict get $row latency_$corner] {figure $value}] " / "]
  }
  lappend lines $cells
}
rst_table $channel {group dir {port registers at SS, least / mean / most (ps)} {at FF (ps)}} $lines

set lines {}
foreach row $rows {
  set cells [list [dict get $row mode] [dict get $row group] [dict get $row direction] [dict get $row max] \
    [dict get $row min] [figure [dict get $row inside] %.0f] [figure [dict get $row slice_setup]] \
    [figure [dict get $row slice_hold]] [dict get $row basis]]
  lappend lines $cells
}
rst_table $channel {mode group dir {-max (ps)} {-min (ps)} {inside (ps)} {routed slice's setup slack at -max (ps)} \
  {its hold slack at -min (ps)} basis} $lines

set lines {}
foreach record $clocks {
  lassign $record instance pin_ss mean_ss flops_ss pin_ff mean_ff flops_ff
  lappend lines [list $instance [figure $pin_ss] [figure $mean_ss] [figure $pin_ff] [figure $mean_ff]]
}
rst_table $channel {instance {clock at the slice at SS (ps)} {mean flop latency at SS (ps)} {clock at the slice at FF (ps)} \
  {mean flop latency at FF (ps)}} $lines

set lines {}
foreach corner $corners {
  dict with measured(flat,func,$corner) tree {
    lappend lines [list $corner $sinks [figure $earliest] [figure $latest] [figure [expr {$latest - $earliest}]]]
  }
}
rst_table $channel {corner {clk_core sinks} {earliest (ps)} {insertion (ps)} {skew (ps)}} $lines
close $channel

# Include for the slice's SDCs
set channel [open $include w]
puts $channel "# Generated by scripts/port_budgets.tcl (make port-budgets) from $run; do not edit."
puts $channel "# Outside delay of each slice port group in ps, counted from the mean clock arrival at the slice's registers,"
puts $channel "# for setup (-max) and hold (-min), in the functional and the shift mode."
foreach row $rows {
  dict with row {
    puts $channel ""
    if {$outside eq ""} {
      puts $channel "# $mode $group ${direction}s: $basis"
    } else {
      puts $channel [format "# %s %s %ss: %.1f ps at SS (%s), %.1f ps at FF (%s), %s" $mode $group $direction \
        $outside $outside_at $least $least_at $basis]
    }
    puts $channel "set ${mode}_budget($group,$direction,max) $max"
    puts $channel "set ${mode}_budget($group,$direction,min) $min"
  }
}
close $channel

# Entries for signoff/l3_slice.toml. Where the modes differ, an entry holds the larger -min and the
# smaller -max, which both modes' budgets meet.
set toml $dir/timing_port.toml
set channel [open $toml w]
foreach {group patterns} $groups {
  puts $channel "\[\[timing.port\]\]"
  puts $channel "name = \[\"[join $patterns {", "}]\"\]"
  foreach direction {input output} {
    set least ""
    set most ""
    foreach row $rows {
      if {[dict get $row group] ne $group || [dict get $row direction] ne $direction} continue
      set least [expr {$least eq "" ? [dict get $row min] : max($least, [dict get $row min])}]
      set most [expr {$most eq "" ? [dict get $row max] : min($most, [dict get $row max])}]
    }
    if {$least ne ""} {
      puts $channel [format "%s_ns = \[%.3f, %.3f\]" $direction [expr {$least / 1000.0}] [expr {$most / 1000.0}]]
    }
  }
  puts $channel ""
}
close $channel

foreach row $rows {
  dict with row {
    puts [format "port_budgets: %-5s %-11s %-6s outside %7s ps at SS, %7s ps at FF; -max %5d -min %4d, inside %5.0f, routed slice %7s / %6s ps; %s" \
      $mode $group $direction [figure $outside] [figure $least] $max $min $inside [figure $slice_setup] [figure $slice_hold] $basis]
  }
}
puts "port_budgets: figures in $csv and $rst, budgets in $include, entries for the sign-off configuration in $toml"
