kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# memory power for ir, scaled from 800 MHz to 1 GHz
[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram_256x64 = 3.125, fakeram7_128x64 = 1.875 }

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# functional port budgets
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["desc_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# estimate: one block every 1920/N cycles, at N = 15
[[goal]]
figure = "block_engine_cycles"
value = "bench_block_cycles * bench_engines"
max = 1920

[[goal]]
figure = "bench_engines"
min = 15
max = 15

[[goal]]
figure = "bench_propagate_cycles_per_block"
max = 2.0

# frame budget at 2160p60: the bench counts cycles at 800 MHz, so the load
# at 1 GHz is its figure times 0.8
[[goal]]
figure = "bench_frame_load_pct"
max = 100

[[goal]]
figure = "frame_load_1ghz_pct"
value = "bench_frame_load_pct * 0.8"
max = 80

# outline fixed at the first synthesis at 1 GHz on the updated kit:
# 217.836 x 144.99 um, 3:2 at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 31583.0
max = 31585.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.48
max = 1.52
