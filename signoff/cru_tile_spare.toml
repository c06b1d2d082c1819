include = "signoff/cru_tile.limits.toml"
design = "designs/cru_tile_spare.json"

[files]
synth = "build/eco1/tile-synth/1_synth.v"
def = "build/spare/tile/cru_tile.def"
gds = "build/spare/tile/cru_tile.gds"

# FROZEN RELEASE
# The spare step starts from release 1.2's final tile database. Its groups take the place of fill and decap,
# which sign-off's placement item leaves out.
[frozen]
start = "build/eco1/tile/cru_tile.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_g*"]
reason = "the spare groups and their tie cells are new, and each group's flop is a new register with its clock tied low"

# 37 groups of 11 spare cells and two tie cells. The nets routed again are the 74 tie nets and one neighbour a
# group.
[[goal]]
figure = "cells_added"
min = 481
max = 481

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
max = 111

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cru_tile/func.sdc"]

# A tile that stays powered sees no change when the switched group is off.
[[mode]]
name = "func_swoff"
sdc = ["constraints/cru_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cru_tile/shift.sdc"]

# PORT BUDGETS
# Inputs keep the top's budget with 100 ps added for the top's wire and buffers up to the tile pin, and the
# reset, which crosses the die, 250 ps. Outputs leave the tile within 200 ps so that the top has the rest. The
# congestion ports face the collect register.
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["func", "func_swoff"]
input_ns = [0.0, 1.7]
output_ns = [0.0, 1.7]

[[timing.port]]
name = ["cred_*", "tx_*", "ack_*"]
modes = ["func", "func_swoff"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "core_rst_n"
modes = ["func", "func_swoff"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["cong_in", "cong_out"]
modes = ["func", "func_swoff"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "*"
modes = ["func", "func_swoff"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.8]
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
reason = "the chains are stitched after the first global placement"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request*", "u_config.acknowledge*"]
reason = "request and acknowledge of the handshake between the ring node and the tile registers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_write*", "u_ring_node.command_addr*", "u_ring_node.command_data*", "u_config.read_data*", "u_config.read_error*"]
reason = "command fields and response held stable while the request or acknowledge is high, taken after its synchronizer"
