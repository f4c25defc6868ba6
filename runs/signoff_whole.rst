Whole sign-off runs
===================

Each partition went through one whole sign-off run from the project's root,
one level at a time, with its figures recorded in ``runs/signoff.csv``. The
group's run used the testbench of commit aef239c and the corner turn's that of
commit 0f45511. The layouts are those of the final stages in ``build/``.

The first whole runs of both partitions failed only gate-level simulation and
the record check::

    FAIL  gatesim      0 of 24 items passed, 673 s
            fail synth/test=workload,seed=1: fails from seed2: BENCH FAIL, after:
            ERROR 0.942 ns [workload] edge 0: engine 0 valid is 1 before its first beat

The bench judged the engines at the first edge, before reset had acted from a
random start. With that mended, the group passed. The corner turn's final
netlist then failed in every run from every start::

    ERROR 4.710 ns [swap] edge 0: engine 0 valid is 1 before its first beat
    SIGNOFF reset 0.000 5.652

The power-up reset pulses ``scan_en``, so that the clock gates' test input
toggles. In a stitched netlist that pulse shifts every flop, and the engines'
valid flops held chain data while the bench already judged them. The bench now
judges again only from the third reset edge after ``scan_en`` falls. The same
pulse had stopped the power and IR runs, which use the workload run on the
final netlist.

===================  ==============  ==============
Figure               slice_group     corner_turn
===================  ==============  ==============
verdict              SIGNOFF PASS    SIGNOFF PASS
setup WNS, SS        +58.0 ps        +71.1 ps
hold WNS, FF         +5.5 ps         +5.8 ps
clock latency, SS    171.8 ps        167.3 ps
clock skew           11.9 ps         13.0 ps
IR drop              0.13%           0.57%
power (TT)           9.9 mW          103.4 mW
utilization          58.1%           55.1%
placed cells         18,145          13,336
lines, branches      100%, 100%      100%, 100%
mutants (all, ctl)   100%, 100%      100%, 85%
DRC, router          0, 0            0, 0
===================  ==============  ==============

Not judged, or only in part: the kit has no antenna rules; LVS traced metal
to the cells' pins without device extraction, since ASAP7 has no LVS deck;
DRC ran on sampled windows of each die. The corner turn's power includes
88.3 mW that sign-off gives the 12 macros, and its paths through the macros
rest on their typical-only view, so both are estimates.

Top
---

The top's whole run (commit 0f45511) passed 25 checks, among them slack,
electrical, clocks, crossings, equivalence, gate-level runs, mutants (29 of
30), power and IR drop, and failed three::

    FAIL  drc   fail gds/cells: 2 cells differ between the GDS and the database:
                slice_group is not drawn as in its library, corner_turn is not ...
    FAIL  lvs   error run: the connections were not traced, since the cells differ
    FAIL  levels  fail corner_turn: no run of its own has judged this GDS
    OPEN  goals   fail bench_latency_cycles: 47 (at most 46) [open: ...]

The configuration named the top's own GDS, in which the partitions are empty
cells. It now names the merged GDS, and a run of DRC and LVS alone on it
passed (``--only drc,lvs``, 25 minutes). The levels check found no corner-turn
run on the corner turn's present GDS file, which was streamed again after that
partition's whole run. The latency goal is the pending item. A whole top run on
the mended configuration has not been made yet.
