# Worst setup path of each class the grade's plan names, on one database:
# CLASS_DB, CLASS_OUT, CLASS_STAGE (place, cts, grt or final). Before routing
# the parasitics are estimated from placement, and the final database is
# read with its slow-corner SPEF.
source flow/load.tcl
source flow/clock.tcl
read_libraries {slow}

read_db $::env(CLASS_DB)
set stage $::env(CLASS_STAGE)
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc_strict $::env(FUNC_SDC)
read_sdc_strict constraints/galatea_msr_func_scan.sdc
set_flow_rc
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
    read_spef $::env(FLOW_BUILD)/6_final.spef
} else {
    estimate_parasitics -placement
}

# CLASSES
proc registers {pattern} {
    return [get_cells -quiet $pattern]
}
set ring_macros [get_cells -quiet {g_ring*.u_ring.g_slice*.u_ring.u_macro}]
# Scan ports and scan pins are a class of their own, so the functional
# classes leave them out. With propagated clocks the scan_in port paths are
# clocked by cclk and otherwise head the port and outgoing crossing rows.
set data_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(cclk|lclk\d|hclk|scan_.*)$} [get_name $port]]} {
        lappend data_inputs $port
    }
}
set other_data_pins {}
foreach pin [all_registers -clock {lclk0 lclk1 lclk2 lclk3 hclk} -data_pins] {
    if {![regexp {/(SI|SE)$} [get_full_name $pin]]} {
        lappend other_data_pins $pin
    }
}
set classes [list \
    offset_loop  [list -from [registers {u_unpacker.g_context*.phase*}] -to [registers {u_unpacker.g_context*.phase*}]] \
    funnel       [list -to [registers {u_funnel.*}]] \
    ring_east    [list -from $ring_macros -to [registers {u_output.*}]] \
    crc          [list -to [registers {u_crc.*}]] \
    input_ports  [list -from $data_inputs] \
    output_ports [list -to [all_outputs]] \
    crossings    [list -from [get_clocks {lclk* hclk}] -to [get_clocks cclk]] \
    crossings_out [list -from [get_clocks cclk] -to $other_data_pins] \
    scan_links   [list -to [get_pins -quiet */SI]] \
    all          {}]

set handle [open $::env(CLASS_OUT) w]
puts $handle [format "%-14s %9s  %s" class "slack ps" "worst start -> worst end"]
foreach {name filter} $classes {
    set ends [find_timing_paths -path_delay max {*}$filter -group_path_count 1]
    if {[llength $ends] == 0} {
        error "path classes: $name matches no path"
    }
    set worst [lindex $ends 0]
    foreach path_end $ends {
        if {[$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    set start [get_full_name [[[$worst path] start_path] pin]]
    set end [get_full_name [$worst pin]]
    puts $handle [format "%-14s %9.1f  %s -> %s" $name [sta::time_sta_ui [$worst slack]] $start $end]
}
close $handle
puts "path classes: [file tail $::env(CLASS_OUT)] written"
