read_db $::env(BAD_DB_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set metal [$tech findLayer M3]
set width [$metal getWidth]
set spacing [$metal getSpacing]

# NETS
set signals {}
set supply NULL
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" && $supply eq "NULL"} {
        set supply $net
    } elseif {$type eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend signals $net
    }
}
if {[llength $signals] < 6 || $supply eq "NULL"} {
    error "make_bad_db: needs six routed signal nets and a power net"
}

# The router reads special wiring only on special nets, so a signal net
# that is given a box is marked special.
proc add_box {net layer x1 y1 x2 y2} {
    if {[$net getSigType] eq "SIGNAL"} {
        $net setSpecial
    }
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
}

# VIOLATIONS
# Each site is placed at a fraction of the die so that the sites fall in
# different tiles of a small ROUTER_CHECK_TILE.
set die [$block getDieArea]
set length [expr {20 * $width}]
set sites {}
foreach {fx fy} {0.2 0.2 0.5 0.5 0.8 0.8} {
    lappend sites [expr {[$die xMin] + int($fx * [$die dx])}] [expr {[$die yMin] + int($fy * [$die dy])}]
}

lassign [lrange $sites 0 1] x y
add_box [lindex $signals 0] $metal $x $y [expr {$x + $length}] [expr {$y + $width}]
add_box [lindex $signals 1] $metal [expr {$x + $length / 2}] $y [expr {$x + 3 * $length / 2}] [expr {$y + $width}]

lassign [lrange $sites 2 3] x y
add_box [lindex $signals 2] $metal $x $y [expr {$x + $length}] [expr {$y + $width}]
add_box [lindex $signals 3] $metal $x [expr {$y + $width + $spacing / 2}] [expr {$x + $length}] [expr {$y + 2 * $width + $spacing / 2}]

lassign [lrange $sites 4 5] x y
add_box [lindex $signals 4] $metal $x $y [expr {$x + $length}] [expr {$y + $width}]
add_box $supply $metal [expr {$x + $length / 2}] $y [expr {$x + 3 * $length / 2}] [expr {$y + $width}]
odb::dbObstruction_create $block $metal [expr {$x - $length}] $y [expr {$x - $length / 2}] [expr {$y + $width}]
add_box [lindex $signals 5] $metal [expr {$x - 3 * $length / 4}] $y [expr {$x - $length / 4}] [expr {$y + $width}]

write_db $::env(BAD_DB_OUT)
puts "make_bad_db: M3 boxes on six signal nets and [$supply getName], and an M3 obstruction, at $sites"
