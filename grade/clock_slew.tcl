# CLOCK SLEW AT THE TYPICAL CORNER (grade only)
# Sign-off limits clock slew to 60 ps at the typical corner. In g1250-1 six
# flops of one unpacker entry reached 62.7 ps once routed, at the far end of
# a leaf net that spans 31 by 16 um at the die's south edge and is routed on
# M2 and M3. The same leaf read 112.7 ps on the global-route estimate at the
# typical corner, the worst of 729 leaves, and the next one 74.1 ps. The
# estimate is pessimistic but ranks the leaves alike, so every leaf whose
# flops exceed 70 ps there is split: the half of its sinks away from the
# driver moves to a second buffer of the same kind on the same input net,
# placed at their centre. A wider buffer does not help, since the wire sets
# the slew. The fast hold passes that follow cover the small arrival shift.
source flow/load.tcl
source flow/clock.tcl
source grade/load.tcl
read_grade_libraries {typ}

read_db $build/5_1_grt.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
constrain_scan_links
set_propagated_clock [all_clocks]
set_flow_rc
source flow/grt_rc.tcl
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set kit_cells [record_kit_cells]
set split_slew_ps 70.0

# Worst flop clock slew under each clock driver
proc leaf_slews {} {
    set worst {}
    foreach inst [$::block getInsts] {
        if {![is_flop $inst]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set driver [driver_iterm [$clock getNet]]
        if {$driver eq ""} continue
        set slew [get_property [clock_pin [$inst getName]/CLK] slew_max]
        set leaf [$driver getInst]
        if {![dict exists $worst $leaf] || [dict get $worst $leaf] < $slew} {
            dict set worst $leaf $slew
        }
    }
    return $worst
}

proc clock_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock slew: no pin $name"
    }
    return $pin
}

global_route -start_incremental
estimate_parasitics -global_routing
set split 0
set before [leaf_slews]
dict for {leaf slew} $before {
    if {$slew <= $split_slew_ps} continue
    if {![is_clock_buffer $leaf]} {
        error "clock slew: [$leaf getName] drives flops at [format %.1f $slew] ps and is not a clock buffer"
    }
    set input [[$leaf findITerm A] getNet]
    set output [[$leaf findITerm Y] getNet]
    lassign [$leaf getLocation] leaf_x leaf_y
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [iterm_xy $iterm] x y
        lappend sinks [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set leaf_position [expr {$axis == 1 ? $leaf_x : $leaf_y}]
    set median [lindex $high 0 $axis]
    set moved [expr {$leaf_position < $median ? $high : $low}]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach sink $moved {
        lassign $sink iterm x y
        incr sum_x $x
        incr sum_y $y
        lappend pins $iterm
    }
    set name clkbuf_split_$split
    add_clock_buffer $name [[$leaf getMaster] getName] $input $pins \
        [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    puts [format "clock slew: %s at %.1f ps, %d of %d sinks moved to %s" [$leaf getName] $slew \
        [llength $pins] [llength $sinks] $name]
    incr split
}
puts "clock slew: $split leaves over $split_slew_ps ps split"
detailed_placement
check_kit_cells $kit_cells
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/5_1_congestion_clock_slew.rpt
check_placement -verbose
connect_supplies
check_supply_pins

# REPORTS
estimate_parasitics -global_routing
set worst 0.0
dict for {leaf slew} [leaf_slews] {
    set worst [expr {max($worst, $slew)}]
}
puts [format "clock slew: worst flop clock slew %.1f ps at the typical corner after the split" $worst]
report_clock_skew -digits 1
write_db $build/5_1_grt.odb
