Closure runs of make signoff
============================

First clean run
---------------

The build folder was emptied and ``make signoff`` started at commit 3bd1121,
on 8 threads a stage. It built every level from RTL to GDS, ran the
partitions' sign-off side by side, then the top's beside the own checks and
the hand-off views. Commits 4360e31 to 45f65b6 (hand-off views, pin order
table and check, layout picture) landed while the partitions' runs were going,
so the last three steps ran with their Makefile and scripts. No stage input
changed, and nothing was rebuilt or streamed again.

::

    SIGNOFF PASS slice_group: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS corner_turn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: every level and every own check passed

The levels check passed at the top, since each GDS is now streamed only when
its DEF or views change in content, and the latency goal passed against the
new bound of 50 cycles. The ECO stage found nothing violated at any level.
The layouts and sign-off figures equal those of the earlier whole runs, figure
for figure, because no stage input had changed.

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

The edge ports had been given the top's own budgets, which count from the
mean arrival at the top's registers (about 20 ps after the groups' at SS) and
leave out the top's port buffers. The slot and stream outputs needed their
data held a few ps past the mean arrival at FF, and the scan ports cross
most of the die. Flat timing covered all of these, so the design was sound,
but the partitions were closed against budgets that the top did not keep.
We raised each budget to the routed top's use with about 30 ps to spare
(doc/flow.rst, Port budgets). In a trial build the partitions then missed
setup on their scan ports (corner turn -0.7 ps after the ECO stage), because a
functional scan budget of 760 ps left too little for the hold cells that a
shift minimum of -6 ps put on the same paths, and a group's first scan flop
missed hold by 1.3 ps in the shift mode. With 720 ps and the shift minimums
kept to the ports that need them, the trial closed every level, and the table
on its routed top read 120 rows met.

The trial also showed the ECO stage running every repair when any kind was
violated: a hold pass added 300 cells for one setup miss and made the miss
worse. It now repairs only the kinds that are violated.
