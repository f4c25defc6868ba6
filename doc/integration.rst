Integration notes
=================

Tallapoosa-XBAR is delivered as one hard block of 148.824 x 246.780 um in
ASAP7, placed between the lane's ADC on its west side and the four MLSE
engines on its east side. It runs on the ADC's divided clock at 1.125 GHz
(888.8 ps) and has a separate 125 MHz register port. Release 3.0 replaces
release 2.1 with the same outline, pins, pin order, register map (``ID``
0x5842_030C) and latency, at lower power. Its layout is a new base of every
level, so every view is new and the chip takes all of them. Releases 2.x
took the place of 1.0 and 1.1 (1.0625 GHz) and serve both lanes. Port
behaviour, the register map and the latency are in the interface
specification. Figures are from the sign-off build of release 3.0 (run
record *Release 3.0*), apart from the top's, which are from the build of the
head described in the README, section Status.

After release 4.0 the register port's held access and read data load under
clock enables without the reset term, so that a ``reg_rst_n`` fall at the
edge that accepts an access or completes a read cannot mix old and new bits
(run record *Register port at a reset edge*). Both tops were laid out again
from placement. Their outlines, pins and pin order did not change, their
LEF files equal those of a build of commit 98c7e47 byte for byte, and the
partitions are unchanged. The tops' GDS,
netlists, parasitics, timing views and written constraints are new, and the
chip takes them.

Variants and die edges
----------------------

Release 4.0 comes in two layouts of the same RTL, function, register map,
ports and latency. A chip with lanes on all four edges of its die uses both.

===========  =======================  ===================  =========================================
Variant      Die edge of the lane     Orientation          Block
===========  =======================  ===================  =========================================
east-west    west                     R0                   ``xbar_top``, 148.824 x 246.780 um
east-west    east                     MY                   ``xbar_top``
north-south  south                    R0                   ``xbar_top_ns``, 199.260 x 183.060 um
north-south  north                    MX                   ``xbar_top_ns``
===========  =======================  ===================  =========================================

In every case the ADC ports face the die edge and the engine ports face
inward. Only R0 of each variant was signed off. MY and MX mirror the layout,
and the chip must repeat its own checks on the mirrored placement, where pin
order along the edge runs the other way.

The east-west partitions are release 3.0's, byte for byte in their final
DEF files, and everything below that names an edge or a size describes the
east-west variant. The north-south variant turns every edge a quarter
counter-clockwise:

=====  ===================================================  ======================================
Edge   North-south ports                                    Order
=====  ===================================================  ======================================
south  ``adc_group0`` to ``adc_group3``, ``adc_clk``,       group 0 at the west end, slices in
       ``adc_rst_n``                                        order, ``adc_clk`` at mid-width
north  ``mlse0_*`` to ``mlse3_*`` (data, valid, first)      engine 0 at the west end
west   register port, ``reg_clk``, ``reg_rst_n``, scan      centred on the strip
=====  ===================================================  ======================================

Its views carry names of their own, so that both variants can sit in one
chip: the block is ``xbar_top_ns`` in the LEF, Liberty, netlist and GDS, its
partitions ``slice_group_ns`` and ``corner_turn_ns``, and every other
structure of its GDS that is not a kit cell has the prefix ``ns_``. The
register files keep their kit name ``fakeregfile_64x64`` in both. The
north-south views are signed off under the RTL's module names and renamed
after sign-off, and the renamed views are checked against the signed-off
ones (section Hand-off views).

Ports by edge
-------------

=====  ===================================================  =====  ======================================
Edge   Ports                                                Pins   Order
=====  ===================================================  =====  ======================================
west   ``adc_group0`` to ``adc_group3``, ``adc_clk``,       730    group 0 at the north end, slices in
       ``adc_rst_n``                                               order, ``adc_clk`` at mid-height
east   ``mlse0_*`` to ``mlse3_*`` (data, valid, first)      708    engine 0 at the north end
north  register port, ``reg_clk``, ``reg_rst_n``            81
north  ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``   49
=====  ===================================================  =====  ======================================

The exact order and position of every pin is in the generated pin order
tables. The block uses every metal layer for signals up to M7 and for power
on M8 and M9. Chip wiring may cross the block only on M8 and M9, between the
supply straps.

