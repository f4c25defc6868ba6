Implementation flow
===================

Tallapoosa-XBAR is built level by level: the group partition ``slice_group``
(four copies), the corner-turn partition ``corner_turn`` and the top
``xbar_top``. Each level goes through synthesis and then a layout flow of
Tcl stages that the Makefile drives, from floorplan to a filled, extracted
layout and its GDS. The partitions hand the top a LEF and a timing view per
corner, and the top is laid out on those views with its own clock tree. Which
tool runs each step is in the tools notes, *Tools*.

Stages
------

Every level has its build folder ``build/<level>/`` with one database per
stage. Each layout stage also writes the database as DEF and Verilog.

==============  ============================  =============================  ============================================
Stage           Target                        Output                         Work
==============  ============================  =============================  ============================================
synthesis       ``make synth-<level>``        ``1_synth.v``                  RTL to gates at SS, partitions as black
                                                                             boxes at the top
floorplan       ``make floorplan-<level>``    ``2_floorplan.odb``            outline, pins, macros, taps, power grid,
                                                                             scan swap
placement       ``make place-<level>``        ``3_place.odb``                global placement, scan stitch, spare
                                                                             cells, port buffers, electrical repair,
                                                                             detailed placement
clock tree      ``make cts-<level>``          ``4_cts.odb``                  the level's ``clock.tcl``, tree, root
                                                                             buffers to the common insertion, setup
                                                                             and hold repair
routing         ``make route-<level>``        ``5_route.odb``                global route, threshold swap (partitions),
                                                                             repair on global routes, detailed route
ECO             ``make eco-<level>``          ``5_eco.odb``                  extraction, repair of what is still
                                                                             violated, incremental route, threshold
                                                                             swap (top)
final           ``make final-<level>``        ``6_final.odb``, SPEF at SS    fill, extraction, final timing in both
                                              and FF                         modes
GDS             ``make final-<level>``        ``6_final.gds``                stream-out of the final DEF with the kit's
                                                                             cell layouts
views           ``make final-<partition>``    ``abstract/<level>.lef``,      LEF and one timing view per corner, from
                                              ``<level>_SS.lib`` and so on   the final database
merge           ``make gds-xbar_top``         ``xbar_top.gds``               the top's GDS with the partitions' GDS in
                                                                             their cells
hand-off        ``make handoff``              ``build/handoff/``             the views for chip integration
==============  ============================  =============================  ============================================

A stage is redone when the content of its inputs changes, not their dates.
Before each stage, ``scripts/stamp`` hashes the inputs (the previous stage's
output, the stage scripts, ``flow/lib``, the level's settings and constraints,
and the tool settings) and rewrites the stage's ``.sha`` file only when the
hash differs. The stage's output depends on that file, so make restarts from
the first stage whose inputs changed. A GDS is streamed again only when the final
DEF or the views it reads change in content, so that the GDS stays the file
that sign-off checked. The RTL files of a level are found by
``scripts/rtl_files.tcl`` from the top module down, with one module per file.

The corner turn's floorplan waits for the group's, because its height follows
from the group column. The top's floorplan waits for the partitions' views,
and every top stage is redone when a view changes. ``ABSTRACT_STAGE`` picks
the partition stage that the views are written from (``6_final`` by default,
``3_place`` or ``2_floorplan`` for a trial top).

Stage scripts
-------------

The stage scripts in ``flow/stages`` run in the place-and-route tool with
``LEVEL`` and ``BUILD_DIR`` set. They read the previous database, the
functional constraints and ``flow/<level>/setup.tcl``, and source the
level's own ``floorplan.tcl`` and ``clock.tcl`` where they exist. Everything
generic lies in ``flow/lib``:

* ``kit.tcl`` holds the ASAP7 files, the cell lists and the barred cells,
  and is also read by synthesis.
* ``flow.tcl`` reads libraries and stages, sizes the outline, places ports
  along an edge, checks the constraints and writes the reports.
* ``power.tcl`` builds a standard-cell grid from the level's strap list.
* ``scan.tcl`` swaps and stitches the scan chains.
* ``spares.tcl`` inserts, lists and checks the spare cells.
* ``threshold.tcl`` swaps cells with slack to their RVT twin.

``flow/stages/layout.tcl`` holds what the later stages share: the clock
figures, the hold-buffer count in each stage summary, the port constraints
read again once the tree exists, and extraction. A few steps take options that
the place-and-route tool has beyond OpenROAD's (a skew bound for the tree
builder, extraction rules for estimates on global routes, and a limit on
repairs). ``tools/layout.tcl`` gives them, and without it these steps run on
OpenROAD's commands alone.

The later stages do this:

* Clock tree. The level's ``clock.tcl`` runs first. The corner turn puts a
  leaf buffer at each macro there, and the top builds its H-tree (see Top
  back end). The tree builder then works to a 30 ps skew bound. A partition
  whose register mean at SS falls short of ``clock_insertion_target`` gets root
  buffers at its clock pin, so that every partition sees the clock the same
  delay after its pin. Setup is repaired at SS, then hold at FF. Hold repair
  may use the delay cells ``HB1xp67`` to ``HB4xp67``, which the bar on ``xp``
  cells would otherwise exclude. At the top, where such a cell at the driver
  end of a long net would break the slew limit, ``flow/xbar_top/hold.tcl``
  first pads each hold miss that has setup to spare with a delay cell at its
  load pin, steps the cell up while the miss remains, and names it
  ``hold_pad<n>``. The same padding runs before hold repair on global routes.
