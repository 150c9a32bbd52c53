# MACRO CLOCK PINS
# The tree builder balances a separate macro tree against the registers with
# delay buffers at the root, which raised the register insertion by 45 ps.
# The macro clock pins are therefore taken off before the tree is built and
# get a short tree of their own afterwards.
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

# The lane FIFOs' write clocks get a buffer beside their lane mux, whose x1
# output would otherwise drive the wire to the FIFO. The cclk pins get one
# buffer beside each macro, a buffer for each group of macros and a root
# buffer at the cclk pin.
proc build_macro_tree {detached} {
    set groups {}
    foreach entry $detached {
        lassign $entry iterm name
        set net [$::block findNet $name]
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "fakeregfile_32x46" && [[$iterm getMTerm] getName] eq "wclk"} {
            lassign [iterm_xy [driver_iterm $net]] x y
            add_clock_buffer clkbuf_macro_[$net getId] BUFx12_ASAP7_75t_SL $net [list $iterm] $x $y
            continue
        }
        if {[$net getName] ne "cclk"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] was on [$net getName], not the cclk port net"
        }
        set master [[$inst getMaster] getName]
        lassign [iterm_xy $iterm] x y
        set group [expr {$master eq "fakeregfile_128x64" ? ($y > [[$::block getCoreArea] yMax] / 2 ? "rings_north" : "rings_south") : $master}]
        dict lappend groups $group [list $inst $iterm]
    }
    set port_net [[$::block findBTerm cclk] getNet]
    set box [[$::block findBTerm cclk] getBBox]
    set root [add_clock_buffer clkbuf_macros BUFx16f_ASAP7_75t_SL $port_net {} \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 2000}]]
    set root_net [[$root findITerm Y] getNet]
    set count 0
    dict for {group members} $groups {
        set by_macro {}
        foreach member $members {
            lassign $member inst iterm
            dict lappend by_macro [$inst getName] $iterm
        }
        set xs {}
        set ys {}
        dict for {macro iterms} $by_macro {
            lassign [iterm_xy [lindex $iterms 0]] x y
            lappend xs $x
            lappend ys $y
        }
        set group_buffer [add_clock_buffer clkbuf_macros_$group BUFx16f_ASAP7_75t_SL $root_net {} \
            [mean_of $xs] [mean_of $ys]]
        set group_net [[$group_buffer findITerm Y] getNet]
        dict for {macro iterms} $by_macro {
            lassign [iterm_xy [lindex $iterms 0]] x y
            add_clock_buffer clkbuf_macro_$count BUFx8_ASAP7_75t_SL $group_net $iterms $x $y
            incr count
        }
        puts "cts: macro group $group, [dict size $by_macro] macros"
    }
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

# ROOT AND FLAVOUR
# The port driver model took 41 ps to charge the wire from the north pin to
# the tree's root buffers, so a strong buffer stands at the pin instead.
proc add_root_buffer {master} {
    set port [$::block findBTerm cclk]
    set net [$port getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set box [$port getBBox]
    set core [$::block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
    set y [expr {[$core yMax] - 2 * $row_height}]
    add_clock_buffer clkbuf_root $master $net $sinks $x $y
    puts "cts: cclk root buffer $master at the pin, [llength $sinks] loads moved"
}

# Buffers of the cclk tree, through the clock gates but not into the lane and
# AHB muxes, whose trees are their own
proc cclk_tree_buffers {} {
    set nets [list [[$::block findBTerm cclk] getNet]]
    set buffers {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_clock_buffer $inst]} {
                lappend buffers $inst
            } elseif {![string match ICG* $master] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [lsort -unique $buffers]
}

proc swap_to_slvt {buffers} {
    set swapped 0
    foreach buffer $buffers {
        set master [[$buffer getMaster] getName]
        if {![string match *_ASAP7_75t_L $master]} continue
        regsub {_L$} $master {_SL} faster
        $buffer swapMaster [[ord::get_db] findMaster $faster]
        incr swapped
    }
    return $swapped
}

# MACRO CLOCK ADVANCE
# A macro's view asks for 50 ps of hold on every input, which its write data
# bought with about 6,100 hold buffers when the macro was clocked with the
# registers that launch into it. The tree builder gives the macros a tree of
# their own, well ahead of the registers, and a chain of delay buffers at
# that tree's root sets its mean arrival this much ahead of the registers'
# mean, as the specification's clock section derives.
set macro_clock_advance 70.0

# Top buffer above each macro clock pin whose tree clocks no register
proc macro_tree_roots {} {
    set roots {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni $::macro_clock_pins || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set root ""
            while {1} {
                set driver [driver_iterm $net]
                if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} break
                if {[llength [lindex [tree_nets $net] 1]]} break
                set root [$driver getInst]
                set net [driver_input_net $net]
            }
            if {$root eq ""} {
                puts "cts: [$inst getName]/[[$iterm getMTerm] getName] hangs on [$net getName] with no buffer of its own"
                continue
            }
            dict lappend roots [$root getName] $iterm
        }
    }
    return $roots
}

