# Sign-off of the top with its four partitions as hardened blocks
include = ["signoff/xtc_top.limits.toml", "signoff/xtc_top.shared.toml"]
design = "designs/xtc_top.json"

# The partition as released
[[macro]]
name = "xtc_part"
lef = "build/xtc_part/views/xtc_part.lef"
gds = "build/xtc_part/final.gds"
lib = { slow = "build/xtc_part/views/xtc_part_slow.lib", typical = "build/xtc_part/views/xtc_part_typ.lib", fast = "build/xtc_part/views/xtc_part_fast.lib" }

[files]
synth = "build/xtc_top/1_synth.v"
def = "build/xtc_top/final.def"
gds = "build/xtc_top/final.gds"