* Routing. Global routing keeps 25% of every layer free and stops on
  overflow. In the partitions the threshold swap comes next (section
  Thresholds), so that the repairs see the slower cells. Repairs on global
  routes use estimates that follow the kit's extraction rules, and hold is
  repaired to ``route_hold_margin``. A second
  electrical repair after hold repair buffers long nets that a hold cell now
  drives, and a second hold pass recovers the hold slack that these buffers
  cost.
* ECO. The routed database is extracted and timed as sign-off times it. If
  setup at SS, hold at FF (under ``route_hold_margin``), slew, capacitance or
  fanout is violated, only those kinds are repaired on incremental global
  routes. Hold repair here keeps 10 ps of setup, since hold cells on the
  group's chain inputs once left that path at -2.1 ps after extraction. The added and resized
  cells are legalized with every other cell locked, the nets on them are
  routed again, and the stage lists every changed cell. With nothing violated
  the routed database is saved unchanged. The top swaps thresholds at the end
  of this stage. The top's own ECO file asks more of its scan ports than its
  constraints do, because flat timing counts from the block's mean arrival,
  which lies ahead of the top's at SS (see Port budgets). The three scan
  inputs that top registers capture get 15 ps more hold, the three scan
  outputs that they drive 60 ps less delay, and the paths from the scan ports
  to the partitions' scan inputs stay 32 ps (groups) and 40 ps (corner turn)
  under the period, so that the threshold swap leaves them within the
  partitions' budgets. Late misses are fixed here, not by running earlier
  stages with other settings.
* Final. The stage inserts fill without decap cells, extracts with the kit's
  rules and times the functional and shift modes. The kit has one set of
  extraction rules, so the SS and FF SPEF files hold the same values.
* Views. Each view is written in a session of its own. The LEF blocks every
  layer that the partition uses over its whole outline. The timing views come
  from the final database with its SPEF and the functional constraints
  without ``set_driving_cell``, which would otherwise add about 25 ps to every
  arc.

Settings
--------

A level's ``floorplan.tcl`` is responsible for the outline, the pins, the
macros, the taps and the power grid. The common stages read these settings
from ``setup.tcl``:

============================================  ==============================================================
Setting                                       Meaning
============================================  ==============================================================
``core_utilization``                          share of the core that the synthesized cells after the scan
                                              swap and the macros fill
``core_aspect``                               core width over height (group only)
``core_size``                                 sites and rows of an outline that the level holds (group
                                              only, release 1.x's outline)
``min_routing_layer``, ``max_routing_layer``  signal layers, the highest also the clock's
``place_density``                             target density of global placement
``scan_chains``                               each clock with the numbers of the chains on it, such as
                                              ``{adc_clk {0 1 2 3}}``
``spare_pitch``, ``spare_cells``              pitch of the spare grid in um, and the kind and cell of each
                                              spare in a cluster
``clock_wire_layer``                          layer whose values estimate clock wires before routing
``clock_buffers``, ``clock_root_buffer``      cells of the tree and of its root
``clock_max_skew``                            skew bound of the tree builder, 30 ps
``clock_insertion_target``                    register mean at SS that each partition pads to, 185 ps on
                                              placement estimates (0 at the top)
``hold_margin``, ``route_hold_margin``        hold margins at the tree and on global routes
``hold_cells``                                delay cells that hold repair may use
``hold_pad_cells``, ``hold_pad_margin``       delay cells that the top puts at load pins before hold
                                              repair, and the hold slack at FF they aim for (top only)
``hold_pad_setup_reserve``                    setup slack at SS that a padded path must keep (top only)
``core_sites``                                width of the corner turn's core in sites, held from release
                                              2.0
``threshold_stage``                           ``route`` or ``eco``, where the threshold swap runs
``threshold_ignored_ports``                   inputs (reset, scan enable) whose fan-out does not make a
                                              register a port register
``threshold_kept_registers``                  registers that keep their threshold by name (the top's
                                              synchronizers)
``threshold_setup_limit``                     setup slack at SS under which a swap is undone, 10 ps in the
                                              partitions and 20 ps at the top
``threshold_hold_limit``                      hold slack at FF under which a swap after the ECO is undone
``threshold_steps``                           slack steps, in ps, from which cells are swapped in turn
``route_adjustment``                          share of each layer that global routing keeps free
``fill_cells``                                fill cells of the final stage
============================================  ==============================================================

The partitions route hold to 7 ps on global routes and the top to 5 ps.
Flat timing of the assembled design reads hold inside a partition up to 6 ps
worse than the partition alone, so each partition hands over about that much.

Libraries
---------

Setup is timed at SS (0.63 V, 100 C) and hold at FF. Synthesis reads the LVT,
RVT and SLVT libraries, LVT first. Flip-flops and clock buffers come out LVT.
The ``x1p`` cells are barred to keep M1 to M3 routable. Synthesis may use the
small ``xp`` gates, which hold most of the kit's inverting gates, but the
repairs may not, and the delay cells among them are left to hold repair.
SLVT is counted at every stage and must stay under 35% of the cells.

Thresholds
~~~~~~~~~~

An RVT flip-flop leaks about a seventh of an LVT one at SS, and flip-flops
held 85% of release 2.0's leakage in the partitions. ``raise_thresholds``
turns every LVT or SLVT cell with setup slack into its RVT twin, which has
the same footprint and pins. It works down ``threshold_steps``, swapping the
cells whose worst pin slack lies above each step, and then undoes the swaps
on every path under the limit, on their side loads, and on the registers
that share a leaf net with such a path's ends, whose clock pin loads moved
the clock. Registers on a partition port path keep their threshold, as do
the clock network, spare cells, ties, registers with an asynchronous reset
and the top's synchronizers. The partitions swap ahead of the route stage's
repairs and the top after its ECO (run record *Release 3.0*). Each stage
lists the swapped cells in ``reports/5_route_thresholds.txt`` or
``reports/5_eco_thresholds.txt``.

The constraints carry 28 ps of setup and 8 ps of hold uncertainty, derates of
5% early and late on cells and nets, and 10% on the register file, whose
view is typical only.

Sizes
-----

The delay-line depth is D = 12. Synthesis gives these counts
(``reports/synth_results.txt`` of each level). The plan compares them with
D = 8 (Plan, section Choice of D).

===============  ==========  =========  ============  ==============================
Level            Cells       Registers  Area (um2)    Note
===============  ==========  =========  ============  ==============================
``slice_group``  14,108      4,971      2,471.5       14,118 and 2,472.6 um2 in 1.x
``corner_turn``  8,845       3,037      4,180.8       12 macros included, 2,809 um2
``xbar_top``     2,040       914        331.2         partitions as black boxes
===============  ==========  =========  ============  ==============================

These are release 2.0's counts. Release 3.0's synthesis, with the group's
clock gates and the ``xp`` gates, gives 15,526 cells, 4,973 registers and
2,343.1 um2 in the group, 8,199 cells and 4,008.4 um2 in the corner turn and
2,026 cells and 325.6 um2 at the top.

The synthesized cells are larger than the plan's 0.135 um2 estimate (0.175 um2
on average in the group), because synthesis uses complex AND-OR cells, so the
counts are lower at a similar area.

