source flow/load.tcl
set corner $::env(VIEW_CORNER)
read_libraries [list $corner]

read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# HAND-OFF VIEWS
# One corner a session, since a timing model written with several corners
# loaded takes the slow delays into the fast view.
file mkdir $build/views
write_timing_model -scene $corner -library_name galatea_msr_$corner $build/views/galatea_msr_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/galatea_msr.lef
}
