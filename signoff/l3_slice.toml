include = "signoff/l3_slice.limits.toml"
design = "designs/l3_slice.json"

[files]
synth = "build/l3_slice/synth/1_2_yosys.v"
odb = "build/l3_slice/6_final.odb"
gds = "build/l3_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/l3_slice/l3_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/l3_slice/l3_slice.shift.sdc"]

# Port budgets, one entry for each port group, as make port-budgets gives them together with
# flow/l3_slice/port_budgets.tcl. The outside delays were measured on the routed quadrant timed flat with
# this slice. Where the two modes' budgets differ, an entry holds the larger -min and the smaller -max,
# which both modes meet.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["snp_*"]
input_ns = [0.000, 0.450]

[[timing.port]]
name = ["cresp_*"]
input_ns = [0.010, 0.480]

[[timing.port]]
name = ["din_*"]
input_ns = [0.005, 0.350]
output_ns = [-0.035, 0.350]

[[timing.port]]
name = ["l2_*"]
input_ns = [0.010, 0.665]
output_ns = [-0.010, 0.485]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.040, 0.380]

[[timing.port]]
name = ["slice_index*"]
input_ns = [0.000, 0.485]

[[timing.port]]
name = ["reg_*"]
input_ns = [0.005, 0.480]
output_ns = [-0.038, 0.370]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.175, 0.300]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.050, 0.721]
output_ns = [0.065, 0.695]

[[timing.port]]
name = ["presp_*"]
output_ns = [-0.045, 0.380]

[[timing.port]]
name = ["dout_*"]
input_ns = [0.020, 0.280]
output_ns = [-0.032, 0.255]

# The kit's fakeregfile model has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.v"]

# Power and static drop on the quadrant's functional workload, taken at u_slice0. The slice is fed at
# its M6 supply pins, which the quadrant's M7 straps cross every 10.8 um for each rail.
[power]
mode = "func"

[[allow]]
what = "unread_input"
names = ["l2_data[42]", "l2_data[43]", "l2_data[44]", "l2_data[45]", "l2_data[46]", "l2_data[47]", "l2_data[48]", "l2_data[49]", "l2_data[50]", "l2_data[51]", "l2_data[52]", "l2_data[53]", "l2_data[54]", "l2_data[55]", "l2_data[56]", "l2_data[57]", "l2_data[58]", "l2_data[59]", "l2_data[60]", "l2_data[61]", "l2_data[62]", "l2_data[63]"]
reason = "bits [63:42] of an L2 request carry no field and are zero"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, so scan_out is tied low in the RTL"

# Review fixes, each undone on its own, and the bench run that fails on it
[[fault]]
patch = "tests/faults/r2_no_pipeline_line_compare.patch"
fails = "bench:run/test=snoop_race"

[[fault]]
patch = "tests/faults/r3_victim_ignores_held_ways.patch"
fails = "bench:run/test=credits"

[[fault]]
patch = "tests/faults/r4_castout_unguarded_before_data.patch"
fails = "bench:run/test=castout_read"

[[fault]]
patch = "tests/faults/r5_no_tag_sweep.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/r6_no_lost_once_win.patch"
fails = "bench:run/test=snoop_storm"

[[fault]]
patch = "tests/faults/s1_victim_unguarded_after_data.patch"
fails = "bench:run/test=castout_set"

[[fault]]
patch = "tests/faults/s2_l2_hit_keeps_way.patch"
fails = "bench:run/test=model_cases"

[[fault]]
patch = "tests/faults/s3_own_castout_without_entry.patch"
fails = "bench:run/test=snoop_race"

[[fault]]
patch = "tests/faults/s4_no_l2_share.patch"
fails = "bench:run/test=castout_set"

[[fault]]
patch = "tests/faults/s5_set_compare_misses_lookups_ahead.patch"
fails = "bench:run/test=model_cases"

[[fault]]
patch = "tests/faults/r15_replay_at_once.patch"
fails = "bench:run/test=castout_set"

[[fault]]
patch = "tests/faults/r16_foreign_snoop_nacked_on_entry.patch"
fails = "bench:run/test=model_cases"

[[fault]]
patch = "tests/faults/r17_crowded_request_wins.patch"
fails = "bench:run/test=snoop_storm"

[[fault]]
patch = "tests/faults/r18_held_way_hit_unguarded.patch"
fails = "bench:run/test=model_cases"

[[fault]]
patch = "tests/faults/r19_foreign_castout_guarded.patch"
fails = "bench:run/test=model_cases"

[[fault]]
patch = "tests/faults/r22_castout_takes_second_way.patch"
fails = "bench:run/test=model_cases"

[[fault]]
patch = "tests/faults/r23_dormant_entry_not_counted.patch"
fails = "bench:run/test=model_cases"

[[fault]]
patch = "tests/faults/r24_accept_beside_own_castout.patch"
fails = "bench:run/test=castout_set"

[[fault]]
patch = "tests/faults/r28_own_castout_nacked_behind_lookup.patch"
fails = "bench:run/test=model_cases"

[[fault]]
patch = "tests/faults/r33_lost_once_before_clearing.patch"
fails = "bench:run/test=snoop_storm"

[[fault]]
patch = "tests/faults/r29_clearing_nacks_line_only.patch"
fails = "bench:run/test=castout_set"

[[fault]]
patch = "tests/faults/r31_clearing_keeps_out_own_snoops.patch"
fails = "bench:run/test=castout_set"

[[fault]]
patch = "tests/faults/r37_cache_supplied_without_supplier.patch"
fails = "bench:run/test=model_cases"

[[fault]]
patch = "tests/faults/r38_ring_tx_line_on_one_credit.patch"
fails = "bench:run/test=credits"

[[fault]]
patch = "tests/faults/r39_core_reset_not_held.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/r46_younger_waits_for_older.patch"
fails = "bench:run/test=snoop_storm"

[[fault]]
patch = "tests/faults/r53_younger_waits_behind_yield.patch"
fails = "bench:run/test=snoop_storm"
