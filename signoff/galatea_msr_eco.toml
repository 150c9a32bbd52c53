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
# Derived in the ECO's run record: 83 gates for the change and up to 40 hold
# buffers on rerouted nets; every net whose pins changed, plus the nets that
# the router frees around them.
[[goal]]
figure = "cells_added"
max = 123

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# The merges run, as in the frozen configuration, on the patched bench
[[extra_bench]]
top = "galatea_msr_tb"
files = ["build/eco/src/tb/galatea_msr_tb.sv"]
plusargs = ["+test=merges", "+cases=build/eco/src/tests/cases/"]
