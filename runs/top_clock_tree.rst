Top clock tree: the H-tree and the top's leaf
=============================================

The top builds its H-tree in ``flow/xbar_top/clock.tcl`` from the partitions'
clock pins. The root (BUFx16f) sits in the middle of the strip at the mean
height of the four group pins, the M7 spine runs one group pitch (61.5 um)
north and south to two BUFx12f branch points, and each of those drives two
30.7 um branches into two group pins. A BUFx6f one branch length north of the
corner turn's pin drives its single tap. The top's own registers hang on a
sixth leaf, which the tree builder builds below a BUFx12f beside the root.

All runs below used the partitions' final views (a rebuild of both
partitions between them left the top's timing unchanged) and two local
changes that the shared flow does not have yet (see ``top_route.rst``). Offsets are the mean arrival of the top's
registers less that of the partitions' registers (pin arrival plus the
view's clock tree path), from extracted parasitics.

Trunk and taps
--------------

The router keeps the trunk on M6 and M7 without a layer rule of its own. From
the final DEF::

    adc_clk        M6 98.1 um, M2 to M5 8.8 um (pin access)
    clock_spine    M7 122.0 um, M6 3.0 um
    clock_north    M7 61.4 um, M6 7.3 um
    clock_south    M7 61.4 um, M6 6.8 um
    clock_east     M7 30.8 um, M6 1.8 um

The first try gave the trunk twice the width. ASAP7's width table on M6 and
M7 goes from 0.032 um straight to 0.16 um, so the router wrote all 390 um as
taper at the least width. The rule now doubles the spacing only.

The five pins are reached within 3 ps of each other at SS (116.6 to 119.4 ps,
mean of early and late).

Estimates at the tree
---------------------

The leaf is padded on estimates, and the first runs came out unbalanced. On
the tree stage's database, reopened, the estimate with the extraction rules
read the taps at 119.9 ps against 118.4 ps extracted. Inside the stage it read
150 ps. The nets that insert_buffer makes are signal nets, and the estimate
prices a clock on a signal net at the kit's wire values whatever the rules
say. Marking the trunk, leaf and pad nets as clock nets brought the stage's
own estimate to 119.9 ps.

Balancing the leaf
------------------

Two hold limits pull the leaf in opposite directions.

* The ADC inputs have no repair at the top (their nets go straight to the
  group pins), and the groups keep only about 6 ps of hold at them. Their
  minimum input delay counts from the mean of the top's registers, so a top
  that is early at FF fails hold there.
* A top that is late costs hold buffers on the 700 slot inputs of the
  stations. The leaf's delay also grows faster from FF to SS than the
  partitions' trees, so balancing at FF leaves the top late at SS.

=========================================  ====  ==========  ==========  =======  ========  ===========
Leaf                                       Pads  Offset SS   Offset FF   Setup    Hold FF   Hold cells
=========================================  ====  ==========  ==========  =======  ========  ===========
BUFx4 after the leaf, SS, signal nets      3     -0.6        -11.9       +64.8    -3.8      299, 3.6%
BUFx4 after the leaf, SS, clock nets       3     +5.5        -8.4        +70.2    -1.3      266, 3.2%
BUFx4 before the leaf, no corner early     5     +28.8       +10.7       +60.6    +4.5      671, 7.8%
BUFx4, FF lead 3 ps, trimmed               5     +20.6       +5.9        +61.3    +8.9      706, 8.2%
BUFx2, FF lead 3 ps, trimmed               6     +13.2       -0.7        +56.8    +5.8      605, 7.0%
same, route hold margin 5 ps               6     +11.9       -1.5        +55.5    +5.1      457, 5.4%
same, FF lead 0                            6     +16.9       +1.0        +40.2    +4.9      576, 6.7%
=========================================  ====  ==========  ==========  =======  ========  ===========

Setup is the top's WNS at SS and hold its WNS at FF, both in ps from the
final stage. The hold failures of the first two rows are all ADC inputs, for
example ``adc_group0[34]`` into ``u_group0`` at -3.7 ps. The worst setup path
is a functional-mode scan input into a group (``scan_in[9]`` into
``u_group2``), whose 470 ps input delay also counts from the top's registers,
so a late top costs setup as well. The first five rows were routed with
``route_hold_margin`` at 10 ps.

The pads now go between the spine and the leaf buffer, where each BUFx2 adds
about 10 ps at FF and the leaf buffer keeps the long first net of the tree.
Once the leaf is no more than ``clock_leaf_lead`` ahead at FF, the last pad
takes the fastest cell of ``clock_pad_trims`` that still keeps it there. We
kept the sixth row. Most of its hold cells sit on slot inputs of the stations,
where the hold repair pads endpoints that meet hold narrowly, and
the top's hold cells are counted against the top's own 498 um2 of cells.

Figures
-------

Flat, with every level's extracted parasitics, at SS on the late edge
(``check_clock_tree.tcl`` on the final stage)::

    pass tap arrivals: spread 3 ps, at most 20 ps (u_group0 129, u_group1 129,
         u_group2 126, u_group3 126, u_turn 126 ps)
    pass insertion adc_clk: 334 ps at u_reset.g_group[1].u_group_sync.stage1/CLK
    pass skew adc_clk: 55 ps over 23789 sinks, from u_turn/u_band0.u_bank1.u_macro/rclk
         (279) to u_reset.g_group[1].u_group_sync.stage1/CLK (334)

The skew is mostly the top leaf's 12 ps at SS and the corner turn's macro
clock pins, which its own tree puts 16 ps ahead of its registers.

Not done
--------

The shared tree stage calls the tree builder again after ``clock.tcl``. It
finds every net of the top's clock held (one warning a net) and adds
nothing. The tree is built on estimates only: the balance above was measured
on the final stage, not set there.
