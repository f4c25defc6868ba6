source flow/slice_group/setup.tcl

# FLOORPLAN
# The groups stand side by side along the south edge of the north-south die,
# about 50 x 115.6 um at the east-west group's area, so that the corner turn
# above them gets the height its macro row needs. The die, 50.004 x 115.56
# um, stays within the specification's 5,781 um2.
set core_size {852 436}       ;# sites and rows

# PINS
set pin_layer M5

# SCAN
# The scan ports lie on the north edge, so the chains run north and south.
set scan_port_edge north
