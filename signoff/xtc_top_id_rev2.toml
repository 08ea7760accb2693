# Sign-off of the top's first metal revision (eco/id_rev2), block ID 0x58544302
include = ["signoff/xtc_top.limits.toml", "signoff/xtc_top.shared.toml"]
design = "eco/id_rev2/xtc_top.json"

# The partition as released
[[macro]]
name = "xtc_part"
lef = "build/xtc_part/views/xtc_part.lef"
gds = "build/xtc_part/final.gds"
lib = { slow = "build/xtc_part/views/xtc_part_slow.lib", typical = "build/xtc_part/views/xtc_part_typ.lib", fast = "build/xtc_part/views/xtc_part_fast.lib" }

[files]
synth = "build/eco/id_rev2/xtc_top/1_synth.v"
def = "build/eco/id_rev2/xtc_top/final.def"
gds = "build/eco/id_rev2/xtc_top/final.gds"

[frozen]
start = "build/xtc_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal revision rewires spare cells in the released base layers, so every cell, fill included, stays where the release placed it, and the ports and outline stay as the chip's integration uses them"