Utilization
~~~~~~~~~~~

The floorplan sizes each partition's core so that the synthesized cells after
the scan swap, plus the macros, fill the target (52% in the group, 50% in the
corner turn) to within the rounding to whole rows and sites. Taps, port and
repair buffers, the clock tree and the hold buffers come on top of that, so
the final layouts of release 2.0 stand at 57.8% and 55.6% with the spare
cells (run record *Release 2.0*).
The utilization target is a sizing rule, not a bound on the final layout.
Release 3.0 holds the partitions' outlines of release 2.0, and its smaller
netlists fill them to 49.6% (group) and 48.1% (corner turn) at floorplan.
The flow's check on a held outline stops a netlist that fills it more than a
point over the target and lets a smaller one through. The floorplan check
measures the placed design, 52.7% and 52.6%.

Group outline
~~~~~~~~~~~~~

Each flip-flop becomes a scan cell about 0.073 um2 larger, which adds 362 um2
to the group. The floorplan log reads 2,835.0 um2 of cells. At 52% and a core
1.64 times as wide as tall:

* core area 2,835.0 / 0.52 = 5,452 um2
* core height (5,452 / 1.64) ^ 0.5 = 57.7 um, rounded up to an even 214 rows
  of 0.27 um = 57.78 um
* core width 5,452 / 57.78 = 94.36 um, rounded up to 1,748 sites of 0.054 um
  = 94.392 um
* die 96.444 x 59.940 um, with margins of 19 sites (1.026 um) and 4 rows
  (1.08 um)

These are release 1.x's figures, and its outline stands in release 2.0.
There the floorplan log reads 2,833.9 um2 of cells, which would round to
1,747 sites, so the group's setup holds the 1,748 sites and 214 rows
(``core_size``). The cells fill that core to 52.0%, and the floorplan stops
if a held outline is more than one point off the utilization.

The column is four group heights, and the die is about one and a half group
widths wide. A group 1.64 times as wide as tall therefore gives a die about
1.6 times as tall as wide.

Corner-turn outline
~~~~~~~~~~~~~~~~~~~

The corner turn spans the group column, so its height is fixed and its width
follows from its area:

* die height 4 x 59.940 + 3 x 1.536 = 244.37 um, which holds 897 rows
  (242.19 um) inside 1.08 um margins, so the die is 244.35 um tall
* cells after the scan swap 1,650.3 um2 plus 12 macros of 234.1 um2, in all
  4,459.3 um2, which at 50% needs 8,918.6 um2 of core
* core width 8,918.6 / 242.19 = 36.83 um, rounded up to 682 sites = 36.828 um
* die 38.988 x 244.350 um

Top outline
~~~~~~~~~~~

The top's die follows from the outlines of the partitions' LEF views:

* The groups sit on the M4 pitch (0.048 um) so that their edge pins fall on
  the top's tracks. A group step of 59.940 + 1.536 um rounds up to 61.488 um,
  and the column is 4 x 61.488 - 1.548 = 244.40 um.
* Two pitches of slack give 906 rows (244.62 um) of core, and 1.08 um margins
  a die 246.78 um tall.
* The core is 96.444 + 10.0 + 38.988 = 145.43 um wide (group, strip, corner
  turn), or 2,694 sites (145.476 um).
* Each side adds a column of port buffers: 1.08 um from the die edge, 0.378 um
  of column (one tap and one BUFx2) and a 0.216 um halo, 1.674 um in all, so
  the die is 148.824 um wide.

The die is 148.8 x 246.8 um, 1.66 times as tall as it is wide.

Placement inside the group
--------------------------

The ADC pins lie on the west edge in port order (slice 0, bit 0 at the north
end) and the slot pins on the east edge in slot order, on M4. The control,
clock, reset and scan pins sit in the middle of the east edge between slots 12
and 13. With the pins placed so, timing-driven placement already puts the
input registers and delay lines in the west part in slice order, the crossbar
in the east half and the slot registers along the east edge. We set no region
or fence, because none was needed and each would only cost the placer room.

Power grid
----------

The group has M1 and M2 rails and M5 straps (0.12 um wide, 4.32 um pitch,
which is a multiple of the M5 track pitch). The straps are the block's supply
pins, which the top reaches with its via stacks. The corner turn adds M6
straps, and M5 straps of its own over each macro pick up the macro's M4
supply pins. The share of the static drop inside a partition is 1.0%.

