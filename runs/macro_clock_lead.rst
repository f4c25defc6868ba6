Macro clock lead
================

An earlier trial tree without a skew bound clocked the macros about 40 ps
before the bank registers, which covered most of the 50 ps hold at the macro
inputs. We tried to keep such a lead on purpose, judged at the tree only.

* With the skew bound at 50 ps and no dont_touch, the tree builder led the
  macros by 21 ps at SS (12 ps at FF) with the registers still within 6.5 ps
  of each other. It copied each leaf once per clock pin and put a BUFx12f
  below each copy. Hold cells fell only from 1,509 to 1,455 (6.0% to 5.6%).
* Moving each leaf after the tree onto the nearest tree net of the right
  arrival failed, because the corner turn's tree has four levels and the
  upper nets lie tens of um away. Hanging all twelve leaves on the root net
  spread the registers over 41 ps.
* A weaker cell in place of the leaf while the tree is built, swapped back
  afterwards, gives a lead, but the tree builder meets the slow leaf by
  delaying every register: insertion rose from 182 to 221 ps with a BUFx2.

The macros' write paths have over 560 ps of setup slack, so a lead would cost
nothing there, but none of the three gave it without a price elsewhere. We
kept the plan's balanced tree: each macro has one dont_touch BUFx12f leaf,
and the tree builder balances the macro pins with the registers. The builder
does not quite meet the leaf's own delay, so the final layout still clocks the
macros 16.5 ps ahead of the register mean at SS and 12.4 ps at FF. The
remaining macro-input misses take delay cells in the channel.
