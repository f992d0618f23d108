include = ["signoff/txf_compact_1600.limits.toml", "signoff/txf_compact_power.toml", "signoff/txf_common.toml"]
# The compact outline at the 1.6 GHz grade: the strip's netlist and its 1.6 GHz design file, so that the bench and
# the gate-level runs use the grade's period, the compact layout and its own feed points
design = "design_1600.json"

[files]
synth = "build/synth/txf.v"
def = "build/flow_compact/final.def"
gds = "build/flow_compact/final.gds"

# Modes of the 1.6 GHz grade: core_clk at 625 ps
[[mode]]
name = "func"
sdc = ["constraints/txf_func.sdc"]
vars = { CORE_CLK_PERIOD = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/txf_shift.sdc"]
vars = { CORE_CLK_PERIOD = "625" }

# The slack check passes at zero. The compact outline keeps the strip's margins at this grade: setup of at least
# 5 ps at SS and hold of at least 12 ps at every corner in both modes (design plan, "Release 1.3: a 1.6 GHz speed
# grade").
[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.012
