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
# each chain leaves a lane or AHB clock at most once, through a lockup latch.
# Negative-edge flops come first. The cclk flops follow, split by x into runs
# that make every chain the same length. Each chain starts at the flop
# nearest its scan_in pin and ends at the one nearest its scan_out pin, both
# on the south edge, so a run climbs in rows on one side of its pins and
# comes back down on the other. A synchronizer's first stage is always
# followed by its second.
set lockup_master DLLx1_ASAP7_75t_L

proc flop_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc nearest {flops point {skip {}}} {
    set best ""
    foreach flop $flops {
        if {[dict exists $skip [$flop getName]]} continue
        set gap [distance [flop_center $flop] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $flop
            set best_gap $gap
        }
    }
    return $best
}

# Nearest neighbour from a point; the lane and AHB groups are small
proc greedy_order {flops point skip} {
    set first [nearest $flops $point $skip]
    if {$first eq ""} {
        set first [nearest $flops $point]
    }
    set order [list $first]
    set left [lsearch -all -inline -not -exact $flops $first]
    while {[llength $left]} {
        set next [nearest $left [flop_center [lindex $order end]]]
        lappend order $next
        set left [lsearch -all -inline -not -exact $left $next]
    }
    return $order
}

proc rows {flops bin descending_first} {
    set keyed {}
    foreach flop $flops {
        lassign [flop_center $flop] x y
        dict lappend keyed [expr {$y / $bin}] [list $x $flop]
    }
    set result {}
    set index 0
    foreach row [lsort -integer [dict keys $keyed]] {
        set order [expr {($index % 2 == 0) == $descending_first ? "-decreasing" : "-increasing"}]
        lappend result [lmap item [lsort -integer -index 0 $order [dict get $keyed $row]] {lindex $item 1}]
        incr index
    }
    return $result
}

# Up on the left of split, from the split outwards in the first row, and down
# on the right, so that the last row ends at the split again
proc u_order {flops split bin} {
    set left {}
    set right {}
    foreach flop $flops {
        if {[lindex [flop_center $flop] 0] < $split} {
            lappend left $flop
        } else {
            lappend right $flop
        }
    }
    set order [concat {*}[rows $left $bin 1]]
    foreach row [lreverse [rows $right $bin 1]] {
        lappend order {*}$row
    }
    return $order
}

