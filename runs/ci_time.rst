CI run time
===========

``make ci`` ran its 25 steps one after another and stopped at the first
failure. In the last two complete runs at release 1.0, on an otherwise idle
machine, its step times added up to 2,818 s and 3,241 s, against the aim of
20 minutes. The three function runs (lock, design, bench, coverage and mutant
checks of one level on eight threads) took 662 to 940 s each, and the other
cores of the 15-core machine waited for them.

Where a function run spends its time
------------------------------------

Sign-off builds the testbench three times in each function run: for the bench
runs, with line coverage for the coverage check, and around the mutated
netlist for the mutant check. In every build one generated C++ file of the
reference model takes most of the compile. It holds the model's
``tally_gaps`` function, whose loops over the groups, slots, slices and delay
codes the simulator unrolls into 54,192 lines. The file times of the top's
coverage build at release 1.0 show it::

    02:22:54  Vbench_xbar_model_pkg__03a__03axbar_model__Vclpkg__0.o
    02:35:55  Vbench_xbar_model_pkg__03a__03axbar_model__Vclpkg__2.o

That one file took about 13 minutes of one thread with line coverage and about
4 minutes without. The rest of the run is short, apart from the top's 50
mutants, which repeat the bench's runs for about 20 thread-minutes.

Sign-off gives each build up to four of its threads and starts the next build
only when one is free, so below five threads a run's three builds go one after
another. A trial of the top's function run on three threads took 36 minutes,
with other work on the machine.

Change
------

- The bench (with lock and design), coverage and mutant checks of each level
  run as three sign-off runs of their own (``ci-bench-<level>``,
  ``ci-coverage-<level>``, ``ci-mutants-<level>``), so that their builds go
  side by side. ``make ci-function-<level>`` still runs all three.
- The release 1.1 checks join CI as the patched copy of the sources
  (``v1.1-src``) and its bench, coverage and mutant runs, which
  ``make v1.1-function`` runs together. The copy takes ``eco/1.1/tb.patch``
  as well once that file exists.
- ``scripts/ci_schedule`` runs the steps side by side on 15 threads. A step
  starts, in the order of the list, once the steps it needs have passed, and
  a step that waits for threads holds back those after it. A failed step is
  reported and the steps that need it are skipped, while the others run on.
  The log gives each step's start, end and seconds, a table of all steps, and
  the summary line as before.
- No step writes what another running step reads. Each step needs the step
  that builds its inputs (placement of a level before its equivalence, early,
  floorplan and scan checks, the source copy before the release 1.1 runs), and
  only steps that read the same files run together. The selftests of
  placement, equivalence and the floorplan write different files of one
  folder. The scan checks' cell models are written under a temporary name and
  moved, because more than one step may build them.

Each step's make run gets its threads from the plan (``CI_STEP_THREADS``),
which sets every thread count of the flow, the equivalence checker, the
simulator and sign-off:

=============================================  =======  ============================
Steps                                          Threads  Start
=============================================  =======  ============================
coverage runs, four                            1 each   at once
mutant runs of ``xbar_top`` and release 1.1    3 each   at once
mutant runs of the partitions                  1 each   at once
bench runs of the three levels                 1 each   at once
bench run of release 1.1                       1        when the first runs end
layout steps, proofs, early runs, own checks   1 each   when their needs have passed
=============================================  =======  ============================

The coverage runs get one thread because one file bounds their compile. At
the start the plan takes all 15 threads (4 + 6 + 2 + 3). Placement on one
thread gave the same figures as on four (15,433 cells, 54.4% utilization and
+60.6 ps at SS for the group).

Measured runs
-------------

Each run cloned a commit to an empty folder and ran ``.ci/run`` there with an
empty home folder. The first, at commit 35d9c8f, shared the machine with
other work: the load average was 2.9 at the start and averaged 17 during the
run, up to 24, while the plan holds ours to 15. The machine's memory in use
peaked at 18.6 GB of 47 GB. The release 1.1 testbench patch had not landed
yet, so its three steps failed on the changed register map (below). The
second, at commit ee81b50, ran on an otherwise idle machine (load average
0.04 at the start) with the patch in place, in a clone beside the locked
limits, so that the lock comparison ran::

    ci: 08:33:30 to 08:52:10, 1120 s in all
    ci: 35 passed, 0 failed

