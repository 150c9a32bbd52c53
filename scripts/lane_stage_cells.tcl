# Cells on the lane data paths of one database, split into port buffers,
# repair's hold buffers and the designed delay buffers

read_db $::env(ODB)
set block [ord::get_db_block]
set line [file rootname [file tail $::env(ODB)]]
foreach lane {0 1 2 3} {
    set cells {}
    for {set bit 0} {$bit < 17} {incr bit} {
        set nets [list [[$block findBTerm "lane${lane}_data\[$bit\]"] getNet]]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[string match *DFF* [$inst getName]]} continue
                    dict set cells [$inst getName] 1
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
            set nets $next
        }
    }
    set counts [dict create port 0 hold 0 delay 0]
    foreach name [dict keys $cells] {
        dict incr counts [expr {[string match hold* $name] ? "hold" : ([string match lane*_delay* $name] ? "delay" : "port")}]
    }
    append line [format "  lane %d: %d port, %d hold, %d delay" $lane {*}[dict values $counts]]
}
puts $line
