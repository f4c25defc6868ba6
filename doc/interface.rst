Interface
=========

Tallapoosa-XBAR takes the 104 slice samples that the lane's ADC delivers each
cycle on four group ports, aligns each slice by its programmed delay, maps 100
of them onto sample order and hands them to four MLSE engines as 800-sample
segments. This note gives what is seen at the ports and registers, fully
enough to verify from. Sizes and timing inside the block are in the plan.

Clocks and resets
-----------------

=============  =========  ================================================================
Signal         Direction  Description
=============  =========  ================================================================
``adc_clk``    in         1.125 GHz (888.8 ps), the ADC's divided clock. Every datapath
                          register runs on it. Releases 1.0 and 1.1 run at 1.0625 GHz.
``adc_rst_n``  in         Asynchronous reset of the ``adc_clk`` domain, active low.
``reg_clk``    in         125 MHz (8 ns), asynchronous to ``adc_clk``. Register port only.
``reg_rst_n``  in         Asynchronous reset of the ``reg_clk`` domain, active low.
=============  =========  ================================================================

Both clocks must run while either reset is asserted. Outside a reset either
clock may stop, and an access under way completes when both run again. A reset
is asserted asynchronously and released through a two-flop synchronizer of its
own domain. Logic is reset synchronously from the synchronizer, so a reset
takes effect at the first edge of its clock after assertion.

We count ``adc_clk`` edges from the release of ``adc_rst_n``. Let edge A be the
first rising edge of ``adc_clk`` at which ``adc_rst_n`` is high. The synchronizer
and a two-stage reset pipeline bring the release to the top and to all five
partitions on the same edge: edge 0 = A + 4 is the first edge at which any
``adc_clk`` register takes a value other than its reset value. Edge numbers
below count from edge 0.

A reset of one domain alone resets the logic of that domain and nothing else.

* An ``adc_clk`` reset clears the datapath, the frame counter, the maps, the
  delays and the status flags. The engine streams drop ``valid`` at the first
  edge of the reset and restart as after power-up.
* A ``reg_clk`` reset clears the register port's handshake state and
  ``reg_ack``. It leaves the datapath and every register of the map running.

ADC group ports
---------------

=====================  =========  ==========================================================
Port                   Direction  Description
=====================  =========  ==========================================================
``adc_group0[181:0]``  in         Group 0 slices. Slice k occupies bits 7k+6 to 7k.
``adc_group1[181:0]``  in         Group 1, as group 0.
``adc_group2[181:0]``  in         Group 2, as group 0.
``adc_group3[181:0]``  in         Group 3, as group 0.
=====================  =========  ==========================================================

Each port is captured at every ``adc_clk`` edge by the group's input register.
Slices 0 to 24 carry data and slice 25 is the spare. Group g converts the
samples n with n mod 4 = g, so slot s of group g carries sample 4s + g of a row.

Delay alignment
~~~~~~~~~~~~~~~

Each slice k of group g has a delay code d (register ``DELAY``, 0 to D, where D
is the delay-line depth, 12 in this release). A row is formed at the group's tap
registers: the row that they load at edge t holds, from slice k, the sample that
the input register captured at edge t - 1 - d. A new code takes effect at the
next edge.

Rows and frames are counted at the tap registers. Row 0 of frame 0 is the row
loaded at edge D + 1, which is the first row whose samples were all captured at
or after edge 0. Row r of frame f is loaded at edge D + 1 + 32f + r.

Slot mapping
~~~~~~~~~~~~

The active map of group g gives for each slot s (0 to 24) the slice ``map[s]``
(0 to 25) that supplies sample 4s + g. After reset every map is the identity
(slot s takes slice s) and slice 25 is unused. Several slots may name the same
slice.

A map is written in a shadow copy and made active by a commit. The swap takes
effect at a frame boundary: row 31 of a frame is mapped wholly by the old map
and row 0 of the next frame wholly by the new one, in all four groups at once.

Engine stream ports
-------------------

==========================  =========  ==========================================================
Port                        Direction  Description
==========================  =========  ==========================================================
``mlse0_data[174:0]``       out        25 samples of engine 0. Sample i in bits 7i+6 to 7i.
``mlse0_valid``             out        The beat on ``mlse0_data`` is valid.
``mlse0_first``             out        The beat is the first of a segment.
``mlse1_*`` to ``mlse3_*``  out        Engines 1 to 3, as engine 0.
==========================  =========  ==========================================================

