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
            drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
                -output_file $report

            # The router writes at most 10000 markers of one type per call
            # and drops the rest without a message
            set category [$chip findMarkerCategory DRC]
            if {$category eq "NULL"} {
                error "router check: check_drc left no markers for tile $i,$j"
            }
            foreach type [$category getMarkerCategories] {
                if {[$type getMaxMarkers] > 0 && [$type getMarkerCount] >= [$type getMaxMarkers]} {
                    error "router check: tile $i,$j holds [$type getMarkerCount] markers of [$type getName],\
                        the router's limit, so its report is cut short; use a smaller ROUTER_CHECK_TILE"
                }
            }
            set count [$category getMarkerCount]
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
# Each tile report is read in full. A marker is three or four lines (type,
# sources, an optional comment, box and layer), and any other line stops
# the check.
# Markers on a tile edge appear in both tiles and are counted once.
set markers {}
set entries 0
dict for {tile count} $expected {
    lassign [split $tile ,] i j
    lassign [tile_box $i $j] left bottom right top
    set report $tile_dir/tile_${i}_${j}.rpt
    if {[catch {open $report} handle]} {
        error "router check: cannot read tile report $report"
    }
    set lines [split [read $handle] \n]
    close $handle
    set state type
    set number 0
    set found 0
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
            incr found
            set state type
            if {round($x2 * $dbu) < $left || round($x1 * $dbu) > $right ||
                round($y2 * $dbu) < $bottom || round($y1 * $dbu) > $top} continue
            incr entries
            if {![dict exists $markers $text]} {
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
                dict set markers $text [list $type $layer "($x1, $y1) - ($x2, $y2)" [join [lsort $pair] /] $names]
            }
        }
    }
    if {$state ne "type"} {
        error "router check: $report ends inside a marker (line $number)"
    }
    if {$found != $count} {
        error "router check: $report holds $found markers where check_drc found $count"
    }
}

# SUMMARY
proc count_by {field} {
    set counts {}
    dict for {text marker} $::markers {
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

set total [dict size $markers]
set by_type [count_by 0]
set by_layer [count_by 1]
set by_classes [count_by 3]

set text {}
lappend text "database      $database"
lappend text [format "tiles         %d by %d of %.2f by %.2f um, margin %.2f um%s" $columns $rows \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [expr {double($margin) / $dbu}] \
    [expr {$reuse ? ", reports reused" : ""}]]
lappend text "markers       $total ($entries tile entries, [expr {$entries - $total}] repeated on tile edges)"
foreach {title counts} [list "by type" $by_type "by layer" $by_layer "by net classes" $by_classes] {
    lappend text "" $title
    dict for {key value} $counts {
        lappend text [format "  %-24s %6d" $key $value]
    }
}
lappend text "" "first [expr {min($listed, $total)}] markers"
lappend text [format "  %-20s %-5s %-34s %-14s %s" type layer "box (um)" classes sources]
set shown 0
dict for {key marker} $markers {
    if {[incr shown] > $listed} break
    lassign $marker type layer bbox pair names
    lappend text [format "  %-20s %-5s %-34s %-14s %s" $type $layer $bbox $pair [join $names " "]]
}
set parts {}
dict for {key value} $by_classes {
    lappend parts "$key $value"
}
set summary "router check: $stage, $total markers"
if {$total} {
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
puts $handle "  \"by_classes\": [json_counts $by_classes]"
puts $handle "}"
close $handle
puts $summary
