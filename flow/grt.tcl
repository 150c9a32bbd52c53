source flow/load.tcl
source flow/clock.tcl
read_libraries {slow fast}

read_db $build/4_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
constrain_scan_links
set_propagated_clock [all_clocks]
set_flow_rc
source flow/grt_rc.tcl
set_flow_dont_use
set kit_cells [record_kit_cells]

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M4 to M7, as the routing limits give.
# A quarter of each layer is held back for the detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set reports $build/reports
file mkdir $reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# REPAIR
# Estimates from the global routes, on the layer RC fitted to the extracted
# routes, replace the placement ones. Slew and capacitance keep the margins
# that the specification derives from what the fit leaves. Hold is repaired
# after this session, one corner and mode at a time.
estimate_parasitics -global_routing
report_stage 5_0_grt_before
# scan_mode with its case analysis lifted, as in placement
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
check_kit_cells $kit_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt
check_placement -verbose
connect_supplies
check_supply_pins

# REPORTS
estimate_parasitics -global_routing
check_constraints $reports/5_1_grt_check_setup.rpt
report_stage 5_1_grt
report_cells grt
write_db $build/5_1_grt.odb
