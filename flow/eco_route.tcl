source flow/load.tcl
source flow/clock.tcl
source flow/extract.tcl
source flow/eco_hold.tcl

set step $::env(ECO_STEP)
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/5_route.odb"}]
set spef $build/6_0_eco.spef
set net_list $build/6_0_eco_nets.txt
set reports $build/reports
file mkdir $reports

# EXTRACTION
# Extraction rewrites every wire of the session and drops the router's
# patches, and a router run after it stops on broken connectivity
# (checkConnectivity break). The parasitics are therefore written here and
# read by the editing sessions, which never extract.
if {$step eq "extract"} {
    read_libraries {slow fast}
    read_db $build/5_route.odb
    extract_routed
    write_spef $spef
    exit
}

# EDITS
# One session per timing mode: func with both functional SDCs, or shift. The
# edits come from ECO_EDITS (a Tcl file of insert_buffer, replace_cell and
# similar commands) or from the flow's own repair. Each session appends the
# nets it touched to the net list.
proc snapshot_insts {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

proc snapshot_nets {block} {
    set state {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set state [$net getName] [list [net_terms $net] [expr {[$net getWire] ne "NULL"}]]
    }
    return $state
}

# Nets of new, resized or moved cells, nets whose pins changed, and new nets
proc touched_nets {block insts nets} {
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $insts $name] &&
            [dict get $insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $touched $name]} continue
        if {![dict exists $nets $name] || [lindex [dict get $nets $name] 0] ne [net_terms $net]} {
            dict set touched $name 1
        } elseif {[lindex [dict get $nets $name] 1] && [$net getWire] eq "NULL"} {
            error "eco: untouched net $name lost its wire during the edits"
        }
    }
    return $touched
}

if {$step eq "edit"} {
    set mode $::env(ECO_MODE)
    read_libraries {slow fast}
    read_db $input
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    if {$mode eq "func"} {
        read_sdc_strict $::env(FUNC_SDC)
        read_sdc_strict constraints/galatea_msr_func_scan.sdc
    } elseif {$mode eq "shift"} {
        read_sdc_strict constraints/galatea_msr_shift.sdc
    } else {
        error "eco: ECO_MODE is $mode, not func or shift"
    }
    set_propagated_clock [all_clocks]
    set_flow_rc
    set_flow_dont_use
    set_routing_layers -signal M2-M7 -clock M4-M7

    # Extracted parasitics for the nets as routed, read for each corner.
    # Nets that repair changes, and those that an earlier edit session
    # changed, fall back to wire load (EST-0027). With a placement estimate
    # underneath, repair stopped at once (EST-0104, inconsistent parasitics).
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    report_stage 6_0_eco_${mode}_before
    remove_fillers
    set kit_cells [record_kit_cells]
    set insts [snapshot_insts $block]
    set nets [snapshot_nets $block]

    # Incremental global routing opens ahead of the edits, so that its
    # callbacks see every new net and give it guides.
    global_route -start_incremental
    if {[info exists ::env(ECO_EDITS)]} {
        source $::env(ECO_EDITS)
    } elseif {$mode eq "func"} {
        # Sign-off checks slew on the constant scan nets too
        unset_case_analysis [get_ports {scan_mode scan_en}]
        repair_design
        set_case_analysis 0 [get_ports {scan_mode scan_en}]
        repair_timing -hold -hold_margin 10
    } else {
        repair_timing -hold -hold_margin 10
    }
    check_kit_cells $kit_cells

    # LEGALIZATION
    # Unchanged cells are LOCKED, so that only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts $name]} continue
        if {[lindex [dict get $insts $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    if {[catch {detailed_placement} message]} {
        # Where the locked rows leave no site, cells within 10 um of a new
        # or resized cell may move as well. Their nets count as touched.
        puts "eco: legalization with every other cell locked failed ($message)"
        set reach [expr {10 * [$block getDbUnitsPerMicron]}]
        set boxes {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $insts $name] || [lindex [dict get $insts $name] 0] ne [[$inst getMaster] getName]} {
                lappend boxes [$inst getBBox]
            }
        }
        set freed 0
        foreach inst $locked {
            set box [$inst getBBox]
            foreach changed $boxes {
                if {[$box xMax] + $reach > [$changed xMin] && [$box xMin] - $reach < [$changed xMax] &&
                    [$box yMax] + $reach > [$changed yMin] && [$box yMin] - $reach < [$changed yMax]} {
                    $inst setPlacementStatus PLACED
                    incr freed
                    break
                }
            }
        }
        puts "eco: $freed neighbouring cells unlocked"
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_0_eco_${mode}_congestion.rpt
    check_placement -verbose

    # TOUCHED NETS
    set touched [touched_nets $block $insts $nets]
    set destroyed 0
    dict for {name unused} $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco: touched net $name has no guides"
        }
    }
    set handle [open $net_list a]
    dict for {name unused} $touched {
        puts $handle $name
    }
    close $handle
    puts "eco: $mode, [expr {[llength [$block getInsts]] - [dict size $insts]}] cells added,\
        [dict size $touched] nets touched, $destroyed wires removed"

    report_stage 6_0_eco_${mode}_after
    write_db $::env(ECO_OUTPUT)
    exit
}

