Top port buffers: edge columns on the west and east edges
=========================================================

Sign-off's electrical check wants a buffer or pad of its own behind every
port that switches. The top's 728 ADC inputs and 708 engine outputs were
wired straight to the partition pins through held nets, and the 1.08 um
margins between the partitions and the die edge had no rows, so the check
failed on all of them (``top_signoff.rst``)::

    fail port_buffers: 1436 ports meet logic with no buffer or pad between:
         adc_group0[0], adc_group0[100], ... and 1431 more

All runs below were built by ``make`` in the project, on the partitions'
final views and GDS.

Edge columns
------------

Each end of the core now holds a column of short rows for the port buffers.
A row is one tap (0.108 um) and one BUFx2 (0.270 um) wide, with the tap at
the die edge, and the column keeps the strip's halo of 0.216 um to the
partitions. The die edge keeps its 1.08 um to the column, so each margin
grows from 1.08 to 1.674 um:

=================  ==========================  ==========================
Figure             Before                      After
=================  ==========================  ==========================
margin, each side  1.080 um                    1.080 + 0.378 + 0.216 um
core width         2,694 sites (145.476 um)    2,716 sites (146.664 um)
die                147.636 x 246.780 um        148.824 x 246.780 um
ratio              1.672 to 1                  1.658 to 1
=================  ==========================  ==========================

The floorplan inserts one buffer on each port net and puts it in the row that
the port's pin crosses, so the port, the buffer and the partition pin lie on
one M4 track. The partition pins lie at least 0.288 um apart (mostly
0.336 um), more than a row, so no two buffers share a row. A row is made only
where a buffer goes, which leaves placement no free site in the columns. The
buffers are fixed and held with the nets on both sides, so the repairs
neither size them out of their rows nor pad the ADC nets. ``adc_rst_n`` gets
an edge buffer too, and its long net on to the synchronizer stays open to
repair. ``adc_clk`` keeps the H-tree's root as its first cell.

The north ports keep the buffers of the place stage: the port buffers, the
enable's own buffer and the synthesized buffers on the partitions' scan
chains. Sign-off passes them.

Each column has a pair of M5 straps (0.12 um wide, 0.072 um apart) from its
rails to the M8 straps. The strip's M5 straps moved their offset by the west
column and its halo, so they keep their place in the strip.

Three things went wrong on the way:

* The first placement had a tap in every row of a full-height column, and
  legalization put 16 cells of the register block (INVx1 and BUFx2) into the
  free sites at the north end of the east column. Rows are now made only
  where a buffer goes.
* ``clock.tcl`` took the spine's x from the span of all rows, which with the
  edge rows put the spine at x 74.4 um, over the groups. It now takes the
  rows between the group column and the corner turn (spine at 103.140 um).
* Sign-off's electrical check then failed slew on a hold cell::

      fail slew/func/SS: 2 pins over; worst u_station1.slot_out[45]$_DFF_P_/D
           0.3443 ns (at most 0.32), hold2850/Y 0.343 ns (at most 0.32)

Slew at a hold cell
-------------------

``hold2850`` was an HB2xp67 at the driver end of a 92 um net from
``u_group1/slot_data[45]`` to the station flop that feeds band 0. The
endpoint met hold by more than 11 ps without it, and the route stage padded
it as an endpoint that meets hold narrowly. The stage's own report
on global routes already read 371 ps, because the stage ends on a hold pass
and no repair of slews follows it. Every station input lies at the far end
of a long wire from its group, and a delay cell gives about 4 ps of slew per
um of wire. The top now keeps the kit's bar on the delay cells
(``hold_cells`` is empty), so hold is padded with buffers.

==============================  ====================  ====================
Route stage                     Delay cells           Buffers
==============================  ====================  ====================
hold cells                      579, 33.9 um2 (5.5%)  514, 41.5 um2 (6.7%)
longest net behind a hold cell  92.3 um, 346 ps       --
slew violations (final stage)   2                     0
setup, hold (final stage)       +67.0, +7.3 ps        +53.4, +7.1 ps
==============================  ====================  ====================

