# Shared by check_views_block.tcl (OpenROAD, the routed block) and
# check_views_liberty.tcl (OpenSTA, the timing model in a top)

set interfaces {
    lane      {lane0_data* lane1_data* lane2_data* lane3_data*}
    timestamp {timestamp*}
    east      {pix_* evt_*}
    ahb       {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}
}

# BOUNDARY
# Both sessions are constrained alike at the block's pins: the clocks,
# uncertainties, driver and load of the func SDC, and the port budgets
# against the clock at the port. The budgets that the func SDC takes from a
# reference register get that register's clock arrival, measured in the
# block session, added as a number.
# The top's driver at every data input, BUFx2 as the budget gives unless the
# check asks for a weaker one. Clock inputs keep the budget's BUFx2.
set view_driver [expr {[info exists ::env(VIEW_DRIVER)] && $::env(VIEW_DRIVER) ne "" ? $::env(VIEW_DRIVER) : "BUFx2_ASAP7_75t_L"}]

proc apply_clocks {} {
    create_clock -name cclk -period [expr {[info exists ::env(VIEW_CCLK_PERIOD)] ? $::env(VIEW_CCLK_PERIOD) : 888.8}] [get_ports cclk]
    foreach lane {0 1 2 3} {
        create_clock -name lclk$lane -period 1600 [get_ports lclk$lane]
    }
    create_clock -name hclk -period 4000 [get_ports hclk]
    set_clock_uncertainty -setup 25 [get_clocks cclk]
    set_clock_uncertainty -setup 40 [get_clocks lclk*]
    set_clock_uncertainty -setup 100 [get_clocks hclk]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {cclk lclk* hclk}]
    set_driving_cell -lib_cell $::view_driver -pin Y [all_inputs -no_clocks]
    set_load 4 [all_outputs]
}

proc apply_budgets {references} {
    foreach lane {0 1 2 3} {
        set ports [get_ports lane${lane}_data*]
        set_input_delay -clock lclk$lane -max 400 $ports
        set_input_delay -clock lclk$lane -min 160 $ports
        set_input_delay -clock lclk$lane -clock_fall -max 400 -add_delay $ports
        set_input_delay -clock lclk$lane -clock_fall -min 160 -add_delay $ports
    }
    lassign [dict get $references cclk] late early
    set_input_delay -clock cclk -max [expr {400 + $late}] [get_ports timestamp*]
    set_input_delay -clock cclk -min [expr {0 + $early}] [get_ports timestamp*]
    set_output_delay -clock cclk -max [expr {360 - $early}] [get_ports {pix_* evt_*}]
    set_output_delay -clock cclk -min [expr {0 - $late}] [get_ports {pix_* evt_*}]
    lassign [dict get $references hclk] late early
    set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
    set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
    set_input_delay -clock hclk -max [expr {2000 + $late}] $ahb_inputs
    set_input_delay -clock hclk -min [expr {0 + $early}] $ahb_inputs
    set_output_delay -clock hclk -max [expr {2000 - $early}] $ahb_outputs
    set_output_delay -clock hclk -min [expr {0 - $late}] $ahb_outputs
}

# FIGURES
# {port {setup slack, hold slack}} in ps for every port of an interface, the
# worst over its registers and clock edges; "-" where no path is timed
proc port_slacks {patterns} {
    set found {}
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set figures {}
        foreach side {max min} {
            set worst "-"
            foreach path_end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set slack [sta::time_sta_ui [$path_end slack]]
                if {$worst eq "-" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend figures $worst
        }
        dict set found $name $figures
    }
    return $found
}
