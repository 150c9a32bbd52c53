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

# ECO
# Setup and hold misses left after routing are repaired in place. Cells that
# repair does not touch are locked through legalization, and only nets on
# new or resized cells lose their wires before the router runs again.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew [regexp -all {VIOLATED} [sta::redirect_string_end]]
set ties {}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend ties [$iterm getNet]
            }
        }
    }
}
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew violations, %d tie nets before" \
    $setup $hold $slew [llength $ties]]
if {$setup < 0 || $hold < 0 || $slew > 0} {
    set kit_cells [record_kit_cells]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental

    # One tie cell drove every constant pin of the reset synchronizers across
    # the die (8 ns slew), so each pin gets its own. scan_mode and scan_en are
    # constant under the func SDC, which keeps repair off their nets, so the
    # case analysis is lifted while their slew is repaired.
    repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
    repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
    unset_case_analysis [get_ports {scan_mode scan_en}]
    repair_design
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    repair_timing -setup -hold -hold_margin 5 -skip_pin_swap
    check_kit_cells $kit_cells

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco: [llength $changed] new or resized cells"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets {}
    foreach net $ties {
        dict set nets [$net getName] $net
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $nets] nets rerouted"
    # Incremental routing of the hold buffers beside the ring macros reported
    # congestion (GRT-0116) that the detailed router clears
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_eco_congestion.rpt
    detailed_route -output_drc $reports/6_eco_drc.rpt \
        -droute_end_iter 64 -verbose 1
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose
    global_connect
    check_supply_pins
    write_db $build/6_eco.odb
} else {
    puts "eco: nothing to repair"
    file copy -force $build/5_route.odb $build/6_eco.odb
}
