# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well before the
# registers. Their clock pins are taken off before the tree is built, and
# each macro then gets a buffer of its own beside the nearest leaf buffer of
# the register tree, so that it is clocked with the registers around it.
set macro_clock_pins {clk rclk wclk}

proc detach_macro_clocks {} {
    set detached {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni $::macro_clock_pins} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend detached [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
    return $detached
}

proc is_clock_buffer {inst} {
    return [regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]
}

# Nets of the buffered tree below a net, and the leaves that clock flops
proc tree_nets {net} {
    set nets [list $net]
    set leaves {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set current [lindex $nets $i]
        set leaf 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[is_flop $inst]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $current
        }
    }
    return [list $nets $leaves]
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc driver_input_net {net} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
        return ""
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

# A buffer of the tree's kind at x y, between a tree net and some sink pins
proc add_clock_buffer {name master from sinks x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    foreach iterm $sinks {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc attach_macro_clocks {detached} {
    set pins {}
    foreach entry $detached {
        lassign $entry iterm name
        dict lappend pins [list [[$iterm getInst] getName] $name] $iterm
    }
    set count 0
    dict for {key iterms} $pins {
        lassign $key macro name
        set root [$::block findNet $name]
        lassign [iterm_xy [lindex $iterms 0]] pin_x pin_y
        set best ""
        foreach leaf [lindex [tree_nets $root] 1] {
            set driver [driver_iterm $leaf]
            if {$driver eq ""} continue
            lassign [iterm_xy $driver] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set parent [expr {$best eq "" ? "" : [driver_input_net $best]}]
        if {$parent eq ""} {
            foreach iterm $iterms {
                $iterm connect $root
            }
            puts "cts: $macro on $name, which has no buffered tree"
            continue
        }
        lassign [iterm_xy [driver_iterm $best]] x y
        add_clock_buffer clkbuf_macro_$count BUFx12_ASAP7_75t_L $parent $iterms $x $y
        puts [format "cts: %s on a buffer beside %s (%.1f um from the pin)" $macro [$best getName] \
            [expr {$best_distance / 1000.0}]]
        incr count
    }
}

# Buffers left driving nothing once their sinks have moved
proc remove_dangling_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$::block getInsts] {
            if {![is_clock_buffer $inst] || ![regexp {^(clk|delay)} [$inst getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

# CLOCK BRANCHES
# The tree builder hangs clock gates and the scan clock muxes on a short
# tree of their own, so the registers behind them were clocked about 100 ps
# early, and in shift the lane and AHB flops 300 ps late. Each such cell
# instead gets a buffer on the register tree at the level where the branch
# behind it ends at the mean arrival of the core registers.
# In shift the lane data pins have a minimum input delay of zero from the
# mean core arrival. The lane flops are clocked this much earlier than the
# core registers there, so that their data needs no hold buffers, which would
# also skew the func capture window. Only the few paths from lane flops into
# core flops then need hold buffers in shift.
set lane_shift_lead 60.0

proc arrival_at {pin_name clock} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no pin $pin_name"
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock slow]} {
        error "no $clock arrival at $pin_name"
    }
    return [sta::time_sta_ui [dict get $times $clock slow]]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean slow-corner arrival of the flops clocked from a net's tree
proc branch_arrival {net clock} {
    set times {}
    foreach leaf [lindex [tree_nets $net] 1] {
        foreach iterm [$leaf getITerms] {
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend times [arrival_at [$inst getName]/CLK $clock]
            }
        }
    }
    if {![llength $times]} {
        error "no flops below [$net getName]"
    }
    return [mean_of $times]
}

proc balance_branches {} {
    set buffer_delay 25.0
    set cclk_mean [mean_clock_arrival cclk slow]
    set candidates {}
    foreach net [lindex [tree_nets [[$::block findBTerm cclk] getNet]] 0] {
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            set time 0.0
            set box [[$::block findBTerm cclk] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set time [arrival_at [[$driver getInst] getName]/[[$driver getMTerm] getName] cclk]
            lassign [iterm_xy $driver] x y
        }
        lappend candidates [list $net $time $x $y]
    }

    # Clock gates and their branch in func, scan clock muxes and theirs in shift
    set sinks {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set output [[$inst findITerm GCLK] getNet]
            lappend sinks [list $inst CLK cclk [branch_arrival $output cclk] [arrival_at [$inst getName]/CLK cclk]]
        } elseif {[string match *u_select [$inst getName]] && [string match AO22* $master]} {
            set output [[$inst findITerm Y] getNet]
            set clock [clock_port [$inst findITerm A1]]
            set through [expr {[branch_arrival $output $clock] - [arrival_at [$inst getName]/A1 $clock]}]
            lappend sinks [list $inst B1 $clock [expr {$through + [arrival_at [$inst getName]/B1 cclk]}] \
                [arrival_at [$inst getName]/B1 cclk]]
        }
    }

    set count 0
    foreach sink $sinks {
        lassign $sink inst pin clock ends starts
        set iterm [$inst findITerm $pin]
        set branch [expr {$ends - $starts}]
        set lead [expr {[string match lclk* $clock] ? $::lane_shift_lead : 0.0}]
        set target [expr {$cclk_mean - $branch - $buffer_delay - $lead}]
        lassign [iterm_xy $iterm] pin_x pin_y
        set best ""
        foreach candidate $candidates {
            lassign $candidate net time x y
            set score [expr {abs($time - $target) + 0.2e-3 * (abs($x - $pin_x) + abs($y - $pin_y))}]
            if {$best eq "" || $score < $best_score} {
                set best $candidate
                set best_score $score
            }
        }
        lassign $best net time x y
        add_clock_buffer clkbuf_branch_$count BUFx8_ASAP7_75t_L $net [list $iterm] $x $y
        incr count
        puts [format "cts: %s/%s branch %.1f ps, starts %.1f ps, now on %s at %.1f ps (target %.1f)" \
            [$inst getName] $pin $branch $starts [$net getName] $time $target]
    }
    puts "cts: [remove_dangling_buffers] buffers left without sinks removed"
}

# LANE TREES
# The lane trees are short but sit on the lane's input timing, so their
# buffers are swapped to SLVT as the plan gives for the lclk branches.
proc lane_trees_slvt {} {
    set swapped 0
    foreach inst [$::block getInsts] {
        if {![string match *u_clock_mux.u_select [$inst getName]]} continue
        foreach net [lindex [tree_nets [[$inst findITerm Y] getNet]] 0] {
            set driver [driver_iterm $net]
            if {$driver eq ""} continue
            set buffer [$driver getInst]
            set master [[$buffer getMaster] getName]
            if {![is_clock_buffer $buffer] || ![string match *_ASAP7_75t_L $master]} continue
            regsub {_L$} $master {_SL} faster
            $buffer swapMaster [[ord::get_db] findMaster $faster]
            incr swapped
        }
    }
    puts "cts: $swapped lane tree buffers swapped to SLVT"
}

# KIT CELLS
# The clock muxes, clock gates and reset synchronizer flops come from the RTL
# in their flavour and drive. dont_touch would also stop hold buffers on
# their nets, so they are recorded and compared after repair instead.
set kit_masters {ICGx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L AO22x1_ASAP7_75t_SL INVx1_ASAP7_75t_SL}

proc record_kit_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $::kit_masters} continue
        if {![regexp {\.u_(invert|select|icg|first|second)$} [$inst getName]]} continue
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

proc check_kit_cells {cells} {
    set changed 0
    dict for {name master} $cells {
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            puts "kit cell $name is no longer $master"
            incr changed
        }
    }
    if {$changed} {
        error "repair changed $changed kit cells from the RTL"
    }
}

# REPORTS
proc report_stage {stage} {
    set reports $::build/reports
    file mkdir $reports
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    report_clock_skew -digits 1 > $reports/${stage}_skew.rpt
}

proc report_cells {stage} {
    set dbu [$::block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[string match {FILL*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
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
    set core [$::block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    puts [format "%s: %d cells, %.1f um2 of cells and taps, %.1f um2 of macros, utilization %.1f%%, SLVT %.1f%%" \
        $stage $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
        [expr {100.0 * $slvt / $cells}]]
}

# SCAN LINKS
# Once the trees exist the flow constrains only the links that leave a lane
# or AHB flop for a cclk flop, with the same bound as the placement SDC.
# scan_en gets the shift budget at the lane and AHB flops, where the func SDC
# gives it the crossing bound, since it changes only around shift. scan_in
# keeps the crossing bound there, as sign-off times it in func.
# Listing the links avoids a -through on every SI pin, whose path tags the
# mean clock arrival then has to print for every register.
proc clock_of_flop {inst} {
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![info exists ::flop_clock($name)]} {
        set ::flop_clock($name) [clock_port [$inst findITerm CLK]]
    }
    return $::flop_clock($name)
}

proc constrain_scan_links {} {
    unset_case_analysis [get_ports scan_en]
    set_max_delay 3000 -from [get_ports scan_en]
    set_max_delay 3000 -from [get_ports scan_en] -to [get_clocks {lclk0 lclk1 lclk2 lclk3 hclk}]
    set launches {}
    set captures {}
    foreach inst [$::block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set driver [driver_iterm [[$inst findITerm SI] getNet]]
        for {set depth 0} {$depth < 6 && $driver ne "" && ![is_flop [$driver getInst]]} {incr depth} {
            set input ""
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
            set driver [expr {$input eq "" ? "" : [driver_iterm [$input getNet]]}]
        }
        if {$driver eq "" || ![is_flop [$driver getInst]]} continue
        set launch [$driver getInst]
        if {[clock_of_flop $inst] eq "cclk" && [clock_of_flop $launch] ne "cclk"} {
            lappend launches [get_cells [$launch getName]]
            lappend captures [get_pins [$inst getName]/SI]
        }
    }
    if {![llength $launches]} {
        error "no scan link leaves a lane or AHB flop"
    }
    puts "scan links: [llength $launches] from lane or AHB flops into cclk flops"
    set_max_delay 800 -ignore_clock_latency -from $launches -to $captures
    set_false_path -hold -from $launches -to $captures
}
