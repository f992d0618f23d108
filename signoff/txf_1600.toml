include = ["signoff/txf_1600.limits.toml", "signoff/txf_power.toml", "signoff/txf_common.toml"]
# The same sources with core_clk at 625 ps, so that the bench and the gate-level runs use the grade's period
design = "design_1600.json"

[files]
synth = "build/synth/txf.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes of the 1.6 GHz grade: core_clk at 625 ps
[[mode]]
name = "func"
sdc = ["constraints/txf_func.sdc"]
vars = { CORE_CLK_PERIOD = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/txf_shift.sdc"]
vars = { CORE_CLK_PERIOD = "625" }

# The slack check passes at zero. The 1.6 GHz grade keeps setup of at least 5 ps at SS and hold of at least
# 12 ps at every corner in both modes (design plan, "Release 1.3: a 1.6 GHz speed grade").
[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.012
