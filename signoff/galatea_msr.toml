include = ["signoff/galatea_msr.limits.toml", "signoff/galatea_msr_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# The merges run holds cclk at 3.2 ns for a few lane words, outside the
# interface's clock, to build the lane FIFO backlog at a packet boundary that
# reaches the unpacker's merge without a grant. The corner cases follow
# (specification, Releases, Corner cases). The bench takes twelve runs.
[[extra_bench]]
top = "galatea_msr_tb"
files = ["build/src/tb/galatea_msr_tb.sv"]
plusargs = ["+test=merges +cases=build/src/tests/cases/", "+test=failword +cases=tests/cases/corner/",
            "+test=fitafter +cases=tests/cases/corner/", "+test=overlong +cases=tests/cases/corner/",
            "+test=answerreset +cases=tests/cases/corner/"]
