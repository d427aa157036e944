# l3_slice floorplan plan, shared by the flow stages and the floorplan check

# outline
set core_margin 1.08
set row_height 0.27
set site_width 0.054

# After the core is sized, scan flops, taps and repair buffers raise utilization. The placed slice
# must stay in this band.
set utilization_band {0.52 0.60}

# macro plan
set logic_column 45.0
set pair_channel 10.0
set pair_gap 2.0
set tag_gap 1.08
set macro_halo 2.0

# Macros sit on a 2.16 um grid in y (8 rows, 45 M4 tracks), so their M4 pins land on tracks.
set macro_grid_y 2.16

# Tag SRAM k and data SRAM w are told apart by the indices in their instance names: the last index
# of a tag SRAM's name is k; a data SRAM's name holds its way, or its bank and the way in the bank.
set tag_master fakeregfile_64x64
set data_master fakeram_256x128

# Data SRAM plan: way, row (0 south, 1 north), column from west to east, orientation
set data_plan {
  {0 0 0 MY} {1 0 1 R0} {2 0 2 MY} {3 0 3 R0}
  {4 1 0 MY} {5 1 1 R0} {6 1 2 MY} {7 1 3 R0}
}

# power straps: width, spacing between VDD and VSS, pitch, offset from the core's edge
# M5 runs at half the M6 pitch. The SRAM clock buffers and the tree's split branch buffers draw up
# to 150 uA from one spot of a rail, and at a 5.4 um pitch the 6 um rows of a pair channel had a
# single M2 to M5 via stack to take it.
set m5_straps {0.12 0.072 2.7 0.3}
set m6_straps {0.288 0.096 5.4 0.513}

# M5 straps of the tag SRAMs' own grid, offset from the SRAM's edge. Each tag SRAM draws about 8 mA
# over its eighteen M4 pins, and the drop is set by the M4 to M5 and M5 to M6 vias, so these
# straps stand at half the core's M5 pitch.
set tag_m5_straps {0.12 0.072 1.35 0.3}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# West-edge signal pins, south to north; buses run from their lowest bit
set pin_layers {M4 M6}
set clock_pin clk_core
set clock_pin_layer M6
set pin_order {
  snp_valid snp_addr snp_kind snp_src
  cresp_valid cresp_class cresp_slice
  din_valid din_data din_credit
  l2_valid l2_ready l2_data
  clk_core rst_n slice_index
  reg_valid reg_write reg_addr reg_wdata reg_ack reg_rdata
  scan_en scan_in scan_out
  presp_valid presp_ack presp_nack presp_supplier
  dout_valid dout_data dout_credit
}

# Expands the pin order into block terminal names, each bus from its lowest bit
proc ordered_pins {block} {
  global pin_order
  set names {}
  foreach base $pin_order {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list -1 $name]
      } elseif {[string first "$base\[" $name] == 0} {
        lappend bits [list [string range $name [string length $base]+1 end-1] $name]
      }
    }
    if {![llength $bits]} {
      error "port $base is not in the netlist"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# The plan's index of an SRAM instance, from the numbers in its name
proc sram_index {inst} {
  global data_master
  set numbers [regexp -all -inline {\[([0-9]+)\\?\]} [$inst getName]]
  set indices {}
  foreach {match number} $numbers {
    lappend indices $number
  }
  if {![llength $indices]} {
    error "[$inst getName] has no index in its name"
  }
  if {[[$inst getMaster] getName] eq $data_master && [llength $indices] >= 2} {
    return [expr {4 * [lindex $indices end-1] + [lindex $indices end]}]
  }
  return [lindex $indices end]
}