proc scan_stitch {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {round(2.7 * $dbu)}]

    # Pins
    set scan_in_at {}
    set scan_out_at {}
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        dict set scan_in_at $chain [pin_center [$block findBTerm "scan_in\[$chain\]"]]
        dict set scan_out_at $chain [pin_center [$block findBTerm "scan_out\[$chain\]"]]
    }

    # Synchronizer stages, which neither start nor end a chain. The pattern is
    # matched against the database names, whose brackets are escaped.
    set first_stages {}
    set stages {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [string match $::sync_first_stage_pattern [$inst getName]]} {
            dict set first_stages [$inst getName] 1
            dict set stages [$inst getName] 1
            set next [next_flop $inst]
            if {$next ne ""} {
                dict set stages [$next getName] 1
            }
        }
    }
    puts "scan: [dict size $first_stages] synchronizer first stages kept ahead of their second"

    # Domains and edges
    set by_domain {}
    set domain_of {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set domain [clock_port [$inst findITerm CLK]]
        dict set domain_of $inst $domain
        set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
        dict lappend by_domain $domain,$edge $inst
    }
    if {[dict exists $by_domain cclk,fall]} {
        error "scan: cclk has negative-edge flops, which need a chain order of their own"
    }
    foreach key [dict keys $by_domain] {
        if {![regexp {^(cclk|hclk|lclk[0-3]),(rise|fall)$} $key]} {
            error "scan: flops on an unknown clock ($key)"
        }
    }

    # Lane and AHB heads
    set head_domains {0 lclk0 1 lclk1 2 lclk2 3 lclk3 4 hclk}
    set heads {}
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set head {}
        if {[dict exists $head_domains $chain]} {
            set point [dict get $scan_in_at $chain]
            foreach edge {fall rise} {
                set key [dict get $head_domains $chain],$edge
                if {![dict exists $by_domain $key]} continue
                lappend head {*}[greedy_order [dict get $by_domain $key] $point $stages]
                set point [flop_center [lindex $head end]]
            }
        }
        dict set heads $chain $head
    }

    # cclk runs by x, so that every chain ends up the same length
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

        # The split lies between the chain's pins, kept inside the middle
        # half of the run so that both sides have rows
        set low [lindex [flop_center [lindex $run 0]] 0]
        set high [lindex [flop_center [lindex $run end]] 0]
        set split [expr {([lindex [dict get $scan_in_at $chain] 0] + [lindex [dict get $scan_out_at $chain] 0]) / 2}]
        set split [expr {min(max($split, $low + ($high - $low) / 4), $high - ($high - $low) / 4)}]

        set tail [nearest $run [dict get $scan_out_at $chain] $stages]
        set skip [dict merge $stages [dict create [$tail getName] 1]]
        set first {}
        if {![llength $head]} {
            set first [nearest $run [dict get $scan_in_at $chain] $skip]
        }
        set middle [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $run $tail] $first]
        dict set chains $chain [concat $head $first [u_order $middle $split $bin] $tail]
    }
    set chains [keep_stages_together $chains $first_stages]

    # Lockup latches where a chain leaves its lane or AHB clock
    set lockups {}
    dict for {chain flops} $chains {
        dict set lockups $chain 0
        set domains [lmap flop $flops {dict get $domain_of $flop}]
        set elements {}
        set changes 0
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set flop [lindex $flops $index]
            lappend elements $flop
            set next [lindex $domains [expr {$index + 1}]]
            if {$next eq "" || $next eq [lindex $domains $index]} continue
            incr changes
            if {[lindex $domains $index] eq "cclk" || $next ne "cclk" || $changes > 1} {
                error "scan: chain $chain passes from [lindex $domains $index] to $next at [$flop getName]"
            }
            if {![string match SDFH* [[$flop getMaster] getName]]} {
                error "scan: chain $chain leaves its clock on a negative-edge flop, [$flop getName]"
            }
            lappend elements [lockup_latch $block $flop "scan_lockup_$chain"]
            dict incr lockups $chain
        }
        dict set chains $chain $elements
    }

    # Connections
    set handle [open $report w]
    dict for {chain elements} $chains {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$chain"]
            $scan_in connect $net
        }
        foreach element $elements {
            set latch [string match DLL* [[$element getMaster] getName]]
            [$element findITerm [expr {$latch ? "D" : "SI"}]] connect $net
            set output [$element findITerm [expr {$latch ? "Q" : "QN"}]]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$element getName]_scan"]
                $output connect $net
            }
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        remove_dead_driver $old
        $scan_out connect $net

        set count [expr {[llength $elements] - [dict get $lockups $chain]}]
        set head_gap [distance [flop_center [lindex $elements 0]] [dict get $scan_in_at $chain]]
        set tail_gap [distance [flop_center [lindex $elements end]] [dict get $scan_out_at $chain]]
        puts $handle "chain $chain: $count flops and [dict get $lockups $chain] lockup latches from scan_in\[$chain\] to scan_out\[$chain\]"
        foreach element $elements {
            puts $handle "  [$element getName]"
        }
        puts [format "scan: chain %d has %d flops and %d lockup latches, head %.1f um from scan_in, tail %.1f um from scan_out" \
            $chain $count [dict get $lockups $chain] [expr {$head_gap / double($dbu)}] [expr {$tail_gap / double($dbu)}]]
    }
    close $handle
}

# The latch sits on its launching flop and takes that flop's clock net, so
# the lane or AHB tree keeps it beside its other sinks. It is transparent
# while the clock is low and so holds the launched bit for half a cycle.
proc lockup_latch {block flop name} {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] $name]
    if {[$flop getGroup] ne "NULL"} {
        error "scan: [$flop getName] is fenced, so no lockup latch can sit on it"
    }
    lassign [$flop getLocation] x y
    $latch setLocation $x $y
    $latch setOrient [$flop getOrient]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    return $latch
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

