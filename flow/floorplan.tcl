source flow/load.tcl
source flow/scan.tcl
read_libraries {slow}

read_verilog $build/1_synth.v
link_design galatea_msr
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# SCAN FLOPS
# Every DFFHQN and DFFLQN becomes its scan twin here, so that the core is sized
# for the scan netlist. SI stays open until the chains are stitched after
# global placement.
scan_replace

read_sdc_strict $::env(FUNC_SDC)
set_flow_rc

# CORE SIZE
# Final utilization is standard cells with taps, plus macros, over the core.
# Cells are expected to grow by a tenth after this point (buffers, tree, hold
# repair), so the core is sized for the grown area.
set target_utilization 0.53
set growth 0.10
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set macro_grid 2.16

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps stand every 25 um in each row, with one at each end
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set needed [expr {($cell_area * (1 + $growth) + $macro_area) / $target_utilization}]
set height_guess [expr {sqrt($needed / 2)}]
set tap_estimate [expr {($height_guess / $row_height) * (2 * $height_guess / 25 + 2) * $tap_area}]
set needed [expr {$needed + $tap_estimate / $target_utilization}]

# The die is twice as wide as high: (2H - 2m)(H - 2m) = needed
set m $core_margin
set die_height [expr {(6 * $m + sqrt(36 * $m * $m - 8 * (4 * $m * $m - $needed))) / 4}]
set die_height [expr {ceil($die_height / $macro_grid) * $macro_grid}]
set die_width [expr {2 * $die_height}]
set core_llx $m
set core_lly $m
set core_urx [expr {$die_width - $m}]
set core_ury [expr {$die_height - $m}]

puts [format "floorplan: cells %.1f um2 (%d taps est. %.1f um2), macros %.1f um2" \
    $cell_area [expr {int($tap_estimate / $tap_area)}] $tap_estimate $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
    $die_width $die_height [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Macro pins are all on the west edge of the master, so R0 faces west and MY
# faces east. Origins sit on the site grid in x and on a 2.16 um grid in y,
# which holds both the row height and the M4 track pitch, so macro pins meet
# tracks.
proc place_block {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [to_dbu [snap $x $::site_width]] [to_dbu [snap $y $::macro_grid]]
    $inst setPlacementStatus FIRM
}
proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}
proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}
# Bracketed indices of a generate path, e.g. {2 3} for g_stream[2].g_slice[3].u_ram
proc name_indices {inst} {
    set indices {}
    foreach {whole index} [regexp -all -inline {\\?\[(\d+)\\?\]} [$inst getName]] {
        lappend indices $index
    }
    return $indices
}

# Lane FIFOs: the lane follows from the write clock's source port
set fifo_by_lane {}
foreach inst [instances_of fakeregfile_32x46] {
    set port [clock_port [$inst findITerm wclk]]
    if {![regexp {^lclk(\d)$} $port -> lane]} {
        error "[$inst getName]: write clock comes from '$port', not a lane clock"
    }
    dict set fifo_by_lane $lane $inst
}
if {[dict size $fifo_by_lane] != 4} {
    error "expected four lane FIFOs, found [dict size $fifo_by_lane]"
}

