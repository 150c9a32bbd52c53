source flow/load.tcl
source flow/clock.tcl
source flow/scan.tcl
read_libraries {slow fast}

read_db $build/4_0_tree.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
constrain_scan_links
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set kit_cells [record_kit_cells]
estimate_parasitics -placement
delay_macro_trees $macro_clock_advance
regroup_chains $build/scan_chains.txt
estimate_parasitics -placement
report_stage 4_0_tree

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# REPAIR
# Hold is repaired at both corners with 10 ps kept in hand for routing and
# extraction. The scan_mode net is repaired with its case analysis lifted,
# as in placement.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
check_kit_cells $kit_cells
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_supply_pins

# REPORTS
estimate_parasitics -placement
check_constraints $build/reports/4_1_cts_check_setup.rpt
report_stage 4_1_cts
report_cells cts
write_db $build/4_1_cts.odb
