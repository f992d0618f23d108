include = ["signoff/txf.limits.toml", "signoff/txf_power.toml", "signoff/txf_common.toml"]
design = "design.json"

[files]
synth = "build/synth/txf.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
