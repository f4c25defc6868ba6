Plan
====

Tallapoosa-XBAR sits between the ADC of one 224G receive lane and the lane's
four MLSE engines. In every ``adc_clk`` cycle it takes 104 slice samples of 7
bits from the ADC's four track-and-hold groups, delays each slice into
alignment, maps 100 of them onto sample order and writes them into a
corner-turn buffer. The four engines read that buffer as 800-sample segments,
25 samples a cycle each, and together take 100 samples a cycle without
gaps. It is built in ASAP7 as a hierarchy: four copies of a group
partition, one corner-turn partition with 12 SRAM macros, and a top that
holds the registers, the frame counter, the bus stations and the clock tree.
Releases 1.0 and 1.1 run at 1.0625 GHz (941 ps), releases 2.0 and 2.1 at
1.125 GHz (888.8 ps, section Release 2.0), and release 3.0 is 2.1 at lower
power (section Release 3.0).

The ports and registers are specified in the interface specification and are
not repeated here. Sample, row and frame numbering follow it.

Levels
------

=================  ===============  ============================  ==============  ===========  =============  =============
Level              Module           Instances                     Planned cells   Utilization  Signal layers  Supply straps
=================  ===============  ============================  ==============  ===========  =============  =============
top                ``xbar_top``     one                           10,000 own      57% (strip)  M1 to M7       M8, M9
group partition    ``slice_group``  ``u_group0`` to ``u_group3``  20,000 each     52%          M1 to M5       M5
corner-turn        ``corner_turn``  ``u_turn``                    19,000          50%          M1 to M6       M5, M6
=================  ===============  ============================  ==============  ===========  =============  =============

The plan's estimates, made at D = 8, come to 49,000 unique and 109,000 placed
standard cells, plus 12 ``fakeregfile_64x64`` macros in the corner-turn
partition. M8 and M9 carry power only. Each level has its own sign-off
configuration in ``signoff/``, named after its module.

As built at D = 12, release 2.0's levels measure as follows, from its
sign-off runs (run record *Release 2.0*). The synthesized counts are those of
sign-off's size check, and the placed counts include taps, the clock tree,
repair and hold cells and the spare cells.

=================  =================  ==================  ==============================
Level              Synthesized cells  Final placed cells  Die (um)
=================  =================  ==================  ==============================
top                2,035              5,444               148.8 x 246.8 (1.66 to 1)
group partition    14,108             18,041              96.4 x 59.9
corner-turn        8,833              14,098              39.0 x 244.4
=================  =================  ==================  ==============================

The corner turn's counts leave out its 12 macros. That is 24,976 unique and
91,706 placed standard cells. The synthesized counts are about half the plan's
because synthesis uses the library's large AND-OR cells, while the area came
out near the plan (Floorplan, Choice of D). The top's placed count includes
1,437 port buffers in its edge columns.

Data flow
---------

A group partition receives one 182-bit group port, which holds 26 slices of 7
bits (25 in use and one spare). Its west edge holds an input register per
slice. Behind it, each slice has a delay line of depth D (12 in this release, 6
to 12 allowed), built as a D-entry circular buffer written at a common one-hot
pointer. Each entry has its own clock gate, and only the entry being written is
clocked. A (D+1):1 multiplexer per slice reads the line into the tap
register. The input register itself is the tap for delay 0, which gives all
D + 1 delay codes. The top refuses a code above D before it reaches the
partition.

The aligned slices then pass the 26-to-25 crossbar, in which slot s takes slice
``map[s]``. It has two register stages. Stage 1 splits the 26 slices into four
parts (7, 7, 6 and 6 slices) and selects within each part with one-hot selects
that are registered from the active map. Because a select is one-hot across all
slices, the parts that do not hold the slice are zero, and stage 2 is a plain
OR of the four parts with no selects of its own. The slot output register on
the east edge follows.

The top carries the four 175-bit slot buses (700 bits) from the east edges of
the groups to the corner-turn partition, through one bus station per bit in
the strip between them.

The corner-turn partition interleaves the four residues by wiring alone. A
quarter-row (quarter q, samples 25q to 25q + 24) is a 175-bit word, and each
quarter of every row is written to one of four banks. A bank is three
``fakeregfile_64x64`` macros (1R1W, 64 words of 64 bits) behind a wrapper,
with 175 of the 192 bits in use and the write masks tied high. Both macro
clocks are ``adc_clk``. Read data are registered next to the macro before any
logic, so that the macro's access time (218 ps, 240 ps with the 10% derate for
a typical-only view, an estimate) does not share a cycle with a rotator.

The platform's Verilog model of the macro has other ports than its LEF and ORs
each write into the old word. We simulate with our own model, which has the
LEF's pins and overwrites. A read on the edge that writes the same address
returns the old word, and the schedule below does not ask for it.

Pipeline and latency
--------------------

Latency is counted from the edge that captures a sample in the west input
register to the edge that loads it into the east output register. The table
follows the sample with the longest path, which has slice delay D and is in
row 8e + 7, quarter 3 of its segment. The last column gives the edge at which
each stage takes row 0 of frame 0, quarter 0, for a slice at delay D captured
at edge 0. That word has no corner-turn wait.

