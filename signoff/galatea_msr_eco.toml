include = ["signoff/galatea_msr.limits.toml", "signoff/galatea_msr_common.toml"]
design = "eco/design.json"
patience = 3

# The ECO's copy of the sources and its database, under the flow's file names
[files]
synth = "build/eco/synth/1_synth_named.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

# FROZEN LAYOUT
# Release 1.2's routed block. No layer is kept, since the touched nets are
# routed again on every layer and the router may move their neighbours.
[frozen]
start = "build/flow/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# ECO TARGETS
# Cells: the change's 82 gates, and at most one hold buffer on each of the
# 18 register outputs that the change loads, which are all scan links.
# Nets: the 168 whose pins change, the nets of the two pins listed without
# access points, and at most two nets for each of the 754 markers that the
# router's own check finds on the untouched routed block (eco-2), which the
# first pass works on as well.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1678

# The merges run, as in the frozen configuration, on the patched bench
[[extra_bench]]
top = "galatea_msr_tb"
files = ["build/eco/src/tb/galatea_msr_tb.sv"]
plusargs = ["+test=merges +cases=build/eco/src/tests/cases/"]
