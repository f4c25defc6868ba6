# FLAT CONTEXT
# The top's port delays count from the mean clock arrival at the top's own
# registers. At SS these are clocked about 14 ps after the partitions', whose
# registers set the whole block's mean, and the chip and the flat run count
# from that. There the scan inputs that top registers capture missed hold at
# SS by 0.3 ps, so they are held 15 ps longer than the top's constraints ask.
set top_scan_inputs [get_ports {scan_in[20] scan_in[21] scan_in[22]}]
set_input_delay {*}[at_mean_arrival adc_clk] -min -15 $top_scan_inputs

# The same context costs the scan outputs that top registers drive about 54
# ps at SS, the top's later mean and the reconvergence pessimism that its own
# registers share: one east-west layout met scan_out[22] by 25.2 ps at the top
# and missed it by 28.8 ps flat. They are held to 60 ps less than the top's
# constraints give.
set top_scan_outputs [get_ports {scan_out[20] scan_out[21] scan_out[22]}]
set_output_delay {*}[at_mean_arrival adc_clk] -max [expr {444 + 60}] $top_scan_outputs

# SCAN INPUTS OF THE PARTITIONS
# The partitions' timing views ask less of these paths than their budgets
# (680 ps for a group, 660 ps for the corner turn) give the top, and the
# threshold swap then slows them to the views' limit, past the budget: 687.3
# ps of group 3's and 666.7 ps of the corner turn's in one north-south layout,
# 685.6 ps of group 3's in an east-west one. The repair and the swap hold them
# to a path delay under the period, by 32 ps at the groups and by 40 ps at
# the corner turn.
set_max_delay 856.8 -from [get_ports scan_in*] -to [get_pins u_group*/scan_in*]
set_max_delay 848.8 -from [get_ports scan_in*] -to [get_pins u_turn/scan_in*]