The worst setup path is the same in both runs, a functional-mode scan input
into a group (``scan_in[12]`` into ``u_group3``). Its wire runs from the north
edge to the south group, and the route stage's setup repair buffered it
differently in the two runs.

Results
-------

Setup is at SS and hold at FF, in ps. The top's own figures use the
partitions' views, and the flat ones come from ``make flat-timing``. The
before column is the scratch layout of ``top_route.rst``.

==============================  =================  =================
Figure                          Before             After
==============================  =================  =================
top setup WNS, TNS              +55.5, 0           +53.4, 0
top hold WNS, TNS               +5.1, 0            +7.1, 0
top hold at the ADC inputs      +5.1               +23.0
flat setup WNS                  +44.7              +51.5
flat hold WNS                   -0.6               +6.0
flat hold at the ADC inputs     -0.6               +17.2
flat setup at the engine ports  --                 +76.6
tap spread, insertion, skew     3, 334, 55         3, 341, 59
overflow                        0 (68)             0 (43)
router violations               0                  0
cells, cell area                3,229, 497.6 um2   4,726, 617.0 um2
==============================  =================  =================

The flat hold now fails nowhere. Its worst path lies inside the groups, on
the delay line (``u_delay.g_entry[9].entry_q[156]`` at +6.0 ps), and the ADC
inputs gain about 10 ps at FF from their buffer on top of the groups' 6 ps.
A buffer adds 34 ps at SS to an engine output, and the engine ports keep
+96.4 ps at the top. The edge buffers drive at most 35 ps of slew on the
east edge, and 74 ps on the west edge, where the reset's buffer drives its
long net.

Overflow counts gcell edges over the real capacity, with those in the 25%
reserve in brackets. The cell area includes the 1,437 edge buffers
(104.8 um2). The stages took 6 s (floorplan), 9 s (placement), 13 s (tree),
24 s (routing) and 3 s (final), and the GDS and the merge 8 and 10 s.

Sign-off
--------

The layout part of sign-off (slack, electrical, clocks, placement and
routing) ran twice on eight jobs, 2 min 18 s each. The run with delay cells
failed only the slew items above. The run with buffers passed all five
groups::

    PASS  electrical   13 of 13 items passed, 38 s
    port_buffers: 0 ports meet logic with no buffer or pad between
    taps: 4.698 um (at most 30), from _2737_ at (103.14, 219.24) to a tap; 0 cells are too far

=============================  ===================  ===================
Figure                         Before               After
=============================  ===================  ===================
items                          86 of 87 pass        87 of 87 pass
setup slack, func SS           +54.8 ps             +51.6 ps
hold slack, func FF            +4.5 ps              +6.5 ps
hold slack, func SS            +20.9 ps             +26.2 ps
setup slack, shift SS          +623.1 ps            +517.5 ps
adc_clk arrival SS, TT, FF     315.6, 228.6, 179.5  313.4, 225.8, 176.7
clock skew (top's registers)   13.9 ps              13.6 ps
port register skew             6.2 ps               9.1 ps
clock pin slew                 38.6 ps              31.7 ps
wire length, vias              100,037 um, 37,637   102,823 um, 47,284
placed cells, cell area        3,224, 497.6 um2     4,721, 617.0 um2
=============================  ===================  ===================

The shift-mode setup slack belongs to a crossing bounded at 941 ps (the
ready flag into the register port's synchronizer), which moves with the
placement of the reset logic.

Not checked
-----------

* ``make early-xbar_top`` was not run. The tap rule was checked by sign-off's
  placement check on the final layout.
* The corner turn's tree, route and final stages predate the route stage's
  limit on repairs. A rebuild of them gave the same final DEF byte for byte,
  so its views and GDS stand as they were.
