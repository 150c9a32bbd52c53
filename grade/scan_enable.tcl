# SCAN ENABLE OF THE FALLING-EDGE FLOPS (grade only)
# In shift, scan_en is due 40% into the 5 ns period and the falling-edge lane
# capture flops (SDFL) take it half a period after the rising edge, so the
# enable has 0.5 ns less the capture clock's lead to reach them. Built as one
# net from the port, the enable reached lane 2's falling-edge flops through
# eleven buffers, two of them hold buffers at its root that the rising-edge
# flops need, and shift setup missed by 27.1 ps at the slow corner (g1250-1).
# The falling-edge flops need no hold delay on SE in either mode: in func the
# scan inputs have no hold check into the lane clocks (a false path in the
# functional SDC), and in shift a rising launch is checked for hold against
# the falling edge half a period earlier. So each lane's falling-edge flops
# get a branch of their own from the port net, ahead of any hold buffer; the
# branch is buffers only, as the scan enable check requires.
proc split_falling_scan_enable {master} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm scan_en] getNet]
    set by_lane {}
    foreach inst [$block getInsts] {
        if {![string match SDFL* [[$inst getMaster] getName]]} continue
        if {![regexp {^g_lane\\?\[([0-3])\\?\]\.} [$inst getName] -> lane]} {
            error "scan enable: falling-edge flop [$inst getName] is outside the lanes"
        }
        dict lappend by_lane $lane [$inst findITerm SE]
    }
    if {[dict size $by_lane] != 4} {
        error "scan enable: falling-edge flops found in [dict size $by_lane] lanes, expected 4"
    }
    set moved 0
    foreach lane [lsort [dict keys $by_lane]] {
        set pins [dict get $by_lane $lane]
        set sum_x 0
        set sum_y 0
        foreach iterm $pins {
            if {[$iterm getNet] eq "NULL"} {
                error "scan enable: [[$iterm getInst] getName]/SE is unconnected"
            }
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
        }
        set name scan_en_fall_lane$lane
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        foreach iterm $pins {
            $iterm connect $net
        }
        $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
        $buffer setPlacementStatus PLACED
        incr moved [llength $pins]
    }
    puts "scan enable: $moved falling-edge SE pins moved to four lane branches from the scan_en port"
    return $moved
}
