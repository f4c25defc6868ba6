source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name adc_clk -period 888.8 [get_ports adc_clk]
create_clock -name reg_clk -period 8000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The register files inside the corner turn have a typical view only, so they carry
# twice the derate where the top is timed flat with them.
if {[llength [get_lib_cells -quiet */fakeregfile_64x64]]} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
}

# MODE
# Functional mode: the scan muxes select functional data.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Chain 23 runs on reg_clk and the others on adc_clk.
set adc_scan_inputs {}
set adc_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend adc_scan_inputs "scan_in\[$chain\]"
  lappend adc_scan_outputs "scan_out\[$chain\]"
}

# ADC_CLK PORTS
set outside [at_mean_arrival adc_clk]
set_input_delay {*}$outside -max 380 [get_ports adc_group*]
set_input_delay {*}$outside -min 0 [get_ports adc_group*]
set_output_delay {*}$outside -max 420 [get_ports mlse*]
set_output_delay {*}$outside -min 0 [get_ports mlse*]
set_input_delay {*}$outside -max 444 [get_ports $adc_scan_inputs]
set_input_delay {*}$outside -min 0 [get_ports $adc_scan_inputs]
set_output_delay {*}$outside -max 444 [get_ports $adc_scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $adc_scan_outputs]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata[0] reg_wdata[1] reg_wdata[2] reg_wdata[3] reg_wdata[4]}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set register_outside [at_mean_arrival reg_clk]
set_input_delay {*}$register_outside -max 4400 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4400 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs
set_input_delay {*}$register_outside -max 4000 [get_ports {scan_in[23]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$register_outside -max 4000 [get_ports {scan_out[23]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[23]}]

# UNUSED DATA BITS
# reg_wdata[31:5] reach no register. A delay from the mean arrival would name a
# reference pin, and the timer would then count each bare port as an endpoint.
set unused_inputs {}
for {set bit 5} {$bit < 32} {incr bit} {
  lappend unused_inputs "reg_wdata\[$bit\]"
}
set unused_inputs [get_ports $unused_inputs]
set_input_delay -clock reg_clk -max 4400 $unused_inputs
set_input_delay -clock reg_clk -min 0 $unused_inputs

# ASYNCHRONOUS RESETS
# Each reset is referred to its own clock at the pin, so that no port is left
# without a delay; the bound below is what times it.
set_input_delay -clock adc_clk 0 [get_ports adc_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# adc_rst_n is asserted asynchronously and released through the adc_clk reset
# synchronizer, so its path needs only a bound and no hold check.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports adc_rst_n]
# reg_rst_n is asserted asynchronously and released through the reg_clk reset
# synchronizer, so its path needs only a bound and no hold check.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK DOMAIN CROSSINGS
# The request and the other domain's reset reach adc_clk through two-flop synchronizers,
# and the held address and data are read only after the request has passed them. One
# adc_clk period bounds the skew between a held bit and the synchronized request.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks adc_clk]
# Hold is not checked between asynchronous clocks; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks adc_clk]
# The acknowledge and the other domain's reset reach reg_clk through two-flop synchronizers,
# and the read data are held until the acknowledge has passed them. One adc_clk period
# bounds the skew between a held bit and the synchronized acknowledge.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks reg_clk]
# Hold is not checked between asynchronous clocks; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks reg_clk]