# CLOCK-AWARE ORDER
# Links between flops on different leaf nets of the clock tree carry the skew
# between those leaves, and hold repair then buys each with buffers in both
# modes. Once the trees exist the cclk part of each chain is regrouped by
# leaf net, in the order the groups first appear along the chain, so that
# only the moves between groups see skew. The first flop after the chain's
# head and its last flop keep their places, and a synchronizer's second
# stage stays behind its first.
proc scan_output {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "scan: [$inst getName] has no output"
}

# The chain's elements from scan_in to scan_out, through buffers on the links
proc chain_elements {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while {1} {
        set found ""
        set nets [list $net]
        for {set i 0} {$i < [llength $nets] && $found eq ""} {incr i} {
            foreach iterm [[lindex $nets $i] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {([string match SDF* $master] && $pin eq "SI") || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
                    set found $inst
                    break
                }
                if {[string match BUF* $master]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$found eq ""} {
            break
        }
        lappend elements $found
        set net [[scan_output $found] getNet]
        if {[llength $elements] > 20000} {
            error "scan: chain $chain does not end"
        }
    }
    foreach net $nets {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                return $elements
            }
        }
    }
    error "scan: chain $chain does not reach scan_out\[$chain\]"
}

proc regroup_chains {report} {
    set block [ord::get_db_block]
    set handle [open $report w]
    set moved_links 0
    set before_groups 0
    set after_groups 0
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set elements [chain_elements $chain]
        set start 0
        for {set i 0} {$i < [llength $elements]} {incr i} {
            if {[string match scan_lockup_* [[lindex $elements $i] getName]]} {
                set start [expr {$i + 1}]
            }
        }
        if {$chain >= 5} {
            set start 0
        }
        set core [lrange $elements [expr {$start + 1}] end-1]
        set first [lindex $elements $start]
        set last [lindex $elements end]

        # Groups by leaf net, synchronizer pairs as one unit
        set units {}
        set skip {}
        for {set i 0} {$i < [llength $core]} {incr i} {
            set flop [lindex $core $i]
            if {[dict exists $skip $flop]} continue
            set unit [list $flop]
            if {[string match $::sync_first_stage_pattern [$flop getName]] && $i + 1 < [llength $core]} {
                set next [lindex $core [expr {$i + 1}]]
                lappend unit $next
                dict set skip $next 1
            }
            set leaf [[[$flop findITerm CLK] getNet] getName]
            dict lappend units $leaf $unit
        }
        set previous ""
        foreach flop $core {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {$leaf ne $previous} {
                incr before_groups
            }
            set previous $leaf
        }
        set order [list $first]
        dict for {leaf members} $units {
            foreach unit $members {
                lappend order {*}$unit
            }
            incr after_groups
        }
        lappend order $last

        # Links again, each SI on its new predecessor's output net
        for {set i 1} {$i < [llength $order]} {incr i} {
            set flop [lindex $order $i]
            set si [$flop findITerm [expr {[string match scan_lockup_* [$flop getName]] ? "D" : "SI"}]]
            set net [[scan_output [lindex $order [expr {$i - 1}]]] getNet]
            if {[$si getNet] ne $net} {
                set old [$si getNet]
                $si disconnect
                $si connect $net
                remove_dead_driver $old
                incr moved_links
            }
        }
        set elements_after [chain_elements $chain]
        if {[llength $elements_after] != [llength $elements]} {
            error "scan: chain $chain lost elements while regrouping"
        }
        set lockups [llength [lsearch -all -glob [lmap element $elements_after {$element getName}] scan_lockup_*]]
        puts $handle "chain $chain: [expr {[llength $elements_after] - $lockups}] flops and $lockups lockup latches from scan_in\[$chain\] to scan_out\[$chain\]"
        foreach element $elements_after {
            puts $handle "  [$element getName]"
        }
    }
    close $handle
    puts "scan: chains regrouped by leaf net, $moved_links links moved, $before_groups leaf changes along the chains before and $after_groups after"
}
