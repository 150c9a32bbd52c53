source flow/load.tcl

read_db $build/5_route.odb
set block [ord::get_db_block]

# SWAPS
# Same footprint and pin shapes, so the routed wires and fill stay valid
set handle [open $build/6_eco_swaps.txt]
set count 0
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    # Names hold escaped brackets, so the line is split as text, not as a list
    if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> name master]} {
        error "eco: cannot read swap line $line"
    }
    set inst [$block findInst $name]
    set target [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $target eq "NULL"} {
        error "eco: cannot swap $name to $master"
    }
    $inst swapMaster $target
    incr count
}
close $handle
puts "eco: $count cells swapped"

check_lane_paths
check_placement -verbose
connect_supplies
check_supply_pins
write_db $build/6_eco.odb
