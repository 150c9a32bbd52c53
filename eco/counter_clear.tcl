# COUNTER_CLEAR AT 0x10C
# Gates that turn release 1.2's netlist into the patched RTL. Registers are
# found by their RTL names, brackets unescaped, and inputs by their pin
# buffers. SDFHx1 has only
# QN, so each register's output net carries its inverted value, and every
# gate below is written for that.

# LOOKUP
set register_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set dollar [string first {$} $name]
    if {$dollar > 0} {
        dict set register_cells [string map {\\ {}} [string range $name 0 [expr {$dollar - 1}]]] $inst
    }
}

proc register_net {register pin} {
    if {![dict exists $::register_cells $register]} {
        error "eco: no register $register"
    }
    set iterm [[dict get $::register_cells $register] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: $register/$pin is not connected"
    }
    return [$net getName]
}

# The net behind an input's pin buffer
proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
        error "eco: port $port has [llength $loads] loads, not one pin buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "eco: port $port is not buffered"
    }
    return [[[$buffer findITerm Y] getNet] getName]
}

# EDITS
set eco_cells {}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Cells are named u_ and their output net, since Verilog keeps one name space
proc eco_cell {net master pins {flavour L}} {
    set name u_$net
    set lib_master [[ord::get_db] findMaster ${master}_ASAP7_75t_$flavour]
    if {$lib_master eq "NULL" || [$::block findInst $name] ne "NULL"} {
        error "eco: cannot add $name as $master"
    }
    set inst [odb::dbInst_create $::block $lib_master $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [eco_net $net]
    }
    lappend ::eco_cells $inst
}

# Moves a register's input onto a new net
proc eco_move {register pin net} {
    set iterm [[dict get $::register_cells $register] findITerm $pin]
    $iterm disconnect
    $iterm connect [eco_net $net]
}

# AHB DECODE
# A write to 0x10C is decoded as the STORE_RELEASE write at 0x14C, which
# differs from it in haddr[6] alone and already takes the core-side handshake.
# Only the decode sees the changed bit. The loads of haddr[6] that capture
# request_address[4] keep the pin's own value, so the core gets 0x10C.
set haddr {}
foreach bit {2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    dict set haddr $bit [port_net haddr\[$bit\]]
}
set haddr6_decode_loads {}
foreach iterm [[$block findNet [dict get $haddr 6]] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match OA211* [[$inst getMaster] getName]]} continue
    lappend haddr6_decode_loads $iterm
}
if {[llength $haddr6_decode_loads] != 3} {
    error "eco: haddr\[6\] has [llength $haddr6_decode_loads] decode loads, not 3"
}

eco_cell eco_clear_high OR5x1 [list A [dict get $haddr 15] B [dict get $haddr 14] C [dict get $haddr 13] \
    D [dict get $haddr 12] E [dict get $haddr 11] Y eco_clear_high]
eco_cell eco_clear_low OR5x1 [list A [dict get $haddr 10] B [dict get $haddr 9] C [dict get $haddr 7] \
    D [dict get $haddr 5] E [dict get $haddr 4] Y eco_clear_low]
eco_cell eco_clear_set AND4x1 [list A [dict get $haddr 8] B [dict get $haddr 3] C [dict get $haddr 2] \
    D [port_net hwrite] Y eco_clear_set]
eco_cell eco_clear_zero NOR2x1 {A eco_clear_high B eco_clear_low Y eco_clear_zero}
eco_cell eco_clear_haddr6 AO21x1 [list A1 eco_clear_zero A2 eco_clear_set B [dict get $haddr 6] Y eco_clear_haddr6]
foreach iterm $haddr6_decode_loads {
    $iterm disconnect
    $iterm connect [eco_net eco_clear_haddr6]
}

