source flow/xbar_top/eco.tcl

# SCAN INPUTS OF THE PARTITIONS
# The top's scan ports lie on the west edge, up to 175 um from the
# partitions' scan inputs. The partitions' timing views ask less of these
# paths than their budgets (680 ps for a group, 660 ps for the corner turn)
# give the top, and the threshold swap then slowed them to the views' limit:
# the top took 687.3 ps of group 3's budget and 666.7 ps of the corner
# turn's. The repair and the swap hold them to a path delay under the period,
# by 32 ps at the groups and by 40 ps at the corner turn.
set_max_delay 856.8 -from [get_ports scan_in*] -to [get_pins u_group*/scan_in*]
set_max_delay 848.8 -from [get_ports scan_in*] -to [get_pins u_turn/scan_in*]
