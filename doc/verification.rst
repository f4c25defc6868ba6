Verification
============

The top-level testbench ``tb/xbar_tb.sv`` (module ``xbar_tb``) drives one
``xbar_top``, instance ``dut``, and scores every output against the reference
model in ``tb/xbar_model.sv``. The model is written from the interface
specification alone. It knows nothing of the pipeline inside the block, only
the edges at which the specification says rows are formed and beats are
presented.

Testbench
---------

We count ``adc_clk`` edges as the specification does, from edge 0 = A + 4
after each release of ``adc_rst_n``. The bench keeps the value that each input
register captures at every edge, and the model builds each expected beat from
that history, the delay codes and the active map (Interface, sections Delay
alignment, Slot mapping and Engine stream ports).

* Every slice carries random 7-bit samples. The bench skews each slice by its
  programmed delay code, so that the samples of one row meet at the tap
  registers, as an aligned ADC would deliver them. A value never repeats
  within 64 rows of one slice, which lets the bench find a sample again at the
  output and measure its latency rather than assume it.
* In every cycle after reset the model checks ``valid``, ``first`` and all 25
  samples of each engine. ``valid`` must rise at edge D + 11 + 8e and stay
  high until the next ``adc_clk`` reset, and must drop at the first edge of
  that reset. No output may be unknown once its reset has acted.
* The host follows Interface, section Register port. It presents an access
  after a ``reg_clk`` edge, holds it until it samples ``reg_ack`` high, and in
  the next cycle lowers ``reg_req`` or presents the next access. While idle it
  drives random address, data and write bit.
* ``scan_in`` carries random values. ``scan_en`` is low, apart from one pulse
  at power-up while both resets are asserted, after which both stay asserted
  for a few more cycles. A shift moves every flop of a stitched netlist, so
  outputs are judged only from the third reset edge after the pulse.

The specification does not fix how many edges an access takes, so the model
knows each access by a window, from the ``adc_clk`` edge at which it is
presented to the one at which its acknowledge is seen:

* A delay write may change the tap rows inside its window, and either code is
  accepted there. Outside it only one code is.
* A commit may reach any frame that the row-30 rule allows for an edge inside
  its window. The model keeps every such frame as a candidate and drops those
  that the data contradict. A frame built from two maps, or a swap at a frame
  the window does not allow, fails.
* Reads of the pending flag, ``ACTIVE`` and ``SNAPSHOT`` are judged against the
  values the window allows, with two edges of slack.

The register port is also held to these rules:

* ``reg_ack`` is never high for two cycles, never without an access, never
  after an edge that sees ``reg_rst_n`` low, and never from the third
  ``reg_clk`` edge after ``adc_rst_n`` falls until edge 0 has passed.
* After ``reg_rst_n`` rises, the two synchronizer flops and the synchronous
  reset keep the port from accepting before the third ``reg_clk`` edge at
  which ``reg_rst_n`` is high. The window of an access presented earlier opens
  at that edge, so a delay write whose new code reaches the data sooner fails.
* An access completes within 13 ``reg_clk`` cycles at nominal clocks. The
  bound grows after a reset, and for a valid ``SHADOW`` write, which may wait
  up to two frames for a swap.
* ``reg_rdata`` changes only while a read is under way. It holds across
  writes and across both resets.
* An acknowledge within two ``reg_clk`` edges of an ``adc_rst_n`` fall comes
  from before the reset, so the model clears what the access did. A later one
  means the access was performed after the reset.
* A ``reg_clk`` reset that falls more than a cycle after the edge that
  accepted an access must leave that access performed exactly once. An
  earlier fall is only used on ``SHADOW`` writes, and a read-back settles
  whether the write was made.
* A valid ``SHADOW`` write presented while a swap is certainly pending is
  acknowledged only after the swap, and a refused one is not held.

Runs
----

