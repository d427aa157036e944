# Quadrant power grid
source flow/l3_quadrant/common.tcl
read_db $build/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows of the spine and the I/O channel
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps over the whole die
# M7 runs upright over the slices and reaches their M6 pins. A slice draws about 100 mA through
# 41 M6 straps of each rail, each 0.288 um wide, so M7 feeds them every 5.4 um, a VSS and a VDD
# strap side by side, with one such pair on each slice column's centre line.
set slice_box [[[ord::get_db_block] findInst u_slice0] getBBox]
set slice_centre [ord::dbu_to_microns [expr {([$slice_box xMin] + [$slice_box xMax]) / 2}]]
set m7_offset [expr {fmod($slice_centre - 0.35, 5.4)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.156 -pitch 5.4 -offset $m7_offset

# M8 and M9 form the mesh that the bumps feed. It is as dense as the rules allow, with straps of
# 1.8 um (they stop at 2 um) and 1.2 um between them, a VDD and a VSS strap every 6 um each way.
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.5

# pdngen's default via arrays break the cut spacing of V6 and of the vias above M8, so their cut
# pitch is set by hand.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices
define_pdn_grid -macro -cells l3_slice -name slices -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
write_db $build/3_pdn.odb
