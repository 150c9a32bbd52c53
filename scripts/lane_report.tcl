source scripts/report_session.tcl

# The session must hold the requested corner and no other, since the
# report's figures are read without naming one
set corner [expr {[info exists ::env(REPORT_CORNER)] && $::env(REPORT_CORNER) ne "" ? $::env(REPORT_CORNER) : "slow"}]
set loaded [get_scenes]
if {$loaded ne [list $corner]} {
    error "the session holds the corners {$loaded}, not $corner alone"
}

set insertion_target [expr {[info exists ::env(LANE_INSERTION_TARGET)] ? $::env(LANE_INSERTION_TARGET) : 120}]
set spread_target [expr {[info exists ::env(SPREAD_TARGET)] ? $::env(SPREAD_TARGET) : 40}]
set slack_target [expr {[info exists ::env(SLACK_TARGET)] ? $::env(SLACK_TARGET) : 0}]
set flop_count 34
set failures {}
set problems {}

# Flops whose D a lane's data pins reach through buffers and inverters.
# capture_flops stops after two buffers, while hold repair can put a longer
# chain ahead of a capture flop, so the chains are followed here to their end.
proc lane_flops {lane} {
    set flops {}
    foreach bterm [$::block getBTerms] {
        if {![string match "lane${lane}_data*" [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                        lappend flops $inst
                    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $flops]
}

proc bit_of {port} {
    regexp {\[(\d+)\]} $port -> bit
    return $bit
}

set fifos {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        lappend fifos $inst
    }
}

# LANES
set summary {}
set details {}
foreach lane {0 1 2 3} {
    set clock lclk$lane
    set ports [get_ports lane${lane}_data*]
    set buffers [tree_buffers $clock {A1}]
    set lane_failures {}
    if {$buffers == 0} {
        lappend lane_failures "no clock tree built"
    }

    # FIFO write clock
    set fifo_insertion ""
    foreach inst $fifos {
        set insertion [clock_insertion [sta_pin $inst wclk] $clock rise]
        if {[llength $insertion]} {
            if {$fifo_insertion ne ""} {
                lappend problems "lane $lane: $clock reaches more than one FIFO wclk"
            }
            set fifo_insertion [lindex $insertion 0]
        }
    }
    if {$fifo_insertion eq ""} {
        lappend problems "lane $lane: $clock reaches no FIFO wclk"
        lappend lane_failures "FIFO"
    }

    # Capture flops
    set flops [lane_flops $lane]
    if {[llength $flops] != $flop_count} {
        lappend problems "lane $lane: [llength $flops] capture flops, expected $flop_count"
        lappend lane_failures "flop count"
    }
    set rows {}
    foreach flop $flops {
        set clock_pin [sta_pin $flop CLK]
        set data_pin [sta_pin $flop D]
        set transition [active_transition $clock_pin]
        set insertion [clock_insertion $clock_pin $clock $transition]
        if {![llength $insertion]} {
            lappend problems "lane $lane: $clock does not reach [$flop getName]"
            continue
        }
        set setup {}
        set data {}
        set port ""
        foreach path_end [find_timing_paths -from $ports -to $data_pin -path_delay max -endpoint_path_count 8 -group_path_count 8] {
            set path [$path_end path]
            set start [$path start_path]
            lappend setup [ps [$path_end slack]]
            lappend data [ps [expr {[$path arrival] - [$start arrival]}]]
            set port [get_full_name [$start pin]]
        }
        set hold {}
        foreach path_end [find_timing_paths -from $ports -to $data_pin -path_delay min -endpoint_path_count 8 -group_path_count 8] {
            lappend hold [ps [$path_end slack]]
        }
        if {![llength $setup] || ![llength $hold]} {
            lappend problems "lane $lane: no timed path from the lane pins to [$flop getName]/D"
            continue
        }
        set data [tcl::mathfunc::max {*}$data]
        set clock_delay [lindex $insertion 0]
        lappend rows [list [bit_of $port] $port $transition $clock_delay $data [expr {$data - $clock_delay}] \
            [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold] [get_full_name [$clock_pin instance]]]
    }
    if {[llength $rows] != [llength $flops]} {
        lappend lane_failures "flops unmeasured"
    }
    set pairs {}
    foreach row $rows {
        dict lappend pairs [lindex $row 1] [lindex $row 2]
    }
    dict for {port edges} $pairs {
        if {[lsort $edges] ne {fall rise}} {
            lappend problems "lane $lane: $port reaches flops on the edges [join $edges { and }]"
            if {"edge pairs" ni $lane_failures} {
                lappend lane_failures "edge pairs"
            }
        }
    }
    if {![llength $rows]} {
        lappend summary [list $lane 0 $buffers {} {} $fifo_insertion {} {} {} {} "FAIL ([join $lane_failures {, }])"]
        lappend failures "lane $lane"
        continue
    }
    set rows [lsort -integer -index 0 [lsort -index 2 -decreasing $rows]]
    dict set details $lane $rows

    # Lane figures
    set inserts [lmap row $rows {lindex $row 3}]
    set skews [lmap row $rows {lindex $row 5}]
    set earliest [tcl::mathfunc::min {*}$inserts]
    set latest [tcl::mathfunc::max {*}[concat $inserts $fifo_insertion]]
    set spread [expr {[tcl::mathfunc::max {*}$skews] - [tcl::mathfunc::min {*}$skews]}]
    set setup [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 6}]]
    set hold [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 7}]]
    if {$latest > $insertion_target} {
        lappend lane_failures "insertion"
    }
    if {$spread > $spread_target} {
        lappend lane_failures "spread"
    }
    if {$setup < $slack_target} {
        lappend lane_failures "setup"
    }
    if {$hold < $slack_target} {
        lappend lane_failures "hold"
    }
    set result [expr {[llength $lane_failures] ? "FAIL ([join $lane_failures {, }])" : "PASS"}]
    lappend summary [list $lane [llength $rows] $buffers $earliest [tcl::mathfunc::max {*}$inserts] \
        $fifo_insertion $latest $spread $setup $hold $result]
    if {[llength $lane_failures]} {
        lappend failures "lane $lane"
    }
}