All outputs come from registers on ``adc_clk``. A frame is 32 rows of 100
samples (3,200 samples). Segment e of a frame is rows 8e to 8e + 7 (800
samples) and goes to engine e as 32 beats of 25 consecutive samples: beat k
carries samples 25(k mod 4) to 25(k mod 4) + 24 of row 8e + k div 4.

Beat k of segment e of frame f is presented after edge D + 11 + 32f + 8e + k.
From its first beat after reset each engine's ``valid`` stays high in every
cycle until the next ``adc_clk`` reset, so the four engines together take 100
samples a cycle. ``first`` is high with beat 0 and low otherwise. While
``valid`` is low, ``first`` is low and ``data`` is undefined.

Latency
~~~~~~~

Latency is counted in ``adc_clk`` edges from the edge that captures a sample
in the west input register to the edge that loads it into the engine's output
register. A sample of slice delay d in row 8e + j, quarter q (samples 25q to
25q + 24) has a latency of 11 + d + 3j + q. The longest, at d = D, j = 7, q = 3,
is D + 35 edges (47 at D = 12). It is the same in every frame and after every
reset.

Register port
-------------

=====================  =========  ==========================================================
Port                   Direction  Description
=====================  =========  ==========================================================
``reg_req``            in         Access request, held until ``reg_ack``.
``reg_write``          in         1 for a write, 0 for a read. Held with ``reg_req``.
``reg_addr[11:0]``     in         Word address. Held with ``reg_req``.
``reg_wdata[31:0]``    in         Write data. Held with ``reg_req``.
``reg_ack``            out        High for exactly one cycle when the access is done.
``reg_rdata[31:0]``    out        Read data, valid while ``reg_ack`` is high after a read.
=====================  =========  ==========================================================

All port signals are sampled and driven on the rising edge of ``reg_clk``. The
host raises ``reg_req`` with the other inputs and holds all of them until it
samples ``reg_ack`` high. In the next cycle it either lowers ``reg_req`` or
presents the next access. An access takes about four ``reg_clk`` cycles.
Outside the reset windows below, at the nominal clocks, the port accepts an
access at the first ``reg_clk`` edge that samples it, but not before the second
edge after the one that sampled the previous ``reg_ack`` high.

``reg_rdata`` is not reset. After a write it holds its previous value.

Resets and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* While ``reg_rst_n`` is low, ``reg_ack`` is low from the first ``reg_clk``
  edge on and no access is accepted.
* From the third ``reg_clk`` edge after ``adc_rst_n`` falls until the port has
  seen the ``adc_clk`` domain out of reset (at most eight ``reg_clk`` cycles
  after edge 0), no access is accepted and ``reg_ack`` stays low. Between the
  fall and that third edge an access already under way may still be
  acknowledged; its effect is then cleared by the reset.
* An access that the ``adc_clk`` domain has sampled is performed exactly once.
  An access cut short by an ``adc_clk`` reset is performed after that reset
  ends and is then acknowledged. Whatever it did before the reset is cleared
  by the reset.
* An access cut short by a ``reg_clk`` reset is never acknowledged. It is
  performed exactly once if the reset falls later than one ``reg_clk`` cycle
  after the edge that accepted it, and at most once if earlier. Its address and
  data are held in registers that no reset clears, so it is never performed
  with other values. When ``reg_rst_n`` falls the host may lower ``reg_req``
  without an acknowledge or keep it. A request kept across the reset is a new
  access, performed and acknowledged after it, and the cut access may have
  been performed as well.
* An access presented while either reset is asserted, or in the first cycle
  after either reset ends, is accepted once both domains are out of reset, and
  is performed and acknowledged normally. One presented before the third
  ``reg_clk`` edge after ``adc_rst_n`` falls may be accepted at once, and is
  then performed and acknowledged after that reset ends.

Registers
~~~~~~~~~

Addresses are word addresses. Unused bits read 0 and are ignored on writes.

