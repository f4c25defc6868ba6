Release 3.0
===========

Release 3.0 is a new base layout of every level with release 2.1's function
at lower power. The record follows the changes in the order they were made,
each judged by sign-off's own power check (``signoff run ... --only power``,
TT, the whole ``workload`` run) on a routed layout. The baseline is the run
record *Power baseline of release 2.0*.

Earlier releases built again
----------------------------

Releases 2.0 and 2.1 moved to ``make release``. Both were built once from
their own commits into empty folders, on the checkout of this release:

========  ============================  ================================================
Release   Command                       Result
========  ============================  ================================================
2.0       ``make release RELEASE=2.0``  SIGNOFF PASS at all three levels (27, 26 and 28
                                        checks passed), every own check passed, 19
                                        minutes
2.1       ``make release RELEASE=2.1``  release 2.0 as above, then SIGNOFF PASS for
                                        ``xbar_top_v2_1`` (29 passed), the ECO's
                                        proof, its self-tests, masks and hand-off, 49
                                        minutes beside other runs
========  ============================  ================================================

The lock check is not applicable in both, since no lock lies beside the
release folders.

Clock gating in the group
-------------------------

The baseline put 0.93 mW in the crossbar selects, which never change between
swaps, 2.30 mW in the stage-1 parts, three quarters of which hold zero, and
0.53 mW in the configuration registers. The RTL gates the selects (one gate,
open at T + 2 of a swap and in reset), each of the 100 part registers (open
while its select holds a slice of the part, at T + 3 and in reset) and the
shadow, active and delay banks (one gate each). Everything else was 2.0's
flow.

==========================  ==============  ==============
Group module                Release 2.0     Gated
==========================  ==============  ==============
crossbar selects            0.926 mW        0.029 mW
stage-1 parts               2.299 mW        1.766 mW
configuration               0.526 mW        0.046 mW
clock tree                  1.829 mW        1.378 mW
group                       10.41 mW        8.09 mW
setup, hold (6_final)       +20.2, +7.2 ps  +8.1, +8.0 ps
hold cells                  4.4%            4.8%
==========================  ==============  ==============

Threshold swap
--------------

The SS leakage of release 2.0 is 85% flip-flops (run record of the
baseline). A first swap after the post-route ECO turned every cell with
setup slack to RVT unless it was on a partition port path, in the clock
network or a spare, and undid any swap that left a path below 10 ps. It
turned 4,597 of the group's 4,971 registers and 1,626 of the corner turn's
3,037, with setup at +8.5 and +13.0 ps after it. Leakage at SS fell to
65.7 uW (group, -59%), 54.4 uW (corner turn, -40%) and 22.0 uW (top, -47%),
and power at TT a little: the group to 7.87 mW, the corner turn's cells to
16.06 mW.

The swap at the ECO put paths exactly at the hold limit, and any register
that the swap gave a new clock pin load moved its neighbours' clocks by a
fraction of a ps. In the partitions the swap moved ahead of the route stage's
repairs, so hold repair works on the RVT registers: the group's hold cells
went from 2,548 to 1,914. The top swaps after its ECO (below).

Corner turn
-----------

After gating and the swap the corner turn was 0.61 mW over its bound. The
attempts, each on the flow of its time, with the cells' power taken as
sign-off's ``power_mw`` less release 2.0's 92.34 mW in the macros (sign-off's
own ``cell_power_mw`` of the release is 15.35 mW, against 92.35 mW in the
macros):

=====================================================  =====================  ================================
Run                                                    Corner-turn cells      Kept
=====================================================  =====================  ================================
swap after the ECO                                     16.06 mW               superseded by the route swap
tree without BUFx12f                                   16.01 mW               no, 0.05 mW
delay cells as slot input buffers                      not run: 1,377 input   no
                                                       hold cells, not 881
macro leaves one level up, slot inputs 20 ps hold      15.86 mW               no (below)
the above and xp gates in synthesis and repair         15.10 mW               xp in synthesis only (below)
swap at route, hold under 7 ps repaired at the ECO     16.03 mW               yes
registers holding the complement of write and engine   15.80 mW               no, 0.23 mW for an RTL change
data
xp gates in synthesis only, held outline               15.36 mW               yes, the release
the above with complement registers                    15.28 mW               no, 0.08 mW
=====================================================  =====================  ================================

* The 20 ps hold budget on the slot inputs, which the top meets with about
  29 ps, took 418 of the 881 input hold cells away. Sign-off's constraint
  check holds every shift-mode port minimum at 0 or below, and with 0 in
  shift mode the cells are needed anyway, so the budget went back to 2.0's.
* The macro leaves one level up clocked the macros 22 ps early and saved only
  46 of about 1,600 hold cells, but took skew across the hierarchy to 101 ps
  (target 100), so they went back to 2.0's balanced leaves.
