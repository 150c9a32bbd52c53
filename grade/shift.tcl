# The shift session of the clock tree stage, for the block and the grade:
# release 1.2's (flow/shift.tcl) with the falling-edge flops' scan enable
# split off first (grade/scan_enable.tcl) and that branch's wire from the
# port repaired.
source flow/load.tcl
source flow/clock.tcl
source grade/scan_enable.tcl
read_libraries {slow fast}

read_db $build/4_1_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_strict constraints/galatea_msr_shift.sdc
set_flow_rc
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
set kit_cells [record_kit_cells]

# SCAN ENABLE OF THE FALLING-EDGE FLOPS
estimate_parasitics -placement
report_stage 4_2_shift_before_split
split_falling_scan_enable BUFx4_ASAP7_75t_SL
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# SHIFT REPAIR
# In shift every flop runs on cclk, so scan links between the core and the
# lane and AHB trees get their hold repair here.
estimate_parasitics -placement
report_stage 4_2_shift_before
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
check_kit_cells $kit_cells
detailed_placement
check_placement -verbose
connect_supplies
check_supply_pins

# REPORTS
estimate_parasitics -placement
check_constraints $build/reports/4_2_shift_check_setup.rpt
report_stage 4_2_shift
report_cells shift
write_db $build/4_cts.odb
