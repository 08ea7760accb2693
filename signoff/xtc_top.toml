# Sign-off of the top with its four partitions as hardened blocks
include = ["signoff/xtc_top.limits.toml", "signoff/xtc_top.shared.toml"]
design = "designs/xtc_top.json"

[files]
synth = "build/xtc_top/1_synth.v"
def = "build/xtc_top/final.def"
gds = "build/xtc_top/final.gds"
