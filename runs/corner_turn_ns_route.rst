North-south corner turn: floorplan against the routing reserve
==============================================================

The north-south corner turn ``corner_turn_ns`` spans the north side of the
die, 204.606 x 46.44 um with a core of 202.446 x 44.280 um (164 rows). Its 12
register files stand in one row, in three bands of two facing pairs, with
the read data pins at the north end next to the read rotator and the engine
pins along the whole north edge in engine order. The outline is accepted only
if the global route on the clock-tree database keeps the 25% reserve of
every layer free, that is with no overflow and no gcell edge over the
adjusted capacity.

The first version of the floorplan reached detailed routing with no
violation, setup +26.4 ps at SS, hold +8.3 ps at FF and 6.3% hold cells, but
its global route used the reserve on 672 gcell edges. Seven floorplans later
the route still uses it on 13 to 31 edges, one track each, all north of the
middle band's inner macros, and no edge is over its real capacity. The rule
is not met, and the check stays open in ``signoff/pending`` with that figure.
Sign-off's IR checks then ruled out the thinned M6 straps, and the floorplan
that the release builds has attempt 4's outline with the east-west strap
pitch, which leaves 26 edges.

Check
-----

``scripts/route_reserve.tcl`` opens a database as the stages do (4_cts by
default, or ``ROUTE_STAGE``), routes it globally with the level's layers and
reserve (or ``ROUTE_RESERVE``) and writes the congestion report and the list
of gcell edges over the adjusted capacity to ``reports/``. For each layer it
prints the tracks before and after the reserve, the demand, the overflow, the
edges over the adjusted capacity and how many of those lie over a macro. It
passes only with no overflow and no such edge. It runs in the
place-and-route tool with the command line of the stage rules and
``LEVEL=corner_turn_ns MODULE=corner_turn BUILD_DIR=build/corner_turn_ns
MACROS=fakeregfile_64x64``, in about 2 s.

The edges are counted on the gcell grid that the router leaves in the
database, where the reserve and the blockages count as used. The count per
layer must agree with the overflow of the router's own report, or the check
fails, as it does for a missing database, a settings file that cannot be
read and a route without the resource tables. On the kept database:

==========================  ========================================================
Run                         Result
==========================  ========================================================
25% reserve (the level's)   FAIL, 40 tracks of overflow on 40 gcell edges
50% reserve                 FAIL, 7251 tracks of overflow on 5936 gcell edges
12% reserve                 pass
``ROUTE_STAGE=9_missing``   FAIL, build/corner_turn_ns/9_missing.odb is missing
==========================  ========================================================

Cause
-----

In the first run every edge over the adjusted capacity lay on a horizontal
layer (M2, M4, M6) at x = 85 to 117 um, that is over and north of the middle
band's inner macros (bank 1 at 89.2 to 97.6 um and bank 2 at 107.0 to
115.4 um). A cut there sees the engine-order traffic at its peak, since band
0's bits for engines 2 and 3 and band 2's for engines 0 and 1 all pass the
die's middle, and also the band's own read data between its two pair
channels. These wires start and end north of the row, so they run in the
north strip and on M6 over the macros. The router does not take them through
the south strip to spare the reserve, even where that strip has room. At
x = 114 um the north strip and M6 over bank 2 were 57 tracks over, while the
south strip had 203 free tracks on M2, M4 and M6.

The first floorplan put the row at mid-height, with 8.64 um south of it and
7.64 um north. The M6 strap pairs (0.672 um with their spacing) each blocked
a whole 0.57 um gcell row of M6, about 6 of the 49 rows over a macro.

.. image:: ../doc/corner_turn_ns.png

The picture shows the kept floorplan after the clock tree, with the macro
row in green, the placed cells in grey and the 40 edges over the adjusted
capacity as red squares, which gather over band 1's inner macros and in the
north strip at the die's middle.

Attempts
--------

==========================  ===========  ===========  =============  ========  ==========  =============
Floorplan                   South strip  North strip  M6 pairs       M6        Overflow    Edges over
                            (um)         (um)         (um)           adjusted  (tracks)    (over macros)