=================  ============  ======  ===========  ===========================================
Address            Name          Access  Reset        Description
=================  ============  ======  ===========  ===========================================
0x000              ``ID``        RO      see below    [31:16] 0x5842, [15:8] version 0x03,
                                                      [7:0] delay-line depth D.
0x001              ``CONTROL``   WO      0            [0] writing 1 clears the sticky flags of
                                                      ``STATUS``. [1] writing 1 copies the frame
                                                      counter into ``SNAPSHOT``. Reads 0.
0x002              ``STATUS``    RO      0            [0] swap pending. [1] a map entry above 25
                                                      was refused. [2] a delay code above D was
                                                      refused. [3] an access to an unused address,
                                                      or a write to a read-only register, was
                                                      made. [4] a map swap has been made. Bits 1
                                                      to 4 are sticky.
0x003              ``COMMIT``    RW      0            Writing 1 to [0] requests a map swap in all
                                                      groups at a frame boundary. Reads the
                                                      pending flag in [0].
0x004              ``SNAPSHOT``  RO      0            [31:0] frame counter at the last snapshot.
                                                      The counter is 32 bits wide and wraps to 0.
0x100 + 0x80g + s  ``SHADOW``    RW      s            Shadow map entry of slot s (0 to 24) of
                                                      group g, in [4:0].
0x120 + 0x80g + s  ``ACTIVE``    RO      s            Active map entry of slot s of group g.
0x140 + 0x80g + k  ``DELAY``     RW      0            Delay code of slice k (0 to 25) of group g,
                                                      in [3:0].
=================  ============  ======  ===========  ===========================================

The ``ID`` reset value is 0x5842_030C for D = 12. The frame counter counts the
frames started at the tap registers since the ``adc_clk`` reset. A snapshot
performed at the edge that loads row 0 of frame 0 reads 0, and one performed
after it, up to the edge that loads row 0 of frame 1, reads 1.

``STATUS[4]`` is set at the ``adc_clk`` edge at which a swap is made. That is
the edge at which the tap registers load row 29, ``STATUS[0]`` falls and the
top loads ``map_swap``. The groups sample ``map_swap`` at the next edge. Only
an ``adc_clk`` reset or a write of 1 to ``CONTROL[0]`` clears the flag, so a
``reg_clk`` reset alone leaves it as it was. Firmware needs it because a swap
is made within 33 cycles, less than one register access, so a ``COMMIT[0]``
that reads 0 does not tell a made swap from a commit that a ``reg_clk`` reset
cut short.

This map is that of release 2.1. Releases 2.0 and 1.1 differ in two points:
``ID[15:8]`` reads 0x02 there, and ``STATUS[4]`` reads 0. Release 1.0 differs
from 1.1 in two more. ``ID[15:8]`` reads 0x01 there, and a write to a read-only
register (``ID``, ``STATUS``, ``SNAPSHOT`` or an ``ACTIVE`` entry) sets no flag.
In every release such a write changes nothing else and is acknowledged.

Where requests meet
~~~~~~~~~~~~~~~~~~~

An access to ``ID``, ``CONTROL``, ``STATUS``, ``COMMIT`` or ``SNAPSHOT`` is
performed at the edge at which the ``adc_clk`` domain completes it. Its write
takes effect at that edge, and its read, or the copy of ``CONTROL[1]``, returns
the values from before that edge.

===============================================================  ==================================================
Case                                                             Outcome
===============================================================  ==================================================
``SHADOW`` write with a value above 25                           Not written. ``STATUS[1]`` is set and the write
                                                                 is acknowledged.
``DELAY`` write with a code above D                              Not written. ``STATUS[2]`` is set and the write
                                                                 is acknowledged.
Access to an unused address, or a write to a read-only register  A write does nothing and is acknowledged, and a
                                                                 read of an unused address returns 0. ``STATUS[3]``
                                                                 is set in both cases.
``SHADOW`` write while a swap is pending                         Held: neither performed nor acknowledged until the
                                                                 swap has been made, then performed and
                                                                 acknowledged. The swapped map is exactly the one
                                                                 that was committed.
``COMMIT`` while a swap is pending                               Merged with the pending swap and acknowledged at
                                                                 once. One swap is made.
``COMMIT`` written with [0] = 0                                  No effect.
``DELAY`` write in mid-traffic                                   Takes effect at the next edge. Rows before it use
                                                                 the old code, so a changed slice may repeat or
                                                                 skip samples for one row.
