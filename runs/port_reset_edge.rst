Register port at a reset edge
=============================

The register port's held write bit, address and data, and its read data,
have no reset. Their clock gates were enabled by ``accept`` and ``done``,
which carried ``rst_n``, the output of the ``reg_clk`` reset synchronizer,
whose assertion is asynchronous. A ``reg_rst_n`` fall just before the edge
that accepts an access B, shortly after an access A had completed, could
pass a runt pulse through the hold gate, so that each held bit kept A's
value or took B's. The request flop, whose next state carries the same term,
could still settle at 1 for one cycle, which is long enough for the
``adc_clk`` side to perform the mixed access without an acknowledge. A fall
at the edge that completes a read could load ``reg_rdata`` with old and new
bits while ``reg_ack`` still rose.

The hold gate is now enabled wherever an access could be accepted, also in
reset, where the request stays low, and never while the request is high, so
the edge that raises the request loads its own values. The read-data gate is
enabled at every edge that completes a read. ``rst_n`` stays in the next
states of the request and ``reg_ack`` flops only. The register block's
gates, the groups' configuration gates and the frame timer's gate were read
for the same pattern: every register behind them is reset, or copied again
before use, so they stay as they were.

The check
---------

Zero-delay RTL runs cannot show the fault, because the RTL's reset
synchronizer ignores an unknown reset and its flops load the new value on an
unknown clock edge. ``make check-port-edge`` runs the top's netlist
four-state on the kit's cell models (verification notes, section Register
port at a reset edge). On the netlists of the previous RTL it failed the
three data items and passed the five others:

=========================================  ========================================  ============
Netlist                                    Data items                                Result
=========================================  ========================================  ============
previous RTL, ``1_synth``                  held address ``XXX``, data ``0X``,        5 passed,
                                           write bit ``x``; ``reg_rdata``            3 failed
                                           ``XXXX0X0X`` with ``reg_ack`` ``x``
previous RTL, ``6_final`` of both tops     the same                                  5 passed,
                                                                                     3 failed
new RTL, ``1_synth`` and ``6_final`` of    whole B held at edge R in both rounds,    8 passed,
both tops                                  ``reg_rdata`` known at edge E             0 failed
=========================================  ========================================  ============

Each run takes a few seconds. The self-test synthesizes a copy of the RTL
with the change taken back out and must fail the three data items, which it
does.

New top layouts
---------------

The partitions' RTL and flows did not change, and their rebuilt final DEF
files are equal to those before the change. Both tops got a new netlist and
so a new layout from placement on. The runs, with the top's own timing on
its final database and the project's budget table and flat timing:

===========================  =========  ======  =====  ==========  =================================  ====================
Run                          Top        Setup   Hold   Hold cells  Budget table                       Flat timing, func
===========================  =========  ======  =====  ==========  =================================  ====================
before the change (98c7e47)  east-west  +24.2   +12.5  165         120 of 120                         passed
before the change (98c7e47)  north-     +50.5   +12.8  111         119 of 120: group 0 slot outputs   passed
                             south                                 hold -2.6 ps
first run                    east-west  +25.2   +12.1  178         119 of 120: group 3 ``scan_in``    not run
                                                                   setup -5.6 ps (685.6 of 680 ps)
first run                    north-     +22.3   +12.5  311         96 of 120: MLSE outputs hold       not run
                             south                                 -2.3 to -2.6 ps in both modes
scan limits, lead 6          east-west  +25.2   +12.1  178         120 of 120                         setup SS -28.8 ps
scan limits, lead 6          north-     +52.9   +12.4  254         120 of 120                         passed
                             south
scan outputs held            east-west  +49.4   +12.1  178         120 of 120                         passed
scan outputs held            north-     +52.9   +12.4  254         120 of 120                         passed
                             south
===========================  =========  ======  =====  ==========  =================================  ====================

