set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set macro_names {fakeregfile_32x46 fakeregfile_128x64 fakeram7_128x64}

# LIBRARY EXCHANGE FORMAT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach name $macro_names {
    read_lef $platform/lef/$name.lef
}

# LIBERTY
# The slow corner sets timing, and the fast one is added where hold is
# repaired. The macros have one typical view, which every corner shares.
proc read_libraries {corners} {
    set platform $::env(PLATFORM_DIR)
    set process [dict create slow SS fast FF]
    set groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
        OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
    define_corners {*}$corners
    foreach corner $corners {
        foreach flavour {LVT SLVT} {
            foreach group $groups {
                read_liberty -corner $corner \
                    $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour [dict get $process $corner]]
            }
        }
        foreach name $::macro_names {
            read_liberty -corner $corner $platform/lib/NLDM/$name.lib
        }
    }
}

# CELL CHOICE
# As in synthesis, no cells with poor pin access and no flops without a scan
# twin. Flops stay LVT, the primary flavour, while repair may swap logic to
# SLVT.
proc set_flow_dont_use {} {
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4_ASAP7_75t_* */DFFLQx4_ASAP7_75t_*
        */*DFF*_ASAP7_75t_SL */SDF*_ASAP7_75t_SL */DHL* */DLL*}]
}

# PARASITICS
# Clock wires are estimated on M5, whose resistance is well under the
# platform's clock default. M8 and M9 get the extraction rules' values, since
# the platform leaves them without resistance.
proc set_flow_rc {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# STRICT SDC
# Reads an SDC and stops at any query that matches nothing, as sign-off does.
proc read_sdc_strict {file} {
    set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "SDC query matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error "$file: $message"
    }
}

# FLOW CHECKS
# Fails on an unconstrained endpoint or any other timing setup warning.
proc check_constraints {report} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set text [sta::redirect_string_end]
    set handle [open $report w]
    puts $handle $text
    close $handle
    if {[string trim $text] ne ""} {
        puts $text
        error "check_setup is not clean, see $report"
    }
}

# Fails on any supply pin that is not on VDD or VSS.
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                incr open
                if {$open <= 20} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are not on their net"
    }
}

# NETLIST QUERIES
set clock_ports {cclk hclk lclk0 lclk1 lclk2 lclk3}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock ports that reach a pin backwards through buffers, muxes and gates.
# A clock gate is followed only on its clock input.
proc clock_sources {iterm {depth 0}} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 16} {
        return {}
    }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::clock_ports} {
            lappend found [$bterm getName]
        }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
        return $found
    }
    set inst [$driver getInst]
    foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        if {[string match ICG* [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} continue
        lappend found {*}[clock_sources $input [expr {$depth + 1}]]
    }
    return [lsort -unique $found]
}

# The functional clock of a clock pin: a lane or AHB clock where the mux
# offers one, else cclk.
proc clock_port {iterm} {
    set sources [clock_sources $iterm]
    foreach port $sources {
        if {$port ne "cclk"} {
            return $port
        }
    }
    return [lindex $sources 0]
}

proc is_flop {inst} {
    return [string match {*DFF*} [[$inst getMaster] getName]] || [string match {SDF*} [[$inst getMaster] getName]]
}

# Flops whose D pin a lane's data pins reach through buffers or inverters
proc capture_flops {lane} {
    set flops {}
    foreach bterm [$::block getBTerms] {
        if {![string match "lane${lane}_data*" [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set pin [[$iterm getMTerm] getName]
                    if {[is_flop $inst] && $pin eq "D"} {
                        lappend flops $inst
                    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $flops]
}

# Fails on a macro outside the core, off the manufacturing grid, or within
# the halo of another macro
proc check_macros {halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set core [$block getCoreArea]
    set macros {}
    set errors {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend errors "[$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "[$inst getName] lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend errors "[$inst getName] is off the manufacturing grid"
        }
    }
    set clearance [expr {round($halo * $dbu)}]
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] + $clearance && [$b xMin] < [$a xMax] + $clearance &&
                [$a yMin] < [$b yMax] + $clearance && [$b yMin] < [$a yMax] + $clearance} {
                lappend errors "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] are closer than [set halo] um"
            }
        }
    }
    foreach error $errors {
        puts "macro placement: $error"
    }
    if {[llength $errors]} {
        error "[llength $errors] macro placement errors"
    }
    puts "macro placement: [llength $macros] macros legal"
}

# LANE DATA PATHS
# Each lane data pin reaches its two capture flops through its port buffer
# and two delay buffers, in this order and through nothing else. The
# placement stage builds them and marks them dont_touch with their nets.
set lane_path_masters {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}

proc lane_path_names {lane bit} {
    return [list lane${lane}_port_$bit lane${lane}_delay0_$bit lane${lane}_delay1_$bit]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Problems found on the 68 lane data paths, one line each
proc lane_path_problems {} {
    set problems {}
    foreach lane {0 1 2 3} {
        for {set bit 0} {$bit < 17} {incr bit} {
            set port "lane${lane}_data\[$bit\]"
            set net [[$::block findBTerm $port] getNet]
            if {[$net isDoNotTouch] == 0} {
                lappend problems "$port: the port net is not dont_touch"
            }
            set broken 0
            foreach name [lane_path_names $lane $bit] master $::lane_path_masters {
                set loads [net_loads $net]
                if {[llength $loads] != 1} {
                    lappend problems "$port: [$net getName] has [llength $loads] loads where $name should be alone"
                    set broken 1
                    break
                }
                set inst [[lindex $loads 0] getInst]
                if {[$inst getName] ne $name || [[$inst getMaster] getName] ne $master} {
                    lappend problems "$port: [$inst getName] ([[$inst getMaster] getName]) where $name ($master) should be"
                    set broken 1
                    break
                }
                if {![$inst isDoNotTouch]} {
                    lappend problems "$port: $name is not dont_touch"
                }
                set net [[$inst findITerm Y] getNet]
                if {![$net isDoNotTouch]} {
                    lappend problems "$port: [$net getName] is not dont_touch"
                }
            }
            if {$broken} continue
            set loads [net_loads $net]
            set flops 0
            foreach iterm $loads {
                if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
                    incr flops
                }
            }
            if {$flops != 2 || [llength $loads] != 2} {
                lappend problems "$port: [$net getName] drives [llength $loads] pins, $flops of them flop D pins, not the two capture flops"
            }
        }
    }
    return $problems
}

proc check_lane_paths {} {
    set problems [lane_path_problems]
    foreach problem $problems {
        puts "lane path: $problem"
    }
    if {[llength $problems]} {
        error "[llength $problems] lane data paths differ from their design"
    }
    puts "lane paths: 68 as designed"
}

# SUPPLY CONNECTIONS
# global_connect skips dont_touch cells, which left the lane and pin
# buffers without supplies, so their marks are lifted around it
proc connect_supplies {} {
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend kept $inst
            $inst setDoNotTouch 0
        }
    }
    global_connect
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
}