Every run applies ``reg_clk`` at 8 ns, and six apply ``adc_clk`` at the
0.8888 ns that sign-off passes as ``+period_ns``. The other six slow
``adc_clk`` with ``+adc_ns``. A swap is made within 33 ``adc_clk`` cycles of a
commit, so at nominal clocks a later access can meet a pending swap only after
a cut handshake (Interface, section Where requests meet). A slower ``adc_clk`` gives
the same ratio as a faster ``reg_clk`` and makes those meetings routine. It
also narrows each access's window to a few edges, which tightens the row-30
check, and shortens the run.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Run
     - Checks
     - Covers
   * - ``+test=workload +seed=1``
     - Random delays over half the slices (0 and D in every group), one slice
       per group replaced by the spare and two slots exchanged, one commit,
       then 24 frames of steady traffic. Prints ``FIGURE samples_per_cycle``
       over whole frames and ``FIGURE latency_cycles`` measured on the sample
       of row 8e + 7, quarter 3, from a slice at delay D, in every frame and
       engine. The latency must equal D + 35 in all of them.
     - Engine stream ports, Latency. Design review rows 1 and 6
   * - ``+test=swap +seed=2``
     - The spare replaces a slice in one group, then in all four at once, then
       moves between groups with its delay set before each swap, and the map
       returns to the identity. ``valid`` stays high throughout.
     - Slot mapping. Design review row 7
   * - ``+test=delays +seed=3``
     - Neighbouring slots at delays 0 and D, then 40 delay writes in traffic:
       0, D, random codes, codes above D and words with bits above [3:0].
       Refused codes set ``STATUS[2]`` and keep the old code, and
       ``CONTROL[0]`` clears the flag.
     - Delay alignment, Where requests meet. Design review row 2
   * - ``+test=adc_reset +seed=4``
     - ``adc_rst_n`` alone in traffic, then 12 times in mid-handshake at half
       a ``reg_clk`` cycle apart (delay, shadow, commit, snapshot and read
       accesses), during a pending swap and a held shadow write, with an
       access presented during the reset and one in the first cycle after
       it, and a pulse shorter than a cycle. Streams restart as after power-up,
       registers read back their reset values.
     - Clocks and resets, Resets and the register port. Design review rows 5
       and 12
   * - ``+test=reg_reset +seed=5``
     - ``reg_rst_n`` alone with the port idle, then cutting delay, shadow,
       commit and control writes more than a cycle after acceptance (made
       exactly once), cutting shadow writes earlier (made at most once),
       cutting a commit so that the next access meets its pending swap, a
       request held across the reset, one in the first cycle after it, and
       both resets together. The held request and a second one in the first
       cycle are delay writes to mapped slices with new codes, so the data
       show the edge at which each was accepted. Streams and the map run on
       unchanged.
     - Clocks and resets, Resets and the register port, Where requests meet.
       Design review rows 5 and 12
   * - ``+test=collisions +seed=6 +adc_ns=3.7``
     - An access in the first cycle after ``reg_rst_n`` ends while
       ``adc_clk`` is still in reset, the reset value of every register,
       writes to read-only registers, unused addresses, map entries above 25,
       ``COMMIT`` written with [0] = 0, snapshots, then 12 commits each met by
       a shadow write, a second commit or a refused entry while pending.
     - Registers, Where requests meet. Design review rows 2 and 7
   * - ``+test=mixed +seed=7``
     - Random accesses to every register and to random addresses, random
       commits, and resets of either domain at random points of a handshake.
     - All register rules, and both resets at random phases
   * - ``+test=mixed +seed=8 +adc_ns=2.3``
     - As seed 7, at another clock ratio.
     - As seed 7
   * - ``+test=mixed +seed=9 +adc_ns=4.1``
     - As seed 7, with swaps met by random accesses.
     - As seed 7
   * - ``+test=adc_reset +seed=10 +adc_ns=1.9``
     - As seed 4, with the reset landing at other handshake phases.
     - As seed 4
   * - ``+test=sweep +seed=11 +adc_ns=4.3``
     - 26 rounds. Round 0 keeps the identity map, and each later round is
       committed at a random phase. In round r slot s of every group takes
       slice (s + r) mod 26, and every second round sets slice k of group g to
       code (k + g + r div 2) mod 13. Every slot of every group thus carries
       every slice, and every slice carries every code in a round in which it
       is mapped. The model tallies the checked beats, and the run fails
       unless each pairing of slot and slice has shown both values on all
       seven bits and each code has been seen. Commit windows are a few edges
       wide, so the row-30 rule is checked closely. Every map entry and delay
       code is read back.
     - Delay alignment, Slot mapping, and the frame-boundary case of Where
       requests meet. Design review rows 2 and 7
   * - ``+test=reg_reset +seed=12 +adc_ns=1.7``
     - As seed 5, at another clock ratio.
     - As seed 5

