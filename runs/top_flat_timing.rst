Flat timing of the assembled block
==================================

``make flat-timing`` reads the final netlists of the top and both partitions,
links the top over them and reads each level's extracted SPEF, the groups'
once for each copy under its instance. It then times the functional and shift
modes with the top's constraints at SS and FF. The run here is on the
scratch layout of ``top_route.rst`` and the partitions' final databases
whose views that layout was built on, and took 30 s on four threads.

Every driver with a load was annotated. The 68 that were not are read-data
pins of the band 2 register files that reach nothing (bits 47 to 63 of the
third macro, which the 175-bit word leaves unused).

=====================  ==========  ==========  ==========  ==========
Mode                   Setup SS    Setup FF    Hold SS     Hold FF
=====================  ==========  ==========  ==========  ==========
func                   +44.7 ps    +240.5 ps   +11.3 ps    -0.6 ps
shift                  +623.4 ps   +768.7 ps   +11.3 ps    -0.6 ps
=====================  ==========  ==========  ==========  ==========

Paths between levels
--------------------

Every path that starts at a register of one level and ends at a register of
another runs between two branches of the H-tree. The worst of each pair, in
the functional mode (``func_crossings.txt`` lists each path):

=================  =====  ==================  =========  =========
Pair               Paths  Branches            Setup SS   Hold FF
=================  =====  ==================  =========  =========
u_group0 -> top    180    north to top leaf   +470.9     +26.2
u_group1 -> top    180    north to top leaf   +506.9     +22.0
u_group2 -> top    180    south to top leaf   +479.0     +20.9
u_group3 -> top    180    south to top leaf   +391.8     +21.3
top -> u_group0    1,370  top leaf to north   +329.4     +68.7
top -> u_group1    1,370  top leaf to north   +319.4     +88.8
top -> u_group2    1,370  top leaf to south   +319.3     +88.6
top -> u_group3    1,370  top leaf to south   +307.4     +89.4
top -> u_turn      720    top leaf to east    +349.1     +50.1
=================  =====  ==================  =========  =========

Each group sends its 175 slot bits and five read-data bits to the top. The top
sends every group its configuration, map swap and reset, which reach many
registers inside, and the corner turn its 700 slot bits, the frame start and
its reset. No path runs from the corner turn to a register of the top. The
shift mode gives the same hold figures.

Hold at the ADC inputs
----------------------

The four failing endpoints are input registers of groups 0 and 1
(``u_delay.input_q[34]`` and ``[97]``), fed straight from ``adc_group0`` and
``adc_group1``::

    u_turn/u_band1.quarter_q[93]/CLK            155.6   reference for the ports
    adc_group1[34] -> u_group1/input1164 -> hold3269 -> u_delay.input_q[34]/D   194.3
    u_group1/u_delay.input_q[34]/CLK            180.6   + 8.0 + 6.1 hold = 194.7
    slack                                        -0.6

Flat, the port delays count from the mean of all 23,789 registers, and the
register that stands for that mean lies in the corner turn, on the east
branch. The input register sits at its group's mean (310.0 against 310.5 ps
at SS), but the two clock paths share only the root, so the early and late
derates work on about 150 ps of each and the reference reads 25 ps before the
capture clock at FF. At the top alone the same inputs count from the top's
registers and pass by 5.1 ps. The margin has to come from the groups: their
own timing holds these inputs from their own mean with about 6 ps, and the
flat reference on another branch takes that away.

Not run
-------

Sign-off's run on the top is in ``top_signoff.rst``. The partitions' own
figures were not rechecked here, and the run is on the scratch layout, not on
one that make has built in the project.
