kind = "block"
kit = "ihp-sg13g2"
cells = 31000                      # planned cells; sign-off allows 1.5 times this

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 9.71                # the asynchronous reset into its synchronizer

# CLOCKS
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 9.71                   # 103 MHz core clock
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0                   # 25 MHz scan clock on the same port
uncertainty_ns = [0.05, 0.3]

# PORTS
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.4]              # the frame aligner is adjacent
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.9]              # the post-processor is across the die
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]                # scan, BIST and reset ports, on the chip's own logic
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_pixel"        # two back-to-back 12-row frames, ready high
max = 4.0

[[goal]]
figure = "bench_stall_throughput_pct"    # ready low 30% of cycles in bursts up to 64
min = 70

# OUTLINE
# Fixed at RTL freeze from the 52% starting utilization, 1.5:1 east to west.
[[goal]]
figure = "die_area_um2"
max = 3732747                            # 2,356.80 x 1,583.82 um

[[goal]]
figure = "die_width_um"
max = 2356.8

[[goal]]
figure = "die_height_um"
max = 1583.82
