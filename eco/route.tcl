source flow/load.tcl

set build $::env(ECO_BUILD)
set reports $build/reports
set pass $::env(ECO_PASS)
set limits {first 16 free 16 fallback 64}
if {![dict exists $limits $pass]} {
    error "eco: ECO_PASS is $pass, not first, free or fallback"
}

# Nets named in a marker file of the router
proc marker_nets {report} {
    set names {}
    set handle [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        dict set names $name 1
    }
    close $handle
    return [dict keys $names]
}

proc marker_count {report} {
    set handle [open $report]
    set count [llength [regexp -all -inline {violation type:} [read $handle]]]
    close $handle
    return $count
}

# PASSES
# first: only the touched nets are without wires. free: as first, with the
# wires of every net in the first pass's markers removed as well. fallback:
# every wire removed and every guide kept, a full detailed route.
if {$pass eq "first" || $pass eq "fallback"} {
    read_db $build/7_1_logic.odb
} else {
    read_db $build/7_2_route_first.odb
}
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
if {$pass eq "free"} {
    remove_fillers
}

# A pin that the router finds no access point for stops it (DRT-1231), on
# nets that the ECO did not touch. The nets of such pins, listed in
# eco/route_free_pins.txt and in the build's own list, lose their wires and
# are routed again whole.
set freed 0
foreach list [list eco/route_free_pins.txt $build/7_2_route_free_pins.txt] {
    if {![file exists $list]} continue
    set handle [open $list]
    foreach line [split [read $handle] \n] {
        set pin [string trim $line]
        if {$pin eq "" || [string match #* $pin]} continue
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: no instance for the free pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    close $handle
}
puts "eco: $freed nets of pins without access points lose their wires"
if {$pass eq "free"} {
    foreach name [marker_nets $reports/7_2_route_first_drc.rpt] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    puts "eco: $freed nets named in the first pass's markers lose their wires"
} elseif {$pass eq "fallback"} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    puts "eco: every wire removed, $freed nets"
}

# DETAILED ROUTE
set markers $reports/7_2_route_${pass}_drc.rpt
detailed_route -output_drc $markers -droute_end_iter [dict get $limits $pass] \
    -drc_report_iter_step 1 -verbose 1

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts "eco: [$net getName] has no wire"
        incr unrouted
    }
}
set count [expr {[file exists $markers] ? [marker_count $markers] : 0}]
puts "eco: $pass pass ends with $count markers and $unrouted nets without a wire"

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supply_pins

write_db $build/7_2_route_${pass}.odb
if {$count == 0 && $unrouted == 0} {
    file copy -force $build/7_2_route_${pass}.odb $build/7_2_route.odb
}