Clocks
------

* ``adc_clk`` must be the ADC's divided clock (or a phase of it) that also
  runs the ADC's retiming flops. It enters on the west edge at
  mid-height and crosses the groups in the middle channel to the root of the
  block's H-tree in the strip between the groups and the corner turn.
* ``reg_clk`` runs at 125 MHz and is asynchronous to ``adc_clk``.
* Both clocks must run while either reset is asserted. Outside a reset either
  clock may stop, and an access under way completes when both run again.

The insertion delay from each clock pin to the registers, measured on the
final layouts with extracted parasitics (``make handoff``,
``build/handoff/reports``), is:

=========================================  ==========  ========  ========
Path                                       SS          TT        FF
=========================================  ==========  ========  ========
``adc_clk`` pin to the partitions' pins    126 to 132  --        --
group pin to its registers (mean)          179.5       134.1     108.4
corner-turn pin to its registers (mean)    173.6       130.3     106.1
``adc_clk`` pin to the top's registers     324.1       233.7     182.2
``reg_clk`` pin to its registers           80.3        57.7      45.0
=========================================  ==========  ========  ========

All figures are in ps. SS is 0.63 V and 100 C, FF the fast corner. The TT
figures read the SS parasitics, since the kit has one set of extraction rules.
The partitions' pins are measured at SS only, at the first tree cell inside
each. The latest ``adc_clk`` sink lies 353 ps after the pin at SS, and the
skew over all 23,798 sinks of the block is 61 ps. The group's registers,
those behind its clock gates among them, spread over 20 ps at SS. The spare
flip-flops have their clock pins tied low and are not
among the sinks.

Clocking the neighbours
-----------------------

The block's port budgets count from the mean clock arrival at its port
registers, not from the ``adc_clk`` pin. The groups' input registers capture
the ADC inputs, and the corner turn's output registers launch the engine
streams, both at the end of the insertion above. The ADC's retiming flops
and the engines' capture flops must therefore be clocked from a tree balanced
to the block's insertion delay at each corner, within the skew that the chip
allows for. If they were clocked straight from the pin, the whole insertion
would move into the neighbours' budget, and the engines' setup and the ADC
inputs' hold would fail.

The Liberty models of the block time every port arc from ``adc_clk`` or
``reg_clk`` at the block's pin and carry the insertion delay, so the chip's
timing run checks its neighbours' clock arrival against the block. The port
budgets at the top are:

=======================  =======  ===============  ===============
Ports                    Mode     Input delay      Output delay
=======================  =======  ===============  ===============
``adc_group*``           func     0 to 380 ps
``mlse*``                func                      0 to 420 ps
register port            func     0 to 4.4 ns      0 to 4.4 ns
every port               shift    0 to 1.6 ns      0 to 1.6 ns
=======================  =======  ===============  ===============

The ADC's retiming flops abut the west edge, which is why the input budget is
short. Every port is timed with a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF
load. The resets are asynchronous and have no budget against either clock.

Resets
------

Each reset is asynchronous, active low, and may be asserted alone, in either
order and in mid-traffic. The block synchronizes each into its own domain and
carries neither into the other domain.

* An ``adc_rst_n`` reset clears the datapath, the frame counter, the maps,
  the delays and the status flags. The engine streams drop ``valid`` at the
  first edge of the reset and restart as after power-up. The register port
  accepts no access from the third ``reg_clk`` edge after the reset falls
  until it has seen the ``adc_clk`` domain out of reset.
* A ``reg_rst_n`` reset clears only the register port's handshake state and
  ``reg_ack``. The datapath and every register of the map keep running.

No order of release is required. After power-up the chip may release both
resets together. An access presented in the first cycle after either reset
ends is performed once both domains are out of reset. The latency from the
ADC ports to the engine streams is 47 cycles after every reset.

Register port
-------------

The port is a request and acknowledge handshake on ``reg_clk`` with a 12-bit
word address and 32-bit data. The host holds ``reg_req`` and the access until
it samples ``reg_ack`` high for one cycle, and an access takes about four
``reg_clk`` cycles. The budget is 4.4 ns each way from the mean arrival at the
port's registers. The interface specification gives the handshake, the
register map and what each reset does to an access in flight.

Scan
----

