source scripts/report_session.tcl

set corner [expr {[info exists ::env(REPORT_CORNER)] && $::env(REPORT_CORNER) ne "" ? $::env(REPORT_CORNER) : "slow"}]
set mode [expr {[info exists ::env(REPORT_MODE)] && $::env(REPORT_MODE) ne "" ? $::env(REPORT_MODE) : "func"}]
if {[get_scenes] ne [list $corner]} {
    error "the session holds the corners {[get_scenes]}, not $corner alone"
}
if {$mode ni {func shift}} {
    error "unknown mode $mode"
}
set dbu [$block getDbUnitsPerMicron]

# PATHS
# Every chain of cells from a lane data port to a flop's D, as
# {flop {cell ...} {net ...}}
proc port_paths {net cells nets} {
    set found {}
    lappend nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found [list $inst $cells $nets]
        } elseif {[llength $cells] < 16} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[port_paths [$output getNet] [concat $cells [list $inst]] $nets]
                }
            }
        }
    }
    return $found
}

# Half perimeter of a net's pins
proc net_length {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

proc worst_slack {from to delay} {
    set slacks {}
    set args [list -to $to -path_delay $delay -endpoint_path_count 8 -group_path_count 8]
    if {$from ne ""} {
        lappend args -from $from
    }
    foreach path_end [find_timing_paths {*}$args] {
        lappend slacks [ps [$path_end slack]]
    }
    return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
}

# CAPTURE PATHS
line "Lane data paths, $mode mode, $corner corner"
line
line "database        $odb_file"
line "constraints     $sdc_file"
line "parasitics      $parasitics"
line "cells           cells from the port to the flop, port side first"
line "wire            sum of the half perimeters of the path's nets (um)"
line "data            latest delay from the port, driver model included, to the flop's D"
line "clock           latest arrival of the active edge at the flop's CLK, less the edge time"
line "setup, hold     worst slack from the lane data ports to the flop's D"
line
line "All times in ps."
line
line [format "%-4s %-14s %-5s %7s %7s %7s %8s %7s %7s  %-40s %s" lane port edge wire data clock "d - c" setup hold cells flop]
set problems {}
set rows 0
foreach lane {0 1 2 3} {
    set clock [expr {$mode eq "func" ? "lclk$lane" : "cclk"}]
    for {set bit 0} {$bit < 17} {incr bit} {
        set port "lane${lane}_data\[$bit\]"
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "no port $port"
        }
        set paths [port_paths [$bterm getNet] {} {}]
        if {[llength $paths] != 2} {
            lappend problems "$port reaches [llength $paths] flops, not 2"
        }
        foreach path $paths {
            lassign $path flop cells nets
            set clock_pin [sta_pin $flop CLK]
            set data_pin [sta_pin $flop D]
            set transition [active_transition $clock_pin]
            set insertion [clock_insertion $clock_pin $clock $transition]
            set data {}
            foreach path_end [find_timing_paths -from [get_ports $port] -to $data_pin -path_delay max -endpoint_path_count 4 -group_path_count 4] {
                set timed [$path_end path]
                lappend data [ps [expr {[$timed arrival] - [[$timed start_path] arrival]}]]
            }
            set setup [worst_slack [get_ports $port] $data_pin max]
            set hold [worst_slack [get_ports $port] $data_pin min]
            if {![llength $insertion] || ![llength $data] || $setup eq "" || $hold eq ""} {
                lappend problems "$port to [$flop getName]: no timed path or no $clock arrival"
                continue
            }
            set data [tcl::mathfunc::max {*}$data]
            set clock_time [lindex $insertion 0]
            set length 0.0
            foreach net $nets {
                set length [expr {$length + [net_length $net]}]
            }
            set masters [join [lmap cell $cells {regsub {_ASAP7_75t_} [[$cell getMaster] getName] {_}}] >]
            line [format "%-4s %-14s %-5s %7.1f %7.1f %7.1f %8.1f %7.1f %7.1f  %-40s %s" $lane $port $transition \
                $length $data $clock_time [expr {$data - $clock_time}] $setup $hold $masters [$flop getName]]
            incr rows
        }
    }
}

# LANE FIFO WRITE PINS
# The hold checks against wclk, worst over each pin's paths
line
line "Lane FIFO write pins, worst setup and hold slack at each"
line [format "%-44s %7s %7s" pin setup hold]
set fifo_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(wen_in|waddr_in|wdata_in|wmask_in)} $name]} continue
        if {[$iterm getNet] eq "NULL"} continue
        set pin [sta_pin $inst $name]
        set setup [worst_slack {} $pin max]
        set hold [worst_slack {} $pin min]
        if {$setup eq "" || $hold eq ""} {
            set driver [driver_iterm [$iterm getNet]]
            if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                line [format "%-44s %7s %7s" [$inst getName]/$name constant constant]
            } else {
                lappend problems "[$inst getName]/$name: no timed path"
            }
            continue
        }
        line [format "%-44s %7.1f %7.1f" [$inst getName]/$name $setup $hold]
        incr fifo_pins
    }
}

line
foreach problem $problems {
    line "problem: $problem"
}
if {$rows != 136 || $fifo_pins == 0} {
    lappend problems "$rows capture paths and $fifo_pins FIFO write pins measured, expected 136 and more than none"
}
line "lane paths: [expr {[llength $problems] ? "FAIL" : "DONE"}], $rows capture paths, $fifo_pins FIFO write pins"
finish $problems
