# Release 1.1: the base with the transmit inhibit made in metal and via layers on its spare cells
include = ["signoff/txf.limits.toml", "signoff/txf_power.toml", "signoff/txf_common.toml"]
name = "txf-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/txf.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# The base's final database, built by the same make from the committed flow
[frozen]
start = "build/flow/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M7", "V6"]
reason = "the change is made in metal and via layers on the base's spare cells and routed on M2 to M4, so the base layers, the clock tree, the pins, the outline and the top metal and via masks stay as the base has them"