The twelve runs take 8 to 10 s together in Verilator, depending on the
machine's load, and the sweep about 4 s of that. Each run ends with a
``SUMMARY`` line that counts beats, accesses, swaps and cut accesses.

Mutant check
------------

Sign-off draws its mutants at each level and runs the twelve runs against
them. The partitions' draws are made in ``u_group0`` and ``u_turn`` of the
same bench.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Level
     - Draw over all modules (26 of 30 needed)
     - Control draw (14 of 20 needed)
   * - ``xbar_top``
     - 29 of 30
     - 20 of 20, one more proved equivalent and replaced
   * - ``slice_group``
     - 30 of 30
     - 20 of 20
   * - ``corner_turn``
     - 30 of 30
     - 17 of 20

The survivor at the top inverts the write clock of one corner-turn macro (see
Limits). The three at the corner turn hold ``bank_enable`` high in one band,
so the macros also run while the partition is in reset. Every word they write
then is written again after the reset before a valid beat reads it, and their
reads reach the engines only while ``valid`` is low.

Release 1.1
-----------

In release 1.1 a write to a read-only register (``ID``, ``STATUS``,
``SNAPSHOT`` or an ``ACTIVE`` entry) sets ``STATUS[3]``, and ``ID`` reads
version 0x02 (Interface, section Registers). The testbench of release 1.1 is
that of release 1.0 with ``eco/1.1/tb.patch`` of its commit applied, in the
copy of the sources that the release's own build writes. Its model sets the
flag on such a write and expects ``ID`` to read 0x5842_020C. The model states
that value itself rather than taking it from the RTL's header, so a wrong
version can no longer pass by agreeing with the RTL.

Sign-off accepts at most twelve runs, and release 1.0 already has twelve. We
therefore keep the same runs and add the new checks at the end of four tests,
so each run does all that it did in release 1.0 before they start. After each
of these writes the port idles for three ``reg_clk`` cycles and the bench
counts the acknowledges, which must be exactly one. A read-back then shows
that the register has kept its value. For an ``ACTIVE`` entry the slot's
``SHADOW`` entry is read as well, and the write data name a slice that is in
neither, so a write that reached either map would show.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Checks added in release 1.1
   * - ``+test=collisions +seed=6 +adc_ns=3.7``
     - With the port otherwise idle, writes to ``ID`` (twice), ``STATUS``,
       ``SNAPSHOT`` (twice) and each of the 100 ``ACTIVE`` entries. Each
       write is judged alone: the register is read before and after it,
       ``STATUS[3]`` must be set, and a ``CONTROL[0]`` write must clear it. A
       ``STATUS`` write keeps ``STATUS[1]`` and ``STATUS[2]``. Reads of every
       read-only register and of ``CONTROL``, and writes to ``CONTROL``,
       ``COMMIT`` with [0] = 0, ``SHADOW`` and ``DELAY``, must leave
       ``STATUS[3]`` clear. Then 21 writes in traffic, each after a delay
       write, a shadow write and a commit. About eight of them meet the
       pending swap, and each ``ACTIVE`` write goes to the slot being swapped.
   * - ``+test=adc_reset +seed=4``, ``+test=adc_reset +seed=10 +adc_ns=1.9``
     - Seven rounds, one for each of ``ID``, ``STATUS``, ``SNAPSHOT`` and an
       ``ACTIVE`` entry of each group. In each round a write is presented in
       the first cycle after ``adc_rst_n`` ends, another is the last access
       before a reset, which must clear the flag, and a third is cut by a
       reset at one of seven phases of its handshake.
   * - ``+test=reg_reset +seed=5``, ``+test=reg_reset +seed=12 +adc_ns=1.7``
     - Seven rounds as in ``adc_reset``, with ``reg_rst_n``. In each round a
       write is presented in the first cycle after the reset ends, one is
       held across the reset, and one is cut more than a cycle after
       acceptance and must be made exactly once.

The change alters these expectations of the release 1.0 runs. The workload,
swap, delays and sweep runs expect what they did in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Runs
     - Release 1.0
     - Release 1.1
   * - ``collisions`` seed 6
     - The ``STATUS`` read after the writes to ``ID``, ``STATUS``,
       ``SNAPSHOT`` and two ``ACTIVE`` entries returns 0.
     - It returns 0x8.
   * - ``mixed`` seeds 7, 8 and 9
     - Random writes to ``ID`` and ``ACTIVE`` entries, and random addresses
       that hit a read-only register, set no flag.
     - They set ``STATUS[3]``.
   * - ``adc_reset``, ``reg_reset``, ``collisions`` and ``mixed``, all seeds
     - ``ID`` reads 0x5842_010C.
     - ``ID`` reads 0x5842_020C.