Swap request and frame boundary in the same cycle                A commit performed from the edge at which the tap
                                                                 registers load row 30 of frame f - 1 up to the one
                                                                 at which they load row 29 of frame f takes effect
                                                                 at row 0 of frame f + 1.
``CONTROL[0]`` clear on the edge at which a swap is made         ``STATUS[4]`` is set, and bits 1 to 3 are cleared.
                                                                 A made swap is never lost.
``STATUS`` read around a swap                                    A read performed at or before the edge that makes
                                                                 the swap returns [0] = 1. A read performed after
                                                                 it returns [0] = 0 and [4] = 1. No read between a
                                                                 commit and the next clear or ``adc_clk`` reset
                                                                 shows [0] and [4] both at 0.
===============================================================  ==================================================

A pending swap is made within 33 ``adc_clk`` cycles (29 ns), and the next
access needs at least five ``reg_clk`` cycles (40 ns) at 125 MHz. So at the
nominal clocks a ``SHADOW`` write or a second ``COMMIT`` meets a pending swap
only when a ``reg_clk`` reset has cut the commit's handshake short, or when
``reg_clk`` runs faster than specified. The outcomes above hold in every case.
A ``SHADOW`` write with a value above 25 is refused at once, even while a swap
is pending.

Scan ports
----------

===================  =========  ==============================================================
Port                 Direction  Description
===================  =========  ==============================================================
``scan_en``          in         Shift enable. 0 in functional mode.
``scan_in[23:0]``    in         Chain inputs: 0 to 15 groups 0 to 3 (four each), 16 to 19 the
                                corner-turn partition, 20 to 22 the top on ``adc_clk``, 23
                                the top on ``reg_clk``.
``scan_out[23:0]``   out        Chain outputs, in the same order.
===================  =========  ==============================================================

In shift mode both clocks run at 250 MHz. The reset synchronizers' flops are
not on a chain.

Partition ports
---------------

Each partition's ports are registered on its side, on ``adc_clk``.

``slice_group`` (four copies, ``u_group0`` to ``u_group3``):

=====================  =========  ================================================================
Port                   Direction  Description
=====================  =========  ================================================================
``adc_clk``            in         Clock.
``rst_n``              in         Synchronous reset from the top's reset pipeline, active low.
``adc_data[181:0]``    in         Slices, as ``adc_groupN``.
``slot_data[174:0]``   out        Slot s (sample 4s + g of the row) in bits 7s+6 to 7s. Row r is
                                  presented after edge D + 4 + 32f + r.
``map_swap``           in         Sampled high at the edge at which the tap registers load row
                                  30: the shadow map becomes active for the next row 0.
``cfg_write``          in         Writes ``cfg_wdata`` to the register at ``cfg_addr``. Sampled by
                                  the port register, so the write is made one edge later.
``cfg_addr[6:0]``      in         Offset within the group (0x00 shadow, 0x20 active, 0x40 delay).
``cfg_wdata[4:0]``     in         Write data. Values are checked by the top before the write.
``cfg_rdata[4:0]``     out        The register at ``cfg_addr`` (0 if unused), valid after the
                                  second edge at which ``cfg_addr`` is held.
``scan_en``            in         Shift enable.
``scan_in[3:0]``       in         Chain inputs.
``scan_out[3:0]``      out        Chain outputs.
=====================  =========  ================================================================

``corner_turn`` (``u_turn``):

=======================================  =========  ============================================================
Port                                     Direction  Description
=======================================  =========  ============================================================
``adc_clk``                              in         Clock.
``rst_n``                                in         Synchronous reset from the top's reset pipeline, active low.
``slot_data0[174:0]`` to ``slot_data3``  in         From the top's bus stations, group g on ``slot_data<g>``.
``frame_start``                          in         Sampled high at the edge at which the input registers load
                                                    row 0 of a frame (edge D + 6 + 32f).
``mlse0_data`` to ``mlse3_first``        out        The engine streams, as at the top.
``scan_en``                              in         Shift enable.
``scan_in[3:0]``                         in         Chain inputs.
``scan_out[3:0]``                        out        Chain outputs.
=======================================  =========  ============================================================
