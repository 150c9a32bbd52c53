set scan_chain_count 8

# Registers that must not end a chain or feed anything but their second stage
set sync_first_stage_pattern {*.first_stage*}

# SCAN REPLACEMENT
# DFFHQN and DFFLQN become SDFH and SDFL of the same drive. The scan twins add
# SE and SI, so each flop is rebuilt under its own name with its nets.
proc scan_replace {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set replaced 0
    set kept {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
            if {[string match {*DFF*} $master_name]} {
                dict incr kept $master_name
            }
            continue
        }
        set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr replaced
    }
    puts "scan: $replaced flops replaced, left as they are: $kept"
}

# SCAN STITCHING
# Chains 0 to 3 begin with lane 0 to 3 and chain 4 with the AHB registers, so
# each chain leaves a lane or AHB clock at most once. Negative-edge flops come
# first. The cclk flops follow, split by x into runs of equal length and
# ordered in rows of alternating direction. A synchronizer's first stage is
# always followed by its second.
proc flop_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops bin} {
    set keyed {}
    foreach flop $flops {
        lassign [flop_center $flop] x y
        set row [expr {$y / $bin}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc scan_stitch {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {round(2.7 * $dbu)}]

    # Domains and edges
    set by_domain {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set domain [clock_port [$inst findITerm CLK]]
        set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
        dict lappend by_domain $domain,$edge $inst
    }
    set heads {}
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        dict set heads $chain {}
    }
    foreach lane {0 1 2 3} {
        foreach edge {fall rise} {
            if {[dict exists $by_domain lclk$lane,$edge]} {
                dict set heads $lane [concat [dict get $heads $lane] \
                    [serpentine [dict get $by_domain lclk$lane,$edge] $bin]]
            }
        }
    }
    foreach edge {fall rise} {
        if {[dict exists $by_domain hclk,$edge]} {
            dict set heads 4 [concat [dict get $heads 4] [serpentine [dict get $by_domain hclk,$edge] $bin]]
        }
    }
    if {[dict exists $by_domain cclk,fall]} {
        error "scan: cclk has negative-edge flops, which need a chain order of their own"
    }
    foreach key [dict keys $by_domain] {
        if {![regexp {^(cclk|hclk|lclk[0-3]),(rise|fall)$} $key]} {
            error "scan: flops on an unknown clock ($key)"
        }
    }

    # cclk flops: runs by x, so that every chain ends up the same length
    set core [dict get $by_domain cclk,rise]
    set total [llength $core]
    dict for {chain flops} $heads {
        incr total [llength $flops]
    }
    set target [expr {int(ceil($total / double($::scan_chain_count)))}]
    set keyed {}
    foreach flop $core {
        lappend keyed [list [lindex [flop_center $flop] 0] $flop]
    }
    set core [lmap item [lsort -index 0 -integer $keyed] {lindex $item 1}]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set head [dict get $heads $chain]
        set count [expr {max(0, $target - [llength $head])}]
        if {$chain == $::scan_chain_count - 1} {
            set count [expr {[llength $core] - $start}]
        }
        set run [lrange $core $start [expr {$start + $count - 1}]]
        incr start $count
        dict set chains $chain [concat $head [serpentine $run $bin]]
    }

    # Synchronizer stages stay together. The pattern is matched against the
    # database names, whose brackets are escaped.
    set first_stages {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [string match $::sync_first_stage_pattern [$inst getName]]} {
            dict set first_stages [$inst getName] 1
        }
    }
    puts "scan: [dict size $first_stages] synchronizer first stages kept ahead of their second"
    set chains [keep_stages_together $chains $first_stages]

    # Connections
    set handle [open $report w]
    dict for {chain flops} $chains {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$chain"]
            $scan_in connect $net
        }
        foreach flop $flops {
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                $output connect $net
            }
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        remove_dead_driver $old
        $scan_out connect $net
        puts $handle "chain $chain: [llength $flops] flops from scan_in\[$chain\] to scan_out\[$chain\]"
        foreach flop $flops {
            puts $handle "  [$flop getName]"
        }
        puts "scan: chain $chain has [llength $flops] flops"
    }
    close $handle
}

# Removes the tie cell and buffers that drove a scan output before stitching
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            return
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Moves each second stage right behind its first stage, across chains too
proc keep_stages_together {chains first_stages} {
    set follower {}
    dict for {chain flops} $chains {
        foreach flop $flops {
            if {![dict exists $first_stages [$flop getName]]} continue
            set next [next_flop $flop]
            if {$next eq "" || ![string match SDF* [[$next getMaster] getName]]} {
                error "scan: first stage [$flop getName] feeds no scan flop"
            }
            dict set follower $flop $next
        }
    }
    set moved {}
    foreach flop [dict values $follower] {
        dict set moved $flop 1
    }
    set result {}
    dict for {chain flops} $chains {
        set ordered {}
        foreach flop $flops {
            if {[dict exists $moved $flop]} continue
            lappend ordered $flop
            while {[dict exists $follower $flop]} {
                set flop [dict get $follower $flop]
                lappend ordered $flop
            }
        }
        dict set result $chain $ordered
    }
    return $result
}

# The flop whose D pin a flop's output reaches first, through at most two
# gates (a synchronizer's reset gate sits between its stages)
proc next_flop {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_flop $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        return $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return ""
}
