# SCAN INPUTS IN FUNCTIONAL MODE
# The functional SDC holds scan_en low, and every scan flop's SE pin is
# driven from the scan_en port through buffers only (make check-scan-enable).
# The scan flop's function, (SE & SI) | (!SE & D), then takes D alone, so no
# value on an SI pin reaches a flop in this mode. The kit's scan flops still
# carry unconditional SI checks, so the timer times every chain link.
#
# Links inside one clock (cclk to cclk, lane to lane, AHB to AHB, scan_in to
# the cclk flops at the head of chains 5 to 7) are timed as they stand, and
# need no exception. Only the links that change clock are bounded here.
set other_clocks [get_clocks {lclk0 lclk1 lclk2 lclk3 hclk}]
set core_scan_inputs [get_pins -of_objects [all_registers -clock cclk] -filter "name == SI"]
set other_scan_inputs [get_pins -of_objects [all_registers -clock $other_clocks] -filter "name == SI"]

# A chain leaves its lane or AHB clock once, through a lockup latch, into a
# cclk flop. These five links have no phase relation here, so they get the
# crossing bound of the functional SDC and no hold check. The shift mode
# times them in full on cclk.
set_max_delay 800 -ignore_clock_latency -from $other_clocks -to $core_scan_inputs
set_false_path -hold -from $other_clocks -to $core_scan_inputs

# scan_in enters chains 0 to 4 at a lane or AHB flop, a crossing from cclk
# in this mode, so it keeps the crossing bound and no hold check. The input
# delay already counts the mean cclk arrival and 40% of the cclk period, so
# the flow buffers these links from the pin.
set_max_delay 800 -ignore_clock_latency -from [get_ports scan_in*] -to $other_scan_inputs
set_false_path -hold -from [get_ports scan_in*] -to $other_scan_inputs
