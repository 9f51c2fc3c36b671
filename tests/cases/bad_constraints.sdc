create_clock -name core_clk -period 8.771 [get_ports core_clk]
set_input_delay -clock core_clk 3.4 [get_ports {elem_valid elem_dat*}]
