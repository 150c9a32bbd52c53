source flow/load.tcl
source flow/clock.tcl
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
read_libraries [list $corner]

read_db $build/5_1_grt.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc_strict $::env(FUNC_SDC)
    constrain_scan_links
} else {
    read_sdc_strict constraints/galatea_msr_shift.sdc
}
set_propagated_clock [all_clocks]
set_flow_rc
source flow/grt_rc.tcl
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set kit_cells [record_kit_cells]
set reports $build/reports

# HOLD REPAIR
# One corner and one mode a session, as sign-off times them. With both
# corners loaded, the stage read 9.9 ps of hold where the slow corner alone
# reads 6.7 ps at an SE pin, so each pair gets a pass of its own.
global_route -start_incremental
estimate_parasitics -global_routing
report_stage 5_1_hold_${mode}_${corner}_before
# The margin covers what extraction takes from a global-route estimate on
# the fitted RC, as the specification derives it for each corner.
set hold_margin [dict get {fast 10 slow 10} $corner]

# The lane FIFOs' write pins lost up to 14 ps of hold from this estimate to
# extraction at the fast corner and 33 ps at the slow one, more than the
# margin, so their write clocks carry the rest as hold uncertainty here.
set fifo_margin [dict get {fast 5 slow 25} $corner]
set write_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        lappend write_clocks [[sta::find_instance [$inst getName]] find_pin wclk]
    }
}
if {[llength $write_clocks] != 4} {
    error "expected four lane FIFO write clocks, found [llength $write_clocks]"
}
set_clock_uncertainty -hold [expr {8 + $fifo_margin}] $write_clocks
repair_timing -hold -hold_margin $hold_margin
check_kit_cells $kit_cells
detailed_placement
# The session starts from the stored guides, without the full router's
# congestion passes, and a few hold buffers in a crowded gcell then stopped
# it (GRT-0116). The detailed router clears such overflow.
global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/5_1_congestion_hold_${mode}_${corner}.rpt
check_placement -verbose
connect_supplies
check_supply_pins

# REPORTS
estimate_parasitics -global_routing
report_stage 5_1_hold_${mode}_${corner}
report_cells hold_${mode}_${corner}
write_db $build/5_1_grt.odb
