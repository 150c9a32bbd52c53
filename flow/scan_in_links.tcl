# SCAN INPUT LINKS AFTER HOLD
# In func, scan_in enters chains 0 to 4 at a lane or AHB flop under the
# crossing bound of 800 ps, of which the input delay takes 40% of the cclk
# period (355.5 ps at 1.125 GHz). The heads of chains 3 and 4 lie 100 um
# and more north of their pins on the south edge, and setup repair at global
# route left one long wire from the last buffer to the SI pin (scan_in[4] to
# u_ahb_regs.request_address[9], -42.2 ps). Here each such wire is cut into
# pieces of at most 100 um with a buffer at each cut; the fast hold passes
# then run again. Cuts every 40 um made the 185 um links 16 to 26 ps slower
# than one cut, at about 27 ps a piece.
source flow/load.tcl
source flow/clock.tcl
read_libraries {slow}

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
set reports $build/reports

global_route -start_incremental
estimate_parasitics -global_routing

# Links whose SI pin misses setup by less than the margin, with the wire from
# their driver longer than the limit, each get one buffer.
set margin_ps 20.0
set wire_limit_um 100.0
set dbu [$block getDbUnitsPerMicron]

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

set buffered 0
foreach port [get_ports scan_in*] {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 8 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack >= $margin_ps} continue
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint lib_pin_name] ne "SI"} continue
        set iterm [sta::sta_to_db_pin $endpoint]
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        lassign [pin_xy $iterm] load_x load_y
        lassign [pin_xy $driver] drive_x drive_y
        set length [expr {(abs($load_x - $drive_x) + abs($load_y - $drive_y)) / double($dbu)}]
        puts [format "scan in: %s to %s, %.1f ps, %.1f um from %s" [get_full_name $port] \
            [get_full_name $endpoint] $slack $length [[$driver getInst] getName]]
        if {$length < $wire_limit_um} continue
        # Buffers are made in the database, since insert_buffer stops with a
        # floating point exception while the incremental global route is
        # open. The wire is cut into pieces of at most the limit, a buffer
        # at each cut, the first nearest the driver.
        set pieces [expr {int(ceil($length / $wire_limit_um))}]
        set feed $net
        for {set cut 1} {$cut < $pieces} {incr cut} {
            set name scan_in_repeater_$buffered
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $name]
            set out_net [odb::dbNet_create $block ${name}_net]
            $out_net setSigType SIGNAL
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $out_net
            set x [expr {round($drive_x + ($load_x - $drive_x) * $cut / double($pieces))}]
            set y [expr {round($drive_y + ($load_y - $drive_y) * $cut / double($pieces))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set feed $out_net
            incr buffered
        }
        $iterm disconnect
        $iterm connect $feed
    }
}
puts "scan in: $buffered buffers added"

check_kit_cells $kit_cells
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/5_1_congestion_scan_in.rpt
check_placement -verbose
connect_supplies
check_supply_pins

estimate_parasitics -global_routing
foreach port [get_ports scan_in*] {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        puts [format "scan in: %s to %s, %.1f ps after" [get_full_name $port] \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}
report_stage 5_1_scan_in
report_cells scan_in
write_db $build/5_1_grt.odb
