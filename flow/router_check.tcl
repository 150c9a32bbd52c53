set database $::env(ROUTER_CHECK_ODB)
set out $::env(ROUTER_CHECK_OUT)
set tile_size [expr {[info exists ::env(ROUTER_CHECK_TILE)] ? $::env(ROUTER_CHECK_TILE) : 32}]
set listed [expr {[info exists ::env(ROUTER_CHECK_LIST)] ? $::env(ROUTER_CHECK_LIST) : 20}]
set reuse [expr {[info exists ::env(ROUTER_CHECK_REUSE)] && $::env(ROUTER_CHECK_REUSE) eq "1"}]
set stage [file rootname [file tail $database]]
set tile_dir ${out}_tiles
set manifest $tile_dir/tiles.txt

if {![file isfile $database]} {
    error "router check: no database $database"
}
read_db $database
set block [ord::get_db_block]
set chip [[ord::get_db] getChip]

# NET CLASSES
# Clock nets are the nets that CTS marks CLOCK and any other net on a clock
# pin. Special nets other than the supplies appear only while an ECO holds
# routed nets as special wiring, and are kept apart.
set classes {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        set class supply
    } elseif {$type eq "CLOCK"} {
        set class clock
    } elseif {[$net isSpecial]} {
        set class special
    } else {
        set class signal
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set class clock
                break
            }
        }
    }
    dict set classes [$net getName] $class
}

proc net_class {net} {
    if {$net eq "NULL"} {
        return cell
    }
    return [dict get $::classes [$net getName]]
}

proc source_class {source} {
    set colon [string first : $source]
    set kind [string range $source 0 [expr {$colon - 1}]]
    set name [string range $source [expr {$colon + 1}] end]
    switch -- $kind {
        net {
            if {![dict exists $::classes $name]} {
                error "router check: marker names net $name, which is not in the database"
            }
            return [dict get $::classes $name]
        }
        iterm {
            set iterm [$::block findITerm $name]
            if {$iterm eq "NULL"} {
                error "router check: marker names pin $name, which is not in the database"
            }
            return [net_class [$iterm getNet]]
        }
        bterm {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "router check: marker names port $name, which is not in the database"
            }
            return [net_class [$bterm getNet]]
        }
        inst {
            return cell
        }
        obstruction {
            return obstruction
        }
    }
    error "router check: unknown marker source $source"
}

# TILES
# check_drc over the whole die of the block peaked at 44 GB on 4 threads.
# Its memory is expected to follow the area that one call checks, so 32 um
# tiles should stay near 10 GB. That is an estimate, not measured on the
# block. Every call reads the design into the router again, so each tile
# also repeats that setup time.
# check_drc splits the die into workers of 7 by 7 gcells from its origin, and
# a marker can come from a worker away from it. On ORFS's gcd all 5 markers of
# the whole-die check come from the last, partial worker column or row, up to
# 3.5 um from that worker's check area, and tiles without a margin missed all
# of them. Each tile is therefore checked with a margin of one worker on every
# side and keeps the markers that touch the tile itself. The margin covers
# gcd, but no bound on that distance is known.
set dbu [$block getDbUnitsPerMicron]
set box [$block getBBox]
set columns [expr {max(1, int(ceil(double([$box getDX]) / ($tile_size * $dbu))))}]
set rows [expr {max(1, int(ceil(double([$box getDY]) / ($tile_size * $dbu))))}]
set width [expr {([$box getDX] + $columns - 1) / $columns}]
set height [expr {([$box getDY] + $rows - 1) / $rows}]
set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} {
    error "router check: $database has no gcell grid"
}
set grid_x [$gcells getGridX]
set grid_y [$gcells getGridY]
set margin [expr {7 * max([lindex $grid_x 1] - [lindex $grid_x 0], [lindex $grid_y 1] - [lindex $grid_y 0])}]

proc tile_box {i j} {
    set x1 [expr {[$::box xMin] + $i * $::width}]
    set y1 [expr {[$::box yMin] + $j * $::height}]
    return [list $x1 $y1 [expr {$x1 + $::width}] [expr {$y1 + $::height}]]
}

