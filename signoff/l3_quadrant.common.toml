# Sign-off settings of the top, shared by the top as its flow builds it and by its ECO
design = "design.json"

# The top's runs carry the spine and four slices, so every tool gets four times its time.
patience = 4

# The slice views that the top is built against. Until the routed slice hands off its own, the flow
# writes a trial view there from the placed slice. make signoff names the routed slice's views.
[vars]
slice_views = "build/l3_quadrant/slice_view"

[[mode]]
name = "func"
sdc = ["flow/l3_quadrant/l3_quadrant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/l3_quadrant/l3_quadrant.shift.sdc"]

# Scan ports are timed at the functional clock only to keep them constrained; shifting runs at 100 MHz
# and leaves the tester a quarter of its period on each side.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[macro]]
name = "l3_slice"
lef = "$slice_views/l3_slice.lef"
gds = "build/l3_slice/6_final.gds"
report = "build/signoff/l3_slice/report.json"
lib = { slow = "$slice_views/l3_slice_SS.lib", typical = "$slice_views/l3_slice_TT.lib", fast = "$slice_views/l3_slice_FF.lib" }

# The kit's fakeregfile model has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.v"]

# Power and static drop on the functional workload. Each slice counts with its own run's power, and
# the mesh is fed at the bumps that signoff/l3_quadrant.bumps.toml lists.
[power]
mode = "func"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, and the register port ignores reg_addr[1:0]"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, so scan_out is tied low in the RTL"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "outside pin, asynchronous at the pin, taken by the two-flop reset synchronizer of the clk_core domain"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "outside pin, asynchronous at the pin, taken by the two-flop reset synchronizer of the cfg_clk domain"

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req_to_core"]
reason = "the register request, a level held until its acknowledge, into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.ack_to_cfg"]
reason = "the register acknowledge, a level held until the request falls, into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.write_q", "u_reg_bridge.addr_q", "u_reg_bridge.wdata_q"]
reason = "the command is held by the master while reg_req is high and taken in clk_core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.rdata_hold"]
reason = "the read data is held until the next access and taken in cfg_clk only on the synchronized acknowledge"
