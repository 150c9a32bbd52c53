source flow/load.tcl
source flow/clock.tcl
source flow/extract.tcl
read_libraries {slow fast}

read_db $build/5_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
read_sdc_strict constraints/galatea_msr_func_scan.sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $build/reports

# EXTRACTION
# Extraction drops the router's patches, so this session only decides the
# swaps, and eco_apply.tcl makes them on the routed database.
extract_routed
report_stage 6_0_eco_before

# MISSES
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
# Sign-off checks slew on the constant scan nets too, so their case analysis
# is lifted for the electrical count and repair.
unset_case_analysis [get_ports {scan_mode scan_en}]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [regexp -all {VIOLATED} [sta::redirect_string_end]]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d electrical violations before" $setup $hold $electrical]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Every change is a swap to the same cell in the faster flavour, which has
# the same footprint and pin shapes, so the routed wires stay as they are and
# no net is routed again. Rerouting on this database failed twice: the stored
# guides made the router route all nets again over their wires, and with the
# guides cleared on untouched nets it broke a neighbour it had ripped up
# (eco-1). Hold misses, which need buffers, stay open here.
# The swaps are made by hand: repair_timing on this database registers the
# global router's callbacks, and the first swap then crashed in them.
set kit_cells [record_kit_cells]

source flow/eco_swaps.tcl
for {set round 0} {$round < 3} {incr round} {
    set swapped [swap_setup_paths]
    puts "eco: round $round, $swapped cells on failing setup paths swapped to SLVT"
    if {!$swapped} break
}

proc swap_slew_drivers {} {
    unset_case_analysis [get_ports {scan_mode scan_en}]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    set swapped 0
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin eq "NULL" || $sta_pin eq ""} continue
        set iterm [sta::sta_to_db_pin $sta_pin]
        if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
        set driver [driver_iterm [$iterm getNet]]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[swap_to_faster $inst 1]} {
            incr swapped
            if {[is_flop $inst]} {
                lappend ::flop_swaps $inst
            }
        }
    }
    return $swapped
}
set flop_swaps {}
for {set round 0} {$round < 3} {incr round} {
    set swapped [swap_slew_drivers]
    puts "eco: round $round, $swapped slew drivers swapped to SLVT"
    if {!$swapped} break
}

# A flop that drives a long scan link or data net past the slew limit may
# go to SLVT as well, which shortens its clock-to-output, so the flop swaps
# are undone if hold then fails anywhere.
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {[llength $flop_swaps] && $hold_after < 0} {
    foreach inst $flop_swaps {
        regsub {_SL$} [[$inst getMaster] getName] {_L} slower
        $inst swapMaster [[ord::get_db] findMaster $slower]
    }
    puts [format "eco: hold %.1f ps with %d flops in SLVT, flop swaps undone" $hold_after [llength $flop_swaps]]
} else {
    puts "eco: [llength $flop_swaps] flops driving slew misses swapped to SLVT"
}
check_kit_cells $kit_cells

set handle [open $build/6_eco_swaps.txt w]
set swaps 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $before [$inst getName]] ne $master} {
        puts $handle "[$inst getName] $master"
        incr swaps
    }
}
close $handle

# REPORTS
unset_case_analysis [get_ports {scan_mode scan_en}]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [regexp -all {VIOLATED} [sta::redirect_string_end]]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
puts [format "eco: %d cells swapped to SLVT; setup %.1f ps, hold %.1f ps, %d electrical violations after" \
    $swaps [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $electrical]
report_stage 6_1_eco_after
