include = ["signoff/txf.limits.toml", "signoff/txf_power.toml", "signoff/txf_common.toml"]
design = "design.json"

[files]
synth = "build/synth/txf.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The slack check passes at zero. The block keeps release 1.1's margins: setup of at least 20.7 ps at SS and
# hold of at least 12 ps at every corner in both modes (design plan, "Timing margins").
[[goal]]
figure = "setup_slack_ns"
min = 0.0207

[[goal]]
figure = "hold_slack_ns"
min = 0.012
