# CLOCKS
# The 1 GHz speed grade sets CORE_PERIOD (ps) in the environment. Without it the core clock runs at 900 MHz.
set core_period 1111
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk -period $core_period [get_ports clk]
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
# Functional mode runs with scan off. The flow leaves scan_en free (FLOW_SCAN_ENABLE_FREE) so that shift paths get hold repair.
if {![info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Functional mode runs with the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK: WEST LOOKUP PORTS
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 555 [get_ports {lk0_* lk1_*}]
set_input_delay {*}$core -min 0 [get_ports {lk0_* lk1_*}]

# CORE CLOCK: EAST RESULT PORTS
set_output_delay {*}$core -max 500 [get_ports {rs0_* rs1_*}]
set_output_delay {*}$core -min 0 [get_ports {rs0_* rs1_*}]

# CORE CLOCK: NORTH WALK AND MAINTENANCE PORTS
set north_inputs [get_ports -filter "direction == input" {wk_* mt_*}]
set north_outputs [get_ports -filter "direction == output" {wk_* mt_*}]
set_input_delay {*}$core -max 445 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 445 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# CORE CLOCK: RESET AND TEST PORTS
set core_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 555 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# REGISTER CLOCK: SOUTH REGISTER PORT
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports -filter "direction == input" rg_*]
set register_outputs [get_ports -filter "direction == output" rg_*]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# REGISTER CLOCK: RESET AND TEST PORTS
set_input_delay {*}$register -max 555 [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[7]}]

# RAW RESETS
# rst_n and reg_rst_n only clear their reset synchronizers, asynchronously. They have no input delay, because counted
# from the clock's mean arrival one would leave the 1 ns bound no room. The bound keeps the assertion within one core
# cycle of the pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]

# The raw resets are asynchronous to both clocks, so a hold check on them has no meaning.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER PORT CROSSINGS
# The request enters clk through a two-flop synchronizer, with address and data held stable behind it. The bound keeps their skew under one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# The acknowledge returns through a two-flop synchronizer on reg_clk, with the read data held stable while it is high.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# clk and reg_clk are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# As above, for the acknowledge direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
