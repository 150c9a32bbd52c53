# Functional-mode constraints of the 1.25 GHz grade. They are the block's
# functional constraints with two changes, which CI holds to
# (make check-sdc-1250): cclk at 800 ps, and a tighter bound on the Gray read
# pointers that cclk launches (specification, The 1.25 GHz grade, Crossings
# at 800 ps).
# The scan ports' functional budgets follow the period (40%) as before.
# CLOCKS
set cclk_period 800
set lclk_period 1600
set hclk_period 4000
set lanes {0 1 2 3}

create_clock -name cclk -period $cclk_period [get_ports cclk]
foreach lane $lanes {
    create_clock -name lclk$lane -period $lclk_period [get_ports lclk$lane]
}
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 25 [get_clocks cclk]
set_clock_uncertainty -hold 8 [get_clocks cclk]
foreach lane $lanes {
    set_clock_uncertainty -setup 40 [get_clocks lclk$lane]
    set_clock_uncertainty -hold 8 [get_clocks lclk$lane]
}
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# MODE
# Functional mode: the clock muxes pass lclk and hclk, and the reset synchronizers are live
set_case_analysis 0 [get_ports scan_mode]

# The timer does not see that a low scan_mode blocks the cclk input of the
# AO22 clock muxes, so that arc is cut here to keep cclk off the lane and AHB
# registers.
set_disable_timing -from B1 -to Y [get_cells -hierarchical *.u_select]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so their own delays carry 10%
set macro_cells [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# LANE INTERFACE
# Data is valid from 400 ps before to 160 ps after each lclk edge at the pin,
# and each half is launched by the edge before, so the window is timed against
# both edges of the clock as it arrives at the pin.
foreach lane $lanes {
    set lane_data [get_ports lane${lane}_data*]
    set_input_delay -clock lclk$lane -max 400 $lane_data
    set_input_delay -clock lclk$lane -min 160 $lane_data
    set_input_delay -clock lclk$lane -clock_fall -max 400 -add_delay $lane_data
    set_input_delay -clock lclk$lane -clock_fall -min 160 -add_delay $lane_data
}

# TIMESTAMP
set core_side [at_mean_arrival cclk]
set_input_delay {*}$core_side -max 400 [get_ports timestamp*]
set_input_delay {*}$core_side -min 0 [get_ports timestamp*]

# EAST OUTPUTS
set east_outputs [get_ports {pix_* evt_*}]
set_output_delay {*}$core_side -max 360 $east_outputs
set_output_delay {*}$core_side -min 0 $east_outputs

# AHB-LITE
set ahb_side [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$ahb_side -max 2000 $ahb_inputs
set_input_delay {*}$ahb_side -min 0 $ahb_inputs
set_output_delay {*}$ahb_side -max 2000 $ahb_outputs
set_output_delay {*}$ahb_side -min 0 $ahb_outputs

# SCAN
# No shifting in functional mode, so scan_en is held low here and the shift
# paths are timed in the shift mode. The chain ends still get 40% of the cclk
# period, as in the shift mode.
set_case_analysis 0 [get_ports scan_en]
set scan_budget [expr {0.4 * $cclk_period}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_side -max $scan_budget $scan_inputs
set_input_delay {*}$core_side -min 0 $scan_inputs
set_output_delay {*}$core_side -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]

# CROSSINGS
# Every crossing is bounded from the launching clock into the receiving
# synchronizer or register, so no clock groups are used. Hold is cut on the
# same paths because the two sides have no phase relation. The bounds start
# from clocks rather than registers because synthesis merges the top bit of
# each Gray pointer with its binary count.
set crossing_bound 800
set lane_clocks [get_clocks {lclk0 lclk1 lclk2 lclk3}]

# Lane FIFO write pointers and lane reset states into the core
set core_syncs [get_cells -hierarchical {*.u_write_sync.first_stage* *.u_lane_state.first_stage*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $lane_clocks -to $core_syncs
set_false_path -hold -from $lane_clocks -to $core_syncs

# Lane FIFO read pointers into each lane. cclk launches them with a period
# equal to the crossing bound, and the bound ignores clock latency, so launch
# skew between the pointer bits (the 80 ps cclk skew target) and the cclk setup
# uncertainty (25 ps) are taken off the period: 800 - 80 - 25 = 695 ps. Two
# pointer changes can then never be in flight at once.
set read_pointer_bound [expr {$cclk_period - 80 - 25}]
set lane_syncs [get_cells -hierarchical *.u_read_sync.first_stage*]
set_max_delay $read_pointer_bound -ignore_clock_latency -from [get_clocks cclk] -to $lane_syncs
set_false_path -hold -from [get_clocks cclk] -to $lane_syncs

# Request toggle and AHB reset state into the core
set request_syncs [get_cells -hierarchical u_core_regs.u_sync.first_stage*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $request_syncs
set_false_path -hold -from [get_clocks hclk] -to $request_syncs

# Acknowledge toggle, core reset state and reset echo into the AHB side
set answer_syncs [get_cells -hierarchical u_ahb_regs.u_sync.first_stage*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cclk] -to $answer_syncs
set_false_path -hold -from [get_clocks cclk] -to $answer_syncs

# Request and shadow configuration, held until the core has seen the request toggle
set held_request [get_cells -hierarchical {*.request_address* *.request_write* *.request_commit* *.request_data* *.shadow_*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_request -to [get_clocks cclk]
set_false_path -hold -from $held_request -to [get_clocks cclk]

# Response, held until the AHB side has seen the acknowledge toggle
set held_response [get_cells -hierarchical {*.response_data* *.response_ok*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_response -to [get_clocks hclk]
set_false_path -hold -from $held_response -to [get_clocks hclk]

# rst_n is asynchronous. It reaches only the reset synchronizers, which assert
# at once and release on their own clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan_in and scan_en reach lane and AHB flops only for shift, where every
# flop runs on cclk. In this mode they get the crossing bound instead of a
# phase relation that the clocks do not have.
set other_clocks [get_clocks {lclk0 lclk1 lclk2 lclk3 hclk}]
set_max_delay $crossing_bound -ignore_clock_latency -from $scan_inputs -to $other_clocks
set_false_path -hold -from $scan_inputs -to $other_clocks