=====  ========  ======================  ==========================
Chain  Clock     Partition               Length (flops)
=====  ========  ======================  ==========================
0-15   adc_clk   ``u_group0`` to         1,244, 1,244, 1,244, 1,241
                 ``u_group3``, 4 each
16-19  adc_clk   ``u_turn``              760, 760, 760, 757
20-22  adc_clk   top                     281, 281, 281
23     reg_clk   top                     56
=====  ========  ======================  ==========================

The group's chains hold the two registers that its gating adds, and the
top's chains the flop of ``STATUS[4]`` as an ordinary scan flop. The chain
count is 2.0's.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]`` on the north edge. No
chain crosses a clock domain inside the block. If the chip joins chains of
the two clocks, it must add a lock-up latch between them. The flow writes each
chain's flops and their order to ``build/<level>/scan_chains.txt``.

In shift mode ``scan_en`` is 1 and both clocks run at 250 MHz. The block's
clock gates, the group's new ones among them, are open while ``scan_en`` is
high. The reset synchronizers are
not scanned, so both resets must be held released during shift and capture.
``scan_en`` must be 0 in functional mode.

Power
-----

===============  ===================================================  ========================
Level            Straps (layer, width at pitch, in um)                Static IR drop
===============  ===================================================  ========================
top              M8 and M9 1.6 at 10.8 (VDD and VSS pairs), M7 over   1.25%
                 the corner turn 0.544 at 5.4, M5 in the strip 0.12
                 at 4.32
``slice_group``  M5 0.12 at 4.32                                      0.23%
``corner_turn``  M5 0.12 at 2.16, M6 0.288 at 4.32                    0.59%
===============  ===================================================  ========================

Every level has M1 and M2 rails on each row. The block's supply pins are its
M9 straps. Because the drops of the levels add, the specification's 2.5% per
rail is split into 1.5% for the top grid and 1.0% for each partition. The
worst sum over the top and a partition is 1.84%, with the corner turn. The
figures are the worse rail of each level.

These are the east-west levels. The north-south levels read 0.10% in the
group and 0.59% in the corner turn. At the north-south top sign-off reads
4.84% (VDD) and 4.11% (VSS) at the corner turn's pins, because it feeds the
corner turn's current in at the middle of its eleven 194.67 um M6 pins a net;
the project's stand-in analysis, with that current spread along the pins,
reads 0.72% and 1.12%. That top is not signed off (README, Status).

The analysis feeds each rail over all of its M9 straps with an ideal supply,
which assumes bumps on every strap along the block's height. Bumps that reach
only some straps, and any drop in the package and the chip's bump network,
add to these figures and must be budgeted by the chip.

The specification assumes that each of the 12 macros draws 1.5 mW (18 mW in
all). Sign-off's power analysis reads 92.4 mW for the twelve, their
typical-only view plus that 1.5 mW each, and 141.9 mW for the whole block at
TT (155.7 mW in 2.1), of which 49.5 mW in standard cells (63.3 mW in 2.1).
Both rest on the macros' view and are estimates, so the block's power and
IR-drop figures are estimates as well. The standard cells' leakage at SS is
61.8 uW a group, 53.3 uW in the corner turn and 21.9 uW at the top.

Hand-off views
--------------

``make signoff`` writes the east-west views into ``build/handoff``, and the north-south views under their own names
into ``build/handoff_ns/views``, with the same files as the table below under
the names ``xbar_top_ns``, ``slice_group_ns`` and ``corner_turn_ns``, a name
map and the pin order tables. Before renaming, ``make handoff-ns`` keeps the
views as signed off in ``build/handoff_ns/signed`` and checks the renamed
ones against them: the GDS by XOR of every structure under the name map, the
LEF, Liberty, SPEF, SDC and spare lists line by line under it, and each
netlist by an equivalence proof. It then reads both variants' merged GDS into
one library and fails on any structure name with two different contents.
``make release RELEASE=<name>`` builds those of an earlier release from its
own commit into ``build/release/<name>/build``, with the views of releases
1.1 and 2.1, which are ECOs on the top alone, in ``v1_1/handoff`` and
``v2_1/handoff`` there.

