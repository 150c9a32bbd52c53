source flow/load.tcl
source flow/extract.tcl
read_libraries [list [expr {[info exists ::env(REPORT_CORNER)] && $::env(REPORT_CORNER) ne "" ? $::env(REPORT_CORNER) : "slow"}]]

# INPUTS
foreach name {ODB REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set odb_file $::env(ODB)
set report_file $::env(REPORT)
set spef_file [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : ""}]
set sdc_file [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/galatea_msr_func.sdc"}]
foreach file [list $odb_file $sdc_file {*}[expr {$spef_file in {extract grt} ? "" : $spef_file}]] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
file mkdir [file dirname $report_file]
file delete -force $report_file

read_db $odb_file
set block [ord::get_db_block]
set_flow_rc

# PARASITICS
# They are loaded before the SDC, whose port budgets are measured on the
# propagated tree while it is read, and again after it, because a port load
# set in between is timed wrongly until the parasitics are loaded again.
proc load_parasitics {} {
    if {$::spef_file eq ""} {
        estimate_parasitics -placement
        return
    }

    # SPEF_SLOW=grt estimates from the stored global routes on the fitted
    # layer RC, as the global-route stage and its hold passes time them
    if {$::spef_file eq "grt"} {
        if {![info exists ::grt_loaded]} {
            source flow/grt_rc.tcl
            set_routing_layers -signal M2-M7 -clock M4-M7
            set_global_routing_layer_adjustment M2-M7 0.25
            global_route -start_incremental
            set ::grt_loaded 1
        }
        estimate_parasitics -global_routing
        return
    }

    # SPEF_SLOW=extract extracts the routed database in this session
    if {$::spef_file eq "extract"} {
        extract_routed
        return
    }
    read_spef $::spef_file
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
        error "cannot read the annotation summary of $::spef_file"
    }

    # Input ports and cells (the tree builder's dummy loads) that drive
    # nothing carry no net in the SPEF and are let pass
    set missing 0
    set section ""
    foreach row [split $text \n] {
        if {[string match "Found *" $row]} {
            set section [expr {[string match "*partially*" $row] ? "" : "driver"}]
            continue
        }
        set name [string trim $row]
        if {$section eq "" || $name eq ""} continue
        set bterm [$::block findBTerm $name]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
            set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
        } else {
            set iterm [$::block findITerm $name]
            if {$iterm eq "NULL"} {
                error "cannot find the unannotated driver $name"
            }
            set net [$iterm getNet]
            set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
        }
        if {$loads} {
            incr missing
        }
    }
    if {$missing || $partial} {
        error "$::spef_file leaves $missing loaded drivers unannotated and $partial partly annotated"
    }
}
if {$spef_file eq ""} {
    set parasitics "estimated from placement (estimate_parasitics -placement), no SPEF given"
} elseif {$spef_file eq "grt"} {
    set parasitics "estimated from the stored global routes on the fitted layer RC (flow/grt_rc.tcl)"
} elseif {$spef_file eq "extract"} {
    set parasitics "extracted from the routed database in this session, with the kit's via resistances"
} else {
    set parasitics "SPEF $spef_file"
}

load_parasitics
set ::clock_tree_built 1
read_sdc_strict $sdc_file
load_parasitics
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# CLOCK NETWORK QUERIES
proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Pin transition that clocks a register or macro: the clock edge of its
# clock-to-output or setup arcs
proc active_transition {pin} {
    set cell [[$pin instance] liberty_cell]
    set port [get_property $pin lib_pin_name]
    set key [$cell name]/$port
    if {![info exists ::active_cache($key)]} {
        set ::active_cache($key) ""
        foreach arc_set [$cell timing_arc_sets] {
            if {[[$arc_set from] name] eq $port && [$arc_set role] in {"Reg Clk to Q" setup}} {
                set ::active_cache($key) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
                break
            }
        }
    }
    return $::active_cache($key)
}

# Latest arrival of a clock at a pin, less the time of its source edge, as
# {picoseconds source_edge}. Empty when the clock does not reach the pin.
proc clock_insertion {pin clock transition} {
    set latest {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} continue
        if {$name ne $clock} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [ps [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        if {![llength $latest] || $time > [lindex $latest 0]} {
            set latest [list $time $edge]
        }
    }
    $paths finish
    return $latest
}

# Buffers and inverters in the tree of a clock port, followed through clock
# gates and through the lane clock muxes on the given inputs
proc tree_buffers {port mux_inputs} {
    set nets [list [[$::block findBTerm $port] getNet]]
    set seen {}
    set count 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                set name [$master getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^(BUF|INV|HB|CKINV|CLKBUF)} $name]} {
                    incr count
                } elseif {!([string match ICG* $name] && $pin eq "CLK") &&
                          !([string match AO22* $name] && $pin in $mux_inputs)} {
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $count
}

# STA pin of a database instance's pin
proc sta_pin {inst pin} {
    set found [[sta::find_instance [$inst getName]] find_pin $pin]
    if {$found eq "NULL" || $found eq ""} {
        error "[$inst getName] has no pin $pin"
    }
    return $found
}

# REPORT OUTPUT
set report_lines {}
proc line {{text ""}} {
    lappend ::report_lines [string trimright $text]
}
proc finish {failures} {
    set handle [open $::report_file w]
    puts $handle [join $::report_lines \n]
    close $handle
    puts [join $::report_lines \n]
    puts "written to $::report_file"
    if {[llength $failures]} {
        exit 1
    }
    exit 0
}