The partitions' whole sign-off runs (commit ``65a2abd``) read these at TT on
the workload run:

===============  ==========  ===========  ===========================
Level            Power       Static drop  Note
===============  ==========  ===========  ===========================
``slice_group``  9.8 mW      0.13%        VSS, VDD 0.12%
``corner_turn``  103.4 mW    0.57%        88.3 mW of it in the macros
===============  ==========  ===========  ===========================

The macro power and the drop that follows from it come from the register
file's typical-only view and are estimates.

Scan
----

Every flip-flop with a scan twin becomes a mux-D scan flop (``SDFHx1`` for
``DFFHQNx1`` and so on) in the floorplan stage, with its enable on
``scan_en``. Flip-flops with an asynchronous reset have no twin and stay off
the chains. After the first global placement the chains are stitched by
location. The scan flops of a clock are split into as many horizontal areas as
the clock has chains, and each area is ordered in a serpentine of stripes
about 3 um tall that starts and ends on the east side. A chain whose last flop
is a synchronizer's first stage (``stage1``) is reordered.

The ASAP7 scan flop has only ``QN``, so every link inverts. A chain of odd
length gets an inverter in front of ``scan_out``, so every chain shifts
``scan_in`` to ``scan_out`` without inversion. ``scan_chains.txt`` in the
build folder lists each chain in order with the polarity in which each flop
holds the shifted bit (0 for the value of ``scan_in``). The ties on
``scan_out`` that the RTL holds are removed, with the logic that only fed them.

The floorplan check reads these chain lengths on the placed DEF:

===============  ==================================================
Level            Flops per chain
===============  ==================================================
``slice_group``  1,243, 1,243, 1,243 and 1,242
``corner_turn``  760, 760, 760 and 757
``xbar_top``     281, 281 and 280 on ``adc_clk``, 56 on ``reg_clk``
===============  ==================================================

``scan_en`` is held by case analysis in the functional constraints, so the
port buffers leave it out. It gets a buffer of its own at the pin, and the
electrical repair builds its tree.

Spare cells
-----------

Release 2.0 is the base layout for later metal-only ECOs, so every level
carries clusters of spare cells. The placement stage inserts them after the
scan stitch, so that none is on a chain, and detailed placement legalizes them
with the other cells. Each cluster holds one cell of each kind in
``spare_cells`` and a tie cell:

======  ========================  ===========================================
Kind    Cell                      Inputs
======  ========================  ===========================================
inv     ``INVx2_ASAP7_75t_L``     A
buf     ``BUFx2_ASAP7_75t_L``     A
nand    ``NAND2x1_ASAP7_75t_L``   A, B
nor     ``NOR2x1_ASAP7_75t_L``    A, B
aoi     ``AOI21x1_ASAP7_75t_L``   A1, A2, B
oai     ``OAI21x1_ASAP7_75t_L``   A1, A2, B
flop    ``DFFHQNx1_ASAP7_75t_L``  D, CLK
tie     ``TIELOx1_ASAP7_75t_L``   none, output L on the cluster's tie net
======  ========================  ===========================================

The cells are LVT and none of them is barred by the kit. The flip-flop is a
plain one, not a scan cell. A cluster takes 0.875 um2 in a run of 3.24 um.

The cluster at grid column c and row r, both counted from 0 at the south-west
corner of the core, holds ``spare_<c>_<r>_<kind>`` for each kind. Its tie
cell ``spare_<c>_<r>_tie`` drives the net ``spare_<c>_<r>_low``, which holds
every input of the cluster low, the flip-flop's D and CLK included. The
outputs are left open. The gates, the tie cells and the tie nets are marked
dont_touch, so that no repair resizes, buffers or removes them. The
flip-flops are not, because a dont_touch flip-flop stops the clock tree
builder. Their clock pin is tied low, so the tree builder never reaches them.

Grid
~~~~

The core is split into ``ceil(width / spare_pitch)`` columns and
``ceil(height / spare_pitch)`` rows of equal size, with a grid point in the
middle of each. A grid point on a block or a placement region moves to the
nearest piece of row that holds the whole cluster. A point is dropped if no
own cell lies within 30 um of its place. A point that lands within half a
pitch of a cluster already kept joins it, and the least moved point is kept.

We measure reach as the distance from the centre of each own cell (no block,
tap, fill or spare) to the centre of the nearest spare of each kind, after
detailed placement. The worst over all kinds must stay within 30 um for
every own cell that has a row within reach that could hold a cluster. A grid
of pitch p leaves no point of the core more than p / sqrt(2) from a grid
point, 28.3 um at 40 um. The spares may take at most 1% of the level's own
cell area, and the insertion stops with an error above that.
``reports/3_place_spares.txt`` gives the counts, the share and the farthest
own cell. In the release 2.0 build these are:

===============  =====  ======  ========  =====  ========  ===============  ==========
Level            Pitch  Grid    Clusters  Cells  Area      Share            Farthest
===============  =====  ======  ========  =====  ========  ===============  ==========
``slice_group``  40     3 x 2   6         48     5.25 um2  0.18% (0.17%)    22.1 um
``corner_turn``  40     1 x 7   7         56     6.12 um2  0.33% (0.30%)    26.1 um
``xbar_top``     45     4 x 6   6         48     5.25 um2  0.88% (0.80%)    24.5 um
===============  =====  ======  ========  =====  ========  ===============  ==========

The share is of the own cell area at placement, and in brackets of the whole
cell area of the final layout, which has grown by the tree, repairs and hold
cells. The corner turn's single column of grid points falls in the
channel between its two macro columns. The group's figures are those of one
copy, and the block holds four.

