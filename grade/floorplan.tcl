# Floorplan of the block and of the 1.25 GHz grade: release 1.2's floorplan
# script with the die given, not sized from the synthesized area.
#
# flow/floorplan.tcl sizes the die from the cell area and rounds its height up
# to the 2.16 um grid. Release 1.2's die leaves about 26 um2 of cell budget,
# so a larger synthesis steps the die up one grid and moves every pin (design
# review G1; the netlist of release 1.5 did, to 267.84 x 133.92 um). Here
# initialize_floorplan takes release 1.2's die and core from
# grade/footprint.json; the macro places, pins, grid, fences and taps then
# follow from that die by the same script, and the grade's sign-off compares
# ports, pins, pin order and outline with the block's floorplan database.
#
# Before the floorplan is made, the synthesized area is checked against the
# cell budget of the given core: cells grown by the script's allowance plus
# the tap estimate must fit the 55% band (stop), and are reported against the
# 53% target.

set footprint_file grade/footprint.json
set handle [open $footprint_file]
set footprint [read $handle]
close $handle
foreach key {die_width_um die_height_um core_margin_um band_utilization} {
    if {![regexp "\"$key\": *(\[0-9.\]+)" $footprint -> value]} {
        error "$footprint_file: no $key"
    }
    set ::given($key) $value
}

rename initialize_floorplan computed_initialize_floorplan
proc initialize_floorplan {args} {
    global die_width die_height core_llx core_lly core_urx core_ury
    global cell_area macro_area tap_estimate growth target_utilization
    puts [format "floorplan: computed die %.2f x %.2f um, replaced by the given die" $die_width $die_height]
    set m $::given(core_margin_um)
    set die_width $::given(die_width_um)
    set die_height $::given(die_height_um)
    set core_llx $m
    set core_lly $m
    set core_urx [expr {$die_width - $m}]
    set core_ury [expr {$die_height - $m}]
    set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

    # Cell budget at the given core
    set projected [expr {$cell_area * (1 + $growth) + $tap_estimate}]
    set target_budget [expr {$target_utilization * $core_area - $macro_area}]
    set band_budget [expr {$::given(band_utilization) * $core_area - $macro_area}]
    puts [format "floorplan: cell budget at the given core %.2f um2: %.1f um2 at %.0f%%, %.1f um2 at %.0f%%" \
        $core_area $target_budget [expr {100 * $target_utilization}] $band_budget [expr {100 * $::given(band_utilization)}]]
    puts [format "floorplan: projected cells and taps %.1f um2 (cells %.1f um2 grown by %.0f%%, taps %.1f um2): %.1f%% of the core with macros" \
        $projected $cell_area [expr {100 * $growth}] $tap_estimate [expr {100 * ($projected + $macro_area) / $core_area}]]
    if {$projected > $band_budget} {
        error [format "projected cells and taps %.1f um2 exceed the %.0f%% band budget %.1f um2" \
            $projected [expr {100 * $::given(band_utilization)}] $band_budget]
    }
    if {$projected > $target_budget} {
        puts [format "floorplan: WARNING projected cells and taps exceed the %.0f%% target by %.1f um2" \
            [expr {100 * $target_utilization}] [expr {$projected - $target_budget}]]
    }
    puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um (given)" \
        $die_width $die_height [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]
    computed_initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_llx $core_lly $core_urx $core_ury]
}

source flow/floorplan.tcl
