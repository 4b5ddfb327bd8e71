# CLOCKS
# The tester shifts both clock ports at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they take twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# TEST PINS
# Shift mode holds scan enable high, so every chain shifts.
set_case_analysis 1 [get_ports scan_en]

# Shift mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK: CHAINS 0 TO 6 AND ALL CORE PORTS
set core [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" {lk0_* lk1_* wk_* mt_* rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {rs0_* rs1_* wk_* mt_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# REGISTER CLOCK: CHAIN 7 AND THE REGISTER PORT
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports -filter "direction == input" {rg_* reg_rst_n scan_in[7]}]
set register_outputs [get_ports -filter "direction == output" {rg_* scan_out[7]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# RAW RESETS
# With scan_mode high the reset synchronizers are bypassed, so rst_n and reg_rst_n reach the synchronous resets of every
# register. The tester drives them like any other input, within the 4 ns input delay above, and they keep no 1 ns bound.

# The synchronizers' own flops are bypassed while scan_mode is high, so when they leave reset has no effect in shift.
# Their removal checks against the pins are therefore not timed in this mode.
set_false_path -hold -to [get_pins -hierarchical {u_core_reset_sync.stage*/RESETN u_reg_reset_sync.stage*/RESETN}]

# REGISTER PORT CROSSINGS
# Chains never mix clocks, so only the functional crossings join the two clocks. They keep their functional bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# As above, for the acknowledge direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# clk and reg_clk come from separate tester channels, so hold between them has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# As above, for the acknowledge direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