# The router writes at most 10000 markers of one type per call and drops the
# rest without a message, so a call that reaches that limit is an error.
proc run_check {area report name {hint ""}} {
    file delete $report
    if {[catch {drt::check_drc -box $area -output_file $report} message]} {
        error "router check: check_drc failed on $name: $message"
    }
    set category [$::chip findMarkerCategory DRC]
    if {$category eq "NULL"} {
        error "router check: check_drc left no markers for $name"
    }
    foreach type [$category getMarkerCategories] {
        if {[$type getMaxMarkers] > 0 && [$type getMarkerCount] >= [$type getMaxMarkers]} {
            error "router check: $name holds [$type getMarkerCount] markers of [$type getName],\
                the router's limit, so its report is cut short$hint"
        }
    }
    if {![file isfile $report]} {
        error "router check: check_drc wrote no report for $name"
    }
    return [$category getMarkerCount]
}

# A marker is three or four lines (type, sources, an optional comment, box
# and layer), and any other line stops the check.
proc read_report {report} {
    if {[catch {open $report} handle]} {
        error "router check: cannot read report $report"
    }
    set lines [split [read $handle] \n]
    close $handle
    set found {}
    set state type
    set number 0
    foreach line $lines {
        incr number
        if {$state eq "type"} {
            if {$line eq ""} continue
            if {![regexp {^violation type: (.+)$} $line -> type]} {
                error "router check: $report line $number is not a violation type: $line"
            }
            set text $line
            set state sources
        } elseif {$state eq "sources"} {
            if {![regexp {^\tsrcs:(.*)$} $line -> sources]} {
                error "router check: $report line $number is not a source list: $line"
            }
            append text \n $line
            set state box
        } else {
            if {[regexp {^\tcomment: } $line] && $state eq "box"} {
                append text \n $line
                set state box_after_comment
                continue
            }
            if {![regexp {^\tbbox = \((-?[0-9.]+), (-?[0-9.]+)\) - \((-?[0-9.]+), (-?[0-9.]+)\) on Layer (\S+)$} \
                $line -> x1 y1 x2 y2 layer]} {
                error "router check: $report line $number is not a marker box: $line"
            }
            append text \n $line
            lappend found [list $text $type $sources $layer $x1 $y1 $x2 $y2]
            set state type
        }
    }
    if {$state ne "type"} {
        error "router check: $report ends inside a marker (line $number)"
    }
    return $found
}

set expected {}
if {$reuse} {
    if {![file isfile $manifest]} {
        error "router check: no tile list $manifest to reuse"
    }
    set handle [open $manifest]
    foreach line [split [read $handle] \n] {
        if {$line eq ""} continue
        if {![regexp {^(\d+) (\d+) (\d+)$} $line -> i j count]} {
            error "router check: cannot read tile list line: $line"
        }
        dict set expected $i,$j $count
    }
    close $handle
    puts "router check: reusing the tile reports in $tile_dir"
} else {
    file delete -force $tile_dir
    file mkdir $tile_dir
    set handle [open $manifest w]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            lassign [tile_box $i $j] x1 y1 x2 y2
            set report $tile_dir/tile_${i}_${j}.rpt
            set start [clock seconds]
            set count [run_check [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
                $report "tile $i,$j" "; use a smaller ROUTER_CHECK_TILE"]
            dict set expected $i,$j $count
            puts $handle "$i $j $count"
            flush $handle
            puts "router check: tile $i,$j, $count markers with its margin, [expr {[clock seconds] - $start}] s"
        }
    }
    close $handle
}
if {[dict size $expected] != $columns * $rows} {
    error "router check: [dict size $expected] tiles listed for $columns by $rows tiles"
}

