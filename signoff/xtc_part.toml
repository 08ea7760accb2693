# Sign-off of the partition, hardened once and placed four times
include = ["signoff/xtc_part.limits.toml", "signoff/xtc_part.shared.toml"]
design = "designs/xtc_part.json"

[files]
synth = "build/xtc_part/1_synth.v"
def = "build/xtc_part/final.def"
gds = "build/xtc_part/final.gds"
