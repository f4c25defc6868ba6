Clock tree: hold cells and macro leaves
=======================================

The first clock tree of the corner turn was built from the placed database
with the kit's clock wire estimate replaced by M5's, a skew bound of 30 ps
and a BUFx4 leaf buffer in the channel for each macro. Setup and hold were
then repaired with hold at FF to a 5 ps margin.

Hold repair added 2,923 buffers (BUFx2 and BUFx4, RVT), 244 um2 or 11.6% of
the cell area, against the 8% limit. Before repair the ends under the margin
were these, at FF::

    D from port -15..0: 277          macro/wdata_in -15..0: 406
    D from port -30..-15: 424        macro/wdata_in -30..-15: 45
    macro/raddr_in -15..0: 35        macro/waddr_in -15..0: 14
    SI 0..5: 11

Two groups take almost all of it. Every input port starts at its mean-arrival
reference with a minimum delay of 0, while its register sees the late side of
the derates, the 8 ps uncertainty and its hold time, so each of the 701 data
inputs misses by 15 to 30 ps. The macro inputs need 50 ps of hold and their
registers sit one inverter away. Each miss needs 20 to 35 ps at FF, which a
BUFx2 gives in steps of about 11 ps.

The kit bars its xp cells, which also bars the delay cells HB1xp67 to
HB4xp67. HB4xp67 gives about 30 ps at FF in 0.10 um2, against 11 ps in
0.073 um2 for a BUFx2, and has only two pins. We let hold repair use them
(``hold_cells`` in each level's settings). The count fell to 1,509 and the
share to 6.0%.

The same run showed a slew of 121 ps at SS on the macro clock pins, because a
BUFx4 drives 50 fF of clock pins. Sign-off allows 60 ps at typical. The leaf
is now a BUFx12f, which gives 48 ps at SS (24 ps at the worst clock pin in
sign-off). The leaves and their nets are dont_touch, so the tree builder
neither copies them nor builds below them.

The group partition took 1,672 delay cells at the tree (3.2%), mostly on its
182 ADC inputs and the scan links between delay-line entries on different
clock gates.

==========================  ==========  ==========  ============  ============
Corner turn at 4_cts        Setup WNS   Hold WNS    Hold cells    Share
==========================  ==========  ==========  ============  ============
BUFx2 and BUFx4 only        +53.6 ps    +5.1 ps     2,923         11.6%
with delay cells            +58.0 ps    +6.4 ps     1,509         6.0%
and BUFx12f macro leaves    +44.5 ps    +4.9 ps     1,458         5.6%
==========================  ==========  ==========  ============  ============

The port hold cells are a floor that the budgets set: the sign-off limits
hold every input minimum at 0, so about 700 delay cells stay in the corner
turn and about 200 in each group.
