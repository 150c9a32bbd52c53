source flow/load.tcl
source flow/clock.tcl

set start $::env(ECO_START)
set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports
read_libraries {slow fast}

read_db $start
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
read_sdc_strict constraints/galatea_msr_func_scan.sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# STARTING STATE
set kit_cells [record_kit_cells]
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set start_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [net_pins $net]
    }
}

# LOGIC CHANGE
# Fill is taken out so that new cells find free sites, and incremental global
# routing opens first, so that it sees every new net.
remove_fillers
global_route -start_incremental
source eco/counter_clear.tcl
check_kit_cells $kit_cells

# PLACEMENT
# Each new cell starts at the mean of the pins that it connects to, new cells
# taking the position found for them in the pass before. Every other cell is
# LOCKED while the new ones are legalized, and none of them may move.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst $eco_cells {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $eco_cells {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                set box [$peer getBBox]
                incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
                incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
        $inst setPlacementStatus PLACED
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string match FILLER* $name]} continue
    if {[$inst getLocation] ne [lindex $state 1]} {
        puts "eco: $name moved"
        incr moved
    }
}
if {$moved} {
    error "eco: $moved existing cells moved"
}
foreach inst $eco_cells {
    lassign [$inst getLocation] x y
    puts [format "eco: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# TOUCHED NETS
# Every net whose pins changed loses its wire and is routed again. The others
# keep theirs, and with them their guides.
global_route -end_incremental -congestion_report_file $reports/7_1_logic_congestion.rpt
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength [$net getGuides]]} {
        error "eco: touched net $name has no guides"
    }
}
set handle [open $build/7_1_touched_nets.txt w]
puts $handle [join [lsort $touched] \n]
close $handle
puts "eco: [llength $eco_cells] cells added, [llength $touched] nets touched"

# SUPPLIES
# The block was routed without fill, and the router's pin access differs with
# fill beside the pins, so fill returns after routing.
check_placement -verbose
connect_supplies
check_supply_pins
check_lane_paths

write_db $build/7_1_logic.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $build/7_1_logic.v
