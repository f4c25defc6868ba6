# FLAT CONTEXT
# The top's port delays count from the mean clock arrival at the top's own
# registers. At SS these are clocked about 14 ps after the partitions', whose
# registers set the whole block's mean, and the chip and the flat run count
# from that. There the scan inputs that top registers capture missed hold at
# SS by 0.3 ps, so they are held 15 ps longer than the top's constraints ask.
set top_scan_inputs [get_ports {scan_in[20] scan_in[21] scan_in[22]}]
set_input_delay {*}[at_mean_arrival adc_clk] -min -15 $top_scan_inputs
