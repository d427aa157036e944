# Scan chain procedures shared by the slice and the quadrant

# Take scan_out[chain] off the net that the RTL gave it. The RTL ties scan_out low, and synthesis
# may add a buffer behind the tie. Those cells would go on driving a net named like the port, which
# write_verilog then shorts onto the chain's last flop, so the whole dead cone is removed.
proc free_scan_output {block chain} {
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$output getNet]
  $output disconnect
  set dead {}
  if {$net ne "NULL"} {
    lappend dead $net
  }
  while {[llength $dead]} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads} {
      continue
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
          lappend dead $input
        }
      }
      puts "scan_out\[$chain\]: removed [$inst getName] ([[$inst getMaster] getName])"
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  return $output
}

# Every flop becomes its scan twin of the same drive and keeps its name, so that equivalence checking
# pairs the registers. D, CLK and QN are kept and SE goes on scan_en.
proc swap_scan_flops {block} {
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge drive flavour]} {
      if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
        error "[$inst getName] ([$master getName]) has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  global_connect
  puts "scan flops swapped in: $swapped"
  return $swapped
}

# Put a cell beside a port's pin, inside the core
proc place_beside_pin {block inst bterm} {
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Take scan_in[chain] into the chain through a buffer beside the pin, since an input port must not
# drive a flop straight. Returns the net that the chain's first flop takes.
proc connect_scan_input {block chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $port_net
  }
  if {[llength [$port_net getITerms]]} {
    error "scan_in\[$chain\] already has loads"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
  place_beside_pin $block $buffer $input
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_head_$chain"]
  [$buffer findITerm Y] connect $net
  return $net
}

# Drive scan_out[chain] from the chain's last net through a buffer beside the pin, since an output
# port must not come straight from a flop.
proc connect_scan_output {block chain net} {
  set output [$block findBTerm "scan_out\[$chain\]"]
  $output disconnect
  set name "scan_out_buffer_$chain"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  place_beside_pin $block $buffer $output
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net
  return $buffer
}

# Stitch one chain through the flops in the order given. The last flop moves to the end if it may
# not end a chain (can_end_chain in scan_order.tcl).
proc stitch_scan_chain {block chain flops} {
  for {set index [expr {[llength $flops] - 1}]} {![can_end_chain [lindex $flops $index]]} {incr index -1} {}
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  set net [connect_scan_input $block $chain]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  connect_scan_output $block $chain $net
  puts "scan chain $chain: [llength $flops] flops"
}
