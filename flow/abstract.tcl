# Hand-off: LEF abstract of the routed block

source flow/common.tcl
read_db $::env(FLOW_DIR)/final.odb
set out $::env(HANDOFF_DIR)

# The technology has no layer above M7, so neither has the abstract. The M7 straps are the supply pins, since
# the floorplan made them the block's VDD and VSS pins, and the read-back holds them to the final DEF.
write_abstract_lef -bloat_occupied_layers $out/txf.lef
