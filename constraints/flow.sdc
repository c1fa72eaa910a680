set clock_period 9.71
set input_stream_delay 4.4
set output_stream_delay 4.9
set control_delay [expr {0.5 * $clock_period}]

# scan_en is held by case analysis in every sign-off mode, so its tree is never timed
# there. It has to settle within a 40 ns shift cycle, and the flow allows it the whole
# functional period rather than half of it.
set scan_enable_delay 0.0

source constraints/clock.sdc

# MODE
# test_mode is held off. In test mode rst_n drives the pipeline reset across the whole
# die, a path that only has to meet the 40 ns scan period. scan_en stays free, so that
# the flow repairs shift paths at the functional period as well.
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc

# DESIGN RULES
# The kit allows 2.5 ns of slew and 0.3 pF on every cell, so repair_design would drive long
# nets with chains of sg13g2_buf_1. The flow holds slews to 0.75 ns, which sizes its buffers
# to their loads. Sign-off keeps the kit's limits.
set_max_transition 0.75 [current_design]

# RESET
# rst_n is asynchronous into the synchronizer, so its path is bounded to one period
# without clock latency. Hold stays checked, so that repair also serves the test modes,
# where rst_n is a clocked input.
set_max_delay 9.71 -ignore_clock_latency -from [get_ports rst_n]