==========================  ===========  ===========  =============  ========  ==========  =============
first version               8.64         7.64         0.288 at 4.32  143,245   705         672 (192)
1, row one step lower       6.48         9.80         0.288 at 4.32  142,889   436         433 (133)
2, row at 5.40, M6 at 8.64  5.40         10.88        0.288 at 8.64  157,841   40          40 (9)
3, row at 4.32              4.32         11.96        0.288 at 8.64  157,841   40          40 (7)
4, outline 196.83 x 48.33   5.40         12.77        0.288 at 8.64  156,288   31          31 (1)
5, middle pairs apart       5.40         12.77        0.288 at 8.64  156,288   34          33 (0)
6, M6 over the row only     5.40         12.77        over the row   156,288   13          13 (0)
7, placement density 0.52   5.40         12.77        over the row   156,288   16          16 (0)
==========================  ===========  ===========  =============  ========  ==========  =============

Attempts 1 to 3 kept the first outline of 204.606 x 46.44 um. The adjusted
tracks of M2 (about 157,700) and M4 (about 162,300) hardly moved. Attempt 1
moved the row 2.16 um south, because the south strip had 52 or more free M4
tracks in every column and the write side's wires stay in their bands. It
halved the edges in the north strip, but M6 over the macros kept 133.

Before attempt 2 we edited the straps of the attempt 1 database in memory and
routed it again. Halving the strap width left 370 edges, while dropping every
other pair left 130, so the pitch and not the width is what the router
counts. Attempt 2 doubled the M6 pitch and lowered the row by another 1.08 um
for the north strip, and the count fell to 40. All 40 exceed by one track,
near the pin edges of the two inner macros (x = 89 to 92 um and 112 to
115 um) and in the north strip between them. Attempt 3 gave the north strip
another 1.08 um, and the count stayed at 40, mostly in the same places.

Attempt 4 changed the split between the group row and the corner turn, as
the specification allows, at the same areas. The groups became 48.06 x
119.88 um (852 sites, 436 rows) and the corner turn 196.83 x 48.33 um
(3,605 sites, 171 rows), 1.89 um taller. The edges fell to 31, mostly on M4
and M2 in the north strip near the die's middle, where the bits of band 0
for engines 2 and 3 and those of band 2 for engines 0 and 1 cross. Attempt 5
moved the middle band's pairs apart (their middles at 0.19 and 0.81 of the
band instead of 0.25 and 0.75) to give the crossing wires every layer there.
It moved the edges but did not remove them (33), and was undone.

Attempt 6 keeps the M6 pairs over the macro row alone, where the macros' M4
supply pins need them. North and south of the row the cells take their
supply from the M5 straps, 2.16 um apart, which reach a pair over the row
within 12.8 um. That left 13 edges, ten of them on M4 in one column of gcells
at x = 92 to 95 um in the north strip. Attempt 7 spread the placement
(target density 0.52 instead of 0.60) and gave 16, and was undone. A run with
half as many M5 straps in the partition, which gives M4 4% more tracks, gave
18, so the straps' via pads are not the cause either.

The counts move by about ten between runs whose placement differs slightly:
the floorplan of attempt 6 with its supply pins rebuilt over the row alone
left 25 edges (26 tracks).

Sign-off then judged the thinned straps. With M6 pairs over the row alone
the partition's static drop was 1.82% of VDD and 1.91% of VSS against its
1.0%, worst in the north strip, 13 um from the nearest pair. With pairs at
8.64 um over the whole height the partition read 0.89%, but the top feeds
the macros' 92 mW through these pairs, and its drop at the corner turn was
11.4%, and 7.5% with the top's M7 straps over it twice as dense. The release
keeps attempt 4's outline with the east-west pitch of 4.32 um, where the
partition reads 0.59% and the top 1.07% at most, and the route leaves 26
edges over the adjusted capacity (26 tracks), as many as with the pairs at
8.64 um, since the new outline. Every remaining edge
is one track over the adjusted capacity, and the real tracks are free there.
The cause is the engine order of the north pins, which the specification
keeps, and which sends about 320 wires across the die's middle in the 12.8
um north of the row.