Release 3.0 is a new layout of every level. Against 2.1's merged GDS every
layer from the base up to M7 changes, with the threshold implants, and only
V7, M8, V8, M9 and V9, which hold the same supply straps, stay as they were
(``make mask-diff`` compares the two layer by layer). The top's LEF is
release 2.0's byte for byte, with the same pins, shapes and blockages as
2.1's. The partitions keep their outlines and pins, and their views are new
too.

====================================================  ==========================================================
File                                                  Contents
====================================================  ==========================================================
``xbar_top.gds``                                      the top with the group and corner-turn layouts in their
                                                      cells. The 12 register-file cells are empty, because the
                                                      kit has no layout for them.
``xbar_top.lef``                                      abstract: pins, M8 and M9 supply straps as pins, and
                                                      blockages over the whole outline on M1 to M7
``xbar_top_SS.lib``, ``_TT.lib``, ``_FF.lib``         timing models, each written in a session with one corner
``xbar_top.v``, ``slice_group.v``, ``corner_turn.v``  final netlists, the top with the partitions as instances
``<level>_SS.spef``, ``<level>_FF.spef``              extracted parasitics of each level. The kit has one set of
                                                      extraction rules, so both hold the same values.
``xbar_top_func.sdc``, ``xbar_top_shift.sdc``         the top's constraints of each mode as the timer writes
                                                      them on the final layout, with reference pins and values
                                                      resolved
``partitions/``                                       GDS, LEF, Liberty (SS, TT, FF) and the constraints of each
                                                      mode, written out on the final layout, of both partitions
``spares/<level>.txt``                                spare cells of each level with cell, place and orientation,
                                                      from the final database
``reports/``                                          clock insertion of every level at each corner
====================================================  ==========================================================

Spare cells
-----------

From release 2.0 every level carries clusters of spare cells for metal-only
ECOs. Each cluster holds an ``INVx2``, a ``BUFx2``, a ``NAND2x1``, a
``NOR2x1``, an ``AOI21x1``, an ``OAI21x1`` and a ``DFFHQNx1``, all LVT, named
``spare_<column>_<row>_<kind>`` with the kinds ``inv``, ``buf``, ``nand``,
``nor``, ``aoi``, ``oai`` and ``flop``. Every own cell of a level lies within
30 um of a spare of each kind, apart from the top's port buffers in the edge
columns, whose rows are full. The spares of a partition lie inside its layout
(``u_group2/spare_1_0_nand``), and a change to the group's layout is made in
all four copies. The grid, the names and the checks are described in
*Implementation flow*, section Spare cells.

A metal-only ECO uses them so:

* The nearest spare of the needed kind is picked from ``spares/<level>.txt``,
  or by its name pattern (``spare_*_nand``) in the level's database.
* Its dont_touch and that of its cluster's tie net ``spare_<column>_<row>_low``
  are lifted, because the database refuses to take a pin off a dont_touch net.
* The inputs that the change needs are taken off the tie net and joined with
  the output to the ECO's nets. Unused inputs stay on the tie net. A spare
  flip-flop's clock pin goes to a leaf of its clock's tree, and the skew is
  checked again.
* No cell moves, and only the changed nets are routed, in metal and vias, so
  that the base layers stay as they were. An incremental route rips up
  neighbours and clock trunks, so the changed nets are routed in a scratch
  session in which every other net is held as special wiring, and their
  wiring is spliced into the edited DEF (``eco/2.1`` of release 2.1's
  commit). Sign-off's frozen check
  is run with the base layers kept and the upper metal held.
* The used spares are taken off ``spares.txt`` in the level's build folder and
  listed in ``spares_used.txt``, which the spare check and the spare list of
  the hand-off take as exceptions.

Release 2.1 used 10 gates and one flop of the top's clusters. Release 3.0
is a new base, so every spare of every level is free again (48 a group, 56
in the corner turn, 48 at the top), with the same grid, names and kinds.

Checks for the chip
-------------------

Some checks can only be made with the chip around the block:

* the neighbours' clock arrival against the block's insertion delay, at each
  corner, through the Liberty models or flat with the netlists and SPEF
* the position of the supply bumps over the M9 straps, and the drop above them
* the chip's wiring over the block on M8 and M9, between the straps
* the joining of scan chains across clock domains, with lock-up latches
* the macro power and timing once a characterized model replaces the
  typical-only view
