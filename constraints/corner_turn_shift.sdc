source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name adc_clk -period 4000 [get_ports adc_clk]
set_clock_uncertainty -setup 28 [get_clocks adc_clk]
set_clock_uncertainty -hold 8 [get_clocks adc_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The register file has a typical view only, so it carries twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# MODE
# Shift mode: every scan flop loads from its chain and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
set outside [at_mean_arrival adc_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -min -12 [get_ports mlse*]
