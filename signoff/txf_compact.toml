include = ["signoff/txf_compact.limits.toml", "signoff/txf_compact_power.toml", "signoff/txf_common.toml"]
# The compact outline at the 1.4 GHz grade: the strip's netlist and design file, the compact layout and its own
# feed points (design plan, "Release 2.0: a compact derivative in a 2:1 outline")
design = "design.json"

[files]
synth = "build/synth/txf.v"
def = "build/flow_compact/final.def"
gds = "build/flow_compact/final.gds"

# Modes of the 1.4 GHz grade: core_clk at 714.3 ps
[[mode]]
name = "func"
sdc = ["constraints/txf_func.sdc"]
vars = { CORE_CLK_PERIOD = "714.3" }

[[mode]]
name = "shift"
sdc = ["constraints/txf_shift.sdc"]
vars = { CORE_CLK_PERIOD = "714.3" }

# The slack check passes at zero. The compact outline keeps the strip's margins at this grade: setup of at least
# 20.7 ps at SS and hold of at least 12 ps at every corner in both modes (design plan, "Timing margins").
[[goal]]
figure = "setup_slack_ns"
min = 0.0207

[[goal]]
figure = "hold_slack_ns"
min = 0.012
