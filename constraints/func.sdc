set clock_period 9.71
set input_stream_delay 4.4
set output_stream_delay 4.9
set control_delay [expr {0.5 * $clock_period}]
set scan_enable_delay $control_delay

source constraints/clock.sdc

# MODE
# Functional operation holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc

# DESIGN RULES
# A tenth of the functional period, below the slow Liberty's 1.263 ns table index.
set_max_transition 0.97 [current_design]

# RESET
# rst_n is asynchronous and reaches only the synchronizer's first stage in this mode.
# Its path is bounded to one period without clock latency, and its hold is not checked.
set_max_delay 9.71 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
