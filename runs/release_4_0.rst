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

Open
----

* ``xbar_top_ns:ir``: the static drop at the corner turn's supply pins is 4.84% of VDD and 4.11% of VSS against the top's 1.5%. The corner turn's pins are eleven M6 pairs a net across its 48 um height, where the east-west one has 56. Sign-off's current file of the run on commit 984a54e shows the corner turn's current entering each M6 pin at x 99.615 um, the middle of the corner turn, and the largest currents, 10 to 17 mA, in the top's M6 and M8 pieces beside that column. An analysis of the same layout with the place-and-route tool's own grid solver gave 0.73%, but its current file shows no current in the corner turn's pins at all, so it does not model the partition's current and does not stand in.
* ``xbar_top_ns:electrical`` (closed after the tag): in the release layout
  ``reg_rst_n`` reached its two synchronizer flops with no buffer between;
  the clock-tree stage's repairs had removed placement's port buffer
  (``input2137``). Commit 984a54e holds that buffer and its nets in the
  north-south top's clock script. Its build from an empty build folder kept
  ``input2137`` (BUFx3), and sign-off's electrical check of the north-south
  top's port-buffer item passed (0 ports without a buffer). That run was made
  before the row was removed, so its verdict was SIGNOFF FAIL (27 passed,
  ir open, electrical failed on the stale pending row alone); it was not run
  again. Setup +55.4 ps, hold +12.7 ps, 141.70 mW. Flat
  timing of that build: setup +19.2 ps at SS, hold +8.1 ps at FF. The
  other own checks, the second build and the release run were not run on
  that commit.
* ``check-route-reserve``: 26 gcell edges of the north-south corner turn's
  global route stay one track over the router's 25% reserve.
* Only R0 of each variant was signed off.
* The scan paths of the north-south top into the partitions meet their
  budgets through the ECO's path-delay target, not through the partitions'
  views.
* The message of commit 6d6a5e4 quotes a top drop of 0.66% and 1.07% from a
  run of the IR check alone, which read the partitions' power as zero while
  their own runs were being redone. The whole runs read 4.84% and 4.11%.
