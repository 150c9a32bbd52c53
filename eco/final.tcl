source flow/load.tcl
source flow/clock.tcl
source flow/extract.tcl
read_libraries {slow}

read_db $build/7_2_route.odb
set block [ord::get_db_block]
check_lane_paths

# FINAL VIEWS
# Written ahead of extraction, which drops the router's patches. The flow's
# file names let every report and view target run on this folder.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

# EXTRACTION
extract_routed
write_spef $build/6_final.spef
report_cells eco_final
