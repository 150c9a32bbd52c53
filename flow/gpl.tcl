source flow/load.tcl
source flow/scan.tcl
read_libraries {slow}

read_db $build/2_floorplan.odb
read_sdc_strict $::env(FUNC_SDC)
set_flow_rc
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# These lines follow the placement stage up to its repair and must be kept
# in step with it, so that CI judges the placement the full flow builds on.
set density 0.60
global_placement -timing_driven -keep_resize_below_overflow 0 -timing_driven_net_reweight_overflow {30} \
    -density $density -pad_left 1 -pad_right 1

# SCAN CHAINS
set reports $build/reports
file mkdir $reports
scan_stitch $reports/3_gpl_scan_chains.txt
read_sdc_strict constraints/galatea_msr_func_scan.sdc
read_sdc_strict flow/scan_links.sdc

# CHECKS
# check_placement is left to the placement stage, since cells are not on
# rows or sites before legalization.
check_constraints $reports/3_gpl_check_setup.rpt
check_macros 1.08
global_connect
check_supply_pins

write_db $build/3_gpl.odb