======================================  ===========  ========  =============
Stage                                   Level        Cycles    Row 0 at edge
======================================  ===========  ========  =============
delay line and tap register             group        D + 1     D + 1
crossbar stage 1                        group        1         D + 2
crossbar stage 2                        group        1         D + 3
slot output register                    group        1         D + 4
bus station                             top          1         D + 5
corner-turn input register              corner-turn  1         D + 6
write rotator to bank write register    corner-turn  1         D + 7
macro write                             macro        1         D + 8
macro read                              macro        1         D + 9
corner-turn wait (3j + q)               macro        0 to 24
read data register                      corner-turn  1         D + 10
read rotator to output register         corner-turn  1         D + 11
total                                                D + 35
======================================  ===========  ========  =============

A sample with delay d in row 8e + j, quarter q therefore takes 11 + d + 3j + q
cycles. The longest is D + 35, or 47 at D = 12. The specification's bound is
38 + D (50 at D = 12), which leaves three spare cycles. They are kept for bus
stations that placement may still need. A station added on one path is added
on all of them, so the latency stays the same for every sample, and the edge
numbers in the interface specification move with it.

Corner-turn schedule
--------------------

A frame is 32 rows (32 cycles), and segment e is rows 8e to 8e + 7.

Writes. In row r of frame f, quarter q goes to bank (q + r div 8) mod 4 at
address 32 x (frame mod 2) + r. The four quarters of a row land in four
different banks, and each bank takes one word a cycle. The two halves of each
macro hold two frames.

Reads. Engine e reads beat k (0 to 31) of its segment from row 8e + k div 4,
quarter k mod 4. That word sits in bank (k mod 4 + e) mod 4 at address
32 x (frame mod 2) + 8e + k div 4, and the macro read for it is made at edge
D + 9 + 32f + 8e + k.

No two engines read one bank in the same cycle. Engine e starts 8e
cycles after engine 0 and reads one beat a cycle, so in any cycle the four
engines hold beat numbers that are equal mod 4. They read the same quarter q,
from banks (q + e) mod 4, which differ for the four engines. The argument
holds across frames too (engine 3 in frame f overlaps engine 0 in frame f + 1).
With one write and at most one read per bank per cycle, a 1R1W macro is
enough.

Row 8e + j is written at edge D + 8 + 32f + 8e + j, and beat 4j + q of
segment e is read at edge D + 9 + 32f + 8e + 4j + q. The wait between the two
is 3j + q cycles on top of one edge. Beat 0 of each segment (j = 0, q = 0) is
the tight case. It is read one edge after the macro write, because a read on
the write edge would return the word from frame f - 2.

The last read of row r of frame f falls at edge D + 33 + 32f + r at the latest,
and frame f + 2 overwrites that address at edge D + 72 + 32f + r, 39 edges
later. Frame f + 1 uses the other half of the addresses.

The write rotator of a band turns the four quarter words by r div 8 and
changes every eight rows. The read rotator turns the four bank outputs by the
common quarter q and changes every cycle.

Map swap
--------

A swap moves the shadow map of every group into the active map, between row 31
of one frame and row 0 of the next. The top drives ``map_swap`` to all four
groups from one register, sampled at edge T, at which the tap registers load
row 30.

==========  ====================================================================
Edge        Event
==========  ====================================================================
T           ``map_swap`` sampled, taps load row 30
T + 1       active map loaded from the shadow map, taps load row 31
T + 2       selects decoded from the new map, stage 1 takes row 31 with the old
            selects, taps load row 0
T + 3       stage 1 takes row 0 with the new selects
==========  ====================================================================

Row 31 is built entirely with the old map and row 0 entirely with the new one.
Stage 2 has no selects, and no row can mix the two. A spare therefore replaces
a failing slice without a gap, provided that its delay has been set before
the commit (delay codes take effect at once). A commit made at or after edge
T waits for the next frame, and shadow writes are held while a swap is
pending.

Register port
-------------

The register port runs on ``reg_clk``. The top takes each access into the
``adc_clk`` domain with a four-phase handshake:

* The request and acknowledge are single levels, each passed through a
  two-flop synchronizer.
* Address, write data and the write bit are held in ``reg_clk`` registers that
  no reset clears. They are loaded only when a new access starts and stay
  stable until its handshake has returned to idle.
* Read data come back in an ``adc_clk`` register that holds still while the
  acknowledge is high.
* ``reg_ack`` is a ``reg_clk`` register.

The held values are sampled only after the synchronized control says they are
stable. Those crossing paths are bounded with a maximum delay of one
``adc_clk`` period instead of being cut. A register block in the ``adc_clk``
domain performs the access on the top's registers or on a group's narrow
``cfg_*`` port, and checks map entries and delay codes before writing them.

Clocks, resets and modes
------------------------

===========  ==========  =================  ===============================
Clock        Func        Shift              Use
===========  ==========  =================  ===============================
``adc_clk``  888.8 ps    4 ns (250 MHz)     datapath and every partition
``reg_clk``  8 ns        4 ns (250 MHz)     register port only
===========  ==========  =================  ===============================

