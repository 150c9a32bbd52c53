source flow/load.tcl
source flow/clock.tcl

set mode $::env(ECO_MODE)
set reports $build/reports
file mkdir $reports
read_libraries {slow fast}

read_db $build/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc_strict $::env(FUNC_SDC)
    read_sdc_strict constraints/galatea_msr_func_scan.sdc
} elseif {$mode eq "shift"} {
    read_sdc_strict constraints/galatea_msr_shift.sdc
} else {
    error "eco: ECO_MODE is $mode, not func or shift"
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
}

# TIMING
# Both corners of one mode, on the extracted parasitics. Sign-off times each
# corner alone and decides. The paths through the ECO's cells are listed
# apart.
puts "eco timing, $mode:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/7_3_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/7_3_${mode}_hold.rpt
report_checks -through [get_pins u_eco_*/Y] -path_delay max -group_path_count 10 -digits 1 \
    > $reports/7_3_${mode}_eco_setup.rpt
report_checks -through [get_pins u_eco_*/Y] -path_delay min -group_path_count 10 -digits 1 \
    > $reports/7_3_${mode}_eco_hold.rpt
