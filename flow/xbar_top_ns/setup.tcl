source flow/xbar_top/setup.tcl

# FLOORPLAN
# The groups stand side by side along the south side, the corner turn spans
# the north side, and the strip runs between them.
set edge_band_rows 3          ;# port buffers and taps along the south and north edges
set strip_height 10.0         ;# between the group row and the corner turn, at most 12
# The corner turn obstructs M6 too, so the wires from its north pins can jog
# only above its edge. Two free rows there leave them room (one row left 64
# shorts and spacing faults against its edge).
set north_band_clearance 0.54

# CLOCK TREE
# The final layout's extracted routes read the top's leaf 2.5 to 6 ps later
# against the partitions' registers than the tree's placement estimates do,
# and a late top takes the corner turn's hold budget at the MLSE outputs. The
# pads therefore stop at up to 6 ps of lead.
set clock_leaf_lead 6

# PINS
set edge_pin_layer M5         ;# the partitions' own pin layer, so that edge pins line up
set west_pin_layer M6
set west_pin_pitch 0.128

# POWER
set band_straps {M8 0.3 0.2}  ;# one pair over each edge band, which no M8 strap of the die crosses

# THRESHOLD SWAP
# The swap after the ECO left two drivers in the register block over the
# slew limit (0.325 ns against 0.32 ns at sign-off), which no repair follows
# to mend.
set threshold_slew_restore 1

# CORNER-TURN STRAPS
# The corner turn's supply pins are its M6 pairs, which run east and west
# across its 48 um height, eleven a net against 56 in the east-west one. The
# top's M7 straps over it stand twice as dense, so that more M6 to M7 vias
# carry its 107 mW (with the east-west M7 straps, and the corner turn's pairs
# at twice the pitch, the drop at its pins was 11.4%). They keep the
# east-west width, since the deck allows M7 no wider than 0.64 um.
set turn_straps {M7 0.544 0.806 2.7 0.675}
