source flow/load.tcl
source flow/scan.tcl
read_libraries {slow}

read_db $build/2_floorplan.odb
set block [ord::get_db_block]
read_sdc_strict $::env(FUNC_SDC)
set_flow_rc
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# KIT CELLS FROM THE RTL
# The lane clock muxes, clock gates and reset synchronizer flops are
# instantiated in their flavour and drive. dont_touch would stop the resizer
# from buffering scan_en, so they are recorded here and compared after repair.
set kit_masters {ICGx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L AO22x1_ASAP7_75t_SL INVx1_ASAP7_75t_SL}
set kit_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit_masters} {
        dict set kit_cells [$inst getName] [[$inst getMaster] getName]
    }
}
puts "place: [dict size $kit_cells] kit cells from the RTL"

# GLOBAL PLACEMENT
# Routability-driven placement took half an hour for a weighted congestion of
# 1.07 and is left off until routing is in the flow. One timing reweight
# instead of the default several saves a virtual repair of the whole design.
set density 0.60
global_placement -timing_driven -keep_resize_below_overflow 0 -timing_driven_net_reweight_overflow {30} \
    -density $density -pad_left 1 -pad_right 1

# SCAN CHAINS
scan_stitch $build/scan_chains.txt
read_sdc_strict constraints/galatea_msr_func_scan.sdc
read_sdc_strict flow/scan_links.sdc

# REPAIR
# The func SDC holds scan_mode constant, which keeps repair off its net, so
# the case analysis is lifted for the electrical repair. scan_en is free
# since the scan link constraints.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# INPUT PIN BUFFERS
# buffer_ports leaves a port alone when synthesis already gave it a buffer
# or a fanout of buffers (hwrite, hresetn) or it is a clock (hclk), and
# those were placed by their loads, up to 90 um of wire behind the pin. A
# hand-off model that reads only the pin capacitance is then optimistic by
# that wire with a weak driver at the top. Each such input gets a buffer at
# its pin. Every input's pin buffer and port net are dont_touch, so that no
# later repair moves the buffer off the pin or drops it.
set dbu [$block getDbUnitsPerMicron]
set pin_buffers 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [regexp {^(cclk|lclk\d|scan_.*|lane\d_data.*)$} $name]} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set at_pin 0
    if {[llength $loads] == 1} {
        set load [[lindex $loads 0] getInst]
        lassign [$load getLocation] x y
        set at_pin [expr {[string match BUF* [[$load getMaster] getName]] &&
            abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y) < 5.0}]
    }
    if {!$at_pin} {
        set cell [expr {$name eq "hclk" ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name pin_buffer -location [list $pin_x $pin_y]
        incr pin_buffers
    }
    set net [$bterm getNet]
    if {[llength [$net getITerms]] != 1} {
        error "$name: the port net has [llength [$net getITerms]] loads after buffering"
    }
    $net setDoNotTouch 1
    [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
}
puts "place: $pin_buffers input pin buffers added"

# LANE DATA PATHS
# Behind its port buffer, each lane data pin gets two delay buffers, the
# same on all 68 pins, ahead of its two capture flops. They carry the shift
# hold at the pins against the lane flops' clock lead (specification, clock
# section), so that repair puts no hold buffer on a few pins only, which
# skewed the capture window. All three cells and their nets are dont_touch.
# The delay buffers start beside the fence's east edge, level with their
# flops, so that each pin's detour round the fence falls on the same side.
foreach lane {0 1 2 3} {
    set fence_east [expr {[[lindex [[$block findRegion lane${lane}_capture] getBoundaries] 0] xMax] / double($dbu)}]
    for {set bit 0} {$bit < 17} {incr bit} {
        set bterm [$block findBTerm "lane${lane}_data\[$bit\]"]
        set cells [list [[lindex [[$bterm getNet] getITerms] 0] getInst]]
        set ys {}
        foreach iterm [net_loads [[[lindex $cells 0] findITerm Y] getNet]] {
            lappend ys [lindex [[$iterm getInst] getLocation] 1]
        }
        set location [list [expr {$fence_east + 0.6}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys] * $dbu)}]]
        foreach stage {0 1} {
            set net [[[lindex $cells end] findITerm Y] getNet]
            insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name lane_delay \
                -net_name lane_delay -location $location
            lappend cells [[driver_iterm $net] getInst]
        }
        [$bterm getNet] setDoNotTouch 1
        foreach cell $cells name [lane_path_names $lane $bit] {
            $cell rename $name
            $cell setDoNotTouch 1
            [[$cell findITerm Y] getNet] setDoNotTouch 1
        }
    }
}
check_lane_paths

unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
write_db $build/3_1_place_repaired.odb

# Setup repair may swap to SLVT; the floorplan check holds the share.
# Only the worst tenth of the violating endpoints is worked on here, since
# paths that miss by far need RTL changes rather than sizing.
repair_timing -setup -repair_tns 10

# Setup repair loads some nets past the slew limit again
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

set changed 0
dict for {name master} $kit_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        puts "place: $name is no longer $master"
        incr changed
    }
}
if {$changed} {
    error "repair changed $changed kit cells from the RTL"
}
check_lane_paths

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros 1.08
connect_supplies
check_supply_pins

# REPORTS
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
check_constraints $reports/3_place_check_setup.rpt

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_place_hold.rpt
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
set_case_analysis 0 [get_ports scan_mode]
set handle [open $reports/3_place_electrical.rpt]
set electrical [regexp -all {VIOLATED} [read $handle]]
close $handle
puts "place: $electrical slew, capacitance or fanout violations"

# Worst setup paths grouped by the units of their start and end registers
proc unit_of {name} {
    regsub {\$.*$} $name {} name
    regsub {\\?\[\d+\\?\]$} $name {} name
    set parts [split $name .]
    return [expr {[llength $parts] > 1 ? [join [lrange $parts 0 end-1] .] : "top"}]
}
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 50] {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end [get_full_name [$path_end pin]]
    set key "[unit_of $start] -> [unit_of $end]"
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $units $key] || $slack < [lindex [dict get $units $key] 0]} {
        set count [expr {[dict exists $units $key] ? [lindex [dict get $units $key] 1] : 0}]
        dict set units $key [list $slack [expr {$count + 1}] $start $end]
    } else {
        dict set units $key [lreplace [dict get $units $key] 1 1 [expr {[lindex [dict get $units $key] 1] + 1}]]
    }
}
set handle [open $reports/3_place_units.rpt w]
puts $handle [format "%-8s %-6s %s" slack paths "start unit -> end unit / worst start / worst end"]
foreach {key value} [lsort -stride 2 -index {1 0} -real $units] {
    lassign $value slack count start end
    puts $handle [format "%-8.1f %-6d %s\n                %s\n                %s" $slack $count $key $start $end]
}
close $handle

# Utilization: standard cells with taps, plus macros, over the core
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "place: %d cells, %.1f um2 of cells and taps, %.1f um2 of macros, utilization %.1f%%" \
    $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "place: SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $build/3_place.odb
