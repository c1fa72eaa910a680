current_design etamine_sld
create_clock -name clk -period 9.7100 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 4.4000 -clock [get_clocks {clk}] [get_ports {data_in[0] data_in[1]}]
set_output_delay 4.9000 -clock [get_clocks {clk}] [get_ports {data_out scan_out}]
set_load 0.0100 [get_ports {data_out scan_out}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {clk data_in[0] data_in[1]}]
