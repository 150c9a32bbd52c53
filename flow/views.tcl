source flow/load.tcl
set view $::env(VIEW)
set views $::env(VIEW_DIR)
file mkdir $views

# SESSION
# A timing model is written at its own corner, in a session of its own,
# since with several corners loaded the fast model takes the slow delays.
# The two modes' SDCs are resolved at the slow corner.
set corner [expr {$view in {slow fast} ? $view : "slow"}]
read_libraries [list $corner]
read_db $build/6_final.odb
set ::clock_tree_built 1

# The SDC's port budgets are measured on the propagated tree as it is read,
# so the parasitics come first. The model sessions read them again after the
# SDC, which times a port load set in between wrongly until then.
read_spef $build/6_final.spef

# TIMING MODELS
# write_timing_model adds the driving cell of the clock ports to every arc,
# and the chip's own driver would count it a second time, so the tool's
# model is written from a copy of the SDC without set_driving_cell. It has
# one clock-to-output arc for each output, the late one, and no derates, so
# scripts/timing_model.py keeps only its ports, capacitances, load axes and
# clock tree paths, and writes the arcs measured below.
if {$view in {slow fast}} {
    set handle [open $::env(FUNC_SDC)]
    set text [read $handle]
    close $handle
    set drive_lines [regexp -all -inline -line {^set_driving_cell .*$} $text]
    if {[llength $drive_lines] != 1} {
        error "$::env(FUNC_SDC): expected one set_driving_cell line"
    }
    regsub -all -line {^set_driving_cell .*$} $text "" text
    set model_sdc $build/views_model_$corner.sdc
    set handle [open $model_sdc w]
    puts -nonewline $handle $text
    close $handle

    read_sdc_strict $model_sdc
    read_sdc_strict $::env(FUNC_SCAN_SDC)
    set_propagated_clock [all_clocks]
    read_spef $build/6_final.spef
    write_timing_model -scene $corner -library_name galatea_msr_$corner $build/views_model_$corner.lib
    file delete $model_sdc

    # ARCS
    # Measured with the SDC's derates and its input driver, so that the port
    # slews are the budget's. write_timing_model takes the port loads aside
    # and back, and the parasitics only take them up again when read anew.
    source scripts/model_arcs.tcl
    eval [lindex $drive_lines 0]
    read_spef $build/6_final.spef
    set arcs [concat [port_capacitances] [port_drive [lindex $drive_lines 0] $text]]
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend arcs {*}[input_constraints $port]
        }
    }
    lappend arcs {*}[output_delays]
    write_arcs $build/views_arcs_$corner.txt $arcs
}

# RESOLVED SDC
# Written after reading, so that the port budgets stand as numbers and
# reference pins and the file reads without the sign-off install.
if {$view eq "func"} {
    read_sdc_strict $::env(FUNC_SDC)
    read_sdc_strict $::env(FUNC_SCAN_SDC)
}
if {$view eq "shift"} {
    read_sdc_strict $::env(SHIFT_SDC)
}
if {$view in {func shift}} {
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 4 $views/galatea_msr_$view.sdc
}

# ABSTRACT
if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/galatea_msr.lef
}
