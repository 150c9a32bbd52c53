# ELECTRICAL REPAIR AFTER HOLD (grade only)
# Sign-off counts slew on every net at the slow corner, the constant scan
# nets included. In g1250-1 six pins reached 354.6 ps against 320 after
# routing, on nets that hold repair had changed after the global-route
# stage's repair_design, and the post-route ECO's flavour swaps could not
# mend them. This session repeats that repair_design on the hold-repaired
# database, at the slow corner with the scan case analysis lifted, with the
# same margins; the fast hold passes then run again (grade/grade.mk).
source flow/load.tcl
source flow/clock.tcl
source grade/load.tcl
read_libraries {slow}

read_db $build/5_1_grt.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
constrain_scan_links
set_propagated_clock [all_clocks]
set_flow_rc
source flow/grt_rc.tcl
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set kit_cells [record_kit_cells]
set reports $build/reports

global_route -start_incremental
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_mode scan_en}]
puts "electrical: [llength [slew_violators]] slew pins over the limit before"
repair_design -slew_margin 20 -cap_margin 20
puts "electrical: [llength [slew_violators]] slew pins over the limit after"
set_case_analysis 0 [get_ports {scan_mode scan_en}]
read_sdc_strict flow/scan_links.sdc
check_kit_cells $kit_cells
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/5_1_congestion_electrical.rpt
check_placement -verbose
connect_supplies
check_supply_pins

estimate_parasitics -global_routing
report_stage 5_1_electrical
report_cells electrical
write_db $build/5_1_grt.odb