The top's own cells lie in the strip and in the two edge columns. The edge
columns hold exactly one tap and one port buffer in each row, so no cluster
fits there, and every grid point moves into the strip. The 24 points join
into six clusters along the strip's west side. The 1,437 port buffers in the
edge columns are 45 to 51 um (east) and 97 to 101 um (west) from the nearest
spare, and the report counts them apart as cells with no free row within
reach. With 596 um2 of own cells when the spares go in, the top's budget is
6.0 um2. Six full clusters fit in it and seven would not, while a pitch of
50 um gives only five.

Checks
~~~~~~

The placement stage writes ``spares.txt`` in the level's build folder, with
the name, the cell and the place of each spare. The placement, clock tree,
routing, ECO and final stages then check against it before they save the
database, and stop with an error that names the faulty spares if any of these
fails:

* every spare of the list is there with its cell, and no other cell is named
  like a spare
* no output of a spare reaches a cell or a port, and each tie cell drives its
  own tie net
* every input of a spare is on its cluster's tie net
* no spare is a scan cell or is listed in ``scan_chains.txt``
* the gates, the tie cells and the tie nets keep dont_touch

``make check-spares-selftest`` removes ``spare_0_0_nand`` from the placed
group and must see the check fail on it, after the intact layout has passed.

The flow's constraint check (``check_setup``) reports the spare flip-flops'
clock pins as unclocked. Their clock is tied low on purpose, so the check
leaves out findings that name only pins of spares. Sign-off's check of
unconstrained registers passes on them as they are. For the same reason the
floorplan check's scan coverage and the clock tree check's register clocks
leave the spare flip-flops out.

``make spare-list`` writes ``build/<level>/spare_list.txt`` from each level's
final database, with the name, cell, place in um and orientation of every
spare, and ``make handoff`` copies the lists into ``spares/``.

Top back end
------------

The top goes on from placement like a partition, with the partitions as
blocks whose LEF and timing views the make rules keep current. Its
``clock.tcl`` builds the H-tree by script before the common tree stage runs:

* The root (BUFx16f) sits in the middle of the strip at the mean height of the
  four group clock pins. The clock pin's net crosses the groups in the middle
  channel on M6.
* An M7 spine runs one group pitch north and south to two BUFx12f branch
  points, each of which drives two matched branches into two group pins.
* A BUFx6f, one branch length north of the corner turn's clock pin, drives
  that pin, so its branch is as long as each group branch.
* The top's own registers hang on a sixth leaf below a BUFx12f beside the
  root. BUFx2 pads go between the spine and that leaf until the top's
  registers are no more than ``clock_leaf_lead`` (3 ps, 6 ps in the
  north-south top) ahead of the partitions' at FF, and the last pad is trimmed with the fastest cell of
  ``clock_pad_trims`` that still keeps them there.

The trunk, leaf and pad nets are marked as clock nets, so that the stage's own
estimate follows the clock layer. ``clock_insertion_target`` is 0 at the top,
because root buffers at the pin would delay every branch alike. The tree is
balanced on estimates, and the run record *Top clock tree*, section Figures,
gives the extracted figures.

The top's final GDS leaves the partitions' cells and the register files'
cells empty. ``scripts/merge_gds.py`` then fills the partition cells from their
own final GDS, checks that every cell they share with the top is equal, and
writes ``xbar_top.gds``. The register file stays empty, as the kit has no
layout for it.

``make flat-timing`` reads the final netlists and SPEF of all three levels,
with each group copy under its own instance, and times both modes at SS and
FF with the top's constraints. It lists every path between registers of two
levels with the tree branches at each end.

Sign-off targets
----------------

==================================  =======================================================
Target                              Work
==================================  =======================================================
``make early-<level>``              sign-off's early run on the placed DEF, or on the
                                    netlist of a level without layout
``make signoff-partial-<level>``    the layout part of sign-off (slack, electrical, clocks,
                                    placement and routing) on the final layout
``make signoff-<level>``            the whole sign-off run of one level
``make flat-timing``                the whole block timed flat, as above
``make check-own``                  scan flush through every chain, four-state run after
                                    reset, the targets that sign-off does not bound, the
                                    clock-tree targets across the hierarchy, and the
                                    register port at a reset edge
``make check-floorplan-<level>``    pins, order, the pin table, bands, macros, scan chains,
                                    layers and utilization on the placed DEF
``make signoff``                    all of the above, in order
``make release RELEASE=1.0``        release 1.0, or 1.1 with ``RELEASE=1.1``, built and
                                    signed off from its own commit in
                                    ``build/release/<name>``
==================================  =======================================================

``make signoff`` first builds every level to GDS (both partitions to their
final stage and views, then the top and the merged GDS). It then runs sign-off
one level at a time, the partitions first because the top's level check reads
their runs, followed by flat timing, the project's own checks and the
floorplan check of each level. Every step runs even after an earlier one has
failed, so that one run lists every miss, and the target fails if any step
failed. Each own check has a selftest that passes only when the check fails on
a known fault from ``tests/cases``.

The pin order of every level is generated into the document *Pin order* by
``make pin-order`` from the placed DEF of each level (``PIN_STAGE`` picks
another stage), and the document is committed. The floorplan check holds each
placed layout to it. A pin on another edge or layer or out of the table's
order fails the check, and so does the first or last pin of a row that lies
more than 0.005 um from its listed position. No stage after the floorplan
moves a pin, so that slack only covers the table's rounding, and a row end
moved by one M4 track (0.048 um) fails. When the pins are changed on purpose,
the table is generated again and committed with the change.

