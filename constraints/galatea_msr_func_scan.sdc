# SCAN INPUTS IN FUNCTIONAL MODE
# The functional SDC holds scan_en low, and every scan flop's SE pin is on
# the scan_en net. The scan flop's function, (SE & SI) | (!SE & D), then
# takes D alone, so no value on an SI pin reaches a flop in this mode.
# Besides the checks conditioned on SE, the kit's scan flops carry
# unconditional SI setup and hold checks, so the timer would still time the
# chain links, five of which run from lane or AHB flops into core flops with
# no phase relation. The links get the crossing bound and no hold check here,
# and are timed in full in the shift mode.
set scan_inputs [get_pins -hierarchical */SI]
set_max_delay 800 -ignore_clock_latency -to $scan_inputs
set_false_path -hold -to $scan_inputs
