Release 2.0
===========

Release 2.0 is the block at 1.125 GHz (``adc_clk`` at 888.8 ps) on a new
base layout of every level, with release 1.1's function, release 1.x's
outline, pins and latency, and spare cells. The closure that led to it is
in the run record *Closure at 888.8 ps*.

Sign-off from a clean clone
---------------------------

A clean clone of commit ac9e1e4 with an empty build folder ran ``make
signoff``, which builds every level from RTL to GDS, signs off the three
levels, runs the project's own checks and writes the hand-off views. The
run recorded its figures into ``runs/signoff.csv``::

    SIGNOFF PASS corner_turn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice_group: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: release 2.0 passed at every level with every own check

The own checks passed: flat timing 30 of 30, the scan flush through all 24
chains, the four-state run, the targets (10 of 10), the clock tree (5 of 5),
the budget table on the routed top (120 of 120) and the floorplan checks of
all three levels, the top's against its pin table.

Release runs of commit 1e6e632
------------------------------

The release was run again on commit 1e6e632, whose changes since ac9e1e4
are the Makefile's restamping of the top's stages on the partitions' views,
the run records and the documents. The build folder of the first run was
lost before its run with the release bars had ended, and the runs below
start again from empty folders.

1. A clean clone with an empty build folder ran ``make signoff`` with
   ``--record`` (37 minutes). Every level passed, every own check passed, and
   the recorded figures left ``runs/signoff.csv`` unchanged. No copy of the
   locked limits lay beside that clone, so its lock check was not
   applicable::

       SIGNOFF PASS corner_turn: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
       SIGNOFF PASS slice_group: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
       SIGNOFF PASS xbar_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
       signoff: release 2.0 passed at every level with every own check

