# HELD NETS
# A router session on a routed database rewrites any net that its own checks
# flag, touched by the ECO or not, and its write-back drops the wire of every
# special net. Each routed net outside the ECO is therefore held for the
# route: its shapes become special wiring, which the router keeps as fixed
# metal, its wire is detached and kept aside, and its guides are set aside,
# since the router stops on the guides of a special net (DRT-0218). After the
# route the special wiring goes and the same wire object is attached again.

# Patch rectangles are not visited by dbWirePathItr, and getRect takes
# reference arguments that the Tcl binding cannot pass. The deltas are read
# from the raw wire instead, where a patch is opcode 14 followed by three
# operands, in the order that the decoder meets the patches.
proc wire_patches {wire} {
    set deltas {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            lappend deltas [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }
    if {![llength $deltas]} {
        return {}
    }

    set patches {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            if {![llength $deltas]} {
                error "eco: [[$wire getNet] getName] has more patches than patch opcodes"
            }
            lassign [lindex $deltas 0] x1 y1 x2 y2
            set deltas [lrange $deltas 1 end]
            lappend patches [list [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
                [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    if {[llength $deltas]} {
        error "eco: [[$wire getNet] getName] has patch opcodes that the decoder did not visit"
    }
    return $patches
}

proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes 0
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    foreach patch [wire_patches $wire] {
        odb::dbSBox_create $swire {*}$patch NONE
        incr shapes
    }

    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        odb::dbGuide_destroy $guide
    }
    $wire detach
    $net setSpecial
    return [list $wire $guides $shapes]
}

# Holds every routed signal net that is in neither dictionary
proc hold_nets {block touched {free {}}} {
    set held {}
    set shapes 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[dict exists $touched $name] || [dict exists $free $name]} continue
        set entry [hold_net $net]
        dict set held $name $entry
        incr shapes [lindex $entry 2]
    }

    # Access points from the first route crash the router's write-back once
    # their nets are special (in dbITerm::setAccessPoint), so they are removed.
    # The router writes new ones for the nets it routes.
    set points 0
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
        incr points
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    puts "eco: [dict size $held] nets held as special wiring ($shapes shapes), $points access points removed"
    return $held
}

proc release_nets {block held} {
    dict for {name entry} $held {
        lassign $entry wire guides
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "eco: the router gave held net $name a wire"
        }
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer box congested jumper term
            set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $restored setIsJumper $jumper
            $restored setIsConnectedToTerm $term
        }
    }
    puts "eco: [dict size $held] held nets released with their own wires"
}

proc read_net_list {file} {
    set names {}
    if {![file exists $file]} {
        return $names
    }
    set handle [open $file]
    foreach name [split [read $handle] \n] {
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $handle
    return $names
}
