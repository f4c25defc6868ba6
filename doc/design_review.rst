Design review
=============

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through it (area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards) and recomputed its budgets. Rows 1 to 10
come from that review. Rows 11 and 12 come from a second reading of the fixed
plan. Rows 13 to 17 come from a review of the plan's section Release 2.0
against the requirements, the limits of the 1.125 GHz grade and the locked
testbench. Rows 18 to 21 come from a review of its section Release 2.1
against the requirements, the 2.0 register block, frame timer, spare cells
and sign-off configuration, and the sign-off command's description of
frozen layouts. Rows 22 to 25 come from a review of its section Release 3.0
against the 2.0 group's RTL, the Liberty views and the power limits. Rows
26 to 30 come from a review of its section Release 4.0 against the released
floorplan, corner-turn bands, clock tree and power grid, the locked limits,
the sign-off command's description of hardened levels and the kit's LEF
files. The plan was changed as the fix column says, and a later change to the
architecture is reviewed the same way. The last column names the runs that
check each row and what they gave. Where they check only part of a fix, the
cell says which part, and the list at the end collects those rows.

We judge the rows on release 1.0 (commit 7798c47). Its release run of
``make signoff`` (run record *Release 1.0*) built all three levels from an
empty build folder and passed sign-off at each of them, flat timing, the
budget table (*Partition port budgets at the top*) and the project's own
checks. Its layouts are those of the closure runs (run record *Closure runs
of make signoff*, section Second clean run, commit 4364ec2 with the top
continued from its ECO stage at commit 91f5a1b), and it repeated their
figures.

