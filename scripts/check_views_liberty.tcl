source scripts/check_views_interface.tcl

foreach name {VIEW_CORNER LIBERTY NETLIST FIGURES REPORT WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set corner $::env(VIEW_CORNER)
foreach file [list $::env(LIBERTY) $::env(NETLIST) $::env(FIGURES)] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
source $::env(FIGURES)
if {[dict get $block_figures corner] ne $corner} {
    error "$::env(FIGURES) holds the [dict get $block_figures corner] corner, not $corner"
}

# The model leaves the block's own derates out, so it is held to the block's
# underated timing within this tolerance. The derated difference is shown
# beside it as the share that the top must allow for.
set tolerance [expr {[info exists ::env(MODEL_TOLERANCE)] ? $::env(MODEL_TOLERANCE) : 5.0}]

# TOP
# The ports of the hand-off netlist, each wired straight to the block
set handle [open $::env(NETLIST)]
set text [read $handle 200000]
close $handle
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text]
if {[llength $declarations] == 0} {
    error "$::env(NETLIST): no port declarations"
}
set names {}
set lines {}
foreach {line direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range$name;"
}
set top $::env(WORK)/galatea_msr_top_$corner.v
file mkdir $::env(WORK)
set handle [open $top w]
puts $handle "module galatea_msr_top ([join $names {, }]);"
puts $handle [join $lines \n]
puts $handle "  galatea_msr u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $handle "endmodule"
close $handle

# SESSION
set process [dict create slow SS fast FF]
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_[dict get $process $corner]_nldm_220122.lib.gz
read_liberty $::env(LIBERTY)
read_verilog $top
link_design galatea_msr_top
apply_clocks

# FIGURES
set model {}
foreach condition {underated derated} {
    apply_budgets [dict get $block_figures $condition references]
    dict for {interface patterns} $interfaces {
        dict set model $condition $interface [port_slacks $patterns]
    }
}

# COMPARISON
# For each interface and side, the worst slack of the model and of the block,
# and the largest difference over its ports
set lines {}
set failures {}
set problems {}
lappend lines "Timing model check, $corner corner"
lappend lines ""
lappend lines "model        $::env(LIBERTY), in a top that only instantiates the block"
lappend lines "block        [dict get $block_figures odb], SPEF [dict get $block_figures spef]"
lappend lines "boundary     func clocks, uncertainties, BUFx2 driver and 4 fF load; port budgets against"
lappend lines "             the clock at the port, with the reference register's arrival of the resolved"
lappend lines "             func SDC added where the SDC counts from it"
lappend lines "figure       worst slack over the interface's ports, ps; difference = model - block,"
lappend lines "             largest over ports and sides in magnitude"
lappend lines "tolerance    |model - underated block| <= $tolerance ps for every port with a timed path"
lappend lines ""
lappend lines [format "%-10s %-6s %9s %9s %9s %9s %9s  %-6s %s" interface side model underated derated \
    "vs under" "vs der" result macros]
dict for {interface patterns} $interfaces {
    set macros [dict get $block_figures macros $interface]
    set macro_note [expr {[dict size $macros] ? "[dict size $macros] ports ([lsort -unique [dict values $macros]])" : "none"}]
    foreach side {setup hold} index {0 1} {
        set worst [dict create model - underated - derated -]
        set gap [dict create underated 0 derated 0]
        set result PASS
        foreach condition {underated derated} {
            set block [dict get $block_figures $condition $interface]
            set ours [dict get $model $condition $interface]
            if {[lsort [dict keys $block]] ne [lsort [dict keys $ours]]} {
                lappend problems "$interface: the model and the block differ in ports"
                set result FAIL
                continue
            }
            dict for {port figures} $block {
                set expected [lindex $figures $index]
                set found [lindex [dict get $ours $port] $index]
                if {($expected eq "-") != ($found eq "-")} {
                    lappend problems "$interface $side $port: block $expected, model $found ($condition)"
                    set result FAIL
                    continue
                }
                if {$expected eq "-"} continue
                foreach {key value} [list $condition $expected model $found] {
                    if {$key eq "model" && $condition ne "underated"} continue
                    if {[dict get $worst $key] eq "-" || $value < [dict get $worst $key]} {
                        dict set worst $key $value
                    }
                }
                set difference [expr {$found - $expected}]
                if {abs($difference) > abs([dict get $gap $condition])} {
                    dict set gap $condition $difference
                }
                if {$condition eq "underated" && abs($difference) > $tolerance} {
                    lappend problems [format "%s %s %s: model %.1f, block %.1f" $interface $side $port $found $expected]
                    set result FAIL
                }
            }
        }
        if {[dict get $worst underated] eq "-"} {
            lappend problems "$interface $side: no timed path"
            set result FAIL
        }
        if {$result ne "PASS"} {
            lappend failures "$interface $side"
        }
        set cells {}
        foreach key {model underated derated} {
            set value [dict get $worst $key]
            lappend cells [expr {$value eq "-" ? "-" : [format %.1f $value]}]
        }
        lappend lines [format "%-10s %-6s %9s %9s %9s %9.1f %9.1f  %-6s %s" $interface $side {*}$cells \
            [dict get $gap underated] [dict get $gap derated] $result $macro_note]
    }
}
lappend lines ""
foreach problem [lrange $problems 0 39] {
    lappend lines "problem: $problem"
}
if {[llength $problems] > 40} {
    lappend lines "problem: ... [expr {[llength $problems] - 40}] more"
}
lappend lines "timing model check: [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]"

set handle [open $::env(REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
