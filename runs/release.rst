Release 1.0
===========

Release 1.0 is commit 7798c47, tagged ``v1.0``. From that commit the build
folder was emptied and ``make signoff SIGNOFF_FLAGS=--release`` run, which
builds every level from RTL to GDS and runs sign-off with the release bars, so
that an open item fails, and with the record check comparing the run's
figures against ``runs/signoff.csv``. Nothing is pending.

::

    SIGNOFF PASS corner_turn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-checks: every own check passed

The own checks gave the same lines as in the closure run: flat timing 30 of
30 (setup +67.8 ps at SS, hold +7.7 ps at FF and +19.7 ps at SS, in both
modes), the scan flush of all 24 chains, the four-state run, the targets, the
clock tree, the budget table with 120 of 120 rows met, and the floorplan
checks of all three levels. The layouts came out identical to the closure
build's: the budget table that the run writes again was unchanged byte for
byte, and the record check found every figure within 2% of the closure run's.

Commits after 7798c47 change documents and run records only.

Hand-off
--------

``make handoff`` wrote these files into ``build/handoff`` in the same run::

    xbar_top.gds  xbar_top.lef  xbar_top_SS.lib  xbar_top_TT.lib  xbar_top_FF.lib
    xbar_top.v  slice_group.v  corner_turn.v
    xbar_top_SS.spef  xbar_top_FF.spef  slice_group_SS.spef  slice_group_FF.spef
    corner_turn_SS.spef  corner_turn_FF.spef
    xbar_top_func.sdc  xbar_top_shift.sdc
    partitions/slice_group.lef  partitions/slice_group_SS.lib  partitions/slice_group_TT.lib
    partitions/slice_group_FF.lib  partitions/corner_turn.lef  partitions/corner_turn_SS.lib
    partitions/corner_turn_TT.lib  partitions/corner_turn_FF.lib
    reports/<level>_clock_SS.txt, _TT.txt, _FF.txt for each of the three levels

Not judged
----------

ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
pins without device extraction, and the partitions' insides are traced in
their own runs only. The kit has no antenna rules. DRC ran on sampled windows
of each die. The register files have a typical-only view, so timing through
them, power and IR drop are estimates.
