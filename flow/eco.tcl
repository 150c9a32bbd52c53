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
# Extraction drops the router's patches, so this session writes the
# database only after a repair has routed again.
extract_routed
report_stage 6_0_eco_before

# MISSES
# The hold margin covers the flow's difference from sign-off's fast-corner
# hold on the same database, as the run records' correlation table gives.
set hold_margin 5.0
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
if {$setup >= 0 && $hold >= $hold_margin && $electrical == 0} {
    puts "eco: nothing to repair"
    file copy -force $build/5_route.odb $build/6_eco.odb
    return
}

# REPAIR
# Cells that repair does not touch are locked through legalization, so that
# only new and resized cells move.
set kit_cells [record_kit_cells]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]
repair_timing -setup -hold -hold_margin $hold_margin -skip_pin_swap
check_kit_cells $kit_cells

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The routed database keeps the global route guides of every net, and the
# detailed router reroutes each net that has guides over the wires it already
# has. With the guides left on, the previous version of this stage rerouted
# all 81,785 nets on top of their own wires (2.4 million violations in the
# first iteration). Guides are therefore cleared on every net but those of
# new and resized cells, whose wires are destroyed.
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets to route again"
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/6_eco_congestion.rpt
foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]]} {
        $net clearGuides
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 20 -verbose 1

# The other nets' wires stay fixed in that round, which can leave markers it
# cannot clear. The whole block is then routed again from fresh guides.
proc drc_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}
set markers [drc_markers $reports/6_eco_drc.rpt]
puts "eco: $markers routing violations after the incremental round"
if {$markers} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -congestion_report_file $reports/6_eco_congestion_full.rpt
    detailed_route -output_drc $reports/6_eco_drc_full.rpt -droute_end_iter 64 -verbose 1
    set markers [drc_markers $reports/6_eco_drc_full.rpt]
    puts "eco: $markers routing violations after routing the whole block again"
    if {$markers} {
        error "the ECO left $markers routing violations"
    }
}

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supply_pins
write_db $build/6_eco.odb

# REPORTS
extract_routed
report_stage 6_1_eco_after
report_cells eco