proc mean_pin_arrival {pins clock} {
    sta::worst_slack_cmd max
    return [mean_of [lmap iterm $pins {arrival_at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $clock}]]
}

proc delay_macro_trees {advance} {
    set count 0
    dict for {name pins} [macro_tree_roots] {
        set root [$::block findInst $name]
        if {[llength [lindex [tree_nets [[$root findITerm Y] getNet]] 1]]} {
            error "macro tree below $name also clocks registers"
        }
        set clock [clock_port [lindex $pins 0]]
        set goal [expr {[mean_clock_arrival $clock slow] - $advance}]
        set start [mean_pin_arrival $pins $clock]
        set stages 0
        while {1} {
            estimate_parasitics -placement
            set mean [mean_pin_arrival $pins $clock]
            if {$mean >= $goal - 6.0 || $stages == 12} break
            set input [$root findITerm A]
            lassign [iterm_xy $input] x y
            add_clock_buffer clkbuf_macro_delay_$count BUFx2_ASAP7_75t_L [$input getNet] [list $input] $x $y
            incr count
            incr stages
        }
        set times [lmap iterm $pins {arrival_at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $clock}]
        puts [format "cts: macro tree %s on %s, %d pins from %.1f to %.1f ps (%.1f to %.1f), goal %.1f, %d delay stages" \
            $name $clock [llength $pins] $start $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $goal $stages]
    }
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

# The taps are coarse: in release 1.2's first run all four lanes landed on
# one net, which gave lane 3, with the shortest branch, a lead of 56 ps and
# the others 51 ps. scan_en then missed lane 3's falling-edge flops in shift
# by 4 ps at sign-off. A lane whose tap would lead by more than this gets an
# LVT tap buffer, about 6 ps slower, instead of the SLVT one.
set lane_shift_lead_max 52.0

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
    set macro_nets {}
    dict for {name pins} [macro_tree_roots] {
        foreach net [lindex [tree_nets [[[$::block findInst $name] findITerm Y] getNet]] 0] {
            dict set macro_nets [$net getName] 1
        }
    }
    set candidates {}
    foreach net [lindex [tree_nets [[$::block findBTerm cclk] getNet]] 0] {
        if {[dict exists $macro_nets [$net getName]]} continue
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
        set buffer BUFx8_ASAP7_75t_SL
        if {$lead > 0 && $cclk_mean - $branch - $buffer_delay - $time > $::lane_shift_lead_max} {
            set buffer BUFx8_ASAP7_75t_L
        }
        add_clock_buffer clkbuf_branch_$count $buffer $net [list $iterm] $x $y
        incr count
        puts [format "cts: %s/%s branch %.1f ps, starts %.1f ps, now on %s at %.1f ps (target %.1f) through %s" \
            [$inst getName] $pin $branch $starts [$net getName] $time $target $buffer]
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
    check_lane_paths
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
    set hold 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[string match {FILL*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
        if {[string match hold* [$inst getName]]} {
            incr hold
        }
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
    puts [format "%s: %d cells, %.1f um2 of cells and taps, %.1f um2 of macros, utilization %.1f%%, SLVT %.1f%%, %d hold buffers" \
        $stage $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
        [expr {100.0 * $slvt / $cells}] $hold]
}

# SCAN LINKS
# The flow times the chain links as sign-off's functional mode does, with
# scan_en freed for its tree and the shift paths' repair.
proc constrain_scan_links {} {
    read_sdc_strict constraints/galatea_msr_func_scan.sdc
    read_sdc_strict flow/scan_links.sdc
}
