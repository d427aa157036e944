# l3_slice, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist only at the typical corner, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Scan enable is low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Port electrical environment
set_load 5 [all_outputs]

# The quadrant's views of this slice are written with slice_view set, because a view that counts the
# clock port's driver into every arc reads hold about 23 ps better than flat timing.
if {![info exists ::slice_view] || !$::slice_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Boundary budgets
# Every slice port is registered next to its pin, and the spine registers every slice-facing signal
# next to the slice. Each port group's outside delay was measured on the routed quadrant timed flat
# with this slice, and the slice keeps the rest of the cycle after the 30 ps setup uncertainty. The
# figures come from port_budgets.tcl beside this file, which scripts/port_budgets.tcl writes.

# ORFS reads a copy of this file from its results folder, so the include is then taken from the
# project root.
set budget_file [file join [file dirname [info script]] port_budgets.tcl]
if {![file exists $budget_file] && [info exists ::env(PROJECT_ROOT)]} {
  set budget_file $::env(PROJECT_ROOT)/flow/l3_slice/port_budgets.tcl
}
source $budget_file
set outside [at_mean_arrival clk_core]

# ring in
set ports [get_ports {snp_valid snp_addr[*] snp_kind[*] snp_src[*]}]
set_input_delay {*}$outside -max $func_budget(snp,input,max) $ports
set_input_delay {*}$outside -min $func_budget(snp,input,min) $ports
set ports [get_ports {cresp_valid cresp_class[*] cresp_slice[*]}]
set_input_delay {*}$outside -max $func_budget(cresp,input,max) $ports
set_input_delay {*}$outside -min $func_budget(cresp,input,min) $ports

# data in from the switch
set ports [get_ports {din_valid din_data[*]}]
set_input_delay {*}$outside -max $func_budget(din,input,max) $ports
set_input_delay {*}$outside -min $func_budget(din,input,min) $ports
set_output_delay {*}$outside -max $func_budget(din,output,max) [get_ports din_credit]
set_output_delay {*}$outside -min $func_budget(din,output,min) [get_ports din_credit]

# L2 link
set ports [get_ports {l2_valid l2_data[*]}]
set_input_delay {*}$outside -max $func_budget(l2,input,max) $ports
set_input_delay {*}$outside -min $func_budget(l2,input,min) $ports
set_output_delay {*}$outside -max $func_budget(l2,output,max) [get_ports l2_ready]
set_output_delay {*}$outside -min $func_budget(l2,output,min) [get_ports l2_ready]

# reset and slice index
set_input_delay {*}$outside -max $func_budget(rst_n,input,max) [get_ports rst_n]
set_input_delay {*}$outside -min $func_budget(rst_n,input,min) [get_ports rst_n]
set_input_delay {*}$outside -max $func_budget(slice_index,input,max) [get_ports {slice_index[*]}]
set_input_delay {*}$outside -min $func_budget(slice_index,input,min) [get_ports {slice_index[*]}]

# register bus
set ports [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max $func_budget(reg,input,max) $ports
set_input_delay {*}$outside -min $func_budget(reg,input,min) $ports
set ports [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -max $func_budget(reg,output,max) $ports
set_output_delay {*}$outside -min $func_budget(reg,output,min) $ports

# scan
# scan_en comes straight from the quadrant's pin through the spine, with no register on the way, and
# fans out to every scan flop.
set_input_delay {*}$outside -max $func_budget(scan_en,input,max) [get_ports scan_en]
set_input_delay {*}$outside -min $func_budget(scan_en,input,min) [get_ports scan_en]
set_input_delay {*}$outside -max $func_budget(scan,input,max) [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $func_budget(scan,input,min) [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $func_budget(scan,output,max) [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $func_budget(scan,output,min) [get_ports {scan_out[*]}]

# ring out
set ports [get_ports {presp_valid presp_ack presp_nack presp_supplier}]
set_output_delay {*}$outside -max $func_budget(presp,output,max) $ports
set_output_delay {*}$outside -min $func_budget(presp,output,min) $ports

# data out to the switch
set ports [get_ports {dout_valid dout_data[*]}]
set_output_delay {*}$outside -max $func_budget(dout,output,max) $ports
set_output_delay {*}$outside -min $func_budget(dout,output,min) $ports
set_input_delay {*}$outside -max $func_budget(dout,input,max) [get_ports dout_credit]
set_input_delay {*}$outside -min $func_budget(dout,input,min) [get_ports dout_credit]