Releases 1.0 and 1.1 ran ``adc_clk`` at 941 ps. The clocks are asynchronous to
each other. The SDC names them ``adc_clk`` and ``reg_clk`` at every level and
in both modes. Setup is closed at SS (0.63 V, 100 C) with 5% OCV and 28 ps of
uncertainty, hold also at FF with 8 ps.

Each domain has its own reset pin, asserted asynchronously into a two-flop
reset synchronizer of that domain. Every other register is reset synchronously
from the synchronizer's output, because the ASAP7 scan flops have no
asynchronous reset. In the ``adc_clk`` domain the release then passes a
two-stage pipeline whose last stage has one copy per partition, placed at the
partition's ``rst_n`` pin, and one for the top's own logic. With edge A the
first edge at which ``adc_rst_n`` is high, every ``adc_clk`` register leaves
reset at edge 0 = A + 4, in all five partitions and the top alike. The two
pipeline stages are themselves reset synchronizers, cleared by the output of
the first one. Assertion therefore still reaches all logic at the first edge,
and only the first synchronizer sees the raw reset.

Neither reset is carried into the other domain. The ``adc_clk`` domain keeps a
ready flag that is low while it is in reset and for 32 ``adc_clk`` cycles after
the release (it rises at edge 31). The ``reg_clk`` domain sees it through a
two-flop synchronizer and starts no access while it is low. The 32 cycles (30 ns, more than three
``reg_clk`` periods) make sure that even the shortest ``adc_clk`` reset is seen
on the register side. Nothing in one domain is cleared by the reset of the
other.

Registers that hold only data are not reset, for example ``reg_rdata``, the
held address and data, and the delay-line entries. The control outputs
(``reg_ack``, ``mlseN_valid`` and ``mlseN_first``) are defined after reset,
which the four-state simulation checks.

There are two modes. In ``func``, ``scan_en`` is 0. In ``shift``, ``scan_en``
is 1 and both clocks run at 250 MHz.

Floorplan
---------

Sizes
~~~~~

We take 0.135 um2 a cell, flip-flops included. A macro is 8.36 x 28 um
(234 um2). Channels between partitions are 1.5 um, the strip is 10 um wide,
and about 1 um is left between each partition and the die edge.

=================  ===========================================  ============
Outline            Arithmetic                                   Size (um)
=================  ===========================================  ============
group partition    20,000 x 0.135 / 0.52 = 5,190 um2            90 x 58
corner-turn        (19,000 x 0.135 + 12 x 234) / 0.50           46 x 236
                   = 10,750 um2
group column       4 x 58 + 3 x 1.5 = 236.5                     90 x 236
top strip          10,000 x 0.135 = 1,350 um2 in 10 x 236       10 x 236
                   (57%)
die                1 + 90 + 10 + 46 + 1 wide, 236.5 + 2 tall    148 x 238
=================  ===========================================  ============

The die is 1.61 times as tall as it is wide. The strip may widen toward 12 um
(48% at 10,000 cells) if the top needs it. The top synthesized to about 2,000
cells, so the strip stays at 10 um.

The delay-line depth moves only the groups, by about 680 cells per group for
each step of D (one more 182-bit entry, its clock gate and wider tap
multiplexers). The floorplan script derives the group outline from the
synthesized area at the chosen D, keeping the group's proportions, and gives
the corner-turn partition the rest of the die height at its own area. The die
then stays near 1.6 to 1. The built outlines are in the Levels table, and the
implementation flow notes derive them from the synthesized areas.

====  ===============  ==============  ===============  =========  =============
D     Cells per group  Group area      Group (um)       Die (um)   Latency
====  ===============  ==============  ===============  =========  =============
6     18,640           4,840 um2       87 x 56          146 x 230  41 (bound 44)
8     20,000           5,190 um2       90 x 58          148 x 238  43 (bound 46)
12    22,720           5,900 um2       96 x 62          150 x 253  47 (bound 50)
====  ===============  ==============  ===============  =========  =============

Choice of D
~~~~~~~~~~~

The first synthesis counted far fewer cells than the estimates, because the
library's large AND-OR cells take whole multiplexer trees. The area came out
near the plan. We chose D = 12, the depth within the allowed range that comes
nearest to the planned 20,000 cells per group.

=====  ===============  =========  ==============  =======
D      Cells per group  Registers  Area (um2)      Latency
=====  ===============  =========  ==============  =======
8      11,679           4,135      2,020           43
12     14,118           4,971      2,473           47
=====  ===============  =========  ==============  =======

The corner-turn partition synthesized to 8,845 cells (12 macros included) and
the top's own logic to 2,048 in the first synthesis of each level. At D = 12
the latency bound is 50 cycles. Note that the sign-off configuration still
holds the latency to 46 cycles, the bound for D = 8, so that goal stays open
until the limit follows D.

Placement
~~~~~~~~~

The four groups stack along the west edge, group 0 at the north end. The
corner-turn partition runs the full height of the east edge, and the strip
lies between them.

Inside a group, the input registers and delay lines lie along the west edge in
slice order, the crossbar fills the east half, and the slot registers lie
along the east edge.

The strip holds the bus stations, each at the height of the corner-turn pin
that it feeds, the register block at the north end, and the frame counter,
reset pipeline and the clock's root buffer near mid-height.

Pins
~~~~

