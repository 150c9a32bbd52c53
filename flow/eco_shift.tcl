source flow/load.tcl
source flow/clock.tcl
source flow/extract.tcl
source flow/eco_swaps.tcl
read_libraries {slow fast}

read_db $build/5_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [[$inst getMaster] getName]
}

# FUNC SWAPS
set swaps $build/6_eco_swaps.txt
set handle [open $swaps]
set func_flops {}
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    # Names hold escaped brackets, so the line is split as text, not as a list
    if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> name master]} {
        error "eco: cannot read swap line $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: cannot find $name"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {[is_flop $inst]} {
        lappend func_flops $inst
    }
}
close $handle

read_sdc_strict constraints/galatea_msr_shift.sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set kit_cells [record_kit_cells]
set reports $build/reports

# EXTRACTION
# As in the func session, extraction drops the router's patches, so this
# session only adds to the list of swaps.
extract_routed
report_stage 6_0_eco_shift_before
proc undo {insts} {
    foreach inst $insts {
        $inst swapMaster [[ord::get_db] findMaster [dict get $::routed [$inst getName]]]
    }
}

# SLVT flops of the func session shorten the scan links, whose hold binds
# in this mode
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {[llength $func_flops] && $hold < 0} {
    undo $func_flops
    puts [format "eco: shift hold %.1f ps with %d flops in SLVT, flop swaps undone" $hold [llength $func_flops]]
}

# SETUP
# scan_en is due 40% into the shift period and reaches the falling-edge lane
# flops half a period later, so its buffer tree binds here. Sign-off, with
# one corner loaded, read these paths 5 ps worse than this session, so paths
# within 10 ps are swapped too.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: shift setup %.1f ps, hold %.1f ps before" $setup $hold]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
for {set round 0} {$round < 3} {incr round} {
    set swapped [swap_setup_paths 10]
    puts "eco: shift round $round, $swapped cells on failing setup paths swapped to SLVT"
    if {!$swapped} break
}

# ENDPOINT FLOPS
# Where the path still misses with every cell on it in SLVT, as on scan_en
# into lane 3's falling-edge flops, the flop itself goes to SLVT, whose
# setup time is about 5 ps shorter. The same 10 ps window applies.
set flop_swaps 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 10] {
    set iterm [sta::sta_to_db_pin [$path_end pin]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    incr flop_swaps [swap_to_faster [$iterm getInst] 1]
}
puts "eco: $flop_swaps endpoint flops of failing shift setup paths swapped to SLVT"

# LANE CLOCK LEAVES
# Sign-off, one corner at a time, read these paths 5.2 ps worse than this
# session (release 1.2: +3.4 ps here, -1.8 ps there). A falling-edge lane
# flop still within 6 ps then gets its clock later: the lane tree's leaf
# buffer that clocks it goes from SLVT to LVT, about 5 ps slower. That leaf
# also clocks rising-edge flops of the lane, whose shift hold at the pins
# keeps about 13 ps at the fast corner, and the swap is undone if shift
# hold gets worse and fails.
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set leaves {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 6] {
    set iterm [sta::sta_to_db_pin [$path_end pin]]
    if {$iterm eq "NULL" || $iterm eq "" || ![string match *u_capture.fall_half* [[$iterm getInst] getName]]} continue
    set driver [driver_iterm [[[$iterm getInst] findITerm CLK] getNet]]
    if {$driver eq ""} continue
    set leaf [$driver getInst]
    set master [[$leaf getMaster] getName]
    if {![is_clock_buffer $leaf] || ![string match *_ASAP7_75t_SL $master] || $leaf in $leaves} continue
    regsub {_SL$} $master {_L} slower
    $leaf swapMaster [[ord::get_db] findMaster $slower]
    lappend leaves $leaf
}
set hold_leaves [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {[llength $leaves] && $hold_leaves < 0 && $hold_leaves < $hold_before} {
    foreach leaf $leaves {
        regsub {_L$} [[$leaf getMaster] getName] {_SL} faster
        $leaf swapMaster [[ord::get_db] findMaster $faster]
    }
    puts [format "eco: shift hold %.1f ps with %d lane clock leaves in LVT, leaf swaps undone" $hold_leaves [llength $leaves]]
} else {
    puts "eco: [llength $leaves] lane clock leaves of failing shift setup paths swapped to LVT"
}
check_kit_cells $kit_cells
set changed {}
foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {[llength $changed] && $hold_after < 0 && $hold_after < $hold} {
    undo $changed
    puts [format "eco: shift hold %.1f ps after %d swaps, shift swaps undone" $hold_after [llength $changed]]
}

# SWAP LIST
set handle [open $swaps w]
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $routed [$inst getName]] ne $master} {
        puts $handle "[$inst getName] $master"
        incr count
    }
}
close $handle
puts [format "eco: %d swaps in all; shift setup %.1f ps, hold %.1f ps after" \
    $count [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_stage 6_1_eco_shift_after
