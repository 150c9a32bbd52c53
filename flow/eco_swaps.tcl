proc swap_to_faster {inst {flops 0}} {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || [dict exists $::kit_cells [$inst getName]] || [$inst isDoNotTouch] ||
        ([is_flop $inst] && !$flops)} {
        return 0
    }
    regsub {_L$} $master {_SL} faster
    set target [[ord::get_db] findMaster $faster]
    if {$target eq "NULL"} {
        return 0
    }
    $inst swapMaster $target
    return 1
}

proc swap_setup_paths {{margin 0}} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
        foreach ref [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $ref]
            if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} continue
            incr swapped [swap_to_faster [$iterm getInst]]
        }
    }
    return $swapped
}
