source flow/load.tcl

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# NETLIST
# Physical-only cells have no function and no model
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_OUT)

# CHAIN TRACE
# Scan data may pass through buffers and inverters that repair inserted, and
# through a lockup latch where the chain changes clock. Returns
# {kind name inverted} for every SI pin, latch or scan output reached.
proc scan_loads {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop [$inst getName] $inverted]
        } elseif {[string match DLL* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found [list latch [$inst getName] $inverted]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet] $flip]
                }
            }
        }
    }
    return $found
}

set handle [open $::env(NETLIST_CHAINS) w]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set lockups 0
    set inverters 0
    set end ""
    while {$net ne "NULL" && [llength $flops] <= 100000} {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            set end "[llength $loads] scan loads on net [$net getName]"
            break
        }
        lassign [lindex $loads 0] kind name inverted
        incr inverters $inverted
        if {$kind eq "port"} {
            set end $name
            break
        }
        set inst [$block findInst $name]
        if {$kind eq "latch"} {
            lappend flops [list $name low]
            incr lockups
            set net [[$inst findITerm Q] getNet]
            continue
        }
        lappend flops [list $name [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]]
        set net [[$inst findITerm QN] getNet]
    }
    puts $handle "chain $chain flops [expr {[llength $flops] - $lockups}] lockups $lockups inverters $inverters end $end"
    foreach flop $flops {
        puts $handle "  [join $flop]"
    }
}
close $handle