===================  =====  =====================================================
Level                Edge   Pins
===================  =====  =====================================================
top                  west   ``adc_group0`` to ``adc_group3`` (group 0 north,
                            slices in order), ``adc_clk`` at mid-height,
                            ``adc_rst_n``
top                  east   ``mlse0_*`` to ``mlse3_*``, engine 0 north
top                  north  register port, ``reg_clk``, ``reg_rst_n``, scan
``slice_group``      west   ``adc_data``, slices in order
``slice_group``      east   ``slot_data`` in slot order, ``cfg_*``, ``map_swap``,
                            ``rst_n``, scan, ``adc_clk`` at mid-height
``corner_turn``      west   ``slot_data0`` to ``slot_data3`` by band,
                            ``frame_start``, ``rst_n``, scan, ``adc_clk`` at
                            mid-height
``corner_turn``      east   engine streams in engine order over the whole edge,
                            engine 0 north
===================  =====  =====================================================

Routing layers
~~~~~~~~~~~~~~

Groups route on M1 to M5 and the corner-turn partition on M1 to M6. The top
routes on M1 to M7 over the groups and the strip, but over the corner-turn
partition only M7 is left to it. Each partition's supply straps stay within its
own layers.

Corner-turn bands
~~~~~~~~~~~~~~~~~

If the banks were stacked by height, every bank's write rotator would need all
700 input bits and every engine all four banks. About 1,400 wires would cross
the middle of the partition. The planned 46 um width gives about 1,280 M3 and
960 M5 vertical tracks, the macros block M1 to M4 over about 17 um of that
width, and the straps take more, which leaves about 1,600 tracks. That does
not fit.

We therefore slice the partition by bit into three horizontal bands of about
80 um, one per macro position. Band k holds macro k (bits 64k to 64k + 63 of
the word) of all four banks, in two columns of two macros that face a central
channel. The west column is mirrored so that the pins of both columns face the
channel, which holds the bank write registers and read data registers. The
band's write rotator lies west of the macros and its read rotator east of
them. Each rotator sees only its own band's bits, so neither needs vertical
wiring.

Every input bit is used in exactly one band, and its pin on the corner-turn
west edge is placed in that band. The top moves the bits north and south over
the group column on M7 (about 1,500 tracks over the 96 um group) and M6,
because the strip alone has about 150 M7 tracks. Buses cross the macro columns
on M6.

The engine pins take the whole east edge in engine order, engine 0 at the
north end, so the output bits of each engine leave their bands and run north
or south inside the partition. About 240 bits cross any horizontal cut. The
built partition has a core 36.8 um wide, which gives about 1,020 M3 and 770 M5
vertical tracks before the macros and straps take their share, so these bits
fit with room. Its global route kept every gcell edge within capacity. 428
edges, next to the east edge of the middle band, used part of the 25% reserve
(run record *Routing: slew at hold cells and hold on extracted wires*, section
Hold on extracted wires).

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition data port is registered at the pin on the partition side, so
most of a crossing path is the top's wire. Budgets count from the mean clock
arrival at the port registers, as at the top.

These are release 1.x's budgets. Release 2.0 splits them again at 888.8 ps
(section Release 2.0).

==========================  ==============================  =================
Partition port              Budget outside the partition    Partition keeps
==========================  ==============================  =================
data and ``cfg_*`` inputs   input delay 659 ps (70%)        282 ps
data and ``cfg_*`` outputs  output delay 659 ps (70%)       282 ps
``rst_n``                   input delay 282 ps (30%)        659 ps
==========================  ==============================  =================

``rst_n`` is the exception because it fans out to every synchronous reset in
the partition. Each partition closes hold against a minimum input delay of 0,
or -6 ps on the ADC inputs, whose reference lies up to 6 ps away when the
block is timed flat. Flat timing of the assembled design then checks hold
across the levels.

Clock tree
----------

The top builds an H-tree by script from the partitions' clock pins, which all
face the strip: each group's at the middle of its east edge and the corner
turn's at the middle of its west edge. The clock enters at mid-height of the
west edge and crosses the groups in the middle channel on M6 to the root
buffer, which sits in the middle of the strip at the mean height of the four
group pins. An M7 spine runs one group pitch (61.5 um) north and south to two
branch points, and each of these drives two 30.7 um branches into two group
pins. A fifth buffer, one branch length north of the corner turn's pin, drives
that pin through a branch of the same length. The top's clock does not run
over the corner-turn partition. The top's own registers hang on a sixth leaf
beside the root, padded until they are no more than 3 ps ahead of the
partitions' registers at FF.

Each partition builds its own tree from its pin to a common insertion target,
with root buffers at the pin if its tree comes out short. We budgeted 250 ps
from the root to the taps and 300 ps from a tap to the sinks, which leaves
50 ps under the 600 ps limit. On the final layouts of release 2.0, extracted
and at SS:

=====================================  ==============  ======================================
Figure                                 Target          Measured
=====================================  ==============  ======================================
tap arrival spread                     at most 20 ps   4 ps (124 to 128 ps)
partition tree, pin to register mean   equal           172.0 ps group, 170.6 ps corner turn
insertion, pin to latest sink          at most 600 ps  337 ps
skew across the hierarchy              at most 100 ps  50 ps over 23,789 sinks
=====================================  ==============  ======================================