# CORE DECODE
# Each release_valid input is the AND of a stream select and one term shared
# by all four, the write that the access sequence carries out at this edge.
# That shared term marks the clearing edge. The release_valid inputs
# themselves come later, behind the hold buffers of the stream selects.
set access_address {}
foreach bit {4 5 6 7 8 9} {
    dict set access_address $bit [register_net u_core_regs.access_address\[$bit\] QN]
}
set release_next {}
set shared {}
foreach stream {0 1 2 3} {
    set next [register_net u_core_regs.release_valid\[$stream\] D]
    dict set release_next $stream $next
    set inputs {}
    foreach iterm [[[[$block findNet $next] getFirstOutput] getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    if {$stream == 0} {
        set shared $inputs
    } else {
        set shared [lmap name $shared {
            if {$name ni $inputs} continue
            set name
        }]
    }
}
if {[llength $shared] != 1} {
    error "eco: the release_valid inputs share [llength $shared] nets, not one"
}
set write_now [lindex $shared 0]

eco_cell eco_clear_block AND5x1 [list A [dict get $access_address 9] B [dict get $access_address 8] \
    C [dict get $access_address 7] D [dict get $access_address 5] E [dict get $access_address 4] Y eco_clear_block]
eco_cell eco_clear_address6 INVx1 [list A [dict get $access_address 6] Y eco_clear_address6]
eco_cell eco_clear_access AND2x2 {A eco_clear_block B eco_clear_address6 Y eco_clear_access}
eco_cell eco_clear_access_n INVx1 {A eco_clear_access Y eco_clear_access_n}
eco_cell eco_clear_go_n NAND2x1 [list A $write_now B eco_clear_access Y eco_clear_go_n]

foreach stream {0 1 2 3} {
    eco_cell eco_release_next_$stream AND2x2 [list A [dict get $release_next $stream] B eco_clear_access_n \
        Y eco_release_next_$stream]
    eco_move u_core_regs.release_valid\[$stream\] D eco_release_next_$stream
}

# One low-active clear a counter, from access_data[2:0]. The register is
# named after the output that it drives, release_pointer.
foreach bit {0 1 2} {
    eco_cell eco_clear_n_$bit OR2x4 [list A [register_net u_core_regs.release_pointer\[$bit\] QN] B eco_clear_go_n \
        Y eco_clear_n_$bit]
}

# COUNTER NEXT STATE
# A cleared counter loads its own increment of that edge: next is
# (next & !clear) | (increment & clear), with the increment's bits in take.
# The gate ahead of each D pin lengthens a path that the reset tree already
# makes long (73 ps of slack before), so it is SLVT.
proc clear_counter {register clear_n increment_nets} {
    for {set bit 0} {$bit < 16} {incr bit} {
        set flop $register\[$bit\]
        set next [register_net $flop D]
        set cell eco_[string map {. _ u_ {}} $register]_$bit
        if {$bit < [llength $increment_nets]} {
            eco_cell ${cell}_take NOR2x1 [list A [lindex $increment_nets $bit] B $clear_n Y ${cell}_take]
            eco_cell ${cell}_next AO21x1 [list A1 $next A2 $clear_n B ${cell}_take Y ${cell}_next] SL
        } else {
            eco_cell ${cell}_next AND2x2 [list A $next B $clear_n Y ${cell}_next] SL
        }
        eco_move $flop D ${cell}_next
    }
}

# Alignment losses, one a cycle. Synthesis merged the loss pulse with the
# aligner's check_discard register.
clear_counter u_core_regs.loss_total eco_clear_n_0 [list [register_net u_aligner.check_discard QN]]

# Symbol errors and the partial discard, summed by a ripple of inverted
# carries. Each sum bit is formed inverted, as the take gate wants it.
set symbol {}
foreach bit {0 1 2 3} {
    lappend symbol [register_net u_demux.symbol_error_count\[$bit\] QN]
}
set partial [register_net u_unpacker.partial_discard QN]
eco_cell eco_error_sum_n_0 XNOR2x2 [list A [lindex $symbol 0] B $partial Y eco_error_sum_n_0]
eco_cell eco_error_carry_n_0 OR2x2 [list A [lindex $symbol 0] B $partial Y eco_error_carry_n_0]
foreach bit {1 2 3} {
    set carry eco_error_carry_n_[expr {$bit - 1}]
    eco_cell eco_error_sum_n_$bit XNOR2x2 [list A [lindex $symbol $bit] B $carry Y eco_error_sum_n_$bit]
    eco_cell eco_error_carry_n_$bit OR2x2 [list A [lindex $symbol $bit] B $carry Y eco_error_carry_n_$bit]
}
clear_counter u_core_regs.error_total eco_clear_n_1 \
    {eco_error_sum_n_0 eco_error_sum_n_1 eco_error_sum_n_2 eco_error_sum_n_3 eco_error_carry_n_3}

# Event drops take the refusals that drops_now holds
set drops {}
foreach bit {0 1 2} {
    lappend drops [register_net u_events.drops_now\[$bit\] QN]
}
clear_counter u_events.event_drops eco_clear_n_2 $drops

puts "eco: [llength $eco_cells] cells added for COUNTER_CLEAR"