* The xp gates are the kit's smallest sizes and the only ones of most of its
  inverting gates. With them, synthesis maps the same logic into smaller
  gates: the corner turn's synthesized area fell from 1,650 to 1,478 um2 and
  its cells' power from 16.03 to 15.36 mW, though it keeps as many inverters
  (3,412 INVx1 against 2.0's 3,284). Allowed in the repairs too, in the run
  with the lead and the input budget, the top's scan path into
  ``u_group3/scan_in`` came out at 692.5 ps of its 680 ps budget and the
  buffer on ``reg_rst_n`` was gone, which sign-off's port-buffer rule failed.
  Rebuilt later with the xp cells in the repairs as the only difference from
  the release, that path came out at 680.6 ps (0.6 ps over) with the buffer
  in place, against 678.4 ps with them kept out. So synthesis may use them
  and the repairs may not.
* With the outlines held, the smaller netlists fill them to 49.6% (group)
  and 48.1% (corner turn) at floorplan. The flow's check on a held outline
  now stops only a netlist that overfills it, and the corner turn holds its
  2.0 width of 682 sites. The floorplan check, which measures the placed
  design, reads 52.7% and 52.6%.

Top
---

At the top, hold padding at the loads aimed for 15 ps. With the partitions'
new views it padded 657 chain links and slot inputs at the tree, and hold
cells reached 8.5% of the top's cell area. 640 of those paths already had
11 ps, so the pads now aim for 11 ps: 20 pads at the tree, 2.0% of the area
at the end, with hold at +12.5 ps. The top swaps after its ECO with a hold
limit, because at the route stage its setup stands at -211 ps until the
repairs run: a swap there kept only 699 registers RVT (leakage 31% under
2.0's) against 841 after the ECO (48%). The synchronizers and the
asynchronously reset registers keep LVT, after a swapped reset synchronizer
missed recovery by 7.8 ps in flat timing.

Sign-off
--------

Two clean clones of commit cea6844 ran ``make signoff`` side by side from
empty build folders, each with the locked limits beside it. Both took 34
minutes and printed::

    SIGNOFF PASS corner_turn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice_group: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff: handoff passed
    signoff: signoff-checks passed
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: release 3.0 passed at every level with every own check

The final DEF files of all three levels are equal between the two builds
byte for byte, and equal to those of the trial build that wrote the
committed figures, and both builds wrote the same ``runs/signoff.csv``. On
the first build, at commit 22e44c9, ``make signoff SIGNOFF_FLAGS=--release``
gave::

    SIGNOFF PASS corner_turn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff: handoff passed
    signoff: signoff-checks passed
    SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: release 3.0 passed at every level with every own check

Sign-off's own figures of the release:

==============================  ===============  ===============  ===============
Figure                          ``slice_group``  ``corner_turn``  ``xbar_top``
==============================  ===============  ===============  ===============
power at TT                     7.23 mW          107.70 mW        141.88 mW
standard cells at TT            7.23 mW          15.35 mW         5.25 mW own
setup, hold (func)              +11.9, +9.1 ps   +28.0, +7.8 ps   +21.0, +11.9 ps
static IR drop                  0.23%            0.59%            1.25%
placed cells                    19,489           14,667           4,924
cell area                       3,024.7 um2      1,905.1 um2      629.4 um2
mutants, all / control          28/30, 19/20     30/30, 17/20     29/30, 17/20
==============================  ===============  ===============  ===============

The own checks gave flat timing +27.2 ps setup and +8.4 ps hold at FF in
both modes, 120 of 120 budgets met, tap arrivals within 6 ps, insertion
346 ps and skew 55 ps, and the leakage, gate-count and part-reset lines
quoted in the README.

Run table
---------

Power at TT from sign-off's power check, setup at SS, hold at FF and areas
from the final stage of each run (sign-off's figures for release 2.0). The
standard-cell area was not kept for the runs marked --, whose builds were
overwritten. The corner turn's power is that of its standard cells.

===================================  ===========  ======  =====  =====  ==========  =================
Run                                  Level        mW      WNS    Hold   Area (um2)  Hold cells
===================================  ===========  ======  =====  =====  ==========  =================
release 2.0                          slice_group  10.41   +20.2  +7.2   3,130       4.4%
gating                               slice_group  8.09    +8.1   +8.0   3,202       2,548, 4.8%
gating, swap after the ECO           slice_group  7.87    +7.8   +9.2   3,202       2,548, 4.8%
release configuration                slice_group  7.23    +11.3  +9.5   3,025       2,122, 4.3%
release 2.0                          corner_turn  16.24   +32.0  +8.0   2,023       1,798, 6.5%
swap after the ECO                   corner_turn  16.06   +13.1  +9.6   2,023       1,798, 6.5%
tree without BUFx12f                 corner_turn  16.01   +16.8  +8.6   --          1,805, 7.0%
lead and input budget                corner_turn  15.86   +14.7  +9.7   --          1,265, 3.9%
lead, budget and xp                  corner_turn  15.10   +16.6  +5.6   --          1,242, 4.2%
swap at route, no xp                 corner_turn  16.03   +30.5  +10.4  --          1,710, 6.2%
complement registers, no xp          corner_turn  15.80   +22.0  +8.9   --          1,776, 6.9%
release configuration                corner_turn  15.36   +27.3  +8.4   1,905       1,864, 7.0%
complement registers, xp             corner_turn  15.28   +22.4  +7.7   1,890       1,892, 7.3%
release 2.0                          xbar_top     155.67  +49.4  +14.5  659         7.1%
swap after the ECO                   xbar_top     --      +27.8  +14.1  662         533, 5.1%
xp in repairs, pads at 15 ps         xbar_top     --      +21.9  +16.1  --          880, 8.5%
xp in repairs, pads at 11 ps         xbar_top     142.59  +21.3  +12.7  635         224, 2.9%
release configuration                xbar_top     --      +24.2  +12.5  629         165, 2.0%
===================================  ===========  ======  =====  =====  ==========  =================
