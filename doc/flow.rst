Implementation flow
===================

Tallapoosa-XBAR is built level by level: the group partition ``slice_group``
(four copies), the corner-turn partition ``corner_turn`` and the top
``xbar_top``. Each level goes through synthesis and then a layout flow of
Tcl stages that the Makefile drives. Which tool runs each step is in
``tools/README.rst``.

Stages
------

Every level has its build folder ``build/<level>/`` with one database per
stage. Each layout stage also writes the database as DEF and Verilog, for
tools that cannot read the layout database.

==============  ===========================  ========================  ==========================================
Stage           Target                       Output                    Work
==============  ===========================  ========================  ==========================================
synthesis       ``make synth-<level>``       ``1_synth.v``             RTL to gates at SS, partitions as black
                                                                       boxes at the top
floorplan       ``make floorplan-<level>``   ``2_floorplan.odb``       outline, pins, macros, taps, power grid,
                                                                       scan swap
placement       ``make place-<level>``       ``3_place.odb``           global placement, scan stitch, port
                                                                       buffers, electrical repair, detailed
                                                                       placement
early check     ``make early-<level>``       ``3_place.def``           sign-off's early run on the placed DEF, or
                                                                       on the netlist of a level without layout
==============  ===========================  ========================  ==========================================

A stage is redone when the content of its inputs changes, not their dates.
Before each stage, ``scripts/stamp`` hashes the inputs (the previous stage's
output, the stage scripts, ``flow/lib``, the level's settings and constraints,
and the tool settings) and rewrites the stage's ``.sha`` file only when the hash
differs. The stage's output depends on that file, so make restarts from the
first stage whose inputs really changed. The RTL files of a level are found by
``scripts/rtl_files.tcl`` from the top module down, one module a file.

The stage scripts in ``flow/stages`` run in the place-and-route tool with
``LEVEL`` and ``BUILD_DIR`` set. They read the previous database, the
functional constraints and ``flow/<level>/setup.tcl``, and source the
level's own stage file where one exists (``floorplan.tcl`` now, ``clock.tcl``
and ``eco.tcl`` later). Everything generic lies in ``flow/lib``:

* ``kit.tcl`` holds the ASAP7 files, cells and bars, and is also read by
  synthesis.
* ``flow.tcl`` reads libraries and stages, sizes the outline, places ports
  along an edge, checks the constraints and writes the reports.
* ``power.tcl`` builds a standard-cell grid from the level's strap list.
* ``scan.tcl`` swaps and stitches the scan chains.

A level's ``floorplan.tcl`` is responsible for the outline, the pins, the
macros, the taps and the power grid, and may use the helpers above or its own
code. The placement stage reads these settings from ``setup.tcl``:

=========================  ==============================================================
Setting                    Meaning
=========================  ==============================================================
``min_routing_layer``      lowest signal layer
``max_routing_layer``      highest signal layer, which is also the clock's
``place_density``          target density of global placement
``scan_chains``            each clock with the numbers of the chains on it, such as
                           ``{adc_clk {0 1 2 3}}``
=========================  ==============================================================

Libraries
---------

Setup is timed at SS (0.63 V, 100 C) and hold at FF. Synthesis reads the LVT,
RVT and SLVT libraries, LVT first. Flip-flops are LVT only, and the clock
buffers will be LVT. The small ``xp`` and ``x1p`` cells are barred to keep
M1 to M3 routable. SLVT is counted at every stage and must stay under 35% of
the cells.

The constraints carry 28 ps of setup and 8 ps of hold uncertainty, derates of
5% early and late on cells and nets, and 10% on the register file, whose
view is typical only.

Sizes
-----

Synthesis gives these counts. The synthesized cells are larger than the
plan's 0.135 um2 estimate (0.172 um2 on average), because synthesis uses
complex AND-OR cells, so the counts are lower at a similar area.

===============  ==========  =========  ============  ===========================
Level            Cells       Registers  Area (um2)    Note
===============  ==========  =========  ============  ===========================
``slice_group``  11,679      4,135      2,019.9       D = 8
``slice_group``  14,118      4,971      2,472.6       D = 12, trial build
``corner_turn``  8,845       3,037      4,180.8       12 macros, 2,809 um2
``xbar_top``     2,048       914        331.2         partitions as black boxes
===============  ==========  =========  ============  ===========================

One step of D adds about 610 cells and 113 um2 to a group.

The group outline is computed from the area that placement will hold, which
is the synthesized area plus the growth of the scan swap. Each flip-flop
becomes a scan cell 0.073 um2 larger, which adds 302 um2 at D = 8. At 52%
utilization and 1.55 : 1 width to height:

* core area 2,321 / 0.52 = 4,464 um2
* core height (4,464 / 1.55) ^ 0.5 = 53.7 um, or 200 rows of 0.27 um = 54.0 um
* core width 4,464 / 54.0 = 82.7 um (1,531 sites)
* die 84.7 x 56.2 um with a margin of about 1 um

