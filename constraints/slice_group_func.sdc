source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name adc_clk -period 888.8 [get_ports adc_clk]
set_clock_uncertainty -setup 28 [get_clocks adc_clk]
set_clock_uncertainty -hold 8 [get_clocks adc_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: the scan muxes select functional data.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival adc_clk]

# ADC SLICES
set_input_delay {*}$outside -max 480 [get_ports adc_data*]
# At the top the ADC inputs count from the mean clock arrival over all port
# registers of the die, which lies up to 6 ps from this partition's own. The
# minimum is taken 6 ps early, so that the inputs keep their hold when timed flat.
set_input_delay {*}$outside -min -6 [get_ports adc_data*]

# SLOT DATA TO THE BUS STATIONS
# The top pads hold at the stations against the groups' timing views, which
# hold the slot outputs about 16 ps past the edge at FF, so the groups keep
# 24 ps.
set_output_delay {*}$outside -max 560 [get_ports slot_data*]
set_output_delay {*}$outside -min -24 [get_ports slot_data*]

# CONFIGURATION AND MAP SWAP
set control_inputs [get_ports {map_swap cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max 600 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 600 [get_ports cfg_rdata*]
set_output_delay {*}$outside -min 0 [get_ports cfg_rdata*]

# RESET
set_input_delay {*}$outside -max 282 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max 680 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 715 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