``make ci`` is separate. It places the partitions, proves their placed
netlists and the top's synthesized netlist equal to the RTL, and runs the
early sign-off and the floorplan checks. Its steps run side by side on 15
threads, each once the steps whose output it reads have passed (the run record
*CI run time*).

Port budgets
------------

Every partition port is registered at the pin on the partition side, so most
of a crossing path is the top's wire. The first budgets followed the plan
(Floorplan, Partition budgets): 70% of the period outside for data and
configuration ports, 30% outside for ``rst_n``, and the top's own budgets for
ports on the die edge. We then set every budget against what the top's side
of the same paths takes on the routed top (the generated table *Partition port
budgets at the top*). The edge ports, the scan ports and the hold side of the
stream outputs needed more than the plan gave, and were raised to the measured
use with about 30 ps to spare. All delays count from the mean clock arrival at
the port registers.

===============  ===============================  ========  ======  ======  =============
Partition        Ports                            Way       Max     Min     Partition has
===============  ===============================  ========  ======  ======  =============
``slice_group``  ``adc_data``                     in        480     -6      381
``slice_group``  ``slot_data``                    out       560     -24     301
``slice_group``  ``map_swap``, ``cfg_write``,     in        600     0       261
                 ``cfg_addr``, ``cfg_wdata``
``slice_group``  ``cfg_rdata``                    out       600     0       261
``slice_group``  ``rst_n``                        in        282     0       579
``slice_group``  ``scan_in``                      in        680     0       181
``slice_group``  ``scan_out``                     out       715     0       146
``corner_turn``  ``slot_data0`` to                in        560     0       301
                 ``slot_data3``, ``frame_start``
``corner_turn``  ``rst_n``                        in        282     0       579
``corner_turn``  ``mlse*``                        out       470     -12     391
``corner_turn``  ``scan_in`` and ``scan_out``     in, out   660     0       201
===============  ===============================  ========  ======  ======  =============

Times are in ps in the functional mode of release 2.0. The last column is the
period (888.8 ps) less the outside delay and the 28 ps setup uncertainty. A
negative minimum on an output is a hold requirement outside, so the partition
must hold the output that long after the mean arrival. In the shift mode
every port has 2,000 ps, and the minimums are those of the functional mode on
``adc_data``, ``slot_data`` and ``mlse*`` and 0 elsewhere, as the
specification wants for shift. The flow repairs hold in the functional mode
only, and a shift minimum of -6 ps on the scan inputs left a group's first
scan flop 1.3 ps short of hold in the shift mode.

Release 1.x had 659 ps outside on the slot and control ports, 720 ps on the
scan ports and -12 ps on the slot outputs, at 941 ps. Release 2.0 split them
again from the routed tops' use of them (Plan, section Release 2.0, and the
run record *Closure at 888.8 ps*). The reasons below are those of the first
derivation, and still say where each outside part goes.

The outside parts come from the top's paths:

* ``adc_data`` enters the group from the die's west edge through one of the
  top's port buffers. The top's 380 ps count from the mean arrival at the
  top's own registers, which lie 15 to 20 ps after the groups' at SS, and the
  buffer and wire to the group's pin take about 50 ps more. The routed top of
  the first closure run (commit 3bd1121) used 450 ps of the group's budget,
  hence 480. The minimum of -6 ps covers
  the same offset at FF, where the top gave 0.4 ps.
* ``slot_data`` runs from a group's slot register to a bus station in the
  strip at the height of the corner-turn pin that it feeds. In the worst case
  (group 0 to the southern band) that is about 200 um on M7 and M6. With the
  kit's M7 values (12.5 ohm and 0.147 fF per um) a repeated wire of that
  length and the station's setup take about 200 ps. The spread of the tap
  arrivals (20 ps) and the derates add little, so 659 ps outside leaves the
  top a wide margin (the routed top took 270 ps). On the hold side the
  station's flop needs the data up to 6 ps after the group's mean arrival at
  FF, so the minimum is -12 ps.
* The corner-turn inputs come from a station next to the pin, about 12 um
  away, so the outside part is short and the corner-turn side has the full
  254 ps for the way from the pin into its band.
* ``cfg_*`` runs between the register block at the north end of the strip and
  all four groups (up to about 200 um), and ``map_swap`` and ``frame_start``
  come from the frame timer at mid-height. Both are shorter than the slot
  path on the top side and end in a port register on the partition side.
* ``rst_n`` comes from the last stage of the reset pipeline in the strip and
  fans out inside the partition to every synchronous reset. The group side
  took 426 ps at placement, which is why the reset gets 70% inside.
* ``mlse*`` leaves the corner-turn partition on the die's east edge through
  the top's port buffers. The routed top used 438 ps of it and needed the
  output held 7 ps after the mean arrival at FF, hence 470 and -12.
* Scan ports carry no functional data. The chains run from the top's scan
  ports at the north edge to partitions up to 200 um away, which took up to
  674 ps in the functional mode and 1,804 ps of the shift mode's 4 ns. A
  functional budget of 760 ps left the partitions too little for the hold
  cells that the shift mode's minimum then put on the same paths (the corner
  turn's ``scan_out[3]`` missed by 0.7 ps), so the budget is 720 ps.

At the top, ``adc_group*`` has 380 ps in and ``mlse*`` 420 ps out on
``adc_clk``, and the register port 4.4 ns each way on ``reg_clk``. The two
asynchronous resets and every crossing between ``adc_clk`` and ``reg_clk``
are bounded by one ``adc_clk`` period (888.8 ps) with
``set_max_delay -ignore_clock_latency`` and have no hold check. The top's
scan ports take half the period of their chain's clock in the functional mode
(444 ps on ``adc_clk``, 4 ns on ``reg_clk``). ``reg_wdata[31:5]`` reach no
register, so they get plain delays on ``reg_clk``. A delay from the mean
arrival names a reference pin, and with one the timer would count each of
these inputs as an endpoint without a check.

