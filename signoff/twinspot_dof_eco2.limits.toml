kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000 cells, as for the released block and its first ECO
cells = 100000

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# pixel input, north
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# pixel output, south
[[timing.port]]
name = "pix_out_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# configuration, on cfg_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# through-bus, west in and east out
[[timing.port]]
name = "through_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[limits]
ir_drop_pct = 3

# m8 and m9 carry the top's grid
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sram power for the drop analysis
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_64x64 = 1.5 }

# sustained cycles per tile, one tile pixel per lane per cycle
[[goal]]
figure = "bench_tile_cycles"
max = 520

# outline fixed at rtl freeze: core of 218.862 x 109.62 um at 52%, die 227.50 x 113.94 um
[[goal]]
figure = "die_area_um2"
max = 25922
