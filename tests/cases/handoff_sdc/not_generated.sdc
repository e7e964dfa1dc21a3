set_units -time ps -capacitance fF
create_clock -name clk -period 1000.000 [get_ports {clk}]
set_input_delay 200.000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {data_reg/CLK}] [get_ports {data_in}]
set_input_delay 0.000 -clock [get_clocks {clk}] -min -reference_pin [get_pins {data_reg/CLK}] [get_ports {data_in}]
set_output_delay 200.000 -clock [get_clocks {clk}] [get_ports {data_out}]
