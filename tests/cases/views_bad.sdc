current_design dtlb
create_clock -name clk -period 1111.0000 [get_ports {clk}]
set_clock_uncertainty -setup 35.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_port0.p0_valid$_DFF_P_/CLK}] [get_ports {lk0_valid}]
set_input_delay 555.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_port0.p0_valid$_DFF_P_/CLK}] [get_ports {lk0_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_port0.p0_valid$_DFF_P_/CLK}] [get_ports {rs0_valid}]
set_output_delay 500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_port0.p0_valid$_DFF_P_/CLK}] [get_ports {rs0_valid}]
set_false_path -hold -from [get_ports {rst_n}]
set_load -pin_load 5.0000 [get_ports {rs0_valid}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