The generated table *Partition port budgets at the top* sets each of these
budgets against what the top's side of the same paths takes, bus by bus in
both modes, and marks every negative margin. ``make budget-table`` writes it
again from the top's database of ``BUDGET_STAGE`` and fails on any such row.

Functional ECO
--------------

Release 1.1 changes the register block on release 1.0's routed top, and the
frozen RTL, constraints and layout scripts of 1.0 stay as they are. It is
built from its own commit (``38423e0``) by ``make release RELEASE=1.1``,
which runs that commit's ``make signoff-1.1`` in ``build/release/1.1``. The
files and build folders named here are those of that tree. The change is
kept in ``eco/1.1`` as a patch of the RTL and a patch of the testbench.
``make signoff-1.1`` copies ``rtl/``, ``tb/`` and
``design.json`` into ``build/v1_1/src``, applies both patches there, and
synthesizes the patched top with the same script as every level.

``eco/1.1/eco.tcl`` then runs on the released top's final database:

* The fill is removed, and the incremental global route is opened.
* The fan-in cones of the registers that the patch changes are copied from the
  patched netlist. Registers, ports and partition pins are found by name, and
  gates and nets are created under the prefix ``eco_1_1_``. The procedures are
  in ``eco/cone.tcl``.
* Each register's D pin moves to its new cone, and the gates that then drive
  nothing are removed, back to the first gate that still has a load.
* Each new gate starts at the mean place of the cells it drives and is
  legalized into free sites with every other cell locked, so that no cell of
  release 1.0 moves.
* The nets on the new gates are routed again, globally and in detail, and the
  result is saved as ``5_eco.odb`` in ``build/v1_1/xbar_top``.

The common final stage fills that database, extracts it and writes its views,
and the top's GDS is streamed and merged with the partitions' GDS of release
1.0, which are not rebuilt. The list of changed registers is written in the
script. The proof of the final netlist against the patched RTL shows that it
is complete, and the same proof of release 1.0's top against that RTL fails.

The sign-off configuration ``signoff/xbar_top_v1_1.toml`` shares the top's
locked limits and its modes, macros, crossings and budgets. Its frozen table
starts from release 1.0's final DEF and keeps ports, pins, pin order,
outline, clock tree and placement, with the five gates that the ECO removes
named as exceptions. Its goals are the patch's own estimate: no cell moved,
no more cells added than the 41 gates of the changed cones, and no more nets
routed again than three times the 62 nets on them, because the detailed
router also rips up and reroutes neighbouring nets where it works. The
project's own checks run on the 1.1 layout in a make of their own that takes
every layout as built.

Metal-only ECO
--------------

Release 2.1 is built on release 2.0's final top with no cell added, removed,
moved or resized. It is built from its own commit (``1d93e1e``) by ``make
release RELEASE=2.1``, whose ``make signoff`` builds and signs off release 2.0
first, then runs ``make signoff-2.1``, which works in ``build/v2_1``. The
files and build folders named here are those of that tree. The patches in
``eco/2.1`` are applied to a copy of the sources in ``build/v2_1/src`` as for
release 1.1, and the copy is synthesized as the reference for the proofs.
The stage ``build/v2_1/xbar_top/5_eco.odb`` runs four scripts:

* ``eco.tcl`` reads release 2.0's final database, counts the spares of each
  kind, maps the new logic onto them and reconnects the pins. Each group of
  gates takes the nearest cluster that has all its kinds, the read terms
  first, since the read data register is clocked through its gate ahead of
  its launch registers. Nets that the flop joins (clock leaf, scan enable) are
  chosen among those with no wiring above M5. Every net whose pins changed
  loses its wiring, and the script stops if one of them has wiring on M6 or
  above. It writes the edited DEF, the list of changed nets, the spare lists
  and the chain list with the new flop.
* ``route.tcl`` reads the edited DEF in a scratch session, turns every other
  net into a special net whose wires and vias are its special wiring, and
  routes the changed nets on M2 to M5. A violation left by the router stops
  the stage. An incremental route on the routed database would rip up
  neighbours and the clock spine, and fixed wires do not stop it.
* ``splice.tcl`` replaces the changed nets of the edited DEF with their routed
  entries from the scratch DEF, and leaves every other line as it was.
* ``import.tcl`` reads the spliced DEF, puts dont_touch back on the spares and
  their tie nets, checks placement and spares, and times the result on
  extracted parasitics.

The common final stage then writes the views. Its fill step finds no free
site, so the fill stays as released. The frozen table of
``signoff/xbar_top_v2_1.toml`` starts from release 2.0's final DEF, keeps
ports, pins, pin order, outline, placement and base layers, and holds M6 to
M9 and the vias above M5. Its goals are no cell added, removed, moved or
resized and at most 26 nets routed again, the count that the mapping gives
before the route. The own checks, the proofs and the hand-off run on the 2.1
folder in a make of their own, as for release 1.1, and ``make v2.1-masks``
lists the drawn layers on which the merged GDS differs from 2.0's. The run
record *Release 2.1* gives the mapping and the runs that led to it.

North-south variant
-------------------