The figures are from the release 2.0 sign-off runs and the project's clock
tree check (run record *Release 2.0*). Sign-off also holds each edge's port
registers within 5% of the period (44 ps) of their mean arrival, which is
tighter than the 100 ps skew. Those registers are therefore balanced
together, and they came within 5.0 ps (group) and 3.7 ps (corner turn).

The 24 macro clock pins (``wclk`` and ``rclk`` of 12 macros, 25 fF each, an
estimate) are sinks of the corner-turn tree from the start. Each macro has a
leaf buffer of its own (BUFx12f) in the channel beside its pins, placed before
the tree is built and kept as it is, and the tree builder balances the leaf
with the bank's registers. A BUFx4 leaf gave 121 ps of slew at SS on the macro
clock pins. The BUFx12f gives 48 ps there, and the worst clock pin of the
partition reads 24 ps at TT in sign-off, against a limit of 60 ps.
The builder does not quite meet the leaf's own delay, so the final layout
clocks the macros 16.5 ps ahead of the register mean at SS and 12.4 ps at FF
(run record *Macro clock lead*). Hold repair covers the macro inputs that
this leaves short.

Power grid
----------

====================  ===================================================  ==========
Level                 Grid                                                 IR share
====================  ===================================================  ==========
group partition       M1 and M2 rails, M5 straps                           1.0%
corner-turn           M1 and M2 rails, M5 and M6 straps, and M5 straps     1.0%
                      over each macro that pick up its M4 supply pins
top                   M8 and M9 straps over the die, M7 straps over the    1.5%
                      corner turn, rails and M5 straps in the strip, and
                      via stacks down to the partitions' straps
====================  ===================================================  ==========

The specification allows 2.5% static drop per rail, and the drops of the two
levels add, so we give 1.5% to the top grid and 1.0% to the inside of each
partition. The top is fed at the chip's supply bumps above the block. The
analysis places the feeds on the M9 straps at four points per net, one near
the centre of each quadrant of the die. Each macro is assumed to draw 1.5 mW,
18 mW in all (an estimate).

The release 2.0 sign-off runs read a static drop of 0.21% in the group and
0.59% in the corner turn, inside the 1.0% share, and 1.32% in the top grid,
inside its 1.5%. The corner turn's run counts 92.3 mW at TT in its twelve
macros, taken from their typical-only view, which is far above the 18 mW
assumed here. All these figures are estimates.

North-south floorplan
---------------------

The north-south layout is a second floorplan of every level, built beside the
east-west one from the same RTL and modules. Lanes on the north and south
edges of the host die need the ADC on a horizontal edge, and neither the
standard-cell rows nor the register files' pin edges can turn, so the
east-west layout can't simply be rotated. Its levels carry the suffix ``_ns``
(``slice_group_ns``, ``corner_turn_ns`` and ``xbar_top_ns``). Every edge of
the east-west layout turns a quarter counter-clockwise, so the ADC enters on
the south edge and the engines leave on the north edge. The sections
Floorplan, Clock tree and Power grid above stay as they are and describe the
east-west layout.

=====================  ================================  ==================================
Item                   East-west                         North-south
=====================  ================================  ==================================
ADC ports              west edge, group 0 north          south edge, group 0 west
engine ports           east edge, engine 0 north         north edge, engine 0 west
register port, scan    north edge                        west edge
groups                 stacked down the west side        side by side along the south side
corner turn            full height of the east side      full width of the north side
strip                  10 um wide                        10 um tall, at most 12
=====================  ================================  ==================================

Outlines
~~~~~~~~

The outlines are not the east-west ones turned, because the macros do not
turn. Their pins lie on one vertical M4 edge, so the 12 macros stand upright
in one row across the corner turn, and the wires that cross the partition
from band to band run beside and over that row. We keep each partition's
area and change its proportions, with narrower groups and a taller corner
turn. The first outline, with groups of 50.004 x 115.56 um and a corner turn
of 204.606 x 46.44 um, used the router's reserve on 40 gcell edges north of
the middle band (run record *North-south corner turn*). The groups were
therefore made narrower still, 48.06 um, which gives the corner turn another
1.9 um of height.

Outlines are whole sites (0.054 um) and rows (0.27 um) within the locked die
areas. The corner turn takes the width of the group row and the tallest
height within its area at that width.

=================  ===================================================  ==================  ==========
Outline            Arithmetic                                           Size (um)           Area (um2)
=================  ===================================================  ==================  ==========
group core         852 sites, 436 rows                                  46.008 x 117.720
group die          core and 1.026 (19 sites) by 1.08 (4 rows) a side    48.060 x 119.880    5,761
corner-turn width  4 x 48.060 + 3 x 1.536 = 196.848 at most
corner-turn core   3,605 sites, 171 rows (a die of 9,527 / 196.83 =     194.670 x 46.170
                   48.40 at most)
corner-turn die    core and 1.08 a side                                 196.830 x 48.330    9,513
top core           3,650 sites (the group row, 3 x 49.632 + 48.060 =    197.100 x 180.900
                   196.956, and an M5 pitch a side), 670 rows
