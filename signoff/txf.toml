include = ["signoff/txf.limits.toml", "signoff/txf_power.toml", "signoff/txf_common.toml"]
design = "design.json"

[files]
synth = "build/synth/txf.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes of the 1.4 GHz grade: core_clk at 714.3 ps
[[mode]]
name = "func"
sdc = ["constraints/txf_func.sdc"]
vars = { CORE_CLK_PERIOD = "714.3" }

[[mode]]
name = "shift"
sdc = ["constraints/txf_shift.sdc"]
vars = { CORE_CLK_PERIOD = "714.3" }

# The slack check passes at zero. The block keeps release 1.1's margins: setup of at least 20.7 ps at SS and
# hold of at least 12 ps at every corner in both modes (design plan, "Timing margins").
[[goal]]
figure = "setup_slack_ns"
min = 0.0207

[[goal]]
figure = "hold_slack_ns"
min = 0.012
