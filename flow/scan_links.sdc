# The functional SDC holds scan_en low, as sign-off does. Once the chains are
# stitched the flow frees it again, so that the scan enable net gets its buffer
# tree and the shift paths are repaired with the rest.
unset_case_analysis [get_ports scan_en]

# scan_en changes only around shift, whose period leaves 3 ns after the 40%
# taken outside. The flow bounds its tree by that instead of the cclk period,
# so that setup repair spends nothing on it.
set_max_delay 3000 -from [get_ports scan_en]

# With scan_en free, a chain that passes from a lane or AHB flop to a cclk
# flop would be timed with a phase relation that the clocks do not have. These
# links shift only in the shift mode, where every flop runs on cclk, so they
# get the crossing bound.
set scan_links [get_pins -hierarchical */SI]
set from_clocks [get_clocks {lclk0 lclk1 lclk2 lclk3 hclk}]
set_max_delay 800 -ignore_clock_latency -from $from_clocks -through $scan_links -to [get_clocks cclk]
set_false_path -hold -from $from_clocks -through $scan_links -to [get_clocks cclk]