=============================  ==========  ===========  ======================
Run                            Steps       Threads      Time
=============================  ==========  ===========  ======================
release 1.0, third run         25          8 and 4      2,818 s, sum of steps
release 1.0, fourth run        25          8 and 4      3,241 s, sum of steps
commit 35d9c8f, loaded         35          15 in all    1,453 s, 3 failed
commit ee81b50, idle           35          15 in all    1,120 s, all passed
commit 7e91467, loaded         47          15 in all    1,091 s, all passed
commit 2a79a84, loaded         47          15 in all    1,026 s, all passed
commit 45a557d, loaded         49          15 in all    2,057 s, all passed
commit 193effe, idle           49          15 in all    1,605 s, all passed
commit 67344ae, loaded         49          15 in all    1,103 s, all passed
commit 16c928e, idle           49          15 in all    1,046 s, all passed
=============================  ==========  ===========  ======================

Release 4.0 adds ten steps for the north-south variant: synthesis of its
three levels, placement of its group with that group's proof, floorplan and
scan checks and the floorplan check's self-test on it, and the early runs of
all three levels. They are short, so the coverage runs still set the time.
The run at commit 7e91467 shared the machine with the sign-off runs of the
trial build and of a clean build, and ended with::

    ci: 47 passed, 0 failed

in 18 minutes 11 seconds of wall time, from an empty home folder. At commit
2a79a84, the last whose changes reach the build, it passed all 47 steps again
in 17 minutes 6 seconds beside the two release builds.

The register port's reset-edge check adds two short steps, the check on the
top's synthesized netlist and its self-test, which synthesizes a scratch
top. At commit 45a557d CI shared the machine with the north-south top's
sign-off and a release run of the east-west top (2,057 s), and at commit
193effe it ran on an otherwise idle machine in 1,605 s, over the 20-minute
aim. There the mutant runs of the group (1,604 s) and the top (1,525 s) and
the coverage runs (1,441 to 1,533 s) set the time, about twice their times
at ee81b50, while the steps that the change added took seconds.

The same 49 steps ran again on clean clones with an empty home folder: at
commit 67344ae beside a sign-off run of the north-south top's static drop
and short layout runs of the north-south corner turn on four threads
(1,103 s), and at commit 16c928e on an otherwise idle machine (1,046 s),
within the 20-minute aim. The coverage runs (966 to 1,046 s) and the
mutant runs of the group and the top (991 and 980 s) set the idle run's
time. Between these runs and the one at 193effe neither the steps nor the
sign-off command changed; the cause of the difference, in the machine's
load or speed, was not measured.

The step times of the run at ee81b50, in seconds from its start:

===============================  =====  =======  =======
Step                             Start  Seconds  Threads
===============================  =====  =======  =======
ci-coverage-slice_group          0      1,100    1
ci-coverage-corner_turn          0      1,096    1
ci-coverage-xbar_top             0      1,096    1
v1.1-coverage                    1      1,119    1
ci-mutants-xbar_top              0      972      3
v1.1-mutants                     7      988      3
ci-mutants-slice_group           0      777      1
ci-mutants-corner_turn           0      629      1
ci-bench-slice_group             0      532      1
ci-bench-corner_turn             0      536      1
ci-bench-xbar_top                0      530      1
v1.1-bench                       530    583      1
synth-slice_group                0      7        1
synth-corner_turn                0      4        1
synth-xbar_top                   536    2        1
place-slice_group                532    36       1
place-corner_turn                568    25       1
ci-early-slice_group             593    514      1
ci-early-corner_turn             629    219      1
ci-early-xbar_top                538    164      1
place-selftest                   702    22       1
equiv-slice_group                724    15       1
equiv-corner_turn                739    10       1
equiv-xbar_top                   749    6        1
equiv-selftest                   755    35       1
check-floorplan-selftest         777    14       1
check-floorplan-slice_group      790    6        1
check-floorplan-corner_turn      791    7        1
check-scan-selftest              796    11       1
check-scan-slice_group           798    6        1
check-scan-corner_turn           804    2        1
check-four-state-selftest        806    2        1
ci-tools, v1.1-src, ci-lock      0      0 to 2   1
===============================  =====  =======  =======