Applied unchanged to the release 1.1 RTL, the release 1.0 bench fails only
``collisions`` seed 6 and ``mixed`` seed 9, both on a ``STATUS`` read after
such a write. Seeds 7 and 8 make five and four of these writes, but none of
their ``STATUS`` reads tells the two releases apart. The release 1.0 model
passes the ``ID`` reads there only because it takes the value from the RTL's
header.

The twelve runs take 11 to 13 s together. The added checks lengthen
``collisions`` from 39 to 105 us of simulated time, ``adc_reset`` by 4 to
5 us and ``reg_reset`` by 7 to 8 us.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check on release 1.1 (``xbar_top``)
     - Result
   * - Bench
     - 16 of 16 items
   * - Coverage
     - 99.2% of lines, 98.9% of branches. Only the ``default`` arm of the
       register block's state machine is never reached.
   * - Mutants, draw over all modules
     - 29 of 30. The survivor inverts a macro's write clock, as in
       release 1.0.
   * - Mutants, control draw
     - 20 of 20, one more proved equivalent and replaced

The draw held no mutant of the new logic, so we put nine faults into a copy
of the sources by hand:

* each of ``ID``, ``STATUS``, ``SNAPSHOT`` and ``ACTIVE`` dropped in turn
  from the flag's condition,
* the flag raised by reads as well,
* the flag raised outside an access,
* the new flag cut off from ``STATUS[3]``,
* the reset of ``STATUS[3]`` lost,
* version 0x01.

The bench catches every one in at least two runs. The flag raised outside an
access is caught only by the two ``adc_reset`` runs, where a read-only write
is the last access before a reset.

Release 2.0
-----------

Release 2.0 folds the release 1.1 change into ``rtl/``. The sources equal
release 1.1's RTL with its patch applied, file for file, and
``rtl/xbar_defs.vh`` is release 1.1's (D = 12, every address). The
testbench in ``tb/`` is release 1.1's, locked, so the runs and their checks
are those of the two sections above, now at the 0.8888 ns period that
sign-off passes as ``+period_ns``. Because the bench reads D and the
addresses from the RTL's header, the top's sign-off configuration also holds
the measured latency at exactly 47 cycles.

In the release 2.0 sign-off runs (run record *Release 2.0*) the twelve runs
passed at every level, and the gate runs passed on the synthesized and final
netlists of every level from four start states.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Coverage
     - Mutants, all modules
     - Mutants, control
   * - ``xbar_top``
     - 99.2% of lines, 98.9% of branches
     - 29 of 30
     - 19 of 20, one more proved equivalent
   * - ``slice_group``
     - 100%, 100%
     - 30 of 30
     - 20 of 20
   * - ``corner_turn``
     - 100%, 100%
     - 30 of 30
     - 17 of 20

The top's lines and branch that stay uncovered are the ``default`` arm of
the register block's state machine, as in release 1.1. The survivors are the
inverted macro write clock and the three corner-turn ``bank_enable`` mutants
of section Mutant check, and one new one in the top's control draw, which
holds ``group_space`` at 1 in the decode of ``DELAY``. An access outside the
group space whose low bits match a ``DELAY`` entry (0x040 to 0x059, or the
same offsets in any other 128-byte block outside the group space) would then
write a group's delay register. No run
accesses such an address, and the testbench is locked for release 2.0, so
the survivor stands as a listed gap of the bench (Limits).

Release 2.1
-----------

