Release 4.0
===========

Release 4.0 adds the north-south layout of every level beside the east-west
one, which stays release 3.0. The RTL, register map, ports and latency are
3.0's. This record gives the runs that built the north-south variant, the
release builds and what stays open. The floorplan of the corner turn and of
the top are told in the run records *North-south corner turn* and
*North-south top*.

Flow
----

The levels ``slice_group_ns``, ``corner_turn_ns`` and ``xbar_top_ns`` link
the RTL's modules and read their variant's views. Every change to the shared
flow leaves the east-west behaviour as it was: a build of the east-west
levels from synthesis after the changes gave release 3.0's final DEF files
of all three levels byte for byte, and so did both release builds.

The north-south group first placed at -78.6 ps, on its scan outputs: its
chains ran in east-west stripes that ended 100 um from the scan ports on its
north edge. With the chains in north-south stripes (``scan_port_edge``) it
placed at +18.4 ps.

Trial runs
----------

The trial build of the north-south variant ran sign-off and the own checks
several times. What each run found and what followed:

===============================  ===============================================  ===========================================
Run                              Found                                            Change
===============================  ===============================================  ===========================================
corner turn, M6 over row alone   supply pins lost with the pairs (grid, LVS)      pins keep the shapes over the row
corner turn, pins mended         IR 1.82% / 1.91% against 1.0%                    M6 pairs over the whole height
top, first                       slew 0.325 ns at two register-block pins after   threshold swap undone on those drivers
                                 the threshold swap; IR 11.4% at the corner turn
own checks, first                budget of group 3's scan inputs: the top took    the ECO and swap hold the scan paths
                                 687.3 of 680 ps; corner turn 666.7 of 660 ps     under a path-delay target
top, second                      IR 4.7% / 3.2% at the corner turn's pins         open (see below)
top, third                       M7 straps 0.8 um wide over the corner turn:      back to 0.544 um
                                 122 markers of M7.W.2 (at most 0.64 um)
release builds                   ``reg_rst_n`` without its port buffer;           open (see below)
                                 IR 4.84% / 4.11% at the corner turn
===============================  ===============================================  ===========================================

Release builds
--------------

Two clean clones of commit 2a79a84 ran ``make signoff`` from empty build
folders side by side, one with ``SIGNOFF_FLAGS=--release`` (A) and one with
the default ``--record`` (B), in 94 minutes. Their final DEF files of all
six levels are equal byte for byte, those of the east-west levels also to
release 3.0's clean builds of commit cea6844, and those of the north-south
levels to the trial build whose sign-off figures were recorded first. The
later commits change documents and records only.

===================  ===========================================================================
Level                Release run (A), with the release bars
===================  ===========================================================================
``slice_group``      SIGNOFF PASS, 28 passed
``corner_turn``      SIGNOFF PASS, 29 passed
``xbar_top``         SIGNOFF PASS, 30 passed
``slice_group_ns``   SIGNOFF PASS, 28 passed
``corner_turn_ns``   SIGNOFF PASS, 29 passed
``xbar_top_ns``      SIGNOFF FAIL: 27 passed; ir (4.84%) open in pending but failed under the release bars, electrical (``reg_rst_n`` without a port buffer), and record (figures recorded from an earlier trial layout)
===================  ===========================================================================

Build B gave SIGNOFF PASS at the five other levels (27, 28, 29, 27 and 28
checks) and SIGNOFF FAIL (27 passed, ir open, electrical failed) at the
north-south top. Both passed every own check of
the east-west variant, and of the north-south one all but
``check-route-reserve``, which ``signoff/pending`` lists, and wrote the
hand-off views of both variants.

Figures of the north-south levels, from sign-off and the own checks of the
release build:

======================  ====================  ====================  ====================
Figure                  ``slice_group_ns``    ``corner_turn_ns``    ``xbar_top_ns``
======================  ====================  ====================  ====================
die (um)                48.060 x 119.880      196.830 x 48.330      199.260 x 183.060
setup WNS, SS           +17.1 ps              +26.7 ps              +63.0 ps
hold WNS, FF            +8.1 ps               +11.0 ps              +12.4 ps
power at TT             7.44 mW               106.93 mW             141.74 mW (block)
standard cells at TT    7.44 mW               14.61 mW              --
leakage at SS           61.9 uW (-61%)        53.2 uW (-41%)        21.9 uW (-47%)
hold cells              4.2%                  7.2%                  1.2%
static IR drop          0.10%                 0.59%                 4.84% (open)
======================  ====================  ====================  ====================

Flat timing of the north-south hierarchy: setup +28.4 ps at SS and hold
+8.1 ps at FF in both modes. Clock tree: taps within 5 ps, insertion 362 ps,
skew 67 ps over 23,798 sinks. Port budgets: 120 of 120. SLVT: 0.3% of
97,677 cells. Power and IR figures rest on the register files'
typical-only view and are estimates.

Builds of commit 98c7e47
------------------------

