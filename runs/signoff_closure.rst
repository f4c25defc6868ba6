Closure runs of make signoff
============================

First clean run
---------------

The build folder was emptied and ``make signoff`` started at commit 3bd1121,
on 8 threads a stage. It built every level from RTL to GDS and ran the
partitions' sign-off side by side. It then ran the top's sign-off alongside
the project's own checks and the hand-off views. Commits 4360e31 to 45f65b6
(hand-off views, pin order table and check, layout picture) were made while
the partitions' runs were going, so the last three steps ran with the Makefile
and scripts of those commits. No stage input changed, and nothing was rebuilt
or streamed again.

::

    SIGNOFF PASS slice_group: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS corner_turn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: every level and every own check passed

The levels check passed at the top, because each GDS is now streamed only
when its DEF or views change in content. The latency goal passed against the
new bound of 50 cycles. The ECO stage found nothing violated at any level.
The layouts and sign-off figures are the same as those of the earlier whole
sign-off runs, because no stage input had changed.

======================  ==============  ==============  ==============
Figure                  slice_group     corner_turn     xbar_top
======================  ==============  ==============  ==============
setup WNS, SS           +58.0 ps        +71.1 ps        +51.6 ps
hold WNS, FF            +5.5 ps         +5.8 ps         +6.5 ps
static IR drop          0.13%           0.57%           1.25%
utilization             58.1%           55.1%           93.0%
power (TT)              9.9 mW          103.4 mW        147.5 mW
die area                5,781 um2       9,527 um2       36,727 um2
mutants (all)           100%            100%            96.7%
======================  ==============  ==============  ==============

The power and IR-drop figures of the corner turn and the top, and any timing
through the register files, rest on the register files' typical-only view and
are estimates.

Flat timing passed in both modes (setup +51.5 ps, hold +6.0 ps), as did the
scan flush of all 24 chains, the four-state run, the targets, the clock tree
figures and the floorplan checks of all three levels.

Partition budgets
-----------------

The generated budget table then set every partition budget against the
routed top. 53 of 120 rows failed, although every level and the flat run
passed::

    u_group0/adc_data[181:0]   in   func   380 / -6   448.7   0.5    -68.7   +6.5    FAIL
    u_group0/slot_data[174:0]  out  func   659 / 0    258.2   -5.4   +400.8  -5.4    FAIL
    u_turn/mlse0_data[174:0]   out  func   420 / 0    438.3   -7.1   -18.3   -7.1    FAIL
    u_group3/scan_in[3:0]      in   func   659 / 0    673.9   58.3   -14.9   +58.3   FAIL
    u_group3/scan_in[3:0]      in   shift  1600 / 0   1803.9  58.3   -203.9  +58.3   FAIL

The edge ports had been given the top's budgets, which count from the
mean arrival at the top's registers (about 20 ps after the groups' at SS) and
leave out the top's port buffers. The slot and stream outputs needed their
data held a few ps past the mean arrival at FF, and the scan ports cross
most of the die. Flat timing covered all of these, so the design was sound,
but the partitions were closed against budgets that the top did not keep.
We raised each budget to the routed top's use with about 30 ps to spare
(Implementation flow, Port budgets). In a trial build the partitions then
missed setup on their scan ports (corner turn -0.7 ps after the ECO stage).
A functional scan budget of 760 ps had left too little for the hold cells that
a shift minimum of -6 ps put on the same paths. A group's first scan flop also
missed hold by 1.3 ps in the shift mode. With 720 ps, and with shift minimums
only on the ports that need them, the trial closed every level, and the table
on its routed top read 120 rows met.

The trial also showed that the ECO stage ran every kind of repair when any
kind was violated. A hold pass added 300 cells for one setup miss and made the
miss worse. The stage now repairs only the kinds that are violated.

Second clean run
----------------

With the new budgets (commit 4364ec2) the build folder was emptied again and
``make signoff`` started. Both partitions passed, and so did the project's own
checks, except flat timing::

    SIGNOFF PASS slice_group: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS corner_turn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL hold func SS: WNS -0.3 ps, TNS -0.3 ps
    FAIL hold shift SS: WNS -0.3 ps, TNS -0.3 ps

The failing path went from ``scan_in[22]`` to ``u_station3.slot_out[21]``,
a scan input that a top register captures. The top's constraints count its
port delays from the mean arrival at the top's registers, and the top's tree
clocks them about 14 ps after the partitions' registers at SS. In the flat run
the same delays count from the mean of the whole block, which the partitions'
registers dominate. The input therefore arrived 14 ps earlier against the
capturing clock than in the top's own run. At FF the two means lie within
2 ps.

We fixed it in the ECO stage of the routed top. Each level may now have an ECO
file that adds repair targets which only the assembled block shows. The top's
file (``flow/xbar_top/eco.tcl``) asks for 15 ps more hold on the three scan
inputs on ``adc_clk`` that top registers capture. The top's sign-off run was
stopped, because its GDS was about to change, and the build continued from
the top's ECO stage (commit 91f5a1b). The partitions' ECO stage gave
byte-identical databases, so no partition file was written again.

::

    eco: before   setup WNS 71.5 ps, hold WNS -1.1 ps, violations setup 0 hold 2 ...
    eco: changes  31 cells added, 5 resized, 0 removed, 71 nets routed again
    eco: after    setup WNS 71.7 ps, hold WNS 10.9 ps, violations setup 0 hold 0 ...

The repair pads hold with buffers, because the top bars the delay cells after
a delay cell at the driver end of a long net broke the slew limit (Top port
buffers: edge columns on the west and east edges). It therefore took 31 cells
for a few ps. The top's hold cells rose from 7.5% to 7.8% of its cell area,
under the 8% target but close to it.

=======================  ==============  ==============  ==============
Figure                   slice_group     corner_turn     xbar_top
=======================  ==============  ==============  ==============
setup WNS, SS            +40.3 ps        +27.8 ps        +65.8 ps
hold WNS, FF             +4.2 ps         +9.0 ps         +10.5 ps
static IR drop           0.14%           0.57%           1.24%
utilization              57.9%           55.5%           93.0%
hold cells               4.9%            6.4%            7.8%
placed cells             18,180          13,973          4,866
=======================  ==============  ==============  ==============

As in the first run, the IR-drop figures and any timing through the register
files rest on the register files' typical-only view and are estimates.

Flat timing then passed in both modes, setup +67.8 ps and hold +19.7 ps at
SS and +7.7 ps at FF, and the budget table read 120 rows met on the routed
top. The partitions' setup slack is lower than in the first run because their
scan ports now leave them 193 ps instead of 254.

The top's run on the new layout gave::

    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the project's own checks all passed on it (flat timing 30 of 30, scan
flush of 24 chains, four-state run, targets, clock tree, budget table 120 of
120, floorplan checks of all three levels). The top's static drop of 1.23%
(VDD) and 1.24% (VSS) and the corner turn's 0.57% add to 1.80% on VDD and
1.81% on VSS, against 2.5%. One mutant of the top's 30 survives. It inverts the macro
write clock, which no zero-delay run can tell apart (Verification, Mutant
check).