The north-south layout (specification, section North-south floorplan) is
built by the same stages in levels of its own, ``slice_group_ns``,
``corner_turn_ns`` and ``xbar_top_ns``, each with a build folder of that
name. The stages link the module of the level's name without its suffix, so
every north-south database holds ``slice_group``, ``corner_turn`` and
``xbar_top`` as the RTL names them, and the top reads its partitions' views
from the build folders of its own variant. A level without constraints of its
own reads its module's, and a level without a step's own script (the clock
leaves of ``clock.tcl``, the top's ``hold.tcl`` and ``eco.tcl``) runs its
module's. The north-south group's and top's settings source the east-west
ones and set only what differs. The corner turn's settings are a file of
their own, because the east-west file takes its height from the east-west
group's floorplan. What differs:

==================  ==========================================================
Level               North-south settings and scripts
==================  ==========================================================
``slice_group_ns``  outline of 852 sites and 436 rows, pins on M5 along the
                    south and north edges, M5 straps at 2.16 um, scan chains
                    in north-south stripes that end at the north edge
                    (``scan_port_edge``)
``corner_turn_ns``  outline of the group row's width and 171 rows, one macro
                    row of two facing pairs a band, 5.4 um above the core's
                    south edge, pins on M5 along the south and north edges
``xbar_top_ns``     groups in a row along the south side and the corner turn
                    across the north, strip rows between them, edge bands of
                    three rows with their own taps, M8 pairs and soft
                    placement blockages, the H-tree turned, the top's M5
                    straps kept off the partitions' edges, M7 straps over the
                    corner turn at 2.7 um, the leaf's pads stopping at up to
                    6 ps of lead, and the threshold swap undone where it
                    broke the slew limit
==================  ==========================================================

The east-west partitions' final DEF files are release 3.0's byte for byte.
The tops differ from release 4.0's, since the register port's change gave
them a new netlist (run record *Register port at a reset edge*).

Each own check takes one variant a run, the east-west one unless
``VARIANT=ns`` is given, and reads and writes the build folders of that
variant (``make check-own VARIANT=ns``). The gate-activity count reads the
RTL, which both variants share. ``make check-route-reserve`` routes the
north-south corner turn's clock-tree database globally with its 25% reserve
and fails on any gcell edge over the adjusted capacity (run record
*North-south corner turn*), and its self-test asks for a 35% reserve.

``make check-top-ir`` stands in for sign-off's static drop at a top, which
feeds each partition's current in at the middle of each of its supply pins
and so reads the north-south corner turn's 194.67 um pins as one column of
feed points. It reads the top's final database, the power of each instance
from the top's sign-off run and each partition's from its own, spreads each
instance's current evenly over its supply pins' nodes, feeds the grid along
the top's M9 pins, and fails when the worst drop of either rail is over the
locked 1.5%. ``make signoff`` runs it on the north-south top after that
top's sign-off (``top-ir-ns``), with its self-test, which gives the top's
instances ten times their power and must fail (run record *North-south
top*).

Sign-off judges the north-south levels under the RTL's names from
``signoff/<level>_ns.toml``. Each includes the locked limits of its east-west
level and the same modes, scan and port budgets as the east-west
configuration (``signoff/<level>.common.toml``), and the north-south top's
``[[macro]]`` entries name the north-south partitions' views and reports. The
port budgets were derived again from the north-south top's wires, where they
hold with the east-west constraints (``doc/budgets_ns.rst``).

``make handoff-ns`` writes the north-south views under the modules' names to
``build/handoff_ns/signed``, renames them into ``build/handoff_ns/views``
(``xbar_top_ns``, ``slice_group_ns``, ``corner_turn_ns``, and the prefix
``ns_`` on every other structure of the GDS that is not a kit cell), and
checks them: the GDS by XOR under the name map, every text view line by line
under it, each netlist by an equivalence proof, and both variants' GDS merged
into one library, which fails on any name with two contents. Its self-test
shows each of the four checks failing on its own bad input.

Results
-------

The figures come from the sign-off runs of release 3.0 (``make signoff`` in
two clean clones of commit cea6844, which gave the same layouts, and the
release run at commit 22e44c9, run record *Release 3.0*). Setup is at SS and
hold at FF, with extracted parasitics. Release 2.0's figures are in the run
record *Release 2.0*.

================================  ===============  ===============  ===============
Figure                            ``slice_group``  ``corner_turn``  ``xbar_top``
================================  ===============  ===============  ===============
placed cells                      19,489           14,667           4,924
cell area (um2)                   3,024.7          1,905.1          629.4
core (um)                         94.4 x 57.8      36.8 x 242.2     146.7 x 244.6
utilization                       55.9%            54.3%            93.0%
setup WNS, SS                     +11.9 ps         +28.0 ps         +21.0 ps
hold WNS, FF                      +9.1 ps          +7.8 ps          +11.9 ps
shift setup WNS, SS               +1,454.3 ps      +1,527.5 ps      +515.8 ps
SLVT cells                        84 (0.4%)        11 (0.1%)        6 (0.1%)
RVT flip-flops                    4,543            1,627            841
hold cells                        4.3%             7.0%             2.0%
spare cells                       48               56               48
power at TT                       7.23 mW          107.70 mW        141.88 mW
leakage at SS                     61.8 uW          53.3 uW          21.4 uW
router violations                 0                0                0
================================  ===============  ===============  ===============

The corner turn's 12 macros are not counted among its cells, and the top's
utilization counts the partitions as blocked area. The top's power is the
whole block's. Flip-flops that are not RVT sit on partition port paths or
have an asynchronous reset, and the clock buffers stay LVT.

Open
----

* DRC runs on sampled windows of each die, and markers in rules that the kit's
  own blocks break are not judged. ASAP7 has no LVS deck, so LVS traces the
  metal to the cells' pins without extracting devices. The kit has no antenna
  rules.
* The register files have a typical-only view, so timing through them, power
  and IR drop are estimates.
