Release 2.1
===========

Release 2.1 adds the sticky swap flag ``STATUS[4]`` and reads ``ID`` version
0x03 (Interface, section Registers). It is a metal-only ECO on release 2.0's
routed top: the new logic uses the top's spare cells, and every cell of every
level keeps its master, orientation and place. The partitions are release
2.0's, with their views and sign-off.

The ECO
-------

``eco/2.1/eco.tcl`` edits release 2.0's final top. The patched RTL adds one
register and two terms of the read value, and the script reads the nets
that they need from the pins that carry them in the 2.0 netlist (the D pin of
a ``map_swap`` register for the set, the hold term of the sticky flags for
the clear, the STATUS and ID decode terms of ``read_data[1]`` and
``read_data[9]``). It counts the spares of each kind first (6 of each gate
kind and 6 flops, one a cluster), then gives each group of gates the nearest
cluster that has all its kinds, the read terms first. The flop goes with the
flag's gates, and is spliced into the adc_clk chain whose neighbouring pair
has the least detour through it. Its scan mux inverts the chain's bit and the
flop inverts it back, so the polarity of every flop after it is unchanged.

The spares used, from ``reports/eco_spares.txt`` of the ECO run:

==============  ====================  ===============  =========================================
Spare           Cell                  Role             Function
==============  ====================  ===============  =========================================
spare_2_5_oai   OAI21x1_ASAP7_75t_L   read8            ``read_data[8]`` D: snapshot term or ID
spare_2_5_aoi   AOI21x1_ASAP7_75t_L   read4_n          bit 4 term, inverted
spare_2_5_inv   INVx2_ASAP7_75t_L     read4            bit 4 term into ``read_data[4]``'s OR
spare_2_5_nand  NAND2x1_ASAP7_75t_L   status_select_n  STATUS decode, inverted
spare_2_4_inv   INVx2_ASAP7_75t_L     status_select    STATUS decode
spare_2_3_aoi   AOI21x1_ASAP7_75t_L   flag_next_n      next state: set, or hold unless cleared
spare_2_3_nand  NAND2x1_ASAP7_75t_L   flag_shift_n     chain bit under ``scan_en``
spare_2_3_oai   OAI21x1_ASAP7_75t_L   flag_mux         scan mux
spare_2_3_inv   INVx2_ASAP7_75t_L     flag_d           flop D
spare_2_3_flop  DFFHQNx1_ASAP7_75t_L  swap_made        the flag, held inverted, QN is ``STATUS[4]``
spare_2_4_buf   BUFx2_ASAP7_75t_L     keep_repeater    repeats the hold term from the register block
==============  ====================  ===============  =========================================

That is 10 gates of the 36 and one flop of the 6. The ``read_data[8]`` gate
copies the gate of ``read_data[9]``, so its path keeps one gate; the NOR that
drove it is left without a load. The flop joins chain 21 between
``u_station1.slot_out[109]`` and ``u_station2.slot_out[151]``, clock leaf
``clknet_leaf_15_clock_leaf2599`` (4.3 um from it) and scan enable net
``net1443`` (5.1 um). Nearer leaves and scan enable nets that have wiring on
M6 or M7 are passed over, since they cannot be routed again.

``eco/2.1/route.tcl`` reads the edited DEF in a scratch session, makes every
other net special with its wires and vias as special wiring, and routes the
26 changed nets with M5 as their top layer. ``eco/2.1/splice.tcl`` puts their
wiring into the edited DEF, and ``eco/2.1/import.tcl`` reads it back, checks
placement and spares, and times it on extracted parasitics.

Runs of the ECO
---------------

Each run started from release 2.0's final top, in the local build.

