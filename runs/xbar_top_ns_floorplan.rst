North-south top: floorplan, edge bands and routing
==================================================

The north-south top ``xbar_top_ns`` places the four groups side by side along
the south side and the corner turn across the north side, with the strip
between them (specification, section *North-south floorplan*). Its floorplan
script is ``flow/xbar_top_ns/floorplan.tcl`` and its clock tree
``flow/xbar_top_ns/clock.tcl``, the east-west H-tree turned. The trial runs
below were made in scratch build folders on the partitions' placed views
first, then on their final views. All used eight threads unless the table
says four.

Edge bands
----------

The port buffers that sign-off's electrical check asks for (run record *Top
port buffers*) lie in three rows along the south and north edges, one buffer
in line with each ADC and engine pin. Four things had to change before the
floorplan passed its checks:

* tapcell cut the bands' rows back to the channels between the groups, as if
  the partitions reached over them, so the bands get their rows and taps
  after tapcell, a tap at each end and every 25 um.
* The bands' own M8 pair was first 0.6 um a strap, too wide for three rows,
  and pdngen left the rails of the south band unconnected (196 parts cut off
  each net). The pair is now 0.3 um a strap with 0.2 um between.
* The spare clusters went into the bands' free sites, 15 clusters and 2.5%
  of the top's cell area against the 1% limit. A fence for the buffers made
  a fourth region, on which the placer stopped with an internal error, and a
  hard blockage failed the placement check on the buffers and taps already
  there. Soft blockages keep the spares (5 clusters, 0.83%) and global
  placement out of the bands.
* With the final outline the die's M8 pattern put a VSS pair over the north
  band's own pair (PDN-0179). The pattern's offset is now chosen on a
  0.054 um step to keep both bands farthest from it, 3.24 um, which leaves
  0.54 um.

Routing at the partitions' edges
--------------------------------

The first routed top left 142 violations, all at the partitions' north and
south edges, every 4.3 um::

    Short net:_1806_ inst:u_turn 24.9490 128.0000 M6
    Short net:north_port_net802 inst:u_turn 24.9490 174.3360 M6
    Metal Spacing net:north_port_net802 net:VSS 24.9000 174.5450 M5

The partitions' pins lie on M5 along those edges, and the top's M5 straps
ran up to the edges at a pitch of 4.32 um. Under a strap the router could
reach a pin only by jogging into the partition's obstructions. Each M5 strap
now stops at the last rail before a partition edge, with its via stacks in
that gap. That left 64, all at the corner turn's north edge, which obstructs
M6 as well. Two free rows between the corner turn and the north band give
the engine pins' wires room to jog, at 0.27 um more die height.

=============================  =====  =====  =====  ===  ====================
Run                            WNS    Hold   Hold   DRC  Die
                                             cells
=============================  =====  =====  =====  ===  ====================
first route (placed views)     +1.2   +9.4   0.8%   142  206.928 x 176.580
straps off partition edges     +20.8  +7.7   0.8%   64   206.928 x 176.580
two rows below the turn        --     +10.6  0.7%   0    206.928 x 176.850
final outline, final stage     +47.5  +5.1   1.3%   0    199.260 x 183.060
=============================  =====  =====  =====  ===  ====================

Slacks are the route stage's, in ps, setup at SS and hold at FF, except the
last row, which is the final stage's on extracted parasitics. The last row
has the narrower groups and taller corner turn of the record *North-south
corner turn*.

Clock tree
----------

The root sits at the mean x of the group pins, 100.668 um, in the middle of
the strip (y 127.170 um). The branch points lie at 51.036 and 150.300 um and
every branch is 24.816 um long. The tree stage reads the taps at SS as
120.3, 120.2, 119.3, 119.2 and 117.8 ps (spread 2.4 ps), and the top's leaf
takes seven pad buffers, as the east-west one does, to come within 3 ps of
the partitions' registers at FF.

Supply
------

Sign-off's IR check of the first complete top failed at the partitions'
supply pins, which the analysis feeds with each partition's whole power:

================================================  ==========  ==========
Grid                                              VDD         VSS
================================================  ==========  ==========
east-west straps, corner turn's M6 at 8.64 um     11.4%       5.9%
M7 over the corner turn at 2.7 um, 0.8 um wide    7.5%        4.6%
and the corner turn's M6 back at 4.32 um          1.4%        1.8%
and eight rows of cuts in each stack to a group   --          1.6%
and the group's M5 straps at 2.16 um              0.66%       1.07%
================================================  ==========  ==========

