source flow/load.tcl
source flow/clock.tcl
read_libraries {slow fast}

read_db $build/3_place.odb
set block [ord::get_db_block]
read_sdc_strict $::env(FUNC_SDC)
set_flow_rc
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK TREES
# LVT buffers, with the clock wires estimated on M5 where the trunks run.
# Clustering keeps each leaf buffer within a few rows of its flops.
set detached [detach_macro_clocks]
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 -repair_clock_nets
build_macro_tree $detached

# ROOT AND FLAVOUR
# The cclk tree is swapped to SLVT before the branches are balanced on its
# arrivals, since in LVT its latest insertion was 372 ps.
add_root_buffer BUFx16f_ASAP7_75t_SL
puts "cts: [swap_to_slvt [cclk_tree_buffers]] cclk tree buffers swapped to SLVT"

# PORT BUDGETS
# The port delays count from the mean register clock arrival, so the SDC is
# read again once the trees exist.
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
constrain_scan_links
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_branches
lane_trees_slvt

# Removing the tree builder's unused buffers leaves the timer with stale
# pins, so repair starts in a new session from this database.
write_db $build/4_0_tree.odb

