include = ["signoff/cru_top.limits.toml", "signoff/cru_top.sources.toml"]
design = "designs/cru_top_spare.json"

[files]
synth = "build/top-flow/1_synth.v"
def = "build/spare/top/cru_top.def"
gds = "build/spare/top/cru_top.gds"

[vars]
tile = "build/spare/tile"
views = "build/spare/tile/handoff"

# FROZEN RELEASE
# The spare step starts from the top's routed database, laid out from the RTL in rtl/top, and takes the spare tile's views
# and GDS. Its groups take the place of fill and decap.
[frozen]
start = "build/eco1/top/cru_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_g*"]
reason = "the spare groups and their tie cells are new, and each group's flop is a new register with its clock tied low"

# 62 groups of 11 spare cells and two tie cells, the most that the 3% share allows. The nets routed again are the
# 124 tie nets and one neighbour a group.
[[goal]]
figure = "cells_added"
min = 806
max = 806

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 186

# HARDENED TILE
# The views are the spare tile's, each written with one corner loaded, and its own sign-off run must pass.
[[macro]]
name = "cru_tile"
report = "build/signoff/cru_tile_spare/report.json"
lef = "$views/cru_tile.lef"
gds = "$tile/cru_tile.gds"
lib = { slow = "$views/cru_tile_SS.lib", typical = "$views/cru_tile_TT.lib", fast = "$views/cru_tile_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cru_top/func.sdc"]

[[mode]]
name = "func_swoff"
sdc = ["constraints/cru_top/func_swoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cru_top/shift.sdc"]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*"
modes = ["func", "func_swoff"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The tester drives and strobes every port within 3 ns of the 10 ns shift cycle.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops join chains 0 to 8 after the first global placement"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_good"]
reason = "the board's power-good has no clock"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_power_sequencer.u_ring_reset_sync*"]
reason = "the ring reset reaches the sequencer through a synchronizer, for the joint power-on reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.access_request_q*", "u_ring_master.bypass_q*", "u_power_sequencer.access_ack_q*", "u_power_sequencer.bypass_request_q*", "u_power_sequencer.clamp_q*", "u_power_sequencer.clock_enable_q*", "u_power_sequencer.release_q*"]
to = ["u_power_sequencer.u_access_sync*", "u_power_sequencer.u_bypass_sync*", "u_ring_master.u_ack_sync*", "u_ring_master.u_bypass_sync*", "u_ring_enable_sync*", "u_ring_release_sync*"]
reason = "register handshake between the ring master and the sequencer, bypass request, force (the sequencer's clamp enable) and state, and the group's ring clock enable and ring release. The group's ring clamps switch on ring_clk from the master's bypass, so the clamp enables reach ring_clk only here"

[[crossing]]
scheme = "static"
from = ["u_power_sequencer.clamp_q_channel*"]
to = ["u_tile5.scan_in*", "u_tile6.scan_in*", "u_tile7.scan_in*", "scan_out[17]"]
reason = "the group's scan clamps on the switched tiles' ring scan chain: it shifts only in shift mode, where scan_mode holds the clamps open, and in the functional modes scan_en leaves these scan inputs unselected"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.cmd_write_q*", "u_ring_master.cmd_addr_q*", "u_ring_master.cmd_data_q*", "u_power_sequencer.access_rdata_q*", "u_power_sequencer.access_error_q*"]
reason = "access fields and response held stable while the request or acknowledge is high, taken after its synchronizer"