# DESIGNED PATHS
# Each lane data pin must reach its flops through its port buffer and two
# delay buffers of the designed type, dont_touch, and nothing else
set path_problems [lane_path_problems]
foreach problem $path_problems {
    lappend problems "path $problem"
}
if {[llength $path_problems]} {
    lappend failures "lane paths"
}

# REPORT
proc cell {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

line "Lane capture at the $corner corner"
line
line "database        $odb_file"
line "parasitics      $parasitics"
line "capture flops   flops whose D the lane's 17 data pins reach through buffers or inverters,"
line "                one for each pin and lclk edge (edge: the lclk edge that clocks the flop)"
line "insertion       latest arrival of the active lclk edge at a capture flop CLK or the FIFO wclk,"
line "                from the lclk port with its driver model, less the edge time, late derate 1.05"
line "data            latest delay from the lane data port (driver model included) to the flop's D,"
line "                the worse of the rising and falling data"
line "data - clock    data less the insertion at the same flop, spread = largest less smallest in the lane"
line "setup, hold     worst slack from the lane data ports to the capture flops, against the SDC's input"
line "                delays (400 ps max, 160 ps min after each lclk edge) and lclk uncertainty (40 ps, 8 ps)"
line "paths           each data pin through [join $lane_path_masters { > }] (port buffer, two delay buffers), dont_touch"
line "targets         insertion <= $insertion_target ps, spread <= $spread_target ps, setup and hold slack >= $slack_target ps"
line
line "All figures in ps."
line
set figures {
    "capture flops" count count
    "clock buffers and inverters" buffers tree
    "insertion, earliest capture flop" earliest ""
    "insertion, latest capture flop" latest_flop ""
    "insertion, FIFO wclk" fifo ""
    "insertion, lane" latest insertion
    "data - clock spread" spread spread
    "setup slack" setup slack
    "hold slack" hold slack
}
set limits [dict create count "= $flop_count" tree "> 0" insertion "<= $insertion_target" spread "<= $spread_target" slack ">= $slack_target"]
line [format "%-34s %9s %9s %9s %9s   %s" figure "lane 0" "lane 1" "lane 2" "lane 3" target]
foreach {title key limit} $figures {
    set values {}
    foreach row $summary {
        lassign $row lane count buffers earliest latest_flop fifo latest spread setup hold result
        lappend values [expr {$key in {count buffers} ? [set $key] : [cell [set $key]]}]
    }
    line [format "%-34s %9s %9s %9s %9s   %s" $title {*}$values [expr {$limit eq "" ? "" : [dict get $limits $limit]}]]
}
line [format "%-34s %9s %9s %9s %9s" result {*}[lmap row $summary {lindex [lindex $row end] 0}]]
foreach row $summary {
    if {[lindex $row end] ne "PASS"} {
        line "lane [lindex $row 0]: [lindex $row end]"
    }
}

dict for {lane rows} $details {
    line
    line "Lane $lane capture flops"
    line [format "%-15s %-5s %9s %7s %12s %7s %7s  %s" "data pin" edge insertion data "data - clock" setup hold flop]
    foreach row $rows {
        lassign $row bit port transition insertion data difference setup hold flop
        line [format "%-15s %-5s %9.1f %7.1f %12.1f %7.1f %7.1f  %s" $port $transition $insertion $data $difference $setup $hold $flop]
    }
}

line
foreach problem $problems {
    line "problem: $problem"
}
line "lane report: [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]"
finish $failures
