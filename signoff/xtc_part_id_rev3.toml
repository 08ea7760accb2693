# Sign-off of the partition's part of the second metal revision (eco/id_rev3), PSTATUS bit 5
include = ["signoff/xtc_part.limits.toml", "signoff/xtc_part.shared.toml"]
design = "eco/id_rev3/xtc_part.json"

[files]
synth = "build/eco/id_rev3/xtc_part/eco_synth.v"
def = "build/eco/id_rev3/xtc_part/final.def"
gds = "build/eco/id_rev3/xtc_part/final.gds"

[frozen]
start = "build/xtc_part/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal revision rewires spare cells in the released base layers, so every cell, fill included, stays where the release placed it, and the ports and outline stay as the top and the chip's integration use them"