top die            core and 1.08 a side                                 199.260 x 183.060   36,477
=================  ===================================================  ==================  ==========

The top's 670 rows hold the group row (444), the corner turn (179), the strip
(38), the edge bands (3 at each end), one free row between the south band and
the groups and two between the corner turn and the north band. The die areas
are limited to 5,781 um2 (group), 9,527 um2 (corner turn) and 36,727 um2
(top), as in the east-west layout. At floorplan the cells fill the group to
50.0% and the corner turn to 47.7%, and placed to 53.3% and 51.8%, against
the same targets of 52% and 50%. The block takes about 199 um of the host
die's edge instead of 247 um.

Placement
~~~~~~~~~

The four groups stand side by side along the south side, group 0 at the west
end, at a step of 49.632 um (a group and a 1.572 um channel, on the M5 pitch).
The corner turn spans the north side, and the strip between them has 9.72 um
of rows.

Inside a group, the input registers and delay lines lie along the south edge
in slice order and the crossbar fills the north part. The slot registers lie
along the north edge. Data flow north on M3 and M5 and spread east and west on
M2 and M4. The group's scan ports lie on its north edge, so its chains run in
north-south stripes and end there.

The strip holds the bus stations, each at the x of the corner-turn pin that
it feeds and as far north as the strip allows, and the register block at the
west end beside the register port. The frame counter, the reset pipeline and
the clock's root buffer lie near mid-width. The top's taps and port buffers
lie in edge bands of three rows along the south and north edges, one buffer
in line with each ADC and engine pin. Soft placement blockages keep the
spares and the top's other cells out of the bands.

Pins
~~~~

===================  =====  =====================================================
Level                Edge   Pins
===================  =====  =====================================================
top                  south  ``adc_group0`` to ``adc_group3`` (group 0 west,
                            slices in order from west to east), ``adc_clk`` at
                            mid-width, ``adc_rst_n`` beside it
top                  north  ``mlse0_*`` to ``mlse3_*``, engine 0 west
top                  west   register port, ``reg_clk``, ``reg_rst_n``, scan,
                            centred on the strip, on M6
``slice_group``      south  ``adc_data``, slices in order from the west
``slice_group``      north  ``slot_data`` in slot order, ``cfg_*``, ``map_swap``,
                            ``rst_n``, scan, ``adc_clk`` near mid-width
``corner_turn``      south  ``slot_data0`` to ``slot_data3``, each bit in its
                            band, ``frame_start``, ``rst_n``, scan, ``adc_clk``
                            at mid-width
``corner_turn``      north  engine streams in engine order over the whole edge,
                            engine 0 west
===================  =====  =====================================================

The partitions' pins on their north and south edges lie on M5, and the top's
pins on those edges lie in line with them. About 205 pins share the north
edge of a 48 um group, one every 0.23 um (about five M5 tracks). The
floorplan check holds each north-south level to this table as it holds the
east-west levels to theirs.

Routing layers
~~~~~~~~~~~~~~

Each level keeps its east-west layers. The 700-bit bus leaves each group's
north edge and runs east and west over the group row on M6, which has about
1,870 tracks across the height of a group, and north on M7. Over the corner
turn only M7 is left to the top.

Corner-turn row
~~~~~~~~~~~~~~~

The macros (8.36 x 28.0 um) have their read data pins at the lower end of
the pin edge (0.1 to 6.1 um), and above them the write data, addresses,
masks, enables and clocks. The partition is cut into three vertical bands of
64.9 um, and band k holds macro k of all four banks (bits 64k to 64k + 63).
In each band the macros form two pairs, banks 0 and 1 in the west pair and
banks 2 and 3 in the east one. The two macros of a pair face a channel of
7.56 um, which holds the pair's bank write registers, read data registers
and macro clock leaves.

The west macro of each pair is placed R180 and the east one MX. Both then
face their channel with the read data pins at the north end, next to the
read rotator along the north edge, and the write pins below them toward the
write rotator along the south edge. The row stands 5.4 um above the core's
south edge, which leaves 12.8 um north of it, because the read side's wires
cross from band to band while the write side's stay in their bands. Each slot
input pin lies on the south edge within the band that reads it. The engine
pins take the whole north edge in engine order, so about 240 bits cross any
vertical cut inside the partition, and most of them cross the die's middle.

The corner turn is accepted only if its global route has no overflow and
keeps the router's 25% reserve. Its M6 strap pairs keep the east-west pitch
of 4.32 um. They are the partition's supply pins, through which the top
feeds the macros' current, and at twice the pitch the top's drop at the
corner turn was 7.5%. The static drop must stay within the partition's 1.0%
share.

Clock tree
~~~~~~~~~~

The tree is the east-west H-tree turned. ``adc_clk`` enters at mid-width of
the south edge and crosses the group row in the middle channel on M7 to the
root buffer in the middle of the strip, at the mean x of the four group pins.
An M6 spine runs one group step (49.632 um) west and east to two branch
points. Each drives two branches of 24.8 um into the clock pins of two
groups, near the middle of each group's north edge. A fifth buffer drives the
corner turn's pin at the middle of its south edge through a branch of the
same length, and the top's own registers hang on a sixth leaf beside the
root.

Power grid
~~~~~~~~~~

