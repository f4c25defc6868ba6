Integration notes
=================

Tallapoosa-XBAR is delivered as one hard block of about 148 x 247 um in ASAP7,
placed between the lane's ADC on its west side and the four MLSE engines on
its east side. It runs on the ADC's divided clock at 1.0625 GHz and has a
separate 125 MHz register port. These notes give what the chip needs to
place, clock, power and test it. Port behaviour, the register map and the
latency are in the interface specification.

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

The block uses every metal layer (signals on M1 to M7, power on M8 and M9), so
no chip wiring may cross it.

Clocks and timing
-----------------

* ``adc_clk`` must be the ADC's divided clock, or its phase, the same clock
  that runs the ADC's retiming flops. It enters on the west edge at
  mid-height and crosses the groups to the root of the block's clock tree.
* ``reg_clk`` runs at 125 MHz and is asynchronous to ``adc_clk``.
* Both clocks must run while either reset is asserted.

The block's port budgets count from the mean clock arrival at its port
registers, not from the ``adc_clk`` pin. The input registers of the ADC ports
sit in the group partitions and the output registers of the engine streams in
the corner-turn partition, both at the end of the block's clock tree, whose
insertion delay may be up to 600 ps. The neighbours' flops on these paths (the
ADC's retiming flops and the engines' capture flops) must therefore be clocked
from a tree balanced to the block's insertion delay. If a neighbour were
clocked straight from the pin instead, the whole insertion would move into its
budget, and the engines' setup and the ADC inputs' hold would fail.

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

The insertion measured on the final layouts, extracted and at SS, is as
follows (``runs/top_clock_tree.rst`` and ``runs/signoff_partial.rst``):

==========================================  ====================================
Part of the tree                            Delay at SS
==========================================  ====================================
``adc_clk`` pin to the five partition pins  116.6 to 119.4 ps, within 2.8 ps
partition pin to its register mean          172 ps (groups), 167 ps (corner turn)
``adc_clk`` pin to the latest sink          about 334 ps
==========================================  ====================================

The skew across the block is 55 ps. The partitions' trees take 128 and 125 ps
at TT and 104 and 102 ps at FF. The block has no timing view of its own yet, so
these figures stand in for it.

Resets
------

Each reset is asynchronous, active low, and may be asserted alone, in either
order and in mid-traffic. The block synchronizes each into its own domain and
carries neither into the other domain. What each reset does at the ports, and
how an access in flight is finished, is given in the interface specification.
The latency from the ADC ports to the engine streams is the same after every
reset.

Scan
----

The block is fully scanned with 24 chains. Chains 0 to 22 are on ``adc_clk``
and chain 23 is on ``reg_clk``, and the interface specification lists which
partition each one covers. No chain crosses a clock domain inside the block.
If the chip joins chains of the two clocks, it must add a lock-up latch
between them.

In shift mode ``scan_en`` is 1 and both clocks run at 250 MHz. The block's
clock gates are open while ``scan_en`` is high. The reset synchronizers are
not scanned, so both resets must be held released during shift and capture.
``scan_en`` must be 0 in functional mode.

Power
-----

The supplies reach the block from the chip's bumps above it, through the
block's M9 straps, which are its supply pins. The block's share of the static
drop is 2.5% per rail, measured from the M9 straps. Its top grid (M8 and M9)
takes 1.5% of that, and each partition 1.0%. The analysis feeds each net at
four points on its M9 straps, one near the centre of each quadrant of the
die. Bumps placed far from those points need a new analysis. Any drop in the
package and the chip's bump network comes on top and is the chip's to budget.

Each of the 12 macros is assumed to draw 1.5 mW (18 mW in all). Sign-off's
power analysis of the corner turn reads 88.3 mW for the twelve from their
typical-only view. Both are estimates, so the block's IR-drop figures are
estimates as well.

Hand-off views
--------------

The Makefile builds these views from a checkout of the block's repository.
``make final-xbar_top gds-xbar_top`` builds the top and, through its
dependencies, both partitions.

==========  =================================================================
View        Contents
==========  =================================================================
GDS         ``xbar_top.gds``, the top with the group and corner-turn layouts
            in their cells. The 12 register-file cells are empty, because the
            kit has no layout for them.
netlist     the top's final Verilog with the partitions as instances, and
            each partition's own final Verilog
DEF         the final DEF of each level
SPEF        extracted parasitics of each level at SS and FF. The kit has one
            set of extraction rules, so both hold the same values.
SDC         the top's constraints in ``func`` and ``shift``, as above. The
            port delays take their reference from sign-off's
            ``at_mean_arrival``.
==========  =================================================================

The partitions' LEF and Liberty views (SS, FF and typical) are built too, for
the top's own flow. A LEF and Liberty model of the whole block are not built
yet, so a chip flow has to read the block from its netlists and SPEF for now.

Status
------

The design is not signed off. The README gives its sign-off status, the open
items and the measured figures against the targets. Whatever is shown there
as open also holds for the views built from that state.

Some checks are for the chip to make, because the block cannot see them:

* the neighbours' clock arrival against the block's insertion delay
* the position of the supply bumps and the drop above the M9 straps
* the macro power and timing once a characterized model replaces the
  typical-only view