Release 2.1 adds the sticky swap flag ``STATUS[4]`` and reads ``ID`` version
0x03 (Interface, section Registers). As for release 1.1, its testbench is the
one in ``tb/`` with ``eco/2.1/tb.patch`` applied, in the copy of the sources
in ``build/v2_1/src``, and the locked bench at head still judges release 2.0.
The model expects ``ID`` to read 0x5842_030C and judges ``STATUS[4]`` on
every ``STATUS`` read against the window in which the access may have been
performed: it may be set only if a swap can have been made since the last
clear, it must be set if one was certainly made, and no read after a commit
with no clear since may show bits 0 and 4 both at 0. The twelve runs stay,
and the new checks sit inside four of them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Checks added in release 2.1
   * - ``+test=swap +seed=2``
     - The flag is set by a swap and held over five frames. Writes of
       ``CONTROL`` with [0] = 0, a ``STATUS`` write and a ``COMMIT`` of 0
       leave it set. ``CONTROL[0]`` clears it, it stays clear over three
       frames, and a commit of the unchanged map sets it again.
   * - ``+test=adc_reset``, seeds 4 and 10
     - With the flag set, an ``adc_clk`` reset in traffic with the port idle
       clears it. A ``STATUS`` read in the first cycle after the reset reads
       0, and so does one cut by a reset in mid-read.
   * - ``+test=reg_reset``, seeds 5 and 12
     - With the flag set, a ``reg_clk`` reset alone keeps it. A read in the
       first cycle after the reset and one cut by the reset read 1, and a
       clear cut more than a cycle after acceptance clears it.
   * - ``+test=collisions +seed=6 +adc_ns=3.7``
     - Six unused addresses whose low bits name a ``DELAY`` entry (0x04c,
       0x0d3, 0x341, 0x3d8, 0x959, 0x6c7) each take a write with a new code,
       then a ``STATUS`` read (bit 3 set), a read of the address (0) and a
       read-back of the ``DELAY`` register it aliases (unchanged). Then the
       bench learns from the port alone how long after acceptance a write and a
       read are performed, from the frame that a commit reaches and from the
       pending flag, and places accesses on chosen edges around a swap. A
       ``STATUS`` read is performed at every edge from two before to four after
       the edge that makes the swap, and a clear one edge before it, at it
       (twice) and one edge after it. A read performed at or before the swap's
       edge must return 0x01 and one after it 0x10, and the clears must leave
       bit 4 at 1, 1 and 0. Each placement is counted and a missed one fails
       the run, which prints
       ``reads at -3 to +3: 1 1 1 1 1 1 1; clears at -1, 0, +1: 1 2 1``. The
       bench numbers each read there by the edge whose state it returns, one
       edge before the one that performs it.

The patch also reads ``$realtime`` into a variable before scaling it, so
that reset edges are kept clear of clock edges to the picosecond (see
Limits). In ``collisions`` the register port's rules are now armed.

Five faulty copies of the 2.1 RTL were run against the patched bench, and
each failed it: the flag set one edge late (from a ``map_swap`` register's
output), set one edge early, cleared when a clear meets the swap's edge, not
cleared by the ``adc_clk`` reset, and cleared by any ``CONTROL`` write.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check on the 2.1 copy (``xbar_top_v2_1``)
     - Result
   * - Bench
     - 16 of 16 items, latency 47, 100 samples a cycle
   * - Coverage
     - 99.24% of lines (261 of 263), 98.91% of branches (91 of 92). Only
       the ``default`` arm of the register block's state machine is never
       reached.
   * - Mutants, draw over all modules
     - 29 of 30. The survivor inverts a macro's write clock (Limits).
   * - Mutants, control draw
     - 20 of 20, one more proved equivalent and replaced. The release 2.0
       survivor that holds ``group_space`` at 1 in the ``DELAY`` decode is
       caught, by ``collisions`` and by ``mixed`` seed 8.

``collisions`` grows from 105 to 134 us of simulated time. The placement of
accesses around a swap needs ``adc_clk`` at about 3 ns or slower, so it runs
only in ``collisions``, whose clock is 3.7 ns. The bench takes the time of a
``CONTROL`` write to equal that of a ``COMMIT`` write, from which it learns
the write lag, and the clears one edge before and after the swap bracket it.

Release 3.0
-----------

Release 3.0 keeps release 2.1's function, and ``tb/`` now holds release
2.1's testbench and model, with ``eco/2.1/tb.patch`` of that release applied.
The RTL carries the 2.1 register change in its own source. The twelve runs
judge every level as before, and two checks of the project's own cover the
group's new clock gates, whose faults the bench cannot see.