The grid is the east-west one: M8 and M9 straps over the die, M7 straps over
the corner turn and feeds at four points per net. The differences follow
from the pins on M5 along horizontal edges:

* No M8 strap of the die's pattern passes over the edge bands, so each band
  has a horizontal M8 strap pair of its own over its rows, stacked to the M9
  straps that cross it. The die's M8 pattern takes the offset that keeps
  both bands farthest from its pairs.
* The top's M5 straps stop at the last rail before each partition edge, so
  that the router can reach the partitions' M5 pins under them.
* The corner turn obstructs M6 as well, so the north band keeps two free rows
  to it, where the wires from the engine pins can jog.
* The corner turn's supply pins are eleven M6 pairs a net across its height,
  against 56 in the east-west layout, so the top's M7 straps over it stand at
  2.7 um and are 0.8 um wide, where the east-west ones stand at 5.4 um and are
  0.544 um wide.
* A group is half as wide as an east-west one, so its M5 straps stand at
  2.16 um, twice as dense, to carry the same current down from the top's M8
  straps.

Test
----

The design is fully scanned with mux-D scan flops. Each partition has four
chains, the top has three on ``adc_clk`` and one on ``reg_clk``, and the top
brings out 24 chains in all, in the order that the interface specification
gives. A chain stays within one partition and one clock domain and is stitched
by placement. No lock-up latches are needed. Clock gates are integrated
gates whose test enable is ``scan_en``. The reset synchronizers and the reset
pipeline are not on any chain. No chain ends on the first stage of a
synchronizer.

Hold on the shift paths and at the macro inputs (50 ps, an estimate) was the
main risk to the 8% limit on hold-buffer area. With delay cells allowed in
hold repair, hold cells take 4.4% of the group's cell area and 6.5% of the
corner turn's in release 2.0, and 7.1% of the top's, which pads with delay
cells at the loads first (run record *Release 2.0*). About 700 of the corner turn's hold
cells sit on its data inputs, whose minimum input delay of 0 at the mean
arrival sets a floor (run record *Clock tree: hold cells and macro leaves*).

Release 2.0
-----------

Release 2.0 is the same block at 1.125 GHz, for a lane at 112.5 GS/s: an
``adc_clk`` period of 888.8 ps, rounded down so that the part is never slower
than the grade. It is a new base layout of every level, and it also serves
the 1.0625 GHz lane. What stays as in 1.1:

* function, register map and latency (47 cycles), with the 1.1 register
  change folded into the RTL, and ``rtl/xbar_defs.vh`` as in 1.1 (D = 12)
* ports, the top's outline, pin positions and pin order, and the
  partitions' outlines, so that the chip's floorplan takes 2.0 unchanged
* synthesis settings, uncertainty, derates, the I/O delays at the top and
  the ``reg_clk`` and shift clocks

Every path loses 52.2 ps. Timed at 888.8 ps, release 1.0's final layouts
failed only on partition ports: the scan ports (-15.3 ps in the group,
-25.3 ps in the corner turn) and the corner turn's slot inputs behind their
hold cells (-24.6 ps). The group's register-to-register paths kept +15.6 ps
and the top +19.5 ps. The budget table of 1.0 gave the top 291 to 390 ps to
spare on the slot bus and 116 ps or more on the control ports, so the
budgets are split again from the same mean clock arrival:

==============================  ==============  ==============  =================
Partition port                  1.x budget      2.0 budget      Partition keeps
==============================  ==============  ==============  =================
group slot outputs              659 ps          560 ps          301 ps
group ``cfg_*`` and map swap    659 ps          600 ps          261 ps
corner-turn slot inputs, frame  659 ps          560 ps          301 ps
group scan inputs               720 ps          680 ps          181 ps
group scan outputs              720 ps          715 ps          146 ps
corner-turn scan ports          720 ps          660 ps          201 ps
ADC inputs                      480 ps          480 ps          381 ps
engine outputs                  470 ps          470 ps          391 ps
``rst_n``                       282 ps          282 ps          579 ps
==============================  ==============  ==============  =================

The partition keeps the period less the budget and the 28 ps of setup
uncertainty. The top's scan ports keep half a period each way in functional
mode, 444 ps. The top pads hold at the bus stations against the groups'
timing views, which hold the slot outputs about 16 ps past the edge at FF, so
the groups' slot outputs now keep 24 ps (a minimum budget of -24 ps, -12 ps in
1.x). The other minimum budgets are as in 1.x, so each partition keeps the
hold margin that flat timing needs. In shift mode the specification gives
every partition port a minimum of 0, so the chain inputs keep all of their
hold in both modes.

The partitions close by threshold and size. SLVT is allowed on up to 35% of
the cells, flip-flops and clock buffers stay LVT, and the flavours share
footprints, so a swap moves no cell. Each stage's summary counts the
thresholds. Paths across a partition boundary are closed by the budgets, not
by faster cells at the boundary, because hold on those paths is paid at the
top.

The top pads hold with delay cells at the load pins, where a delay cell
drives only its pin and meets the slew limit, before hold repair adds buffers
at the driver end for what is left. This keeps the top under its 8% limit on
hold cells with room for later ECOs.

