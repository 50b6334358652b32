include = ["signoff/vector_unit_$branch.toml", "signoff/vector_unit_r$revision.toml"]
name = "$netlist-$branch"
kind = "block"
kit = "asap7"
cells = 45000
design = "tests/cases/vector_unit/$design"
# The full-size block has 2.7 times the reduced block's cells, whose
# routing check took 401 s, so every tool gets four times its time-out.
patience = 4

[vars]
branch = "stock"
netlist = "vector_unit"
design = "design.json"
revision = "1"
work = "vector_unit"

# MODES
[[mode]]
name = "func"
sdc = ["tests/cases/vector_unit/flow/vector_unit.sdc", "tests/cases/vector_unit/flow/func_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["tests/cases/vector_unit/flow/test_mode.sdc"]

# CLOCKS
[timing]
max_delay_ns = 1.0

# The forwarded shift clock leaves on the port of clk_half_out, so its entry
# comes first: an entry matches a clock by name or by source port.
[[timing.clock]]
name = "clk_half_out_shift"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk_half"
period_ns = 3.62
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk_half_out"
period_ns = 3.62
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
period_ns = 1.81
uncertainty_ns = [0.01, 0.03]

# PORTS
# Scan ports carry nothing in functional mode. The test-mode SDC gives them
# 40% of the shift period, and sign-off asks for at least 10%.
[[timing.port]]
name = "scan_*"
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_out is tied low in the RTL"

# RESET SYNCHRONIZERS
# Each raw reset clears its own two-flop synchronizer, whose output gates the
# domain's ports, and is sampled by two plain flops, whose output resets the
# domain's flops at one edge. It reaches nothing else.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.meta_q", "u_core_rst_sync.sync_rst_n"]
reason = "the core reset pin clears the core domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_rst_sync.clear_meta_q"]
reason = "the core reset pin, sampled on the core clock by clear_meta_q and clear_q, the core domain's clear"

[[crossing]]
scheme = "reset"
from = ["half_rst_n"]
to = ["u_half_rst_sync.meta_q", "u_half_rst_sync.sync_rst_n"]
reason = "the half-rate reset pin clears the half-rate domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["half_rst_n"]
to = ["u_half_rst_sync.clear_meta_q"]
reason = "the half-rate reset pin, sampled on the half-rate clock by clear_meta_q and clear_q, the half-rate domain's clear"

# SRAMS
[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/vector_unit/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tests/cases/vector_unit/models/fakeram7_256x34.v"]
