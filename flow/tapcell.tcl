# Well taps and row end caps

source flow/common.tcl
read_db $::env(FLOW_DIR)/2_power_grid.odb
read_constraints

# Taps every 20 um keep every cell within 10 um of one, inside the kit's 30 um; the halo is the outline's, as in
# the floorplan.
source $::env(OUTLINE_FILE)
lassign [dict get $::outline halo] halo_x halo_y
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y
global_connect

report_stage 3_tapcell
save_stage 3_tapcell
