include = "signoff/boiro_tile.limits.toml"
design = "designs/boiro_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/boiro_tile.sdc", "constraints/boiro_tile_drive.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boiro_tile.sdc", "constraints/boiro_tile_drive.sdc"]

[files]
synth = "build/synth/boiro_tile/boiro_tile.v"
def = "build/boiro_tile/final/6_final.def"
gds = "build/boiro_tile/final/6_final.gds"

# link ports from the link-hop budget of the specification (section Link-hop
# timing): the tile's shares of a hop are fixed times, 335 ps from a link input
# pin to setup and 125 ps from the mean clock to a link output pin, so at the
# 833 ps core period the inputs arrive 833 - 27 - 335 = 471 ps and the outputs
# are taken 833 - 27 - 125 = 681 ps after the mean clock
[[timing.port]]
name = "*_in_*"
modes = ["func"]
input_ns = [0.0, 0.471]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*_out_*"
modes = ["func"]
output_ns = [0.0, 0.681]
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_data[27]", "cfg_data[31]"]
reason = "no context word has a field in bits 27 or 31 (interface document, section Context format), so synthesis drops their input registers"

# The spare cells' outputs are left open, so the structure check finds no
# constant output on them and they need no [[allow]] entry, which would fail
# as a name that matches no finding.

# the 1.2 GHz grade of release 1.6: the core period of 833 ps, and the power
# goal of release 1.4 (7.3 mW at 1.1 GHz) scaled by 1.2 / 1.1
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "power_mw"
max = 8.0

# the outline sized from the scan-inserted cell area at 58%: 217 rows and a
# die of 60.75 um square (3,690.6 um2) for the netlist of release 1.6
[[goal]]
figure = "die_area_um2"
max = 3691
