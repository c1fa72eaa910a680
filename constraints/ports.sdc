# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" m_axis_*]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# INPUT STREAM
set stream_inputs [get_ports {s_axis_tdata* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max $input_stream_delay $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max $input_stream_delay [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# OUTPUT STREAM
set stream_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max $output_stream_delay $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs
set_input_delay {*}$outside -max $output_stream_delay [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# RESET, TEST AND SCAN
set control_inputs [get_ports {rst_n test_mode scan_in*}]
set_input_delay {*}$outside -max $control_delay $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_output_delay {*}$outside -max $control_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# SRAM BIST
set bist_inputs [get_ports {bist_en bist_sel* bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm*}]
set_input_delay {*}$outside -max $control_delay $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max $control_delay [get_ports bist_dout*]
set_output_delay {*}$outside -min 0.0 [get_ports bist_dout*]