The last row came from a run of the IR check alone that read the
partitions' power as zero while their own runs were being redone (run record
*Release 4.0*); whole sign-off runs of that grid, the release's, read 4.84%
and 4.11%. The rows above it were taken in the same way while the
partitions were being rebuilt, and whether those runs read the partitions'
power is not recorded.

The corner turn's supply pins are its M6 pairs, which run across its 48 um
height: eleven a net at 4.32 um against 56 in the east-west layout. A group
is half as wide as an east-west one, so each of its M5 straps carries twice
the current from the top's M8 straps down to its cells. The release keeps
the denser M7 straps and the group's denser M5 straps, and goes back to four
rows of cuts. Twice as dense an M8 pattern was tried as well: with 1.6 um
straps it left four shorts in the route over the groups, and with 0.8 um
ones the south band's own pair lost its connection.

Static drop: sign-off's feed and the stand-in
---------------------------------------------

Sign-off's current files (``ir/VDD.current.csv``) show how its analysis
feeds a partition: its whole current enters the top's grid at the middle of
each of its supply pins. The east-west corner turn's pins are 56 short M6
pairs a net, so its current enters along a column of 56 points, with at most
2.65 mA in one M7 piece. The north-south corner turn's are eleven pairs a
net, each 194.67 um long across its whole width, so its 107 mW enter at
x = 99.615 um alone, eleven points a net. Physically the
corner turn's cells draw along the whole width, through the M6 to M7 vias
all along each pin. No layout of the top within the corner turn's M6 pin
layer moves the point where sign-off feeds it, so the row in
``signoff/pending`` is a tool row, and ``make check-top-ir`` stands in.

The stand-in (``scripts/check_top_ir.tcl``) runs the place-and-route tool's
grid solver on the final database. Each instance takes the power of
sign-off's own runs: the top's table of instances, and each partition's
``power_mw`` from its run, as sign-off adds it. The solver spreads an
instance's current evenly over the nodes of its supply pins: for the
north-south corner turn 6,080 sinks of 25.1 uA on VDD, about one each
0.32 um along the pins (``write_pg_spice``, trial on a build of fe36b61 with
106.93 mW). The net is fed along the top's M9 pins, a source point each pin
width, as sign-off feeds a block over its pins. Layer and via resistances
are the kit's, with M8 and M9 at the extraction rules' 8.4e-3 and 8.9e-3.

Both tops of the clean build of commit 98c7e47 (run record *Release 4.0*),
in percent of 0.7 V:

===================  =========================  =========================
Top                  Sign-off, VDD / VSS        Stand-in, VDD / VSS
===================  =========================  =========================
``xbar_top``         0.94 / 1.25 (corner turn)  0.82 / 0.60 (top's cells)
``xbar_top_ns``      4.84 / 4.11 (corner turn)               0.72 / 1.12 (top's cells)
===================  =========================  =========================

At the corner turn's pins the stand-in reads 0.65% and 0.44% on the
east-west top, against sign-off's 0.94% and 1.25% there, and 0.24% and
0.21% on the north-south top, against sign-off's 4.84% and 4.11%. So the
two analyses differ by a factor of about two where the pins are short, and
of about twenty where they run the corner turn's whole width. The stand-in's
worst pins on both tops are among the top's own cells: a buffer of the
register port's tree (``rebuffer1925``, VDD) and a leaf buffer of the adc_clk
tree (VSS) on the north-south one. The self-test gives the top's instances
ten times their power and fails (east-west: 8.10% and 5.89%; north-south:
7.24% and 11.15%).

In sign-off's current file of the north-south top, the largest currents,
14 to 17 mA, run in the top's M8 pieces at x = 96.2 to 97.5 um, beside the
column at the corner turn's middle.

Weaknesses of the stand-in: it spreads each partition's current evenly
along its pins, as if its cells drew evenly along its width, where the
corner turn's twelve register files draw most of it (92.4 mW) from their
own places; it reads the M9 pins as ideal supplies, as sign-off does; and it
rests, like sign-off, on the register files' typical-only view, so its
figures are estimates.

Not done
--------

* The bands' rails reach M8 only through the regular M5 straps, and the
  static drop there is judged by sign-off's IR check alone.
* The IR figures rest on the analysis feeding each partition's power at its
  supply pins, and on the register files' typical-only view, so they are
  estimates.