The four coverage runs bound the run, with the two top-level mutant runs and
the group's early run ending within three minutes of them. Only a cheaper
reference model would shorten them by much, for instance ``tally_gaps``
written so that its loops are not unrolled. That would change release 1.0's
testbench after its release, so it is not done here.

In the loaded run at 35d9c8f the three release 1.1 steps failed on their
own. The release 1.1 RTL sets ``STATUS[3]`` on a write to a read-only
register, and the testbench of release 1.0 still expected it clear::

    FAIL  bench        14 of 16 items passed, 744 s
            fail run/test=collisions,seed=6,adc_ns=3.7: BENCH FAIL, after: ERROR 22558.114 ns [collisions] edge 6076: read of 0x002 returned 0x00000008, expected 0x00000000 apart from bit 0; ...
            fail run/test=mixed,seed=9,adc_ns=4.1: BENCH FAIL, after: ERROR 9750.808 ns [mixed] edge 128: read of 0x002 returned 0x00000008, expected 0x00000000 apart from bit 0; ...

The coverage and mutant runs stopped on the same runs. With the patch in
place at ee81b50 all three passed.

Release 2.0
-----------

At release 2.0 the release 1.1 steps are gone, the lock compares the limits of
the 1.125 GHz grade, every level's bench, coverage and mutant runs use the
2.0 sources and the locked testbench, and ``check-spares-selftest`` runs
after the group's placement. A clean clone of commit d362f45 ran ``.ci/run``
with an empty home folder, beside the locked limits, on an otherwise idle
machine::

    ci: 12:10:12 to 12:27:37, 1045 s in all
    ci: 32 passed, 0 failed

=============================  =====  =======  =======
Step                           Start  Seconds  Threads
=============================  =====  =======  =======
ci-coverage-xbar_top           0      1,045    1
ci-coverage-corner_turn        0      1,043    1
ci-coverage-slice_group        0      1,010    1
ci-mutants-xbar_top            0      955      3
ci-mutants-slice_group         0      831      1
ci-mutants-corner_turn         0      627      1
ci-bench-slice_group           0      560      1
ci-bench-xbar_top              0      511      1
ci-bench-corner_turn           0      495      1
ci-early-slice_group           42     520      1
ci-early-corner_turn           67     211      1
ci-early-xbar_top              2      106      1
check-spares-selftest          70     4        1
other steps                    0      0 to 34  1
=============================  =====  =======  =======

The three coverage runs still bound the run, now 17.4 minutes, within the
20-minute aim.

A clean clone of commit 2ec64b6, which changes only documents and the
recorded figures since d362f45, ran ``.ci/run`` the same way on a
replacement machine. The last sign-off step of a release 1.1 build (eight
threads) ran beside it for its first eleven minutes or so::

    ci: 15:41:03 to 15:55:47, 884 s in all
    ci: 32 passed, 0 failed

Release 2.1
-----------

Release 2.1 adds four steps: ``v2.1-src`` writes the patched copy of the
sources, and ``v2.1-bench``, ``v2.1-coverage`` and ``v2.1-mutants`` run
sign-off's function checks on it, with one, one and three threads as the
same runs of release 2.0. A clean clone of commit 1d93e1e ran ``.ci/run``
with an empty home folder, beside the locked limits, on an otherwise idle
machine::

    ci: 20:03:50 to 20:16:56, 786 s in all
    ci: 36 passed, 0 failed

=============================  =====  ========  =======
Step                           Start  Seconds   Threads
=============================  =====  ========  =======
v2.1-coverage                  0      786       1
ci-coverage-corner_turn        0      777       1
ci-coverage-slice_group        0      776       1
ci-coverage-xbar_top           0      772       1
ci-mutants-xbar_top            0      648       3
v2.1-mutants                   5      603       3
ci-mutants-slice_group         0      577       1
v2.1-bench                     328    417       1
ci-bench-slice_group           0      376       1
ci-early-slice_group           370    327       1
other steps                    0      0 to 337  1
=============================  =====  ========  =======