2. On the same build, ``make signoff SIGNOFF_FLAGS="--release --record"``
   stopped at once at all three levels, since sign-off takes no record in a
   release run ("CI and releases compare figures with the record; write it
   in a run of your own"). The own checks and the hand-off passed.

3. On the same build, with the locked limits beside the clone, ``make
   signoff SIGNOFF_FLAGS=--release`` ran sign-off with the release bars,
   which allow nothing open and compare the lock and the record (48
   minutes)::

       SIGNOFF PASS corner_turn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
       SIGNOFF PASS slice_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
       SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
       signoff: release 2.0 passed at every level with every own check

   The record check passed at each level (16 of 16 items in the group), so
   the main figures lie within 2% of the recorded ones. Tag ``v2.0`` names
   commit 1e6e632.

4. A second clean clone of commit 1e6e632, with an empty build folder and
   the locked limits beside it, ran ``make signoff`` with ``--record`` (57
   minutes, with another build on the machine for its last half). The
   lock check passed at each level, and the recorded figures left
   ``runs/signoff.csv`` unchanged::

       SIGNOFF PASS corner_turn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
       SIGNOFF PASS slice_group: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
       SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
       signoff: release 2.0 passed at every level with every own check

The own checks of each run gave the same results as that of ac9e1e4: flat
timing 30 of 30, the targets 10 of 10, the clock tree 5 of 5, the budget
table 120 of 120, and the floorplan checks 11, 14 and 12 of 11, 14 and 12.
``make picture`` on the build of run 1 drew ``doc/layout.png`` byte for byte
as committed. The two clean builds of 1e6e632 wrote the same final DEF at
every level and the same final reports, and their merged GDS files differ
only in the header's date. The figures below are those of these runs.

Figures
-------

Setup at SS and hold at FF, with extracted parasitics and 5% OCV, as
sign-off reads them. Power and IR drop rest on the register files'
typical-only view and are estimates.

==============================  ===============  ===============  ===============
Figure                          ``slice_group``  ``corner_turn``  ``xbar_top``
==============================  ===============  ===============  ===============
setup, SS                       +20.2 ps         +32.0 ps         +49.4 ps
hold, FF                        +7.2 ps          +8.0 ps          +14.5 ps
shift setup, SS                 +1,470.4 ps      +1,624.8 ps      +495.1 ps
placed cells                    18,041           14,098           5,444
cell area                       3,130.4 um2      2,023.1 um2      658.9 um2
utilization                     57.8%            55.6%            93.1%
SLVT                            24 (0.1%)        13 (0.1%)        27 (0.5%)
hold cells                      138.2 um2, 4.4%  130.5 um2, 6.5%  46.9 um2, 7.1%
hold-cell headroom to 8%        112.2 um2        31.3 um2         5.8 um2
spare cells                     48, 5.25 um2     56, 6.12 um2     48, 5.25 um2
power at TT                     10.4 mW          108.6 mW         155.7 mW
static IR drop (share)          0.21% (1.0%)     0.59% (1.0%)     1.32% (1.5%)
==============================  ===============  ===============  ===============

The top's power is the whole block's, each partition copy counted with its
own run. The corner turn's 92.3 mW in its twelve register files come from
their typical-only view. The worst drop of the top and a partition together
is 1.32% and 0.59%, 1.91% of the 2.5% per rail. The SLVT share of the whole
block, with every partition copy, is 136 of 91,706 cells (0.1%).

Flat timing in both modes: setup +53.1 ps at SS and +225.9 ps at FF, hold
+7.6 ps at FF and +23.5 ps at SS, and every path between two partitions or a
partition and the top on different branches of the tree. The clock tree
check: tap arrivals within 4 ps (124 to 128 ps at SS), insertion 337 ps,
skew 50 ps over 23,789 sinks, and ``reg_clk`` 88 ps and 7 ps. Latency 47
cycles, exactly the goal, and 100 samples a cycle.

The function checks ran on the 2.0 sources with the locked testbench: the
twelve bench runs at every level (16 of 16 items at the top), coverage
99.2% of lines and 98.9% of branches at the top (the register block's
``default`` arm is never reached) and 100% in both partitions, and the gate
runs on the synthesized and final netlists of every level from four start
states. The mutant draws:

===============  ==============  ================================================
Level            All modules     Control
===============  ==============  ================================================
``xbar_top``     29 of 30        19 of 20, one more proved equivalent
``slice_group``  30 of 30        20 of 20
``corner_turn``  30 of 30        17 of 20
===============  ==============  ================================================

The testbench is locked, so no survivor could get a better test:

* At the top, a macro's write clock inverted, as in release 1.x.
* At the top, ``group_space`` held at 1 in the decode of ``DELAY``. An access
  outside the group space whose low bits match a ``DELAY`` entry (0x040 to
  0x059, for example) would then reach a group's delay register. The bench
  never writes such an address.
* In the corner turn, ``bank_enable`` held high in each band, as in release
  1.x.

Hand-off
--------

``make handoff`` wrote into ``build/handoff``::

    xbar_top.gds  xbar_top.lef  xbar_top_SS.lib  xbar_top_TT.lib  xbar_top_FF.lib
    xbar_top.v  slice_group.v  corner_turn.v
    xbar_top_SS.spef  xbar_top_FF.spef  slice_group_SS.spef  slice_group_FF.spef
    corner_turn_SS.spef  corner_turn_FF.spef
    xbar_top_func.sdc  xbar_top_shift.sdc
    partitions/slice_group.lef  partitions/slice_group_SS.lib  partitions/slice_group_TT.lib
    partitions/slice_group_FF.lib  partitions/corner_turn.lef  partitions/corner_turn_SS.lib
    partitions/corner_turn_TT.lib  partitions/corner_turn_FF.lib
    spares/slice_group.txt  spares/corner_turn.txt  spares/xbar_top.txt
    reports/<level>_clock_SS.txt, _TT.txt, _FF.txt for each of the three levels

Earlier releases built again
----------------------------

``make release`` was run to its end for both earlier releases, from a
checkout at commit 1e6e632 (release 1.1) and at 2ec64b6 (release 1.0), whose
release target is the same. Each release's folder under ``build/release``
started empty, and no locked limits lay beside it, so that each is judged on
the limits of its own commit.

``make release RELEASE=1.1`` ran commit 38423e0's ``make signoff-1.1``
(53 minutes): release 1.0's layouts from RTL, the ECO on the top, and
sign-off of the three levels with 1.1's configuration. Its figures,
recorded with ``--record``, left that commit's ``runs/signoff.csv``
unchanged::

    SIGNOFF PASS corner_turn: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice_group: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top_v1_1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    signoff: release 1.1 passed at every level with every own check

``make release RELEASE=1.0`` ran commit 7798c47's ``make signoff`` (48
minutes) from RTL to GDS and sign-off. Its recorded figures left that
commit's ``runs/signoff.csv`` unchanged::

    SIGNOFF PASS corner_turn: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice_group: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: every level and every own check passed

Against release 1.x
-------------------

The top's pins (the DEF's PINS section) and the outlines of all three levels
are those of release 1.1 byte for byte, compared with the final DEF files of
the release 1.1 build. The latency is 47 cycles as before. The RTL equals
release 1.1's patched RTL file for file.

Not judged
----------

ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
pins without device extraction. The kit has no antenna rules. DRC ran on
sampled windows of each die (36 of 60 in the group, 36 of 100 in the corner
turn, 75 of 375 at the top). The register files have a typical-only view,
so timing through them, power and IR drop are estimates. The IR analysis
feeds each rail over all of its top pins with an ideal supply.