* ``make check-gate-activity`` runs the ``workload`` run on the RTL with a
  counting module bound into every group (``tb/gate_activity.sv``). It counts
  the ``adc_clk`` edges, the edges with ``rst_n`` low (93 at power-up), the
  map swaps (one), the shadow and delay writes, and the edges that each new
  gate passes, and bounds each gate by what its enable allows: the select
  and active gates by reset edges plus swaps, the shadow and delay gates by
  reset edges plus their writes, and the four part gates of a slot together
  by the run's edges plus four times reset edges and swaps, since exactly one
  part holds the slot's slice on each edge. The 416 new gates passed 25.5% of
  the edges that would reach their registers ungated. The self-test runs four
  copies of the RTL, with slot 7's part 2 gate held open, with the select
  gate held open, with the select gate's load flag reset to 1 (one edge too
  many) and with the part gates' reset term inverted, and each fails in all
  four groups.
* ``make check-part-reset`` runs the group netlist (``6_final.v`` at sign-off)
  on the kit's cell models, once from random and once from all-ones
  flip-flop states. After three reset edges every slot must carry exactly its
  own slice's sample. Slot 3 then moves to slice 20 by a shadow write and a
  swap, and a three-edge reset in mid-traffic must bring it back to slice 3
  with no bit of slice 20. The self-test builds a netlist from a copy of the
  RTL whose part gates lack ``!rst_n`` and fails six of its eight items.

The gate count runs on the RTL, over the five new gate kinds only, and sees
only gates held open. A gate held shut changes data and is left to the bench.
Its part-gate bound leaves 94 edges of slack a slot in this run, so a gate
that opens on a few extra edges would pass. The gate-level runs have no
timing.

The mutants that survive the bench in the gating logic each only open a
gate:

=============  =======  ===================================================  ============================
Level          Draw     Survivor                                             Gate count
=============  =======  ===================================================  ============================
slice_group    all      ``u_part_gate.enable`` of slot 16, part 0, at 1       same kind as slot 7, part 2
slice_group    all      ``u_part_gate.enable`` of slot 21, part 0, at 1       same kind as slot 7, part 2
slice_group    control  OR of slot 21, part 1's selects at 1                 same kind as slot 7, part 2
xbar_top       control  ``select_load_q`` reset to 1 in group 3               fails, a self-test case
xbar_top       control  ``!rst_n`` inverted in a part gate's enable (two)    fails, a self-test case
=============  =======  ===================================================  ============================

The group's draws caught 28 of 30 and 19 of 20, the top's 29 of 30 (the
inverted macro write clock survives, as in 2.x) and 17 of 20. The corner
turn's control draw keeps the three ``bank_enable`` survivors of 2.x. Lines
and branches of the group and the corner turn are covered in full.

Release 4.0
-----------

Release 4.0 adds the north-south layout of the same RTL, so the bench, its
model and every function run stay as in 3.0. Each north-south level is
signed off under the RTL's module names with the twelve runs on the RTL and
the gate-level runs on its own synthesized and final netlists, and its
coverage and mutant checks draw the same mutants as the east-west level's
and keep the same survivors (three in the group, three ``bank_enable`` ones
in the corner turn, those of the top listed above). The project's own checks
run on the north-south build with ``VARIANT=ns``:

* the scan flush through every chain of the north-south netlists, whose
  chains follow their own placement (the group's run north and south and end
  at its north edge);
* the four-state run on the north-south netlists of all three levels;
* the part registers through reset on the north-south group netlist;
* leakage at SS, the SLVT share, hold cells, latency and throughput of the
  north-south netlists;
* the gated-clock edge count, which reads the RTL and so gives the same
  counts for both variants.

The north-south views are renamed after sign-off, and ``make handoff-ns``
checks the renamed views against the signed-off ones, with an equivalence
proof of each renamed netlist against its signed-off netlist. Its self-test
(``make check-rename-selftest``) shows the GDS XOR, the LEF comparison, the
proof and the merge of both variants' GDS each failing on a bad input: a
moved shape, a moved pin, an inverted output and an unrenamed GDS with a
moved shape.

Register port at a reset edge
-----------------------------

``make check-port-edge`` runs ``tb/port_edge_tb.sv`` on the top's netlist of
``PORT_EDGE_STAGE``, which is ``CHECK_STAGE`` unless given. CI runs it on
``1_synth.v`` (``make ci-port-edge``) and sign-off on ``6_final.v``. The
netlist runs four-state on the kit's cell models, and the partitions, which
hold no part of the register port, run as RTL. A fall of ``reg_rst_n`` close
to a ``reg_clk`` edge is made unknown from 30 ps before the edge and asserted
30 ps after it, for four cycles. The RTL cannot show what such a fall does,
because its reset synchronizer ignores an unknown reset and its flops load
the new value on an unknown clock edge. In the netlist the synchronizer's
flop goes unknown, the port's clock gates then pass an unknown clock, and a
flop on that edge goes unknown wherever its input differs from its state.

