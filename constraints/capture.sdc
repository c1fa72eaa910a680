set clock_period 40.0
set input_stream_delay [expr {0.5 * $clock_period}]
set output_stream_delay $input_stream_delay
set control_delay $input_stream_delay
set scan_enable_delay $control_delay

source constraints/clock.sdc

# MODE
# Scan capture: functional paths under test mode, with rst_n driving the reset directly.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc

# DESIGN RULES
# A tenth of the functional period, below the slow Liberty's 1.263 ns table index.
set_max_transition 0.97 [current_design]
