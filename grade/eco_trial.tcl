# Routed ECO trial on the grade's final database
#
# Puts a buffer on a handful of nets spread over the die, legalizes the new
# cells with every other cell locked, routes globally and in detail with
# every net free, and then counts the nets whose wires the router changed
# beyond the touched ones. The trial database is written beside the final
# one and never replaces it; timing is not judged here.

source flow/load.tcl
read_libraries {slow}

set input  $::env(TRIAL_INPUT)
set output $::env(TRIAL_OUTPUT)
set report $::env(TRIAL_REPORT)
set count  [expr {[info exists ::env(TRIAL_BUFFERS)] ? $::env(TRIAL_BUFFERS) : 24}]

read_db $input
set block [ord::get_db_block]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# WIRE SIGNATURES
# A wire is its encoding: opcode and datum of every entry
proc wire_signature {wire} {
    set items {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        lappend items [$wire getOpcode $i]:[$wire getData $i]
    }
    return [join $items ,]
}

proc signatures {block} {
    set result {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        dict set result [$net getName] [expr {$wire eq "NULL" ? "" : [wire_signature $wire]}]
    }
    return $result
}

remove_fillers
set before [signatures $block]
set cells_before [llength [$block getInsts]]

# EDITS
# Two-pin signal nets between standard cells, in name order, every
# (candidates / count)-th one, so that the buffers spread over the die
set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {[llength [$net getITerms]] != 2 || [$net getWire] eq "NULL"} continue
    set macro 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
    }
    if {!$macro} { lappend candidates [$net getName] }
}
set candidates [lsort $candidates]
if {[llength $candidates] < $count} {
    error "eco trial: only [llength $candidates] candidate nets"
}
set stride [expr {[llength $candidates] / $count}]
set chosen {}
for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $candidates [expr {$i * $stride + $stride / 2}]]
}

set insts {}
foreach inst [$block getInsts] {
    dict set insts [$inst getName] 1
}
global_route -start_incremental
set index 0
foreach name $chosen {
    insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_L -buffer_name eco_trial_$index
    incr index
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
check_placement -verbose

# Touched: the chosen nets and the new nets behind the buffers
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $insts [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name unused} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# DETAILED ROUTE, every net free
set start [clock seconds]
detailed_route -output_drc $report.drc -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
set minutes [expr {([clock seconds] - $start) / 60.0}]

set after [signatures $block]
set rerouted 0
set unrouted 0
set examples {}
dict for {name signature} $after {
    if {[dict exists $touched $name]} {
        if {$signature eq ""} { incr unrouted }
        continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
        incr rerouted
        if {[llength $examples] < 10} { lappend examples $name }
    }
}

set handle [open $report w]
puts $handle "input $input"
puts $handle "buffers [expr {[llength [$block getInsts]] - $cells_before}] of $count"
puts $handle "touched nets [dict size $touched], unrouted after the route $unrouted"
puts $handle "untouched nets rerouted $rerouted of [expr {[dict size $after] - [dict size $touched]}]"
puts $handle "examples $examples"
puts $handle [format "detailed route %.1f minutes" $minutes]
close $handle
puts "eco trial: [dict size $touched] touched nets, $rerouted untouched nets rerouted, $unrouted unrouted"

write_db $output
