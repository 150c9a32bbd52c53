source flow/load.tcl
source flow/clock.tcl
read_libraries {slow}

read_db $build/5_1_grt.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_flow_rc
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $build/reports

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $build/logs/5_2_maze.log \
    -droute_end_iter 64 -drc_report_iter_step 10 \
    -verbose 1

# The kit has no antenna rules, so this only confirms that none apply
check_antennas -report_file $reports/5_2_antennas.rpt

write_db $build/5_2_route_unfilled.odb

# FILL
# Each flavour's rows need fillers with its own implant
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supply_pins

write_db $build/5_route.odb
