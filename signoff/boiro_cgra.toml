include = ["signoff/boiro_cgra.limits.toml", "signoff/boiro_cgra.power.toml"]
design = "design.json"

# the routed tile's views; an early run before routing names the placed ones by -D
[vars]
tile_views = "build/boiro_tile/final"

[[mode]]
name = "func"
sdc = ["constraints/boiro_cgra.sdc", "constraints/boiro_cgra_drive.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boiro_cgra.sdc", "constraints/boiro_cgra_drive.sdc"]

[[macro]]
name = "boiro_tile"
lef = "$tile_views/boiro_tile.lef"
gds = "build/boiro_tile/final/6_final.gds"
lib = { slow = "$tile_views/boiro_tile_slow.lib", typical = "$tile_views/boiro_tile_typical.lib", fast = "$tile_views/boiro_tile_fast.lib" }

[files]
synth = "build/boiro_cgra/synth/boiro_cgra.v"
def = "build/boiro_cgra/final.def"
gds = "build/boiro_cgra/boiro_cgra.gds"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, "boiro_tile/scan_in[0]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the top's share of each chain enters the tile's scan_in[0], which the tile reads only while scan_en is high"

[[allow]]
what = "constant_output"
names = ["rp_rdata[19]", "rp_rdata[20]", "rp_rdata[21]", "rp_rdata[22]", "rp_rdata[23]", "rp_rdata[24]", "rp_rdata[25]",
  "rp_rdata[26]", "rp_rdata[27]", "rp_rdata[28]", "rp_rdata[29]", "rp_rdata[30]", "rp_rdata[31]"]
reason = "no register has bits above 18, and unused bits read 0"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level*"]
stages = 2
reason = "request level from clk_rp, taken by the sync_2ff on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.acknowledge_level*"]
stages = 2
reason = "acknowledge level from clk, taken by the sync_2ff on clk_rp"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_address*", "u_register_port.request_write*", "u_register_port.request_data*"]
reason = "request words are held from the request level's rise until the acknowledge returns, and clk loads them under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data*"]
reason = "read data is held from the acknowledge's rise until the next access, and clk_rp loads it under the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_rp_n"]
modes = ["func"]
reason = "each asynchronous reset enters only its own two-stage reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_rp_n"]
modes = ["shift"]
reason = "while shifting, the reset synchronizers' flops take their data through the scan mux and the resets are held inactive by the tester"

# The spare cells' outputs are left open, so the structure check finds no
# constant output on them and they need no [[allow]] entry, which would fail
# as a name that matches no finding.

# the 1.2 GHz grade of release 1.6: the core period of 833 ps, and the power
# goal of release 1.4 (61.5 mW at 1.1 GHz) scaled by 1.2 / 1.1
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "power_mw"
max = 67.1

# the top's outline follows the 60.75 um tile of release 1.6, 296.514 x
# 149.58 um after snapping (44,352.6 um2)
[[goal]]
figure = "die_area_um2"
max = 44353
