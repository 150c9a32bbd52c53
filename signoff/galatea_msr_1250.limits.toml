kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram7_128x64 = 2.0
fakeregfile_32x46 = 1.5

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["cclk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["cclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["lclk0", "lclk1", "lclk2", "lclk3"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name = ["lane*_data*"]
modes = ["func"]
input_ns = [0.16, 0.40]
both_edges = true
against = "pin"

[[timing.port]]
name = ["timestamp*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["pix_*", "evt_*"]
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_link_words_per_cycle"
min = 0.495

[[goal]]
figure = "die_area_um2"
max = 34722.0
