source scripts/check_views_interface.tcl

foreach name {VIEW_CORNER MODEL_MAX MODEL_MIN NETLIST FIGURES REPORT WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set corner $::env(VIEW_CORNER)
foreach file [list $::env(MODEL_MAX) $::env(MODEL_MIN) $::env(NETLIST) $::env(FIGURES)] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
source $::env(FIGURES)
if {[dict get $block_figures corner] ne $corner} {
    error "$::env(FIGURES) holds the [dict get $block_figures corner] corner, not $corner"
}

# The models carry the block's derates, so they are held to its derated
# timing. A model may read worse than the block by up to the tolerance and
# never better: a difference in its favour beyond the rounding of the
# Liberty values fails. The underated block is shown beside it. Behind a
# driver other than the budget's, the model's single-valued arcs miss the
# block's response to the slower transition, so that case is given a bound
# on optimism of its own.
set tolerance [expr {[info exists ::env(MODEL_TOLERANCE)] ? $::env(MODEL_TOLERANCE) : 5.0}]
set rounding [expr {[info exists ::env(MODEL_OPTIMISM)] && $::env(MODEL_OPTIMISM) ne "" ? $::env(MODEL_OPTIMISM) : 0.01}]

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
# The pair is read as a chip reads it, late arcs for max and early for min.
# The top takes the block's derates, and the model is exempt from the cell
# delay derate, since its arcs already hold it.
set process [dict create slow SS fast FF]
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_[dict get $process $corner]_nldm_220122.lib.gz
read_liberty -max $::env(MODEL_MAX)
read_liberty -min $::env(MODEL_MIN)
read_verilog $top
link_design galatea_msr_top
apply_clocks
set derates [dict get $block_figures derates]
if {[llength $derates] == 0} {
    error "$::env(FIGURES): no derates"
}
foreach command $derates {
    eval $command
}
set model_cells [get_lib_cells */galatea_msr]
if {[llength $model_cells] != 2} {
    error "expected the model cell in two libraries, found [llength $model_cells]"
}
set_timing_derate -cell_delay -early 1.0 $model_cells
set_timing_derate -cell_delay -late 1.0 $model_cells

# FIGURES
apply_budgets [dict get $block_figures derated references]
set model {}
dict for {interface patterns} $interfaces {
    dict set model $interface [port_slacks $patterns]
}

# COMPARISON
# For each interface and side, the worst slack of the model and of the block,
# and the difference over its ports that is most in the model's favour
set lines {}
set failures {}
set problems {}
lappend lines "Timing model check, $corner corner"
lappend lines ""
lappend lines "model        $::env(MODEL_MAX) (-max) and $::env(MODEL_MIN) (-min), in a top that only"
lappend lines "             instantiates the block, with the block's derates on all but the model"
lappend lines "block        [dict get $block_figures odb], SPEF [dict get $block_figures spef]"
lappend lines "boundary     func clocks, uncertainties, $view_driver driver and 4 fF load; port budgets against"
lappend lines "             the clock at the port, with the reference register's arrival of the resolved"
lappend lines "             func SDC added where the SDC counts from it"
lappend lines "figure       worst slack over the interface's ports, ps; difference = model - block for"
lappend lines "             each port, the largest over the interface (positive: the model is optimistic)"
lappend lines "rule         -$tolerance <= model - derated block <= $rounding ps for every port with a timed path"
lappend lines ""
lappend lines [format "%-10s %-6s %9s %9s %9s %9s %9s  %-6s %s" interface side model derated underated \
    "vs der" "vs under" result macros]
dict for {interface patterns} $interfaces {
    set macros [dict get $block_figures macros $interface]
    set macro_note [expr {[dict size $macros] ? "[dict size $macros] ports ([lsort -unique [dict values $macros]])" : "none"}]
    set ours [dict get $model $interface]
    foreach side {setup hold} index {0 1} {
        set worst [dict create model - derated - underated -]
        set gap [dict create derated - underated -]
        set result PASS
        foreach condition {derated underated} {
            set block [dict get $block_figures $condition $interface]
            if {[lsort [dict keys $block]] ne [lsort [dict keys $ours]]} {
                lappend problems "$interface: the model and the block differ in ports"
                set result FAIL
                continue
            }
            dict for {port figures} $block {
                set expected [lindex $figures $index]
                set found [lindex [dict get $ours $port] $index]
                if {($expected eq "-") != ($found eq "-")} {
                    if {$condition eq "derated"} {
                        lappend problems "$interface $side $port: block $expected, model $found"
                        set result FAIL
                    }
                    continue
                }
                if {$expected eq "-"} continue
                foreach {key value} [list $condition $expected model $found] {
                    if {[dict get $worst $key] eq "-" || $value < [dict get $worst $key]} {
                        dict set worst $key $value
                    }
                }
                set difference [expr {$found - $expected}]
                if {[dict get $gap $condition] eq "-" || $difference > [dict get $gap $condition]} {
                    dict set gap $condition $difference
                }
                if {$condition eq "derated" && ($difference > $rounding || $difference < -$tolerance)} {
                    set verdict [expr {$difference > 0 ? "optimistic" : "beyond the tolerance"}]
                    lappend problems [format "%s %s %s: model %.2f, block %.2f, %s" $interface $side $port $found $expected $verdict]
                    set result FAIL
                }
            }
        }
        if {[dict get $worst derated] eq "-"} {
            lappend problems "$interface $side: no timed path"
            set result FAIL
        }
        if {$result ne "PASS"} {
            lappend failures "$interface $side"
        }
        set cells {}
        foreach {values key digits} [list $worst model 1 $worst derated 1 $worst underated 1 $gap derated 2 $gap underated 2] {
            set value [dict get $values $key]
            lappend cells [if {$value eq "-"} {string cat -} {format %.${digits}f $value}]
        }
        lappend lines [format "%-10s %-6s %9s %9s %9s %9s %9s  %-6s %s" $interface $side {*}$cells $result $macro_note]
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
