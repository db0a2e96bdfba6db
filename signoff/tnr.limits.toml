kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 13.333

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["ref_tready"]
modes = ["func"]
output_ns = [0.0, 7.3]

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 7.3]

[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["wb_tready"]
modes = ["func"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

[[goal]]
figure = "bench_line_pixels"
min = 2048

[[goal]]
figure = "bench_max_latency_extra_cycles"
max = 17

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_extra_cycles - bench_min_latency_extra_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
min = 5530000
max = 5770000

[[goal]]
figure = "power_mw"
max = 105.0