# Rings: two rows of eight. Each vertical channel holds one slice, with the
# four streams' macros facing it in mirrored pairs, streams 0 and 1 north and
# streams 2 and 3 south. Packet stores: a row along the north edge in facing
# pairs, west of the AHB logic, which sits between the stores and the rings.
# The ring channel is the widest that leaves the store row inside the core.
set pair_gap 2.16
set east_margin 4.32
set store_channel 6.48
set ahb_width 8.64
set rings [instances_of fakeregfile_128x64]
set stores [instances_of fakeram7_128x64]
if {[llength $rings] != 16 || [llength $stores] != 4} {
    error "expected 16 ring macros and 4 packet stores, found [llength $rings] and [llength $stores]"
}
lassign [macro_size [lindex $rings 0]] ring_width ring_height
lassign [macro_size [lindex $stores 0]] store_width store_height
set store_pair_width [expr {2 * $store_width + $store_channel}]
foreach ring_channel {10.8 8.64 6.48} {
    set pair_width [expr {2 * $ring_width + $ring_channel}]
    set ring_block_width [expr {4 * $pair_width + 3 * $pair_gap}]
    set ring_x0 [snap [expr {$core_urx - $east_margin - $ring_block_width}] $macro_grid]
    set store_x0 [snap [expr {$ring_x0 - $ahb_width - 2 * $store_pair_width - $pair_gap}] $macro_grid]
    if {$store_x0 >= $core_llx + $macro_grid} break
}
if {$store_x0 < $core_llx} {
    error "the rings and packet stores do not fit along the north edge"
}
puts [format "floorplan: ring channels %.2f um, rings from x %.2f, stores from x %.2f" $ring_channel $ring_x0 $store_x0]

set ring_north_y [snap [expr {$core_ury - $ring_height}] $macro_grid]
set ring_south_y [expr {ceil($core_lly / $macro_grid) * $macro_grid}]
foreach inst $rings {
    lassign [name_indices $inst] stream slice
    if {$stream eq "" || $slice eq ""} {
        error "[$inst getName]: no stream and slice index in the name"
    }
    set pair_x [expr {$ring_x0 + $slice * ($pair_width + $pair_gap)}]
    set y [expr {$stream < 2 ? $ring_north_y : $ring_south_y}]
    if {$stream % 2 == 0} {
        place_block $inst $pair_x $y MY
    } else {
        place_block $inst [expr {$pair_x + $ring_width + $ring_channel}] $y R0
    }
}

set store_y [snap [expr {$core_ury - $store_height}] $macro_grid]
foreach inst $stores {
    set stream [lindex [name_indices $inst] 0]
    if {$stream eq ""} {
        error "[$inst getName]: no stream index in the name"
    }
    set pair_x [expr {$store_x0 + ($stream / 2) * ($store_pair_width + $pair_gap)}]
    if {$stream % 2 == 0} {
        place_block $inst $pair_x $store_y MY
    } else {
        place_block $inst [expr {$pair_x + $store_width + $store_channel}] $store_y R0
    }
}