1. Gates took the nearest cluster with their kind, one at a time. The chain
   splice took the net at the first flop's QN. The router's last iteration
   had no violation (11, 1, 1 and 0 in its four passes), but its final check
   found two at one spot, a minimum-area violation and a short on M2 at
   (106.59, 185.33). The link between the two chain
   flops ran through a hold cell, ``hold_pad3533097``, and moving the second
   flop's scan input left that cell's output net with one pin and its old
   wiring, which was held and which the new net touched. The splice now takes
   the net at the second flop's scan input, after the hold cell, and a
   reconnected pin's old net is routed again. The route was then clean
   (12, 1, 1 and 0 violations in the router's passes, 0 in its final check).
2. With the gates spread over four clusters, ``read_data[8]`` missed setup by
   219.3 ps and the flag by 29.3 ps at SS. The read data register is clocked
   through its clock gate 64 ps before its launch registers, and the bit-8
   gates sat 45 to 85 um from it, with x1 drive. The groups now take whole
   clusters, the read terms first, and bit 8 copies bit 9's gate. Setup came
   to +51.1 ps, the new paths at +191.8 (flag), +110.1 (bit 4) and +156.5 ps
   (bit 8).
3. Sign-off's electrical check then failed one pin: slew 0.321 ns at the
   flag gate's hold-term input, 74 um from the inverter that drives it in the
   register block (at most 0.32 ns). A spare buffer from the cluster midway
   repeats it. This adds one net, 26 in all.

================  =====  ======  =====  ==============  ===========
Run               Nets   Setup   Hold   Router          Sign-off
================  =====  ======  =====  ==============  ===========
1, QN splice      23     --      --     2 violations    --
2, spread gates   23     -219.3  +14.6  0 violations    --
3, whole groups   25     +51.1   +14.6  0 violations    slew 0.321
4, repeater       26     +51.1   +14.6  0 violations    see below
================  =====  ======  =====  ==============  ===========

Setup and hold in the table are the ECO stage's, at SS and FF on extracted
parasitics. The ECO of run 4 gave setup +48.5 ps and hold +14.5 ps at
sign-off, against +49.4 and +14.5 ps for release 2.0. Its frozen check passed
all 15 items, with 0 cells added, removed, moved or resized and 26 nets
routed again. The drawn masks that differ from release 2.0 are V1, M2, V2,
M3, V3, M4, V4 and M5 (``make v2.1-masks``).

Sign-off from a clean clone
---------------------------

A clean clone of commit e24d828 with an empty build folder, beside the
locked limits, ran ``make signoff`` (68 minutes). It built every level of
release 2.0 from RTL to GDS, signed off the three levels, ran the own checks
and wrote the 2.0 hand-off views, then made the ECO in ``build/v2_1``, signed
off ``xbar_top_v2_1``, ran the own checks, proofs and self-tests on the 2.1
folder and wrote its hand-off views::

    SIGNOFF PASS corner_turn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice_group: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: release 2.0 passed at every level with every own check
      masks changed: V1, M2, V2, M3, V3, M4, V4, M5
    SIGNOFF PASS xbar_top_v2_1: 30 passed; not applicable: antenna, rebuilt, faults, record
      xbar_top: NOT-EQUIVALENT (exit 1) (3.9 s, .../build/v2_1/xbar_top/equiv_selftest)
      v2.1-equiv-selftest: release 2.0's top differs from the 2.1 RTL, as it must
    signoff: v2.1-floorplan-selftest passed
      xbar_top: EQUIVALENT (exit 0) ... (6.5 s, .../build/v2_1/xbar_top/equiv)
    signoff: release 2.1 passed with every own check
    signoff: releases 2.0 and 2.1 passed at every level with every own check

Release 2.0's figures came out as recorded, and its top's final DEF equals
that of the release 2.0 build of commit 1e6e632 byte for byte. The 2.1 top's
final DEF equals that of the local runs above. The run recorded the figures
of ``xbar_top_v2_1`` into ``runs/signoff.csv``, which commit 6a1bd72 took up.

The 2.1 sign-off ran every check but antenna, for which the kit has no rules.
Its frozen check passed all 15 items (0 cells added, removed, moved or
resized, 26 nets routed again), the bench passed 16 of 16 items, the gate
runs 24 of 24 on the synthesized and final netlists, coverage 3 of 3, the
mutant draw 2 of 2 (29 of 30, 20 of 20), and the level check found both
partitions' whole runs on this GDS. The own checks on the 2.1 folder:

===============================  ==============================================
Check                            Result
===============================  ==============================================
flat timing, both modes          30 of 30: setup +53.1 ps (SS), hold +7.6 ps
                                 (FF) and +23.5 ps (SS)
scan flush                       24 of 24 chains, chain 21 with 282 flops
four-state run                   20 of 20
targets                          10 of 10: top hold cells 7.1% (46.9 of
                                 658.9 um2), SLVT 27 cells, latency 47
clock tree                       5 of 5: tap arrivals within 4 ps, insertion
                                 337 ps, skew 50 ps over 23,789 sinks
budget table on the routed top   120 of 120
floorplan checks                 11, 14 and 12 of each, the top's chains traced
                                 through the flag's scan mux
===============================  ==============================================

Power at TT is 155.7 mW and the static drop 1.32% at the top, as in release
2.0 (estimates, as the register files have a typical-only view).

The flag's own paths, timed on the same final top with its extracted
parasitics (local build, whose final DEF equals the clean clone's):

==============================================  =========  ========
Path                                            Mode       Slack
==============================================  =========  ========
into the flag's D, setup at SS                  func       +193.3
into the flag's D, hold at FF                   func       +84.1
chain link into the flag's D, hold at FF        shift      +32.4
flag's QN into the next chain flop, hold at FF  shift      +62.4
==============================================  =========  ========

No hold cell was needed on either new link, so the top's hold cells stay at
7.1%, 5.8 um2 under the 8% target.

Release run
-----------

On the same build, at commit 1d93e1e, which adds the record of
``xbar_top_v2_1`` and the run records and CI's package check to e24d828,
``make signoff SIGNOFF_FLAGS=--release`` ran sign-off with the release bars,
which allow nothing open and compare the lock and the recorded figures (47
minutes). The build stages found their inputs unchanged and were not run
again::

    SIGNOFF PASS corner_turn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: release 2.0 passed at every level with every own check
      masks changed: V1, M2, V2, M3, V3, M4, V4, M5
    SIGNOFF PASS xbar_top_v2_1: 31 passed; not applicable: antenna, rebuilt, faults
      v2.1-equiv-selftest: release 2.0's top differs from the 2.1 RTL, as it must
    signoff: v2.1-floorplan-selftest passed
    signoff: v2.1-equiv passed
    signoff: release 2.1 passed with every own check
    signoff: releases 2.0 and 2.1 passed at every level with every own check

Tag ``v2.1`` is on commit 1d93e1e.

CI
--

A clean clone of commit 1d93e1e ran ``.ci/run`` with an empty home folder on
an otherwise idle machine: 36 of 36 steps passed in 786 s, the four release
2.1 steps among them. A clean clone of e3a6105 passed 36 of 36 again, in
470 s (run record *CI run time*).
