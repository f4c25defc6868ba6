Release 1.1
===========

Release 1.1 changes one behaviour of the register port. A write to a
read-only register (``ID``, ``STATUS``, ``SNAPSHOT`` or an ``ACTIVE`` entry)
still changes nothing and is acknowledged, and it now sets the sticky
``STATUS[3]``. ``ID[15:8]`` reads 0x02. The change is an ECO on release 1.0's
routed top (Implementation flow, section Functional ECO). The RTL and
testbench changes are the patches in ``eco/1.1``, the partitions are those of
release 1.0, and ``make signoff-1.0`` still builds release 1.0 unchanged.

The ECO
-------

The patch changes the next state of three registers of the register block:
the sticky flag of ``STATUS[3]`` and bits 8 and 9 of the read data, the two
bits of the version that differ. Their fan-in cones in the patched netlist
hold 41 gates, which the ECO copied into release 1.0's final top::

    registers changed        3
    cells added              41
    cells removed            5
    cells resized            0
    cells moved              0
    nets routed again        62
    setup WNS (SS)           71.6 ps
    hold WNS (FF)            10.9 ps

The five gates removed fed only the old logic of those registers. The new
gates were legalized into free sites just south of the register block, about
8 to 15 um from the registers they drive, and the router finished its fifth
pass with no violation. Sign-off's frozen check counts 145 nets whose wires
differ from release 1.0, against the 62 on the new gates, because the detailed
router also reroutes neighbouring nets in the regions it opens. Both stay
within the patch's own estimate (41 cells and 186 nets).

The equivalence checker proved the ECO's final netlist equal to the patched
RTL, with ``scan_en`` held at 0::

    xbar_top: EQUIVALENT (exit 0) ... (3.9 s, build/v1_1/xbar_top/equiv)

The same proof of release 1.0's final top against the patched RTL ends in
exit 1, a proven difference (``make v1.1-equiv-selftest``).

Tests
-----

The patched testbench (``eco/1.1/tb.patch``) adds its checks at the end of
five of the twelve runs (Verification, section Release 1.1): a write to every
read-only register while the port is idle and in mid-traffic, and in the
first cycle after each reset ends, each followed by a read of ``STATUS``, a
read-back of the register, a count of the acknowledges and a clear by
``CONTROL[0]``. The model expects ``STATUS[3]`` after such writes and
``ID`` = 0x5842_020C.

The unpatched 1.0 bench on the 1.1 RTL fails two of its twelve runs, both
at a read of ``STATUS`` that returned 0x8 where 1.0 expects 0
(``collisions`` seed 6 and ``mixed`` seed 9). Those two, the ``mixed`` runs
with seeds 7 and 8, whose random writes reach read-only registers, and every
``ID`` read are the rows of the 1.0 bench that the change alters. The
``workload``, ``swap``, ``delays`` and ``sweep`` runs are unchanged and
pass.

On the patched design the bench passed 16 of 16 items, coverage reached
99.2% of lines and 98.9% of branches, and 29 of 30 mutants were killed. The
survivor is the same as in release 1.0, a register file's write clock
inverted, which no zero-delay run can see. The draw held no mutant of the new
logic, so nine faults of it were tried by hand in a scratch copy (each
read-only register left out of the flag, the flag raised by reads or outside
an access, the flag cut off from ``STATUS[3]``, its reset lost, version
0x01). The patched bench failed each of them in at least two runs. These hand
faults are not kept in the repository.

Before and after
----------------

Release 1.0's figures are from its release run (*Release 1.0*), release 1.1's
from the sign-off run below. Power and IR drop rest on the register files'
typical-only view and are estimates.

=============================  ==============  ==============
Figure                         Release 1.0     Release 1.1
=============================  ==============  ==============
top placed cells               4,866           4,902
top cell area                  635.3 um2       638.2 um2
setup WNS, SS                  +65.8 ps        +65.8 ps
hold WNS, FF                   +10.5 ps        +10.5 ps
shift setup WNS, SS            +547.0 ps       +427.4 ps
flat setup, SS                 +67.8 ps        +67.8 ps
flat hold, FF / SS             +7.7 / +19.7    +7.7 / +19.7
top hold cells                 7.8%            7.8%
top IR drop, worst rail        1.24%           1.24%
power                          147.39 mW       147.39 mW
router violations              0               0
=============================  ==============  ==============

Shift-mode setup is the one figure that moved. Its worst path in both
releases is the one-period crossing from the top's reset synchronizer
(``u_reset.u_top_sync.stage2``) to the port's ready synchronizer. The sticky
flag's new cone reads that synchronizer's output for its synchronous reset,
and the ECO joined it to the flop's own net, whose new load lies far from the
flop. The path lost 120 ps and keeps 427 ps of its 941 ps bound.

Sign-off
--------

Release 1.1 is commit 38423e0, tagged ``v1.1``. A clean clone of it with an
empty build folder ran ``make signoff-1.1 SIGNOFF_FLAGS=--release``. That
built release 1.0's three levels from RTL to GDS, ran the partitions' whole
sign-off runs for the top's level check, then made the ECO, its final stage
and GDS, and ran the 1.1 configuration's sign-off with the release bars
beside the own checks, the proofs and the hand-off views::

    SIGNOFF PASS corner_turn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_top_v1_1: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: v1.1-equiv passed
    signoff: v1.1-equiv-selftest passed
    signoff: v1.1-checks passed
    signoff: v1.1-handoff passed
    signoff: release 1.1 passed at every level with every own check

The frozen check kept ports, pins, pin order, outline, clock tree and
placement, with the five removed gates as its only exceptions, and gave
cells_added 41, cells_removed 5, cells_resized 0, cells_moved 0 and
nets_rerouted 145. The goals (no cell moved, at most 41 cells added and 186
nets routed again) passed, and the record check found every figure within 2%
of the first whole run. The own checks on the 1.1 layout passed: flat timing
30 of 30 in both modes, the scan flush of all 24 chains, the four-state run,
the targets (hold cells 7.8% at the top, latency 47), the clock tree (spread 3
ps, insertion 352 ps, skew 52 ps), the budget table with 120 of 120 rows and
the floorplan checks of all three levels, the top's on its final DEF.

The rebuilt release 1.0 DEF of the top and the ECO's final DEF were equal
byte for byte to those of the working build, and so was the list of changes.
Every one of the top's 920 registers and clock gates of release 1.0 keeps its
name in the 1.1 netlist. The partitions' GDS, LEF and Liberty views in the
1.1 hand-off are the release 1.0 files, since nothing of 1.1 rebuilds them.

Not checked
-----------

* The list of changed registers is written in the ECO script. The proof shows
  that it is complete for this patch, but the script does not find the list
  by itself.
* The new checks of the testbench run at the end of existing runs, because
  sign-off allows at most 12 bench runs and release 1.0 has 12
  (Verification, section Release 1.1).
* DRC runs on sampled windows, ASAP7 has no LVS deck and no antenna rules, as
  for release 1.0.
