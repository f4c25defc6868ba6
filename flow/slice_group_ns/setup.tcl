source flow/slice_group/setup.tcl

# FLOORPLAN
# The groups stand side by side along the south edge of the north-south die,
# narrow and tall, so that the corner turn above them gets the height its
# macro row needs. The die, 48.060 x 119.880 um (5,761 um2), stays within the
# specification's 5,781 um2.
set core_size {852 436}       ;# sites and rows

# PINS
set pin_layer M5

# POWER
# Half as wide as the east-west group, the north-south group has half as
# many M5 straps to carry the same current down from the top's M8 straps, and
# the drop at the groups reached 1.79% of the top's 1.5%. The straps stand
# twice as dense.
set power_straps {
  {M5 0.12 0.072 2.16 1.08}
}

# SCAN
# The scan ports lie on the north edge, so the chains run north and south.
set scan_port_edge north
