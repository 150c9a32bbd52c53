source flow/load.tcl
source flow/clock.tcl
source flow/extract.tcl
read_libraries {slow fast}

read_db $build/6_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
read_sdc_strict constraints/galatea_msr_func_scan.sdc
set_propagated_clock [all_clocks]
set_flow_rc

# FINAL VIEWS
# Written ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

# REPORTS
extract_routed
write_spef $build/6_final.spef
report_stage 6_final
report_cells final