* Two write rounds. Access A completes, a ``SHADOW`` write in the first round
  and an ``ID`` read in the second, so that the held write bit differs too.
  A ``DELAY`` write B is then presented once the handshake is idle, and the
  reset falls across the edge R that accepts it. At each of seven edges from
  R on at which the request flop may be 1, the held write bit, address and
  data must be known and either all A's or all B's.
* One read. A ``DELAY`` read follows an ``ID`` read, and the reset falls
  across the edge at which it completes, which the bench finds from the
  port's request and synchronizer flops. At each edge from there on at which
  ``reg_ack`` may be 1, ``reg_rdata`` must be known.
* Both domains are reset after each round, since the unknown request also
  leaves the ``adc_clk`` side's state machine unknown until its own reset.

The check finds the port's flops by their instance names in the netlist and
writes the bench's probes into ``port_probes.svh`` in its work folder. An
edge item fails when the request or ``reg_ack`` is known 0 after the edge,
since the reset then missed it and the data items would prove nothing. The
self-test synthesizes a copy of the RTL whose held and read-data registers
take the reset term in their clock enables, and must fail the three data
items. A run takes a few seconds.

The check places the fall at one distance from the edge and at one phase of
``adc_clk`` against ``reg_clk``. It does not follow the cut access into the
``adc_clk`` domain, so it does not show that the access is performed at most
once. In the runs so far the request and ``reg_ack`` are known 0 from the
edge after R or E on, so only that edge itself is judged.

Running the bench
-----------------

The bench needs ``rtl`` on the include path (for ``xbar_defs.vh``), the macro
model ``tb/fakeregfile_64x64.v`` and the kit's model of the clock-gate cell:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -Irtl --top-module xbar_tb \
     tb/xbar_model.sv tb/xbar_tb.sv rtl/*.v tb/fakeregfile_64x64.v \
     -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
   obj_dir/Vxbar_tb +test=workload +seed=1 +period_ns=0.8888

``+verbose`` prints every access, acknowledge and reset edge.

Limits
------

* The row-30 rule is checked only to the width of a commit's window, which
  is about a frame at nominal clocks and a few edges in the slow runs.
* ``data`` while ``valid`` is low and the scan outputs are not checked. The
  specification leaves the first undefined, and the chains are stitched in
  layout.
* The frame counter is seen only up to about a thousand frames.
* Both resets at once with an access under way is left out, because the
  specification does not say what becomes of that access.
* After ``reg_rst_n`` the specification bounds only the earliest edge at
  which the port can accept, through its two synchronizer flops. It gives no
  exact count of ``reg_clk`` cycles from acceptance to ``reg_ack``, so the
  release is checked through the data of a delay write and not through the
  acknowledge.
* A fault that moves a corner-turn macro's writes to the falling edge of
  ``adc_clk`` cannot be seen in zero-delay simulation. The schedule never
  reads bank 1, 2 or 3 at the address it writes on the same edge, and bank 0
  does so only while the rows wait for the first frame after a reset, when
  no output is valid. Such a fault is left to timing.
* At D = 12 the measured latency is 47 cycles, as the specification states,
  within the locked goal of 50 for ``bench_latency_cycles`` and exactly the
  top's own goal of 47.
* In release 2.0 no run writes an address outside the group space whose low
  bits match a ``DELAY`` entry, so a decode that let such a write reach a
  group's delay register would pass. The testbench is locked in release 2.0,
  and the mutant that shows this stands as a survivor there. The release 2.1
  bench writes six such addresses and catches it.
* In release 2.0 Verilator evaluates ``$realtime * 1000.0`` in whole
  nanoseconds, so the bench keeps reset edges clear of clock edges only to
  the nanosecond. In ``collisions`` seed 6 the release of ``reg_rst_n`` falls
  on a ``reg_clk`` edge, and the register port's rules are never armed in
  that run. Only the acknowledge count of release 1.1 holds the acknowledges
  there. The release 2.1 patch mends this.
* The bench rounds each clock period to the picosecond with ``int'(x +
  0.5)``, so every clock runs 1 ps long (8.001 and 3.701 ns). The release 2.1
  checks allow for it.
