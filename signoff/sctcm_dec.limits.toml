# SCTCM decoder, base revision: limits of the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 31,000 cells; the ceiling is twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = ["dec_clk"]
modes = ["func"]
period_ns = 8.8
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# symbol input (west) and decoded output (east), on dec_clk
[[timing.port]]
name = ["sym_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.8]

# AHB-Lite slave (north), on hclk
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

# tester timing in scan shift: a quarter of the shift period on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained frame rate with two workers
[[goal]]
figure = "bench_frame_cycles"
max = 9600

# outline at RTL freeze: the 1.5:1 die that 52% starting utilization gives
# for the frozen RTL (2,187.36 x 1,458.24 um)
[[goal]]
figure = "die_area_um2"
max = 3190000
