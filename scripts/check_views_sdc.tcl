source flow/load.tcl

foreach name {NETLIST SPEF SDC LEF FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach file [list $::env(NETLIST) $::env(SPEF) $::env(LEF) {*}$::env(SDC)] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
set reference [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : ""}]
set failures {}
read_libraries {slow}

# NETLIST
# Its ports must be the abstract's signal pins
read_verilog $::env(NETLIST)
link_design galatea_msr
set handle [open $::env(LEF)]
set abstract [read $handle]
close $handle
set pins {}
foreach {match name use} [regexp -all -inline {PIN (\S+)\s+DIRECTION \w+ ;\s+USE (\w+) ;} $abstract] {
    if {$use eq "SIGNAL"} {
        lappend pins $name
    }
}
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set pins [lsort $pins]
if {$ports ne $pins} {
    set missing [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
    set extra [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
    puts "FAIL  netlist ports: [llength $ports], abstract signal pins [llength $pins]; missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
    lappend failures "netlist ports"
} else {
    puts "PASS  netlist ports: [llength $ports], equal to the abstract's signal pins"
}

# PARASITICS
# Every driver with a load must be annotated. Inputs and the tree builder's
# dummy loads that drive nothing have no net in the SPEF.
read_spef $::env(SPEF)
proc unannotated {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
        error "cannot read the annotation summary"
    }
    set missing $partial
    set section ""
    foreach row [split $text \n] {
        if {[string match "Found *" $row]} {
            set section [expr {[string match "*partially*" $row] ? "" : "driver"}]
            continue
        }
        set name [string trim $row]
        if {$section eq "" || $name eq ""} continue
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
            incr missing
        }
    }
    return $missing
}
set missing [unannotated]
puts "[expr {$missing ? "FAIL" : "PASS"}]  parasitics: $missing loaded drivers without or with partial annotation"
if {$missing} {
    lappend failures "parasitics"
}

# CONSTRAINTS
# With a reference the files are the resolved ones, which must stand alone:
# nothing of the sign-off install is sourced or called
foreach file $::env(SDC) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {$reference ne "" && [regexp -line {^\s*(source|.*at_mean_arrival|.*mean_clock_arrival)\M.*$} $text line]} {
        puts "FAIL  $file reads outside itself: $line"
        lappend failures "standalone"
    }
}
set ::clock_tree_built 1
foreach file $::env(SDC) {
    read_sdc_strict $file
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
    puts [join [lrange [split $text \n] 0 9] \n]
    puts "FAIL  check_setup is not clean"
    lappend failures "check_setup"
} else {
    puts "PASS  check_setup: clean"
}

# FIGURES
set figures [list \
    setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    setup_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]]
puts "figures: $figures"
set handle [open $::env(FIGURES) w]
puts $handle $figures
close $handle

# The resolved file must time the block as the source constraints do
if {$reference ne ""} {
    set handle [open $reference]
    set expected [read $handle]
    close $handle
    dict for {key value} $figures {
        set want [dict get $expected $key]
        set ok [expr {abs($value - $want) <= 0.05}]
        puts "[expr {$ok ? "PASS" : "FAIL"}]  $key: $value, source constraints $want"
        if {!$ok} {
            lappend failures $key
        }
    }
}
if {[llength $failures]} {
    puts "SDC CHECK FAILED: [join $failures {, }]"
    exit 1
}
puts "SDC CHECK PASSED"