The four coverage runs bound the run at 13.1 minutes, within the 20-minute
aim. The release 2.0 runs above were measured on other machines, so their
totals are no measure of what the four steps cost.

A clean clone of commit e3a6105, which changes only documents and records
since 1d93e1e, ran ``.ci/run`` the same way an hour later. Every step was
faster, the coverage runs by about 40%, and the reason was not looked into::

    ci: 21:09:07 to 21:16:57, 470 s in all
    ci: 36 passed, 0 failed

Release 3.0
-----------

Release 3.0 drops the four steps of the 2.1 copy and adds five of its own
checks: the gated-clock edge count and its self-test, the part registers
through reset and its self-test, and the leakage check's self-test, on one
thread each. A clean clone of commit 22e44c9 ran ``.ci/run`` with an empty
home folder, beside the locked limits, while the release run of release 3.0
(``make signoff SIGNOFF_FLAGS=--release``, up to 22 threads) ran on the same
machine::

    ci: 00:32:19 to 00:47:44, 925 s in all
    ci: 37 passed, 0 failed

=============================  =====  ========  =======
Step                           Start  Seconds   Threads
=============================  =====  ========  =======
ci-mutants-slice_group         0      925       1
ci-coverage-xbar_top           0      904       1
ci-mutants-xbar_top            0      899       3
ci-coverage-slice_group        0      890       1
ci-coverage-corner_turn        0      828       1
ci-mutants-corner_turn         0      590       1
ci-bench-slice_group           0      544       1
ci-bench-xbar_top              0      516       1
ci-early-slice_group           30     207       1
check-part-reset-selftest      10     34        1
other steps                    0      0 to 33   1
=============================  =====  ========  =======

The new checks take under a minute together. The run took 15.4 minutes on a
shared machine, within the 20-minute aim. A clean clone of commit b46919d,
which changes one comment of ``flow/lib/kit.tcl`` and documents since,
ran the same way on an otherwise idle machine::

    ci: 01:14:50 to 01:25:45, 655 s in all
    ci: 37 passed, 0 failed

A run with failures
-------------------

A scratch clone of commit 044cee8, which differs from 35d9c8f only in giving
the top's mutant runs two threads, was run with ``make ci CI_CORES=6
RTL_FILES_corner_turn=rtl/missing.v ECO_PATCHES=eco/1.1/missing.patch``. The
two variables point the corner turn's synthesis and the source copy of
release 1.1 at files that do not exist. The run went on to the end and listed
both failures and every step that needed them::

    ci: v1.1-src failed after 0 s, 05:56:16 to 05:56:16
    ci: v1.1-coverage skipped, as it needs v1.1-src
    ci: v1.1-mutants skipped, as it needs v1.1-src
    ci: v1.1-bench skipped, as it needs v1.1-src
    ci: synth-corner_turn failed after 1 s, 06:18:55 to 06:18:56
    ci: place-corner_turn skipped, as it needs synth-corner_turn
    ci: ci-early-corner_turn skipped, as it needs place-corner_turn
    ...
    ci: failed: v1.1-src synth-corner_turn
    ci: skipped: v1.1-coverage v1.1-mutants v1.1-bench place-corner_turn ci-early-corner_turn equiv-corner_turn check-floorplan-selftest check-floorplan-corner_turn check-scan-corner_turn
    ci: 24 passed, 2 failed, 9 skipped

``make ci`` then exited with an error, so ``.ci/run`` fails.

Not checked
-----------

The first measured clone had no locked files beside it, so the lock
comparison reported N/A in ``ci-lock`` and in the bench runs there. The second
clone had them. Sign-off starts a wide build as soon as one of its threads is
free, so a run can briefly use up to three threads more than its plan gives
it. The idle run is one measurement, and a loaded machine stretches it, as the
first run shows.
