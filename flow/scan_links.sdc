# The functional SDC holds scan_en low, as sign-off does. Once the chains are
# stitched the flow frees it again, so that the scan enable net gets its buffer
# tree and the shift paths are repaired with the rest.
unset_case_analysis [get_ports scan_en]

# scan_en changes only around shift, whose period leaves 3 ns after the 40%
# taken outside. The flow bounds its tree by that instead of the cclk period,
# so that setup repair spends nothing on it. The second line overrides the
# functional SDC's crossing bound from the port into the lane and AHB clocks.
set_max_delay 3000 -from [get_ports scan_en]
set_max_delay 3000 -from [get_ports scan_en] -to [get_clocks {lclk0 lclk1 lclk2 lclk3 hclk}]
