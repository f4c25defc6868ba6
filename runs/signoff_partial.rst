Sign-off subset on the final layouts
====================================

Both partitions were judged on their final DEF and GDS with the layout part
of sign-off: slack, electrical, clocks, placement and routing, one run at a
time with eight jobs. Lock, design, bench, equivalence, the grid, IR drop,
DRC and LVS were not run here.

====================  ==============  ==============
Item                  slice_group     corner_turn
====================  ==============  ==============
verdict               5 of 5 pass     5 of 5 pass
setup WNS, SS         +71.2 ps        +71.1 ps
hold WNS, FF          +7.6 ps         +5.8 ps
hold WNS, TT          +11.8 ps        +14.0 ps
clock arrival SS      172.2 ps        167.3 ps
clock arrival TT      128.4 ps        125.4 ps
clock arrival FF      103.6 ps        102.1 ps
clock skew            12.1 ps         13.0 ps
port register skew    5.8 ps          6.2 ps
clock pin slew        26.1 ps         24.3 ps
router violations     0               0
placed cells          18,111          13,336
cell area             3,139.5 um2     1,978.3 um2
utilization           58.0%           55.1%
wire length           105,296 um      148,323 um
run time              about 9 min     about 6 min
====================  ==============  ==============

The flow's own final timing on the same SPEF read +70.2 and +71.4 ps for
setup and +8.1 ps for hold at both levels. Sign-off's hold is up to 2.3 ps
lower on the corner turn because it picks another register as the mean-arrival
reference for the port budgets: the flow's timer counts the macro clock pins
into the mean, which sign-off leaves out. The worst hold path is a scan input
into its first flop at both levels.

The two partitions' clock arrivals lie 4.9 ps apart at SS and 1.5 ps at FF.
That is the common insertion that the top's matched branches need. The
corner turn reaches it with one root buffer at its clock pin.

Slacks on paths through the register files are estimates, because the macro
has a typical view only.
