# Sign-off of the partition, hardened once and placed four times
include = "signoff/xtc_part.limits.toml"
design = "designs/xtc_part.json"
patience = 3

[files]
synth = "build/xtc_part/1_synth.v"
def = "build/xtc_part/final.def"
gds = "build/xtc_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xtc_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_part.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Every port is registered on both sides of the boundary, so the cycle is
# split evenly between the top and the partition
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis; the RTL only declares the ports"
