# Sign-off of the top with its four partitions as hardened blocks
include = "signoff/xtc_top.limits.toml"
design = "designs/xtc_top.json"
patience = 4

# axi_clk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/xtc_top/1_synth.v"
def = "build/xtc_top/final.def"
gds = "build/xtc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xtc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "xtc_part"
lef = "build/xtc_part/views/xtc_part.lef"
gds = "build/xtc_part/final.gds"
lib = { slow = "build/xtc_part/views/xtc_part_slow.lib", typical = "build/xtc_part/views/xtc_part_typ.lib", fast = "build/xtc_part/views/xtc_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis; the RTL only declares the ports"

# Both resets reach only their two-stage reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer in each domain"