The bench runs are the twelve of the verification notes (*Verification*,
section Runs), named here by their test. In the release run each level's
sign-off ran all twelve on the RTL. Its gate-level runs ran them again on that
level's synthesized and final netlists from four starting states, with the
other levels as RTL and without cell delays. Release 1.1 changes only the
register map (Interface, section Registers), as an ECO on the top. Its
release run (run record *Release 1.1*, commit 38423e0) repeated the
partitions' whole runs, the top's sign-off on the ECO's layout, flat timing,
the budget table and the own checks. Their figures came out as in release
1.0, apart from the top's shift-mode setup (+427 ps against +547 ps). Figures
that rows take from the layout stages' own reports, such as routing overflow,
are release 1.0's. Rows 13 to 17 are judged on release 2.0's release runs
(run record *Release 2.0*), rows 18 to 21 on release 2.1's (run record
*Release 2.1*), and the other rows keep release 1.0's runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Runs
   * - 1
     - The latency table had no edge for the macro write. Beat 0 of every
       segment (wait 0) would be read on the edge that writes it and return
       the word of frame f - 2. The count came to D + 34.
     - serious
     - The count includes the write edge, and beat 0 is read one edge after
       it. The total is D + 35 (47 at D = 12), three cycles under the bound.
     - In *Release 1.0* (7798c47) ``+test=workload`` measured 47 cycles
       (D + 35) in every frame and engine and 100 samples a cycle, on the RTL
       and the netlists. The project's latency check read 47 against the bound
       of 50.
   * - 2
     - A D-entry delay line behind a D:1 multiplexer has only D settings. At
       D = 8, codes 0 and 8 read the same entry, so slices set to 0 and to 8
       land in one row.
     - serious
     - A (D+1):1 tap multiplexer with the input register as tap 0. Codes above
       D are refused and flagged.
     - In *Release 1.0* (7798c47) ``+test=delays`` (slices at 0 and at D,
       codes above D), ``+test=collisions`` (code D + 1) and ``+test=sweep``
       (every slice at every code) passed on the RTL and the netlists.
   * - 3
     - With the banks stacked by height, the corner-turn partition needs
       1,400 to 2,800 wires across its middle, against 1,300 to 1,600 vertical
       tracks in a 46 um width.
     - serious
     - The partition is sliced by bit into three bands, one per macro
       position. Its west pins are placed by band, and the top moves bits
       north and south on M7 over the groups.
     - In *Release 1.0* (7798c47) the corner turn's global route left no
       gcell edge over its real capacity and 194 in the 25% reserve. The
       top's did the same with 102 in the reserve, with the router's crosstalk
       repair left out (run record *Top routing: unused port delays and
       repairs over the groups*, section Repairs over the groups). No level
       has a router violation. The floorplan check finds
       all 700 slot bits in their bands. No check looks at the layers that
       the slot buses take over the groups.
   * - 4
     - Macro clock pins added after tree synthesis put 600 fF (24 pins of
       25 fF) on leaves built without it. A leaf goes from 55 to 137 ps at SS,
       its typical slew passes 60 ps, and about 870 macro input pins see
       -52 ps of hold at FF.
     - serious
     - The macro clock pins are tree sinks from the start, on a leaf buffer
       of its own at each macro (BUFx12f), balanced with the bank's
       registers.
     - In *Release 1.0* (7798c47) the corner turn's worst clock slew is
       24.9 ps at TT (limit 60 ps), and its final clock report puts the
       macros 15.0 ps ahead of the register mean at SS and 10.6 ps at FF. The
       project's clock-tree check holds the whole block, macro pins included,
       to 52 ps of skew (limit 100 ps). Hold cells take 6.4% of the corner
       turn's cell area, 4.9% of the group's and 7.8% of the top's (limit
       8%). The 868 macro input pins pass hold at FF by +15.3 ps or more, but
       on the register files' typical-only view, so that part is an
       estimate. No check tests the BUFx12f leaf at each macro, though the
       release netlist has one at each of the 12 macros.
   * - 5
     - A reset of one domain in mid-handshake. An ``adc_clk`` reset just after
       the acknowledge rises lets ``reg_ack`` rise during the reset or repeats
       a commit after it. A ``reg_clk`` reset just after the request is
       sampled runs the access with cleared address and data.
     - serious
     - Address, data and write bit are held in registers that no reset clears.
       An access that the ``adc_clk`` domain has sampled is performed once.
       No access starts while the ``adc_clk`` domain is not ready (row 12).
     - In *Release 1.0* (7798c47) ``+test=adc_reset`` (seeds 4 and 10),
       ``+test=reg_reset`` (seeds 5 and 12) and the three ``+test=mixed``
       runs passed on the RTL and the netlists. They reset each domain
       in mid-handshake, in mid-traffic, and with an access in the first cycle
       after the reset ends. Both resets at once during an access are left
       out, as the specification does not say what becomes of that access
       (*Verification*, section Limits).
   * - 6
     - The platform's model of ``fakeregfile_64x64`` has one address, one
       clock and ``ce_in``, unlike its LEF, and ORs each write into the old
       word. From frame 2 on every beat is wrong.
     - moderate
     - Our own model with the LEF's pins and plain overwrite, used on the RTL
       and on the netlists.
     - In *Release 1.0* (7798c47) ``+test=workload`` over 24 frames passed
       with our model on the RTL, and all twelve runs passed on the corner
       turn's synthesized and final netlists from four starting states.
       Sign-off's macro check finds no difference between the model's pins,
       the Liberty view and the LEF.
   * - 7
     - A swap pulse that arrives with row 0 loads the map one edge later and
       the selects two edges later. The new map then starts at row 2, or a
       row is built with mixed selects.
     - minor
     - ``map_swap`` is sampled when the taps load row 30, so the selects
       change between rows 31 and 0. Crossbar stage 2 has no selects.
     - In *Release 1.0* (7798c47) ``+test=swap`` (rows 31 and 0 while a
       spare replaces a slice), ``+test=collisions`` (commit at the boundary,
       shadow write while pending) and ``+test=sweep`` passed on the RTL and
       the netlists. A frame built from two maps fails them. The frame in
       which a swap lands is checked only to the width of the commit's window
       (*Verification*, section Limits).
   * - 8
     - At D = 12 a group needs about 5,900 um2 at 52%, and four of them no
       longer fit a 238 um column.
     - moderate
     - The floorplan script sizes the outline from the synthesized area at the
       chosen D.
     - In *Release 1.0* (7798c47) synthesis gives the group 14,118 cells at
       D = 12. The group is 96.4 x 59.9 um, the column 244.4 um and the die
       148.8 x 246.8 um. The floorplan check passes on all three levels, with
       the group's cells at 54.4% of its core against a setting of 52%.
   * - 9
     - Claim: an insertion delay of 600 ps leaves nothing of the 420 ps output
       budget.
     - not taken
     - Port budgets count from the mean clock arrival at the port registers,
       so insertion is not part of them.
     - In *Release 1.0* (7798c47) both partitions pass all their slack checks
       with their insertion inside (187.6 ps in the group and 183.3 ps in the
       corner turn at SS). The corner turn's worst output setup at SS is
       +48.5 ps on a scan output and +142.3 ps on the engine outputs. The
       top passes 48 of 48 slack checks, flat timing passes with the whole
       tree (setup +67.8 ps at SS, hold +7.7 ps at FF), and the budget table
       meets 120 of 120 rows. The built tree reaches 352 ps at its latest
       sink, so no run has timed an insertion near the 600 ps target.
   * - 10
     - Claim: the register port's 4.4 ns budget cannot be met with
       ``reg_clk`` at 4 ns in shift.
     - not taken
     - In shift every port has a budget of its own, 1.6 ns each way.
     - In *Release 1.0* (7798c47), with ``reg_clk`` at 4 ns in shift, the
       register port has +2,108.2 ps of setup at its inputs and +2,138.9 ps at
       its outputs at SS. The top's worst shift setup is +547.0 ps, on a path
       inside the block. The partitions' worst is +1,478.1 ps in the group
       and +1,551.9 ps in the corner turn.
   * - 11
     - Claim: the 600 ps insertion target breaks the engine output setup and
       the ADC input hold if the budgets count from the ``adc_clk`` pin.
     - not taken
     - The specification counts port budgets from the mean clock arrival at
       the port registers, and the neighbours' flops are clocked from a tree
       balanced to the block's insertion delay (Integration notes, section
       Clocking the neighbours). The case does not arise under this
       specification.
     - In *Release 1.0* (7798c47) sign-off timing with the budgets at the
       mean arrival (``at_mean_arrival``) passes in both partitions and at
       the top, where the engine outputs have +197.6 ps of setup at SS and
       the ADC inputs +23.4 ps of hold at FF. Flat timing passes with the
       real tree, and the budget table meets 120 of 120 rows. In the first
       closure run (commit 3bd1121) the table failed 53 rows. The edge ports'
       budgets counted from the top's registers, whose mean arrival lies
       about 20 ps after the groups' at SS, and the scan and stream ports
       needed more, so the budgets were raised (*Closure runs of make
       signoff*, section Partition budgets). The neighbours' side can only be
       checked with the chip (Integration notes, section Checks for the
       chip).
   * - 12
     - With each reset asserted asynchronously into the other domain, a reset
       in mid-handshake clears the other side's handshake flops at an
       arbitrary point of its clock, and an acknowledged register write can
       be lost.
     - serious
     - Neither reset enters the other domain. A ready flag, low during an
       ``adc_clk`` reset and for 32 cycles after it, reaches the ``reg_clk``
       domain through a two-flop synchronizer, so both assertion and release
       are synchronized. ``reg_ack`` is a ``reg_clk`` register. The held
       address and data and the returned read data have no reset.
     - In *Release 1.0* (7798c47) ``+test=adc_reset`` and
       ``+test=reg_reset`` (four runs) passed on the RTL and the netlists.
       The top's crossing check passes all seven items, among them the
       resets, the request's synchronizer, and the held access and read data.
       It checks structure only, and leaves the data's stability to the
       bench.
       Recovery and removal pass at all three corners, and the equivalence
       checker proves the resets of all 914 top registers equal to the RTL.
   * - 13
     - The locked pending row ``*`` lets any failing item be listed. A second
       bus station added to close the corner turn gives latency 48, the bench
       fails, and a listed row turns the verdict to open instead of fail.
     - serious as the plan was worded
     - The plan no longer claims more than the lock gives. The bench stays
       locked, the row stays so that misses can be listed while work goes
       on, and a release allows nothing open. No station was added.
     - In *Release 2.0* ``make signoff`` from a clean clone passed all
       twelve bench runs at every level (16 of 16 items at the top) with
       ``signoff/pending`` empty, and the run with the release bars on commit
       1e6e632, which allows nothing open, passed at every level. The
       latency is 47 cycles, so no station was added.
   * - 14
     - The locked bench takes D and every register address from
       ``rtl/xbar_defs.vh``, which is not locked. D = 13 gives latency 48,
       the bench expects D + 35 = 48 and passes, and the goal of 50 passes
       too. A moved address passes the same way.
     - moderate
     - ``rtl/xbar_defs.vh`` stays as in 1.1. The top's sign-off configuration
       carries a goal of exactly 47 cycles on ``bench_latency_cycles``.
     - In *Release 2.0* the top's sign-off met the goal
       (``bench_latency_cycles`` 47, at least 47 and at most 47) and the
       bench measured 47 cycles in every frame. ``rtl/xbar_defs.vh`` equals
       release 1.1's header with its patch applied, and the whole of
       ``rtl/`` equals release 1.1's patched RTL, compared file for file.
   * - 15
     - SLVT on a group's slot output register gains 13.8 ps of clock-to-Q at
       SS and loses 5.4 ps at FF on all 700 paths to the bus stations, whose
       hold the top pays for. The top has about 1.3 um2 (some 20 delay
       cells) left under its 8% hold-cell limit.
     - serious
     - Flip-flops stay LVT (barred in the kit settings). Boundary paths close
       by splitting the budgets again, the groups' slot outputs keep the
       hold that the top relies on (-24 ps), and the top pads hold with
       delay cells at the loads before hold repair.
     - In *Release 2.0* every flip-flop and clock buffer is LVT. The
       SLVT cells (24, 13 and 27 in group, corner turn and top) are the
       repairs' data cells and the clock gates, which the placement's
       electrical repair sized up to SLVT as in release 1.x. Hold cells take
       4.4%, 6.5% and 7.1% of cell area, with 112.2, 31.3 and 5.8 um2 left
       under 8%. Flat hold is +7.6 ps at FF, and the budget table on the
       routed top met 120 of 120 rows, the slot outputs with 9.1 to 14.2 ps
       of hold margin.
   * - 16
     - A spare flip-flop marked dont_touch stops the tree builder, so every
       level with one stops at clock tree synthesis.
     - moderate
     - Spare gates and tie cells are dont_touch. Spare flip-flops are left
       free with their clock tied low, and every stage checks that each
       spare is still there and unconnected at its outputs.
     - Every stage of every level in the release build ran the spare
       check and passed (placement, clock tree, routing, ECO, final), with 6
       spare flip-flops in each group, 7 in the corner turn and 6 at the top.
       ``make check-spares-selftest`` fails the check on the placed group
       with ``spare_0_0_nand`` removed. Sign-off's structure and constrained
       checks pass on the spares as they are.
   * - 17
     - A 30 um rule over the whole core can't be met at the top, whose cells
       sit only in the strip and the channels. The centre of a group is
       29 um or more from any place the top can use.
     - minor
     - The rule is stated per level, over the places where that level's own
       cells sit.
     - In *Release 2.0* the farthest own cell lies 22.1 um (group),
       26.1 um (corner turn) and 24.5 um (top) from the nearest spare of
       each kind, over the top's strip and channels. The top's 1,437 port
       buffers in its full edge columns, where no cluster fits, are counted
       apart (45 to 101 um).
   * - 18
     - The plan listed the layers that the ECO changes under the frozen
       ``layers`` key, which holds the named layers unchanged. The first new
       M2 wire would fail the check, while M6 to M9 went unchecked. An
       incremental route also rips up neighbours and the M7 clock spine,
       which fixed wires do not stop.
     - serious
     - ``layers`` holds M6 to M9 and the vias above M5. The changed nets are
       routed in a scratch session in which every other net is held as
       special wiring, with M5 as their top layer, and spliced into the
       edited DEF. The bound on nets routed again is set from the mapping
       before the run.
     - In *Release 2.1* the frozen check of ``xbar_top_v2_1`` passed all 15
       items: ports, pins, pin order, outline, placement and base layers
       unchanged, and no change on V5, M6, V6, M7, V7, M8, V8, M9 or V9.
       It counted 26 nets routed again, the mapping's count, and 0 cells
       added, removed, moved or resized. The GDS differs from 2.0's on V1 and
       M2 to M5 with their vias alone (``make v2.1-masks``).
   * - 19
     - Taken from a ``map_swap`` register's output, the flag rises one edge
       after ``swap_pending`` falls. A ``STATUS`` read loaded on that edge
       shows bits 0 and 4 both at 0 after a made swap, or, if the RTL sets it
       a cycle earlier, equivalence fails on a clear at that edge.
     - serious
     - The set is taken from the net at a ``map_swap`` register's D pin, so
       the flag rises on the edge at which ``swap_pending`` falls.
     - The patched bench reads ``STATUS`` on every edge from three before to
       three after a swap and never sees bits 0 and 4 both at 0 after the
       commit (``collisions``, each of the seven placements counted), and it
       fails a copy of the RTL that sets the flag one edge late. The proof of
       the ECO's netlist against the synthesized patched RTL passes, and the
       same proof of release 2.0's top fails.
   * - 20
     - A plain spare flip-flop outside the chains leaves every stuck-at fault
       on its next-state gates undetectable, and breaks full scan.
     - moderate
     - A scan mux from spare gates, and the flag spliced into a top
       ``adc_clk`` chain with its polarity kept. The chain list follows.
     - The flag's flop sits in chain 21 between ``u_station1.slot_out[109]``
       and ``u_station2.slot_out[151]``. The scan flush through all 24
       chains of the 2.1 top passed (chain 21 with 282 flops), the floorplan
       check traces the chain through the mux, and shift-mode hold passed at
       sign-off. A copy with the mux's select taken off ``scan_en`` fails
       the floorplan check.
   * - 21
     - The 48 spares at the top include six tie cells, so 36 gates and 6
       flip-flops can be used, one of each kind a cluster. A second gate of a
       kind lies about 40 um away, not within 30 um.
     - minor
     - The plan states the usable count, and the gates of each kind are
       counted before the clusters are chosen.
     - The ECO script counts the spares of each kind before it maps (6 of
       each) and uses 10 gates and one flop: three inverters, two NAND2, two
       AOI21, two OAI21 and a buffer from three clusters, listed with their
       roles in ``reports/eco_spares.txt``. The hand-off's spare list of the
       2.1 top leaves those 11 out and lists 37.

   * - 22
     - The stage-1 part registers have no reset. With gates that open only at
       a swap, a part that never held a slice keeps what scan or power-up
       left in it, and stage 2 ORs it into every sample of the slot. After
       an ``adc_clk`` reset in mid-traffic with slot 3 on slice 20 (part 3),
       the selects go back to slice 3 and part 3 keeps slice 20's last
       sample for good.
     - serious
     - Every part whose slice leaves it, at a swap or a reset, loads zero
       once. The part and select gates are open while ``rst_n`` is low, which
       lasts at least three edges.
     - ``make check-part-reset`` runs the final group netlist from random
       and from all-ones flip-flop states: three reset edges, then every slot
       carries its own slice; a swap of slot 3 to slice 20; a reset of three
       edges in mid-traffic, after which slot 3 carries slice 3 with no bit
       of slice 20. All eight items passed at sign-off. A netlist built from
       RTL whose part gates lack ``!rst_n`` fails six of them (971 of 975
       samples wrong after the first reset, 37 of 1,075 after the second).
   * - 23
     - The plan's 1.5 to 2 mW a group leaves out the gates' own cost. 100
       part gates and 25 select gates of 2.19 fF each cost about 0.2 mW, so
       the crossbar gives about 1.1 mW of the 1.56 mW needed.
     - moderate
     - The estimate is stated net of the gates, the 354 configuration
       registers are gated too, and the physical share is estimated per
       level.
     - The 2.0 baseline by module (run record *Power baseline of release
       2.0*) and each change's figure before and after (run record *Release
       3.0*). Gating alone took the group from 10.41 to 8.09 mW, 2.3 mW net of
       its 104 gates: one gate serves all 650 selects, since their enable is
       common, so the crossbar needed 101 gates, not 125.
   * - 24
     - 25% less leakage at SS cannot be reached with LVT flip-flops only.
       They are about 45% of a group's leakage at SS, hold cells 5 to 7%, so
       more than half of the logic would have to go RVT.
     - moderate
     - RVT flip-flops are allowed on internal registers with slack at SS,
       never on a partition's port registers.
     - ``make check-leakage`` measures each final netlist at SS with its
       threshold counts of flip-flops and logic, against release 2.0's
       158.9, 90.7 and 41.6 uW. Flip-flops were in fact 85% of the
       partitions' leakage in 2.0. The threshold swap keeps every register
       on a partition port path LVT (376 in a group, 1,409 in the corner
       turn) and turns the rest with slack to RVT.
   * - 25
     - 16.29 x 0.95 is 15.48, so the corner turn's bound of 15.45 mW is 5.2%
       below 2.0, not 5%.
     - minor
     - The plan and the limit's comment say 5.2%.
     - Sign-off's own 2.0 figures give 108.59 less 92.34, or 16.24 mW, for
       which 15.45 mW is 4.9% less. The corner turn's ``cell_power_mw`` at
       sign-off of release 3.0 is 15.35 mW.
   * - 26
     - The east-west outline turned gives a 39 um corner turn whose cut
       through an inner macro of the middle band carries about 493 wires
       against about 485 tracks with the router's 25% reserve kept.
     - serious
     - Narrower, taller groups and a taller corner turn at the same areas.
       The corner turn is floorplanned and globally routed first and
       accepted only with no overflow and the reserve kept. Its M6 straps may
       be thinned within the 1.0% IR share, and the engine pins stay in
       engine order.
     - ``make check-route-reserve`` on the corner turn's clock-tree database
       (run record *North-south corner turn*). Seven floorplans, among them a
       second outline split (groups of 48.06 x 119.88 um, a corner turn of
       196.83 x 48.33 um) and thinned M6 pairs, took the edges over the
       reserve from 672 to 13 to 31, each one track over, with no edge over
       the real capacity. Sign-off's IR checks ruled the thinned pairs out
       (1.9% in the partition with pairs over the macro row alone, 7.5% to
       11.4% at the top with pairs at 8.64 um), so the release keeps the
       east-west pitch and 26 edges. The row is open in ``signoff/pending``.
       The final route has no violation.
   * - 27
     - The north-south top instantiates ``slice_group`` and
       ``corner_turn``, and sign-off binds a hardened partition to the RTL
       module that its ``[[macro]]`` names, so views named ``slice_group_ns``
       can't be signed off, and the north-south GDS holds structures named as
       east-west ones with other contents.
     - serious
     - The north-south levels are signed off under the RTL's names, with the
       top's ``[[macro]]`` entries naming the north-south partitions' own
       reports. A hand-off step renames the views and prefixes every non-kit
       structure, checked against the signed-off views, and a merge of both
       variants' GDS fails on any name with two contents.
     - The north-south sign-off runs, whose levels check reads the reports in
       ``build/signoff/slice_group_ns`` and ``corner_turn_ns``. ``make
       handoff-ns`` renames the views and runs ``check-rename`` (text and GDS
       under the name map, one equivalence proof a level) and
       ``check-gds-merge``, and ``check-rename-selftest`` shows each check
       failing on its bad input.
   * - 28
     - The north-south edge bands lie where no M8 strap of the die passes, so
       the port buffers' rails reach no strap and the grid check fails at
       floorplan.
     - moderate
     - Each edge band gets a horizontal strap pair of its own, stacked to the
       M9 straps that cross it.
     - The top's floorplan grid check and sign-off's grid and IR checks. The
       build also needed the die's M8 pattern shifted off the bands, the top's
       M5 straps kept off the partitions' edges where their pins lie on M5,
       two free rows between the corner turn and the north band, denser M7
       straps over the corner turn and denser M5 straps in the group (run
       record *North-south top*).
   * - 29
     - The floorplan check holds the top to the east-west pin sides, which
       the north-south top fails.
     - moderate
     - The specification gains a north-south floorplan section, and the
       floorplan check takes one pin-side table per variant.
     - ``make check-floorplan-<level>`` of both variants, the north-south
       group in CI, and ``check-floorplan-selftest-slice_group_ns``, which
       moves pins to the wrong edges and swaps slices.
   * - 30
     - A group core of 94.392 um is 349.6 rows, and 350 rows give 5,783 um2,
       over the limit. With the pairs at MY and R0 the read data pins would
       face south, away from the read rotator.
     - minor
     - Outlines are whole sites and rows inside the locked areas, and the
       pairs are flipped about the x axis (MX and R180).
     - The floorplan logs and sign-off's die-area goals (5,761, 9,513 and
       36,477 um2), and the floorplan check's macro orientation item.

Rows covered in part
--------------------

The rows that were open before release 1.0 are closed. The release run's
gate-level runs pass on the netlists (row 6), and the top's crossing check
passes (row 12). These rows are still checked only in part:

* Row 3. The route closes at all three levels, but no check looks at the
  layers that the slot buses take over the groups.
* Row 4. Hold at the macro inputs, like any timing through the register
  files, rests on their typical-only view and must be repeated once a
  characterized model replaces it (Integration notes, section Checks for the
  chip). The BUFx12f leaf at each macro is in the netlist but not checked.
* Row 7. The bench fails a frame built from two maps, but it checks the frame
  at which a swap lands only to the width of the commit's window.
* Row 9. The block's insertion is 352 ps at most, so the 600 ps target has
  not been timed.
* Row 11. The neighbours' clock arrival against the block's insertion can
  only be checked with the chip.

The gate-level runs have no cell delays, and none of them simulates the
netlists of all three levels together. Timing therefore rests on sign-off's
static timing and on flat timing.