After the tag, commit 984a54e held ``reg_rst_n``'s port buffer in the
north-south top's clock script, and 98c7e47 added the stand-in for the
north-south top's static drop (``make check-top-ir``, run last in ``make
signoff``) and made that drop's pending row a tool row (run record
*North-south top*, section *Static drop: sign-off's feed and the stand-in*).
Two clean clones of 98c7e47 ran ``make signoff`` from empty build folders
side by side, one with ``SIGNOFF_FLAGS=--release`` (C2) and one with the
default ``--record`` (C1), in 166 minutes, with other runs on the machine.
Their final DEF files of all six levels are equal byte for byte. A build of
release 3.0's commit cea6844 from an empty folder (``make signoff-build``
there) made beside them gave the same final DEF files of ``slice_group``,
``corner_turn`` and ``xbar_top`` byte for byte (SHA-256 9decfe37...,
3d9370d7..., 8e4081a5...). C1's recording left ``runs/signoff.csv`` as it
was.

===================  ============================================================================
Level                Run C2, with the release bars
===================  ============================================================================
``slice_group``      SIGNOFF PASS, 28 passed
``corner_turn``      SIGNOFF PASS, 29 passed
``xbar_top``         SIGNOFF PASS, 30 passed
``slice_group_ns``   SIGNOFF PASS, 28 passed
``corner_turn_ns``   SIGNOFF PASS, 29 passed
``xbar_top_ns``      SIGNOFF FAIL: 29 passed; ir (4.84%) is a tool row in pending but fails under the release bars
===================  ============================================================================

C1 gave the same verdicts at the five other levels and SIGNOFF OPEN at the
north-south top (28 passed, ir open). Both wrote the hand-off views of both
variants (``handoff-ns``: 44 of 44) and passed every own check of the
east-west variant. Of the north-south own checks, ``check-route-reserve``
stayed open as listed, and ``budget-table`` failed in both (below), since
98c7e47 had no row for it. The stand-in step failed in both on a fault of
its own: the Makefile's loop variable took the ``_ns`` suffix into its name,
so the partitions' reports were not found and the check stopped ("the power
of slice_group is no number"). Commit 65050d2 mends that and lists the
budget miss; ``make top-ir-ns`` then ran on both builds:

==================  ==============  ==============  ============================
Top                 VDD             VSS             worst pin
==================  ==============  ==============  ============================
sign-off            4.84%           4.11%           corner turn
stand-in            0.72%           1.12%           top's cells (VDD
                                                    ``rebuffer1925``, VSS
                                                    ``clkbuf_leaf_0_clock_leaf2272``)
stand-in self-test  7.24%           11.15%          fails, as it must
==================  ==============  ==============  ============================

North-south figures of these builds that differ from the release build's:
the top's setup +55.4 ps at SS and hold +12.7 ps at FF, 141.70 mW; flat
timing setup +19.2 ps at SS and hold +8.1 ps at FF in both modes; clock
tree taps within 4 ps, insertion 363 ps, skew 68 ps over 23,798 sinks;
leakage at SS of the top 21.22 uW (-49%). The partitions' figures equal the
release build's.

Port budgets of the north-south top: 118 of 120. ``u_group0/slot_data``
gives hold -26.6 ps at FF against the group's -24 ps, in both modes
(groups 1 to 3: -16.5 to -15.3 ps; release build: -17.8 ps). The timer
shows why on the top's final database with the FF views and extracted
parasitics: station 0's slot registers are clocked at 203.1 ps, through
``clkbuf_leaf_0_clock_leaf2272`` and ``clkbuf_leaf_5_clock_leaf2272``,
and station 1's at 195.5 ps. The top's own hold slack on those paths is
+20.2 ps, and flat timing passes, so the layout works; but a group closed
against its budget alone could miss there. No repair was tried.

Open
----

* ``xbar_top_ns:ir`` (tool row): sign-off reads 4.84% of VDD and 4.11% of VSS
  at the corner turn's pins against the top's 1.5%, feeding the corner
  turn's current in at the middle of its eleven 194.67 um pins a net. The
  stand-in, with the same power spread over the pins, reads 0.72% and 1.12%.
  The north-south top is not signed off.
* ``budget-table``: ``u_group0/slot_data`` of the north-south top misses its
  hold budget by 2.6 ps (above).
* ``check-route-reserve``: 26 gcell edges of the north-south corner turn's
  global route stay one track over the router's 25% reserve.
* Only R0 of each variant was signed off.
* The scan paths of the north-south top into the partitions meet their
  budgets through the ECO's path-delay target, not through the partitions'
  views.
* ``make release RELEASE=3.0`` was not run; release 3.0's commit was built
  by hand (above), not signed off again.
* The message of commit 6d6a5e4 quotes a top drop of 0.66% and 1.07% from a
  run of the IR check alone, which read the partitions' power as zero while
  their own runs were being redone. The whole runs read 4.84% and 4.11%.

Before 98c7e47
~~~~~~~~~~~~~~

The release build's ``xbar_top_ns:electrical`` miss (``reg_rst_n`` reached
its two synchronizer flops with no buffer, since the clock-tree stage's
repairs removed placement's port buffer ``input2137``) was closed by commit
984a54e; both builds of 98c7e47 passed sign-off's electrical check.
