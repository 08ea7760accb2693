# Sign-off of the top's part of the second metal revision (eco/id_rev3), block ID 0x58544303
include = ["signoff/xtc_top.limits.toml", "signoff/xtc_top.shared.toml"]
design = "eco/id_rev3/xtc_top.json"

# The partition of the same revision, with its own sign-off run
[[macro]]
name = "xtc_part"
lef = "build/eco/id_rev3/xtc_part/views/xtc_part.lef"
gds = "build/eco/id_rev3/xtc_part/final.gds"
lib = { slow = "build/eco/id_rev3/xtc_part/views/xtc_part_slow.lib", typical = "build/eco/id_rev3/xtc_part/views/xtc_part_typ.lib", fast = "build/eco/id_rev3/xtc_part/views/xtc_part_fast.lib" }
report = "build/signoff/xtc_part_id_rev3/report.json"

[files]
synth = "build/eco/id_rev3/xtc_top/1_synth.v"
def = "build/eco/id_rev3/xtc_top/final.def"
gds = "build/eco/id_rev3/xtc_top/final.gds"

[frozen]
start = "build/xtc_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal revision rewires spare cells in the released base layers, so every cell, fill included, stays where the release placed it, and the ports and outline stay as the chip's integration uses them"