# Lane FIFOs 15 um inside the west edge, lane 0 south. The lanes share the
# west edge below the store row when the row reaches over them.
set fifo_inset 15.0
set halo 1.08
lassign [macro_size [dict get $fifo_by_lane 0]] fifo_width fifo_height
set fifo_x [expr {$core_llx + $fifo_inset}]
set lane_top $core_ury
if {$store_x0 < $fifo_x + $fifo_width + 10} {
    set lane_top [expr {$store_y - $halo - $macro_grid}]
}
set lane_pitch [snap [expr {($lane_top - $core_lly) / 4.0}] $macro_grid]
if {$lane_pitch < $fifo_height + $halo} {
    error "the four lane FIFOs do not fit on the west edge ($lane_pitch um a lane)"
}
set lane_base [expr {ceil($core_lly / $macro_grid) * $macro_grid + [snap [expr {($lane_pitch - $fifo_height) / 2}] $macro_grid]}]
set lane_center {}
dict for {lane inst} $fifo_by_lane {
    place_block $inst $fifo_x [expr {$lane_base + $lane * $lane_pitch}] R0
    set box [$inst getBBox]
    dict set lane_center $lane [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# KEEP-OUTS
# Rows are cut 1.08 um around every macro, so no cell can sit in the halo
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
proc pin {name layer x y} {
    set layer_width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::dbu)}]
    if {$layer in {M4 M6}} {
        set size [list 0.192 $layer_width]
    } else {
        set size [list $layer_width 0.192]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# West: each lane's 18 pins beside its FIFO, lclk in the middle
set lane_pin_pitch 0.48
dict for {lane center} $lane_center {
    set names [concat [lrange [bus_bits lane${lane}_data 17] 0 7] lclk$lane [lrange [bus_bits lane${lane}_data 17] 8 16]]
    set y [expr {$center - 8.5 * $lane_pin_pitch}]
    foreach name $names {
        pin $name M4 0 $y
        set y [expr {$y + $lane_pin_pitch}]
    }
}

# North: cclk at the middle, then hclk, AHB, timestamp and rst_n westward
set north_pitch 0.576
set north_names [concat hclk hresetn hsel [bus_bits haddr 16] [bus_bits htrans 2] hwrite [bus_bits hsize 3] \
    hready [bus_bits hwdata 32] [bus_bits hrdata 32] hreadyout hresp [bus_bits timestamp 48] rst_n]
set middle [expr {$die_width / 2}]
pin cclk M5 $middle $die_height
set x $middle
foreach name $north_names {
    set x [expr {$x - $north_pitch}]
    pin $name M5 $x $die_height
}

# East: 322 output pins over the core height, alternating M4 and M6
set east_names [concat [bus_bits pix_data 256] pix_valid [bus_bits evt_data 64] evt_valid]
set east_pitch [expr {($core_ury - $core_lly - 2.0) / [llength $east_names]}]
set y [expr {$core_lly + 1.0}]
set index 0
foreach name $east_names {
    pin $name [expr {$index % 2 ? "M6" : "M4"}] $die_width $y
    set y [expr {$y + $east_pitch}]
    incr index
}

# South: each chain's ends at the middle of its strip; scan_mode near the
# lanes' clock muxes and scan_en at the middle
set strip [expr {$die_width / $::scan_chain_count}]
for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set x [expr {($chain + 0.5) * $strip}]
    pin "scan_in\[$chain\]" M5 [expr {$x - 0.576}] 0
    pin "scan_out\[$chain\]" M5 [expr {$x + 0.576}] 0
}
pin scan_mode M5 [expr {$core_llx + $fifo_inset}] 0
pin scan_en M5 [expr {$middle + 0.576 * 3}] 0

# CAPTURE FENCES
# The 34 capture flops of each lane are fenced next to its pins, so that its
# lclk tree stays short and the data wires stay matched.
set fence_width 4.32
set fence_height 9.72
dict for {lane center} $lane_center {
    set flops [capture_flops $lane]
    if {[llength $flops] != 34} {
        error "lane $lane: expected 34 capture flops, found [llength $flops]"
    }
    set region [odb::dbRegion_create $block lane${lane}_capture]
    set x0 [expr {$core_llx + $site_width * 4}]
    set y0 [expr {[snap [expr {$center - $fence_height / 2}] $row_height] + $core_lly - [snap $core_lly $row_height]}]
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] \
        [to_dbu [expr {$x0 + $fence_width}]] [to_dbu [expr {$y0 + $fence_height}]]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region lane${lane}_capture]
    foreach flop $flops {
        $group addInst $flop
    }
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# POWER
source flow/pdn.tcl

# CONSTANT NETS
# Synthesis leaves one tie cell of each kind for the whole die, and their nets
# reached 1,250 pins. Each constant pin gets a tie cell of its own, which
# placement puts beside it. The split comes after the core is sized, within
# its growth allowance.
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
global_connect

# CHECKS
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
check_macros $halo

# SETTINGS
# The floorplan check holds the database to these
set handle [open $build/floorplan.json w]
puts $handle [format {{
  "target_utilization": %.3f,
  "growth": %.3f,
  "halo_um": %.3f,
  "fifo_inset_um": %.3f,
  "fence_um": [%.3f, %.3f],
  "scan_chain_count": %d,
  "sync_first_stage_pattern": "%s",
  "signal_layers": ["M1", "M2", "M3", "M4", "M5", "M6", "M7"],
  "supply_only_layers": ["M8", "M9"]
}} $target_utilization $growth $halo $fifo_inset $fence_width $fence_height $::scan_chain_count $::sync_first_stage_pattern]
close $handle

write_db $build/2_floorplan.odb