* East-west, group 3's scan inputs. The top took 685.6 ps of the group's
  680 ps budget after the threshold swap, the miss that the north-south
  ECO targets already held off with a path limit from the scan ports to the
  partitions' scan inputs. That block moved from the north-south ECO file to
  the east-west one, which the north-south top reads as well.
* North-south, the MLSE outputs. The corner turn's outputs took -14.6 ps of
  hold against their -12 ps budget (-9.7 ps before the change). The port
  delays count from the mean arrival at the top's own registers, and the
  final layout read those 9.4 ps after the partitions' at FF, where the
  tree's placement estimate had read +3.2 ps (before the change: +1.7 at the
  tree, +4.2 ps final). With ``clock_leaf_lead`` at 6 ps for the north-south
  top, the pads stop at six, at -4.8 ps at the tree, and the final MLSE hold
  margin is +6.4 ps, the ADC inputs' +7.0 ps and group 0's slot outputs'
  +13.7 ps (the row that missed before the change).
* East-west, flat timing. The threshold swap slowed ``scan_out[22]``, which
  station 3's last slot register drives through two slew buffers, to 25.2 ps
  of slack at the top, and flat timing, whose reference is the block's mean
  54 ps ahead of the top's at SS, missed it by 28.8 ps. The ECO targets now
  hold the three scan outputs that top registers drive to 60 ps less than
  the constraints give, and the swap keeps that path. Flat setup at SS is
  +37.8 ps east-west and +28.4 ps north-south, hold at FF +8.4 and +8.1 ps.

On the last run every own check passed in both variants, apart from the
north-south corner turn's route reserve, which stays open as before.

Sign-off
--------

One build of commit 5bead38 (build inputs of cb1a6f9) ran ``make signoff``
with four sign-off threads a run and recorded its figures. It was stopped
after the east-west steps, and the north-south steps ran by hand in the same
order, six threads for each partition. A clean clone of the same commit built
every level from an empty folder beside it with the release bars. Its final
DEF files of all six levels equal the recording build's, and its partitions
passed. Its east-west top failed only the record check, since its figures
were not yet committed, and passed with the release bars once they were
(4cea2bc):

===================  ===========================================  =====================
Level                Recording build                              Release bars
===================  ===========================================  =====================
``slice_group``      SIGNOFF PASS, 27 checks                      SIGNOFF PASS, 28
``corner_turn``      SIGNOFF PASS, 28                             SIGNOFF PASS, 29
``xbar_top``         SIGNOFF PASS, 29                             SIGNOFF PASS, 30
``slice_group_ns``   SIGNOFF PASS, 27                             not run
``corner_turn_ns``   SIGNOFF PASS, 28                             not run
``xbar_top_ns``      SIGNOFF OPEN, 28 passed, open: ``ir``        not run
===================  ===========================================  =====================

=================================  =========  ===========
Top figure (sign-off)              East-west  North-south
=================================  =========  ===========
setup at SS, ps                    +46.9      +56.3
hold at FF, ps                     +11.7      +12.1
whole block at TT, mW              141.87     141.75
static IR, VDD / VSS               0.94% /    4.84% /
                                   1.25%      4.11%
mutants caught, all / control      29 of 30,  29 of 30,
                                   17 of 20   17 of 20
=================================  =========  ===========

The north-south top's static drop is the tool row as before: sign-off feeds
the corner turn's current in at the middle of each supply pin and reads the
same 4.84% and 4.11%. The stand-in (``make check-top-ir``) reads 0.78% of
VDD and 1.17% of VSS on the new layout, and its self-test at ten times the
power fails at 7.85% and 11.67%. Every own check of both variants passed on
the final databases, apart from the north-south corner turn's route reserve,
and both hand-offs were written and checked (``make handoff-ns``: 44 of 44).
In both tops the survivors are the same four, none in the register port: the
bank RAM's write clock inverted at one macro, a select register's reset
value stuck at 1 and two part gates' reset term inverted in the groups'
crossbar. The north-south levels were not run with the release bars at this
commit, and no mirrored placement was signed off.