Placement and router settings
-----------------------------

Three later tries left the floorplan as released and changed the placement
or the global route instead. Each ran in a scratch clone of commit 67344ae,
whose corner-turn inputs are those of the release build, and none was kept.

* Routability-driven global placement, with the 25% reserve set before it,
  so that the placer spreads cells where the route runs short: 47 edges
  over the adjusted capacity (48 tracks, none over the real capacity) after
  the clock tree, with setup +14.8 ps and hold +6.6 ps, against 26 edges,
  +28.3 ps and +5.7 ps in the release build. The edges carry wires that pass
  through, which spreading the cells there does not remove.
* 200 rounds of congestion repair in the global route instead of 50, on the
  release build's clock-tree database: the router ended after its sixth
  round with the same 26 edges, each with real tracks free, so more rounds
  do not reach them.
* A further region adjustment of 28%, 30% or 35% on M2, M4 and M6 over the
  north strip from x = 80 to 112 um, to send the crossing wires through the
  south strip: the router's M2 capacity fell from 159,248 to 154,735 tracks
  or fewer, far more than the share asked, and 1,790 to 3,328 edges went
  over the adjusted capacity.

Reports
-------

The kept floorplan's check as the release builds it, ``make
check-route-reserve`` on ``4_cts.odb``::

    layer  direction      tracks  adjusted    demand   usage  overflow edges over  over macros
    M2     horizontal     223315    159248     35125   22.1%        10         10            0
    M3     vertical       285445    211621     50314   23.8%         0          0            0
    M4     horizontal     222860    165796     54777   33.0%        11         11            0
    M5     vertical       267547    195401     23921   12.2%         0          0            0
    M6     horizontal     215260    145686     52360   35.9%         5          5            0
    route reserve: FAIL, 26 tracks of overflow on 26 gcell edges over the adjusted capacity

.. image:: ../doc/corner_turn_ns.png

The picture (``make picture-ns``) shows M3 to M6 of the final layout in grey,
the macro row in blue and the edges over the adjusted capacity in red, north
of the middle band's inner macros.

Timing after the clock tree (``reports/4_cts_summary.txt``):

================  ==========  ==========  ===========
Floorplan         Setup, SS   Hold, FF    Hold cells
================  ==========  ==========  ===========
first version     +17.0 ps    +7.1 ps     6.0%
1                 +17.7 ps    +6.8 ps     6.2%
2                 +14.7 ps    +6.7 ps     6.0%
3                 +16.3 ps    +6.7 ps     6.2%
7                 +25.5 ps    +5.9 ps     6.3%
================  ==========  ==========  ===========

The kept floorplan routes with no violation and reaches setup +27.8 ps at SS,
hold +10.9 ps at FF and 7.1% hold cells in its final stage.

Static drop
-----------

The wider M6 pitch feeds each macro through three strap pairs instead of six.
Before sign-off ran on the partition we estimated the static drop with the
analysis on the placed grid, the kit's layer resistances, 7.7 mW in each
macro (the 92.3 mW that release 3.0's sign-off counts in the twelve) and
15.35 mW of cells spread by area, fed over all M6 straps. It gives 0.59% on
the east-west partition's final database, which is its sign-off figure, and
for the north-south one 0.59% with pairs at 4.32 um, 0.87% at 8.64 um
(attempt 2) and 0.89% (attempt 3), worst at the macros. Sign-off's IR check
on the kept floorplan is in the run record *Release 4.0*.

Open
----

* The global route keeps the reserve on all but 26 edges, one track each.
  The item stands in ``signoff/pending`` under ``check-route-reserve``.
* The rows without M6 pairs had a fault on the way: the first build removed
  the partition's supply pins with the pairs, and sign-off's grid and LVS
  checks failed on pins with no shape. The pins now keep the pairs over the
  row.
