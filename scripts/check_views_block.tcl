source flow/load.tcl
source scripts/check_views_interface.tcl

foreach name {VIEW_CORNER ODB SPEF VIEW_SDC FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set corner $::env(VIEW_CORNER)
foreach file [list $::env(ODB) $::env(SPEF) $::env(VIEW_SDC)] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

read_libraries [list $corner]
read_db $::env(ODB)
apply_clocks
read_spef $::env(SPEF)

# REFERENCE REGISTERS
# The resolved func SDC names the register whose clock arrival each core and
# AHB budget counts from, and its timing derates.
set handle [open $::env(VIEW_SDC)]
set text [read $handle]
close $handle
set reference_pins {}
foreach {line clock pin} [regexp -all -inline -line {^set_input_delay .*-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set reference_pins $clock $pin 1
}
foreach clock {cclk hclk} {
    if {![dict exists $reference_pins $clock] || [dict size [dict get $reference_pins $clock]] != 1} {
        error "$::env(VIEW_SDC): expected one reference register for $clock"
    }
}
set derates [regexp -all -inline -line {^set_timing_derate .*$} $text]
if {[llength $derates] == 0} {
    error "$::env(VIEW_SDC): no set_timing_derate"
}

# MODE
# The clock muxes' cclk arcs are cut as in the func SDC. Left in, their slew
# merges into the lane and AHB clocks, which the model's arcs do not see.
set disabled [regexp -all -inline -line {^set_disable_timing .*$} $text]
if {[llength $disabled] == 0} {
    error "$::env(VIEW_SDC): no set_disable_timing"
}
foreach command $disabled {
    eval $command
}

# Late and early arrival of the rising clock at a register clock pin
proc clock_arrival {pin_name clock} {
    set pin [get_pins $pin_name]
    set times {}
    foreach side {max min} {
        set best ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
                set best $time
            }
        }
        $paths finish
        if {$best eq ""} {
            error "$clock does not reach $pin_name"
        }
        lappend times $best
    }
    return $times
}

proc references {} {
    sta::worst_slack_cmd max
    set found {}
    foreach clock {cclk hclk} {
        dict set found $clock [clock_arrival [lindex [dict keys [dict get $::reference_pins $clock]] 0] $clock]
    }
    return $found
}

# Whether a port's worst paths pass through a macro
proc macro_paths {patterns} {
    set found {}
    foreach port [get_ports $patterns] {
        set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            foreach path_end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                foreach pin [[$path_end path] pins] {
                    set cell [[$pin instance] cell]
                    if {$cell ne "NULL" && [$cell name] in $::macro_names} {
                        dict set found [get_full_name $port] [$cell name]
                    }
                }
            }
        }
    }
    return $found
}

# FIGURES
# The derates without objects go with the figures, so that the model check
# applies them to its top as a chip would.
set global_derates [lsearch -all -inline -not $derates {*\[*}]
set figures [dict create corner $corner odb $::env(ODB) spef $::env(SPEF) derates $global_derates]
foreach condition {derated underated} {
    if {$condition eq "derated"} {
        foreach command $derates {
            eval $command
        }
    } else {
        unset_timing_derate
    }
    set refs [references]
    apply_budgets $refs
    dict set figures $condition references $refs
    dict for {interface patterns} $interfaces {
        dict set figures $condition $interface [port_slacks $patterns]
        if {$condition eq "derated"} {
            dict set figures macros $interface [macro_paths $patterns]
        }
    }
    puts "$condition: references $refs"
}

file mkdir [file dirname $::env(FIGURES)]
set handle [open $::env(FIGURES) w]
puts $handle [list set block_figures $figures]
close $handle
puts "written to $::env(FIGURES)"
