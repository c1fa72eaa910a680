###############################################################################
# Created by write_sdc
###############################################################################
current_design etamine_sld
create_clock -name clk -period 9.7100 [get_ports {clk}]
set_input_delay $input_stream_delay -clock [get_clocks {clk}] -max -add_delay [get_ports {data_in[0]}]
