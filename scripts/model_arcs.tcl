# PORT DRIVE
# Capacitance of each input port's net, wire included, at both sides. The
# model's pins carry it as a range, since the smaller value serves the early
# paths.
proc port_capacitances {} {
    set found {}
    foreach port [all_inputs] {
        set pins [[sta::get_port_pin $port] connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin is_load] && ![$pin is_top_level_port]} {
                set net [$pin net]
                set values [lmap side {min max} {sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] $side]}]
                lappend found [list capacitance [get_full_name $port] {*}$values]
                break
            }
        }
        $pins finish
    }
    return $found
}

# The SDC's driving cell with its Liberty file, and the global derates on
# cell and net delays. The driver's delay takes the net derate, and the load
# dependence of an output the cell derate.
proc port_drive {drive_line sdc_text} {
    if {![regexp -- {-lib_cell (\S+)} $drive_line -> cell] || ![regexp -- {-pin (\S+)} $drive_line -> pin]} {
        error "set_driving_cell without -lib_cell and -pin: $drive_line"
    }
    set lib_cells [get_lib_cells */$cell]
    if {[llength $lib_cells] != 1} {
        error "$cell: expected one Liberty cell in the session, found [llength $lib_cells]"
    }
    set found [list [list driver $cell $pin [get_property [$lib_cells liberty_library] filename]]]
    foreach side {early late} {
        set factors [dict create cell 1.0 net 1.0]
        foreach line [regexp -all -inline -line "^set_timing_derate .*-$side .*\$" $sdc_text] {
            if {[string match {*\[*} $line] || [string match {*$*} $line] || ![regexp -- "-$side (\\S+)" $line -> factor]} continue
            foreach kind {cell net} {
                if {[string match "*-${kind}_delay*" $line] || ![regexp -- {-(cell|net)_(delay|check)} $line]} {
                    dict set factors $kind $factor
                }
            }
        }
        dict for {kind factor} $factors {
            lappend found [list derate $side $kind $factor]
        }
    }
    return $found
}

proc clock_port {clock} {
    set sources [$clock sources]
    if {[llength $sources] != 1} {
        error "clock [get_name $clock] has [llength $sources] source pins"
    }
    return [get_full_name [lindex $sources 0]]
}

proc edge_name {transition} {
    return [expr {$transition eq "^" ? "rise" : "fall"}]
}

# INPUT CONSTRAINTS
# Setup and hold of each input against each clock edge that captures it, as
# write_timing_model takes them (data delay less clock delay plus the check),
# but on derated paths with the SDC's driver. Both delays still hold the
# driver's delay, which scripts/timing_model.py takes out.
proc input_constraints {port} {
    set found {}
    set name [get_full_name $port]
    foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_from $port -path_delay min_max \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach path_end $ends {
            if {[$path_end is_output_delay]} {
                lappend found [list through $name [get_full_name [$path_end pin]] - - $rf -]
                continue
            }
            set edge [$path_end target_clk_edge]
            if {$edge eq "NULL"} continue
            set clock_rf [edge_name [$edge transition]]
            set clock [clock_port [$edge clock]]
            set side [$path_end min_max]
            set path [$path_end path]
            set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]]
                - [sta::time_sta_ui [[$path start_path] arrival]]}]
            set latency [sta::time_sta_ui [$path_end target_clk_delay]]
            set margin [sta::time_sta_ui [$path_end margin]]
            if {$side eq "max"} {
                lappend found [list setup $name $clock $clock_rf $rf - [expr {$data - $latency + $margin}]]
            } else {
                lappend found [list hold $name $clock $clock_rf $rf - [expr {$latency - $data + $margin}]]
            }
        }
    }
    return $found
}

# OUTPUT DELAYS
# Earliest and latest arrival at each output from each launching clock
# edge, at the SDC's load, with the slew there. The clock's arrival still
# holds its driver's delay. Paths from input ports are left to
# input_constraints.
proc output_delays {} {
    sta::worst_slack_cmd max
    set found {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach rf {rise fall} {
            foreach side {max min} {
                set worst {}
                set paths [$vertex path_iterator $rf $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set tag [$path tag]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) clk_src} $tag -> clock_name transition]
                        || [string match "* input *" $tag]} continue
                    set clock [get_clocks $clock_name]
                    set clock_rf [edge_name $transition]
                    set waveform [$clock waveform]
                    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$clock_rf eq "rise" ? 0 : 1}]]]
                    set delay [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]
                    set key [list [clock_port $clock] $clock_rf]
                    if {![dict exists $worst $key] || ($side eq "max" ? $delay > [dict get $worst $key] : $delay < [dict get $worst $key])} {
                        dict set worst $key $delay
                    }
                }
                $paths finish
                set slew [get_property $port slew_${side}_$rf]
                dict for {key delay} $worst {
                    lappend found [list [expr {$side eq "max" ? "late" : "early"}] $name {*}$key $rf $load $delay $slew]
                }
            }
        }
    }
    return $found
}

proc write_arcs {file lines} {
    set handle [open $file w]
    foreach line $lines {
        puts $handle [join [lmap field $line {
            if {[string is double -strict $field]} {format %.4f $field} {set field}
        }] " "]
    }
    close $handle
}