# ROUTE
# Only the touched nets and the nets in ECO_FREE are routable. Every other
# routed net is held (eco_hold.tcl) and leaves with the wire it came with.
if {$step eq "route"} {
    read_db $input
    set block [ord::get_db_block]
    set_routing_layers -signal M2-M7 -clock M4-M7
    set touched [read_net_list $net_list]
    set free [read_net_list [expr {[info exists ::env(ECO_FREE)] ? $::env(ECO_FREE) : ""}]]
    set held [hold_nets $block $touched $free]

    detailed_route -output_drc $reports/6_1_eco_route_drc.rpt \
        -droute_end_iter [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 64}] \
        -drc_report_iter_step 10 -verbose 1

    release_nets $block $held
    set unrouted 0
    dict for {name unused} [dict merge $touched $free] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            puts "eco: $name has no wire after routing"
            incr unrouted
        }
    }
    if {$unrouted} {
        error "eco: $unrouted touched nets are not routed"
    }

    # FILL
    set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    check_supply_pins
    write_db $::env(ECO_OUTPUT)
    exit
}

# CHECK
# The router does not check corner spacing between its wires and special
# wiring, so a fresh session checks the result with every net ordinary. Nets
# in a marker with a touched net go to ECO_FREE for a second route.
# check_drc over the whole die peaked at 44 GB on 4 threads, so it runs on
# the tiles of a 4 by 4 grid that hold touched guides.
if {$step eq "check"} {
    read_db $input
    set block [ord::get_db_block]
    set_routing_layers -signal M2-M7 -clock M4-M7
    set touched [read_net_list $net_list]

    set die [$block getDieArea]
    set tile_x [expr {([$die dx] + 3) / 4}]
    set tile_y [expr {([$die dy] + 3) / 4}]
    set tiles {}
    dict for {name unused} $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            for {set i [expr {([$box xMin] - [$die xMin]) / $tile_x}]} {$i <= ([$box xMax] - [$die xMin]) / $tile_x && $i < 4} {incr i} {
                for {set j [expr {([$box yMin] - [$die yMin]) / $tile_y}]} {$j <= ([$box yMax] - [$die yMin]) / $tile_y && $j < 4} {incr j} {
                    dict set tiles $i,$j 1
                }
            }
        }
    }

    set lines {}
    dict for {tile unused} $tiles {
        lassign [split $tile ,] i j
        set x1 [expr {[$die xMin] + $i * $tile_x}]
        set y1 [expr {[$die yMin] + $j * $tile_y}]
        set report $reports/6_1_eco_check_drc_${i}_${j}.rpt
        drt::check_drc -box [list $x1 $y1 [expr {$x1 + $tile_x}] [expr {$y1 + $tile_y}]] -output_file $report
        set handle [open $report]
        foreach {all marker} [regexp -all -inline {(violation type:[^\n]*\n\s*srcs:[^\n]*\n\s*bbox[^\n]*)} [read $handle]] {
            dict set lines $marker 1
        }
        close $handle
    }

    set with_touched 0
    set free {}
    dict for {marker unused} $lines {
        set names {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
            lappend names $name
        }
        set hit 0
        foreach name $names {
            if {[dict exists $touched $name]} {
                set hit 1
            }
        }
        if {!$hit} continue
        incr with_touched
        foreach name $names {
            if {![dict exists $touched $name]} {
                dict set free $name 1
            }
        }
    }
    set handle [open $::env(ECO_FREE) w]
    dict for {name unused} $free {
        puts $handle $name
    }
    close $handle
    puts "eco: check_drc on [dict size $tiles] of 16 tiles, [dict size $lines] markers,\
        $with_touched with a touched net, [dict size $free] neighbours to free"
    exit
}

error "eco: ECO_STEP is $step, not extract, edit, route or check"
