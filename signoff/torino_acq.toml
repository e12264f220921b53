include = "signoff/torino_acq.limits.toml"
design = "designs/torino_acq.json"
related_clocks = [["core_clk", "axi_clk"]]
# Eight tiles and twelve SRAMs, about three times a single tile's run
patience = 4

[vars]
top = "build/flow_top/results/asap7/torino_acq/base"
tile = "build/flow_tile/results/asap7/acq_tile/base"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/torino_acq/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/torino_acq/shift.sdc"]

[[macro]]
name = "acq_tile"
lef = "$tile/acq_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/acq_tile_slow.lib", typical = "$tile/acq_tile_typical.lib", fast = "$tile/acq_tile_fast.lib" }

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "The flow turns the top's flops into scan flops at the floorplan and stitches its own chains after global placement, in place of the constant that the RTL drives on their scan_out ports."

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
reason = "Scan data into the tiles' chains. In functional mode scan_en is held at 0, so every scan flop of a tile takes D and never samples scan_in; shift mode times these ports on core_clk."

[[allow]]
what = "constant_output"
names = ["res_tdata[51]", "res_tdata[52]", "res_tdata[53]", "res_tdata[54]", "res_tdata[55]", "res_tdata[56]", "res_tdata[57]", "res_tdata[58]", "res_tdata[59]", "res_tdata[60]", "res_tdata[61]", "res_tdata[62]", "res_tdata[63]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "Bits 63:51 of a result beat are 0 by the specification, and the slave answers only OKAY or SLVERR, whose low response bit is 0."

# Committed views against the ones that `make handoff` writes from the final
# database (views/README.rst); `make signoff` writes the hand-off before this
# sign-off runs.
[[rebuilt]]
committed = "views/torino_acq.lef"
built = "build/handoff/torino_acq.lef"

[[rebuilt]]
committed = "views/torino_acq_*.lib"
built = "build/handoff/torino_acq_*.lib"

# The bench runs against the earlier RTL they were written for
[[fault]]
patch = "tests/cases/faults/bridge_1_0.patch"
fails = "bench:run/test=withdrawn_reads"

[[fault]]
patch = "tests/cases/faults/sequencer_1_1.patch"
fails = "bench:run/test=abort_sums"