Spare cells
~~~~~~~~~~~

A production base carries spare cells for metal-only fixes. Each level
places clusters of spare inverters, buffers, NAND2, NOR2, AOI and OAI gates
and flip-flops on a regular grid after global placement, so that every place
where that level's own cells sit is within about 30 um of a cluster (at the
top, the strip and the channels). Their inputs are tied low and their outputs
left open. They take at most 1% of each level's cell area, and are counted
apart from the utilization at floorplan, as taps and the clock tree are. The
gates are dont_touch. The flip-flops are left free, because a dont_touch
flip-flop stops the tree builder, and a check after each stage finds every
spare still there. No spare is in a scan chain.

Release 3.0
-----------

Release 3.0 is a new base layout of every level with release 2.1's function
at lower power, a drop-in replacement for 2.1: the same ports, register map
(``ID`` 0x5842_030C, ``STATUS[4]``), top outline, pin positions and order,
partition outlines, latency (47 cycles) and 888.8 ps grade. Power is measured
as in 2.0, at TT on the whole ``workload`` run in mode ``func``, with the
macros at their Liberty view plus 1.5 mW each.

==============  ================  ====================  ==================================
Level           Release 2.0 (mW)  Target (mW)           Figure
==============  ================  ====================  ==================================
group           10.41             at most 8.85 (-15%)   standard cells
corner turn     16.24             at most 15.45         standard cells (108.59 less 92.34)
top             155.67            at most 149.3         the whole block
==============  ================  ====================  ==================================

Each level's standard-cell leakage at SS (0.63 V, 100 C), from its final
netlist, must also be at least 25% under release 2.0's: 158.9 uW a group,
90.7 uW in the corner turn and 41.6 uW at the top (``make check-leakage``).

Where the power is
~~~~~~~~~~~~~~~~~~

We split sign-off's power of the 2.0 build by module (run record *Power
baseline of release 2.0*). In a group, 2,787 flip-flops run on every edge,
and 1,175 of them hold their value in every frame: the 650 crossbar selects,
which change only at a swap, and the 525 stage-1 part registers that hold
zero because the slot's slice lies in another part. The selects alone drew
0.93 mW, which is 1.4 uW a flip-flop, or 1.3 fJ a cycle in clock pin and
internal power. The part registers and their AND-OR cones drew 2.30 mW, the
configuration registers 0.53 mW and the group's clock tree 1.83 mW.

The plan's first estimate of 1.1 mW net from gating the crossbar and 0.4 mW
from the configuration registers was low. Measured on the same flow, gating
took the selects from 0.93 to 0.03 mW, the parts from 2.30 to 1.77 mW and the
configuration from 0.53 to 0.05 mW, and the tree lost 0.45 mW because 1,700
fewer sinks hang on its ungated leaves. The group fell from 10.41 to 8.09 mW,
2.3 mW net of the 104 new gates. One gate serves all 650 selects and one each
of the three configuration banks, since their enables are common, so only
the 100 part registers need a gate each.

In the corner turn every data register changes every cycle and the macros are
fixed, so its share is physical. Of its 16.24 mW, hold cells drew 0.88 mW
(881 on the slot inputs, most of the rest at the macros' write pins), and
3,280 inverters 1.6 mW, most of them at a register's QN output or D input,
since the scan flip-flops have only QN. The kit's inverting gates mostly come
only in the barred xp sizes.

Leakage at SS is mostly in the flip-flops: 85% of the group's, 85% of the
corner turn's and 65% of the top's, against the 45% first assumed. An RVT
flip-flop leaks about a seventh of an LVT one, so the target needs RVT
flip-flops on every internal register with slack.

Changes
~~~~~~~

* Clock gating in the group, behind the ``clock_gate`` wrapper with
  ``scan_en`` as test enable. The selects' gate opens at T + 2 of a swap, each
  part's gate while its select holds a slice of the part and on every edge at
  T + 3, when the part that the slice left loads zero. Both are open while
  ``rst_n`` is low, which lasts at least three edges, so every part that holds
  no slice is cleared during reset whatever scan or power-up left in it. The
  shadow, active and delay banks open on their writes, the swap and reset.
* The xp gates are allowed in synthesis, but not in the repairs, and the xp
  delay cells still only in hold repair. The netlists then fill the held
  outlines to 49.6% (group) and 48.1% (corner turn).
* A threshold swap by slack: LVT cells and internal registers with setup
  slack take their RVT twin, which has the same footprint. Registers on a
  partition port keep LVT. The partitions swap ahead of the route stage's
  repairs, so that hold repair sees the slower registers, and the top after
  its ECO, since at its route stage setup stands far below zero until the
  repairs run and a swap there keeps few registers RVT.
* The top's hold pads aim for 11 ps instead of 15 ps, which had padded 640
  chain links and slot inputs that already had 11 ps.

Estimates
---------

These figures rest on the macro's typical-only view and are estimates until a
characterized model exists:

* access time 218 ps, 240 ps with the 10% derate
* hold at the macro inputs, 50 ps
* clock pin load, 25 fF
* power, 1.5 mW per macro as planned or 88.3 mW for all twelve as sign-off
  reads it, and the static IR drop that follows
* every timing result on a path that starts or ends at a macro