# MARKERS
# Markers on a tile edge appear in both tiles and are counted once.
set markers {}
set entries 0
dict for {tile count} $expected {
    lassign [split $tile ,] i j
    lassign [tile_box $i $j] left bottom right top
    set report $tile_dir/tile_${i}_${j}.rpt
    set found [read_report $report]
    if {[llength $found] != $count} {
        error "router check: $report holds [llength $found] markers where check_drc found $count"
    }
    foreach entry $found {
        lassign $entry text type sources layer x1 y1 x2 y2
        set area [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        if {[lindex $area 2] < $left || [lindex $area 0] > $right ||
            [lindex $area 3] < $bottom || [lindex $area 1] > $top} continue
        incr entries
        if {[dict exists $markers $text]} continue
        set names {}
        set pair {}
        foreach source [split [string trim $sources] " "] {
            if {$source eq ""} continue
            lappend names $source
            lappend pair [source_class $source]
        }
        if {![llength $names]} {
            set pair {none}
        }
        dict set markers $text [list $type $layer "($x1, $y1) - ($x2, $y2)" [join [lsort $pair] /] $names $area]
    }
}

# CONFIRMATION
# On ORFS's gcd every marker that check_drc reported on the router's clean
# output came from check_drc itself. Each call loads the shapes near its own
# box, and at the edge of that load box it met a via without the wire joined
# to it. All 5 vanished when the area around them was checked again in boxes
# of up to 3.5 um and came back at 3.75 um, with the marker at the centre or
# at a corner of the box.
# Markers within ROUTER_CHECK_CONFIRM_GAP of each other are therefore checked
# again in one box no larger than ROUTER_CHECK_CONFIRM_BOX, and a marker counts
# only if that call reports the same type on the same layer over it. The
# 3.5 um bound was found on gcd alone.
proc setting {name default} {
    set value [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
    if {![string is double -strict $value] || $value < 0} {
        error "router check: $name is $value, not a length or count"
    }
    return $value
}

set confirm [expr {[info exists ::env(ROUTER_CHECK_CONFIRM)] ? $::env(ROUTER_CHECK_CONFIRM) : 1}]
if {$confirm ni {0 1}} {
    error "router check: ROUTER_CHECK_CONFIRM is $confirm, not 0 or 1"
}
set confirm_margin [expr {round([setting ROUTER_CHECK_CONFIRM_MARGIN 0.05] * $dbu)}]
set confirm_gap [expr {round([setting ROUTER_CHECK_CONFIRM_GAP 1.0] * $dbu)}]
set confirm_size [expr {round([setting ROUTER_CHECK_CONFIRM_BOX 3.0] * $dbu)}]
set confirm_limit [expr {int([setting ROUTER_CHECK_CONFIRM_LIMIT 500])}]
set confirm_dir ${out}_confirm
set confirm_manifest $confirm_dir/boxes.txt

# clusters
set order {}
dict for {key marker} $markers {
    lappend order [list $key {*}[lindex $marker 5]]
}
set clusters {}
foreach item [lsort -integer -index 1 $order] {
    lassign $item key x1 y1 x2 y2
    set joined 0
    for {set n 0} {$n < [llength $clusters]} {incr n} {
        lassign [lindex $clusters $n] cx1 cy1 cx2 cy2 keys
        set apart [expr {max($x1 - $cx2, $cx1 - $x2, $y1 - $cy2, $cy1 - $y2)}]
        set nx1 [expr {min($x1, $cx1)}]
        set ny1 [expr {min($y1, $cy1)}]
        set nx2 [expr {max($x2, $cx2)}]
        set ny2 [expr {max($y2, $cy2)}]
        if {$apart <= $confirm_gap && max($nx2 - $nx1, $ny2 - $ny1) + 2 * $confirm_margin <= $confirm_size} {
            lset clusters $n [list $nx1 $ny1 $nx2 $ny2 [linsert $keys end $key]]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend clusters [list $x1 $y1 $x2 $y2 [list $key]]
    }
}
set boxes {}
foreach cluster $clusters {
    lassign $cluster x1 y1 x2 y2 keys
    lappend boxes [list [expr {$x1 - $confirm_margin}] [expr {$y1 - $confirm_margin}] \
        [expr {$x2 + $confirm_margin}] [expr {$y2 + $confirm_margin}] $keys]
}
set oversize 0
foreach item $boxes {
    lassign $item x1 y1 x2 y2
    if {max($x2 - $x1, $y2 - $y1) > $confirm_size} {
        incr oversize
    }
}

# A stage with more boxes than ROUTER_CHECK_CONFIRM_LIMIT is not confirmed,
# and every marker counts. Each call reads the design again, which took 3.3
# to 4.6 s on the block's global-route database (a routed one will be slower).
set confirm_note ""
if {!$confirm} {
    set confirm_note "off (ROUTER_CHECK_CONFIRM=0), every marker counts"
} elseif {[llength $boxes] > $confirm_limit} {
    set confirm 0
    set confirm_note "skipped, [llength $boxes] boxes exceed ROUTER_CHECK_CONFIRM_LIMIT=$confirm_limit, every marker counts"
}

set confirmed {}
set confirm_ms 0
if {!$confirm} {
    foreach key [dict keys $markers] {
        dict set confirmed $key 1
    }
} else {
    if {$reuse} {
        if {[catch {open $confirm_manifest} handle]} {
            error "router check: no confirmation list $confirm_manifest to reuse"
        }
        set listed_boxes [split [string trim [read $handle]] \n]
        close $handle
        if {[llength $listed_boxes] != [llength $boxes]} {
            error "router check: $confirm_manifest lists [llength $listed_boxes] boxes for [llength $boxes] clusters"
        }
    } else {
        file delete -force $confirm_dir
        file mkdir $confirm_dir
        set manifest_handle [open $confirm_manifest w]
    }
    set n 0
    foreach item $boxes {
        lassign $item x1 y1 x2 y2 keys
        set area [list $x1 $y1 $x2 $y2]
        set report $confirm_dir/box_$n.rpt
        if {$reuse} {
            if {![regexp {^(\d+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) (\d+) (\d+)$} [lindex $listed_boxes $n] -> index bx1 by1 bx2 by2 count ms]
                || $index != $n || [list $bx1 $by1 $bx2 $by2] ne $area} {
                error "router check: $confirm_manifest line [expr {$n + 1}] does not match box $n ($area): [lindex $listed_boxes $n]"
            }
        } else {
            set start [clock milliseconds]
            set count [run_check $area $report "confirmation box $n"]
            set ms [expr {[clock milliseconds] - $start}]
            puts $manifest_handle "$n $area $count $ms"
            flush $manifest_handle
            puts [format "router check: confirmation box %d of %.3f by %.3f um, %d markers, %.1f s" $n \
                [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}] $count [expr {$ms / 1000.0}]]
        }
        incr confirm_ms $ms
        set found [read_report $report]
        if {[llength $found] != $count} {
            error "router check: $report holds [llength $found] markers where check_drc found $count"
        }
        foreach key $keys {
            lassign [dict get $markers $key] type layer - - - mark
            lassign $mark mx1 my1 mx2 my2
            foreach entry $found {
                lassign $entry - again_type - again_layer ax1 ay1 ax2 ay2
                if {$again_type eq $type && $again_layer eq $layer &&
                    round($ax2 * $dbu) >= $mx1 && round($ax1 * $dbu) <= $mx2 &&
                    round($ay2 * $dbu) >= $my1 && round($ay1 * $dbu) <= $my2} {
                    dict set confirmed $key 1
                    break
                }
            }
        }
        incr n
    }
    if {!$reuse} {
        close $manifest_handle
    }
    set confirm_note [format "%d boxes of up to %.2f um with a margin of %.3f um, %.1f s in check_drc" \
        [llength $boxes] [expr {double($confirm_size) / $dbu}] [expr {double($confirm_margin) / $dbu}] \
        [expr {$confirm_ms / 1000.0}]]
    if {[llength $boxes]} {
        append confirm_note [format " (%.2f s a box)" [expr {$confirm_ms / 1000.0 / [llength $boxes]}]]
    }
    if {$oversize} {
        append confirm_note ", $oversize larger boxes each around one marker above that size"
    }
    if {$reuse} {
        append confirm_note ", reports reused"
    }
}
set unconfirmed [dict filter $markers script {key marker} {expr {![dict exists $confirmed $key]}}]
set counted [dict filter $markers script {key marker} {dict exists $confirmed $key}]

# SUMMARY
proc count_by {subset field} {
    set counts {}
    dict for {text marker} $subset {
        dict incr counts [lindex $marker $field]
    }
    return [lsort -stride 2 -index 1 -integer -decreasing $counts]
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_counts {counts} {
    set items {}
    dict for {key value} $counts {
        lappend items "[json_string $key]: $value"
    }
    return "{[join $items {, }]}"
}

proc marker_line {marker} {
    lassign $marker type layer bbox pair names
    return [format "  %-20s %-5s %-34s %-14s %s" $type $layer $bbox $pair [join $names " "]]
}

set total [dict size $markers]
set total_counted [dict size $counted]
set total_unconfirmed [dict size $unconfirmed]
set by_type [count_by $markers 0]
set by_layer [count_by $markers 1]
set by_classes [count_by $markers 3]

set text {}
lappend text "database      $database"
lappend text [format "tiles         %d by %d of %.2f by %.2f um, margin %.2f um%s" $columns $rows \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [expr {double($margin) / $dbu}] \
    [expr {$reuse ? ", reports reused" : ""}]]
lappend text "markers       $total found ($entries tile entries, [expr {$entries - $total}] repeated on tile edges)"
lappend text "confirmation  $confirm_note"
set counted_label [expr {$confirm ? "confirmed" : "counted"}]
lappend text "counted       $total_counted [expr {$confirm ? "confirmed" : "counted without confirmation"}], $total_unconfirmed unconfirmed"
foreach {title field} {"by type" 0 "by layer" 1 "by net classes" 3} {
    set found_counts [count_by $markers $field]
    set counted_counts [count_by $counted $field]
    lappend text "" [format "%-26s %6s %9s" $title found $counted_label]
    dict for {key value} $found_counts {
        lappend text [format "  %-24s %6d %9d" $key $value [expr {[dict exists $counted_counts $key] ? [dict get $counted_counts $key] : 0}]]
    }
}
lappend text "" "unconfirmed markers, $total_unconfirmed"
if {$total_unconfirmed} {
    lappend text [format "  %-20s %-5s %-34s %-14s %s" type layer "box (um)" classes sources]
    dict for {key marker} $unconfirmed {
        lappend text [marker_line $marker]
    }
}
lappend text "" "first [expr {min($listed, $total_counted)}] $counted_label markers"
if {$total_counted} {
    lappend text [format "  %-20s %-5s %-34s %-14s %s" type layer "box (um)" classes sources]
}
set shown 0
dict for {key marker} $counted {
    if {[incr shown] > $listed} break
    lappend text [marker_line $marker]
}
set parts {}
dict for {key value} [count_by $counted 3] {
    lappend parts "$key $value"
}
set summary "router check: $stage, $total markers found, $total_counted [expr {$confirm ? "confirmed" : "counted without confirmation"}]"
if {$total_counted} {
    append summary " ([join $parts {, }])"
}
lappend text "" $summary

set handle [open $out.txt w]
puts $handle [join $text \n]
close $handle

set handle [open $out.rpt w]
foreach key [lsort [dict keys $markers]] {
    puts $handle $key
}
close $handle

set listing {}
dict for {key marker} $unconfirmed {
    lassign $marker type layer bbox pair names
    lappend listing "    {\"type\": [json_string $type], \"layer\": [json_string $layer], \"box\": [json_string $bbox],\
        \"classes\": [json_string $pair], \"sources\": [json_string [join $names " "]]}"
}
set handle [open $out.json w]
puts $handle "{"
puts $handle "  \"stage\": [json_string $stage],"
puts $handle "  \"database\": [json_string $database],"
puts $handle "  \"tiles\": \[$columns, $rows\],"
puts $handle "  \"margin_um\": [expr {double($margin) / $dbu}],"
puts $handle "  \"reused\": [expr {$reuse ? "true" : "false"}],"
puts $handle "  \"markers\": $total,"
puts $handle "  \"tile_entries\": $entries,"
puts $handle "  \"by_type\": [json_counts $by_type],"
puts $handle "  \"by_layer\": [json_counts $by_layer],"
puts $handle "  \"by_classes\": [json_counts $by_classes],"
puts $handle "  \"confirmation\": [expr {$confirm ? "true" : "false"}],"
puts $handle "  \"confirmation_note\": [json_string $confirm_note],"
puts $handle "  \"confirmation_boxes\": [expr {$confirm ? [llength $boxes] : 0}],"
puts $handle "  \"confirmation_seconds\": [expr {$confirm_ms / 1000.0}],"
puts $handle "  \"confirmed\": $total_counted,"
puts $handle "  \"confirmed_by_type\": [json_counts [count_by $counted 0]],"
puts $handle "  \"confirmed_by_classes\": [json_counts [count_by $counted 3]],"
puts $handle "  \"unconfirmed\": $total_unconfirmed,"
puts $handle "  \"unconfirmed_markers\": \[[expr {[llength $listing] ? "\n[join $listing ",\n"]\n  " : ""}]\]"
puts $handle "}"
close $handle
puts $summary
