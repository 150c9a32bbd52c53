source scripts/report_session.tcl

set skew_target [expr {[info exists ::env(SKEW_TARGET)] ? $::env(SKEW_TARGET) : 80}]
set insertion_target [expr {[info exists ::env(CLOCK_INSERTION_TARGET)] ? $::env(CLOCK_INSERTION_TARGET) : 350}]
set failures {}

# SINKS
# Every register clock pin and macro clock pin that cclk reaches. The lane
# FIFOs write on their lane clock, and every other macro clock pin must be
# on cclk.
set sinks {}
set problems {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [[[$pin instance] cell] name]
    if {$cell in $macro_names} continue
    set transition [active_transition $pin]
    if {$transition eq ""} {
        lappend problems "[get_full_name $pin] has no clock edge in $cell"
        continue
    }
    set insertion [clock_insertion $pin cclk $transition]
    if {[llength $insertion]} {
        lappend sinks [list {*}$insertion $transition register $cell [get_full_name $pin]]
    }
}
set register_count [llength $sinks]

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_names} continue
    foreach name {clk rclk wclk} {
        if {[$inst findITerm $name] eq "NULL"} continue
        set pin [sta_pin $inst $name]
        set transition [active_transition $pin]
        set insertion [clock_insertion $pin cclk $transition]
        set on_lane [expr {$master eq "fakeregfile_32x46" && $name eq "wclk"}]
        if {$on_lane && [llength $insertion]} {
            lappend problems "[get_full_name $pin] is reached by cclk"
        } elseif {!$on_lane && ![llength $insertion]} {
            lappend problems "[get_full_name $pin] is not reached by cclk"
        } elseif {!$on_lane} {
            lappend sinks [list {*}$insertion $transition macro $master/$name [get_full_name $pin]]
        }
    }
}
set macro_count [expr {[llength $sinks] - $register_count}]
if {$register_count == 0 || $macro_count == 0} {
    lappend problems "found $register_count register and $macro_count macro sinks"
}
if {[llength $problems]} {
    lappend failures "sinks"
}
if {![llength $sinks]} {
    foreach problem $problems {
        line "sink problem: $problem"
    }
    line "clock report: FAIL (no cclk sinks)"
    finish $failures
}

# FIGURES
set sinks [lsort -real -index 0 $sinks]
set buffers [tree_buffers cclk {}]
if {$buffers == 0} {
    lappend failures "no clock tree built"
}
set register_times [lmap sink $sinks {expr {[lindex $sink 3] eq "register" ? [lindex $sink 0] : [continue]}}]
set earliest [tcl::mathfunc::min {*}$register_times]
set latest_register [tcl::mathfunc::max {*}$register_times]
set latest [lindex $sinks end 0]
set skew [expr {$latest_register - $earliest}]
set total 0.0
set edges {}
foreach sink $sinks {
    set total [expr {$total + [lindex $sink 0]}]
    dict incr edges "from the cclk [lindex $sink 1] edge, [lindex $sink 2] at the pin"
}
set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set skew_result [expr {$skew <= $skew_target ? "PASS" : "FAIL"}]
set insertion_result [expr {$latest <= $insertion_target ? "PASS" : "FAIL"}]
if {$skew_result eq "FAIL"} {
    lappend failures "skew"
}
if {$insertion_result eq "FAIL"} {
    lappend failures "insertion"
}

# REPORT
line "cclk clock tree at the slow corner"
line
line "database    $odb_file"
line "parasitics  $parasitics"
line "sinks       [llength $sinks]: $register_count register clock pins, $macro_count macro clock pins"
line "edges       [join [lmap {key count} $edges {string cat "$count $key"}] { and }]"
line "tree        $buffers buffers and inverters from the cclk port"
line "arrival     latest arrival of each sink's active edge from the cclk port, less the edge time,"
line "            with the port driver model and the late derate (1.05 on cells and nets)"
line "skew        latest minus earliest of these arrivals over the register clock pins; the macros"
line "            are clocked ahead of the registers on a tree of their own"
line "insertion   latest of these arrivals over every sink"
line
line [format "%-22s %10s %10s  %s" figure "value (ps)" "target" result]
line [format "%-22s %10.1f %10s  %s" skew $skew "<= $skew_target" $skew_result]
line [format "%-22s %10.1f %10s  %s" "insertion (latest)" $latest "<= $insertion_target" $insertion_result]
line [format "%-22s %10.1f" "earliest register" $earliest]
line [format "%-22s %10.1f" "latest register" $latest_register]
line [format "%-22s %10.1f" "mean register" $mean]

foreach {title range} {"Earliest sinks" {0 4} "Latest sinks" {end-4 end}} {
    line
    line $title
    line [format "%10s  %-22s %s" "arrival" cell sink]
    foreach sink [lrange $sinks {*}$range] {
        lassign $sink insertion edge transition kind cell name
        line [format "%10.1f  %-22s %s" $insertion $cell $name]
    }
}

line
line "Macro clock pins, and their lead on the mean register arrival"
line [format "%-26s %6s %10s %10s %10s %10s" "master/pin" count min max mean lead]
set groups {}
foreach sink $sinks {
    if {[lindex $sink 3] ne "macro"} continue
    dict lappend groups [lindex $sink 4] [lindex $sink 0]
    lappend every [lindex $sink 0]
}
set groups [lsort -stride 2 -index 0 $groups]
lappend groups "every macro pin" $every
foreach {group values} $groups {
    set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    line [format "%-26s %6d %10.1f %10.1f %10.1f %10.1f" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $group_mean [expr {$mean - $group_mean}]]
}

line
foreach problem $problems {
    line "sink problem: $problem"
}
if {$buffers == 0} {
    line "no clock tree built: the cclk port drives its sinks with no buffer, so the figures above are for the bare net"
}
line "clock report: [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]"
finish $failures