Four groups stacked with 1.5 um channels take 4 x 56.2 + 3 x 1.5 = 229 um of
the 236.5 um column. At D = 12 the same rule gives a core of about
91.8 x 59.4 um and a column of about 251 um, so the die has to grow, as the
plan's table of depths says.

The measured utilization after placement is higher than 52% because port
buffers, repair buffers and taps come on top (see Results).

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
pins, which the top reaches with its via stacks. The share of the static drop
inside a partition is 1.0%. A first analysis at placement, with ideal clocks,
an input activity of 0.2 and the straps as sources, read 15 mW at SS and a
drop of 0.48% on VDD and 0.56% on VSS. The clock tree will add to the power.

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

``scan_en`` is held by case analysis in the functional constraints, so the
port buffers leave it out. It gets a buffer of its own at the pin, and the
electrical repair builds its tree.

Port budgets
------------

Every partition port is registered at the pin on the partition side, so most
of a crossing path is the top's wire. The budgets follow the plan (Floorplan,
Partition budgets): 70% of the period outside for data and configuration
ports and 30% outside for ``rst_n``. Ports that lie on the die edge keep the
top's own budgets. All delays count from the mean clock arrival at the port
registers, and every minimum is 0.

=============================================  ========  ======  =============
Port                                           Way       Max     Partition has
=============================================  ========  ======  =============
``slice_group`` ``adc_data``                   in        380     533
``slice_group`` ``slot_data``                  out       659     254
``slice_group`` ``map_swap``, ``cfg_write``,   in        659     254
``cfg_addr``, ``cfg_wdata``
``slice_group`` ``cfg_rdata``                  out       659     254
``slice_group`` ``rst_n``                      in        282     631
``corner_turn`` ``slot_data0`` to              in        659     254
``slot_data3``, ``frame_start``
``corner_turn`` ``rst_n``                      in        282     631
``corner_turn`` ``mlse*``                      out       420     493
both, ``scan_in`` and ``scan_out``             in, out   659     254
=============================================  ========  ======  =============

Times are in ps in the functional mode. The last column is the period less the
outside delay and the 28 ps setup uncertainty. In the shift mode every port
has 1,600 ps each way.

The outside parts come from the top's paths:

* ``adc_data`` enters the group straight from the die's west edge, where the
  ADC's retiming flops abut, so it keeps the top's 380 ps.
* ``slot_data`` runs from a group's slot register to a bus station in the
  strip at the height of the corner-turn pin that it feeds. In the worst case
  (group 0 to the southern band) that is about 200 um on M7 and M6. With the
  kit's M7 values (12.5 ohm and 0.147 fF per um) a repeated wire of that
  length and the station's setup take about 200 ps, and the spread of the tap
  arrivals (20 ps) and the derates add little, so 659 ps outside leaves the top
  a wide margin. The group side needs its register's clock to output, an
  inverter and the port buffer, 135 ps at placement.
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
* ``mlse*`` leaves the corner-turn partition on the die's east edge, so it
  keeps the top's 420 ps.
* Scan ports carry no functional data and take the data budget in the
  functional mode.

At the top, ``adc_group*`` has 380 ps in and ``mlse*`` 420 ps out on
``adc_clk``, and the register port 4.4 ns each way on ``reg_clk``. The two
asynchronous resets and every crossing between ``adc_clk`` and ``reg_clk``
are bounded by one ``adc_clk`` period (941 ps) with
``set_max_delay -ignore_clock_latency`` and have no hold check. The top's
scan ports take half the period of their chain's clock in the functional mode.

Results
-------

``slice_group`` at D = 8 after ``make place-slice_group``, timed at SS with
ideal clocks and placement parasitics:

==============================  =======================================
Figure                          Value
==============================  =======================================
cells (without taps)            12,813
cell area                       2,410 um2
core                            82.7 x 54.0 um (4,464 um2)
utilization with taps           54.4%
thresholds                      LVT 4,522, RVT 8,291, SLVT 0 (0%)
setup WNS, TNS                  +119 ps, 0
scan chains                     1,034, 1,034, 1,034 and 1,033 flops
run time                        synthesis 3 s, floorplan 3 s, placement 9 s
==============================  =======================================

The worst endpoint is the slot output (+119 ps against its 254 ps). The
tightest path between registers is the delay write through the
configuration decode into the tap select: ``group_cfg`` ``addr_q`` to the
``delay_next`` multiplexer, then the select decode of ``group_delay_line`` into
``select_q``, 13 gates and +147 ps. It will be the first to watch after the
clock tree.

Open
----

* Clock tree, routing and hold are not built yet, so the slacks above hold
  only for ideal clocks. Hold on the shift paths is unchecked.
* The early sign-off run on the placed DEF passes lock, placement,
  exceptions and constrained. Its SDC check needs the partition budgets above
  as port entries in the group's sign-off configuration.
* The early run of the top needs views (or at least entries) of the two
  partitions before it can link.
* The drop figure above is a first estimate without the clock tree.
