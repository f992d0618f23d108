# Legal placement

source flow/common.tcl
read_db $::env(FLOW_DIR)/4_global_place.odb
read_constraints

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 5_detail_place
report_regions 5_detail_place
report_checks -path_delay max -group_path_count 5 -format end > $::env(FLOW_DIR)/reports/5_detail_place_paths.txt
save_stage 5_detail_place
