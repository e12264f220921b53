include = "signoff/acq_tile.limits.toml"
design = "designs/acq_tile.json"
patience = 2

[files]
synth = "build/flow_tile/results/asap7/acq_tile/base/1_2_yosys.v"
odb = "build/flow_tile/results/asap7/acq_tile/base/6_final.odb"
gds = "build/flow_tile/results/asap7/acq_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_tile/shift.sdc"]

# Tile port budgets, as derived in the specification
[[timing.port]]
name = ["sum_in*", "ctl_in*", "rep_in"]
modes = ["func"]
input_ns = [0.0, 0.140]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["sum_out*", "ctl_out*", "rep_out"]
modes = ["func"]
output_ns = [0.0, 0.732]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ld_*", "rl_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flop and stitches the chains after global placement; with scan_en low every scan flop takes D"

# Committed views against the ones just built (views/README.rst).
[[rebuilt]]
committed = "views/acq_tile.lef"
built = "build/flow_tile/results/asap7/acq_tile/base/acq_tile.lef"

[[rebuilt]]
committed = "views/acq_tile_*.lib"
built = "build/flow_tile/results/asap7/acq_tile/base/acq_tile_*.lib"
