Design review
=============

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through it (area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards) and recomputed its budgets. Rows 1 to 10
come from that review. Rows 11 and 12 come from a second reading of the fixed
plan. The plan was changed as the fix column says, and a later change to the
architecture is reviewed the same way. The last column names the runs that
cover each row and what they gave.

The bench runs are those of the verification notes. They passed on the RTL
in the partitions' whole sign-off runs (commit ``65a2abd``), and the current
bench, which adds the sweep run, passes all twelve on the RTL in the
simulator. The top's timing figures come from the sign-off subset on a scratch
layout of the top (run record *Sign-off subset on the top*).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The latency table had no edge for the macro write. Beat 0 of every
       segment (wait 0) would be read on the edge that writes it and return
       the word of frame f - 2. The count came to D + 34.
     - serious
     - The count includes the write edge, and beat 0 is read one edge after
       it. The total is D + 35 (47 at D = 12), three cycles under the bound.
     - workload passed, with a measured latency of 47 cycles in every frame
       and engine and 100 samples a cycle
   * - 2
     - A D-entry delay line behind a D:1 multiplexer has only D settings. At
       D = 8, codes 0 and 8 read the same entry, so slices set to 0 and to 8
       land in one row.
     - serious
     - A (D+1):1 tap multiplexer with the input register as tap 0. Codes above
       D are refused and flagged.
     - delays (slices at 0 and at D), collisions (code D + 1) and sweep
       (every slice at every code) passed
   * - 3
     - With the banks stacked by height, the corner-turn partition needs
       1,400 to 2,800 wires across its middle, against 1,300 to 1,600 vertical
       tracks in a 46 um width.
     - serious
     - The partition is sliced by bit into three bands, one per macro
       position. Its west pins are placed by band, and the top moves bits
       north and south on M7 over the groups.
     - The corner turn's global route kept every edge within capacity, 428
       of them in the 25% reserve (run record *Routing: slew at hold cells and
       hold on extracted wires*). The top's route did the same, with 68 in the
       reserve, once the tool's crosstalk cure was left out (run record *Top
       routing*, section Repairs over the groups). The floorplan check finds
       all 700 slot bits in their bands.
   * - 4
     - Macro clock pins added after tree synthesis put 600 fF (24 pins of
       25 fF) on leaves built without it. A leaf goes from 55 to 137 ps at SS,
       its typical slew passes 60 ps, and about 870 macro input pins see
       -52 ps of hold at FF.
     - serious
     - The macro clock pins are tree sinks from the start, on a leaf buffer
       of its own at each macro (BUFx12f), balanced with the bank's
       registers.
     - The post-tree clock reports show 24 ps of slew at the worst clock pin
       (limit 60 ps) and the macros 16.5 ps ahead of the register mean at SS
       (run record *Macro clock lead*). Hold buffers take 5.3% of the corner
       turn's cell area after routing and 4.7% of the group's (limit 8%).
   * - 5
     - A reset of one domain in mid-handshake. An ``adc_clk`` reset just after
       the acknowledge rises lets ``reg_ack`` rise during the reset or repeats
       a commit after it. A ``reg_clk`` reset just after the request is
       sampled runs the access with cleared address and data.
     - serious
     - Address, data and write bit are held in registers that no reset clears.
       An access that the ``adc_clk`` domain has sampled is performed once.
       No access starts while the ``adc_clk`` domain is not ready (row 12).
     - adc_reset and reg_reset (mid-handshake, mid-traffic, and an access in
       the first cycle after the reset ends), four runs, passed
   * - 6
     - The platform's model of ``fakeregfile_64x64`` has one address, one
       clock and ``ce_in``, unlike its LEF, and ORs each write into the old
       word. From frame 2 on every beat is wrong.
     - moderate
     - Our own model with the LEF's pins and plain overwrite, used on the RTL
       and on the netlists.
     - workload over 24 frames passed on the RTL with our model. Sign-off's
       macro check finds no difference between the model's pins and the
       LEF. The gate-level runs are open.
   * - 7
     - A swap pulse that arrives with row 0 loads the map one edge later and
       the selects two edges later. The new map then starts at row 2, or a
       row is built with mixed selects.
     - minor
     - ``map_swap`` is sampled when the taps load row 30, so the selects
       change between rows 31 and 0. Crossbar stage 2 has no selects.
     - swap (rows 31 and 0 while a spare replaces a slice), collisions
       (commit at the boundary, shadow write while pending) and sweep
       passed
   * - 8
     - At D = 12 a group needs about 5,900 um2 at 52%, and four of them no
       longer fit a 238 um column.
     - moderate
     - The floorplan script sizes the outline from the synthesized area at the
       chosen D.
     - Synthesis gives 14,118 cells at D = 12. The group is 96.4 x 59.9 um,
       the column 244.4 um and the die 148.8 x 246.8 um. The floorplan check
       passes on all three levels.
   * - 9
     - Claim: an insertion delay of 600 ps leaves nothing of the 420 ps output
       budget.
     - not taken
     - Port budgets count from the mean clock arrival at the port registers,
       so insertion is not part of them.
     - Both partitions' whole sign-off runs pass every slack check with
       172 and 167 ps of insertion inside. The corner turn's worst output
       setup, a scan output, is +99.9 ps at SS. The top passes 48 of 48
       slack checks.
   * - 10
     - Claim: the register port's 4.4 ns budget cannot be met with
       ``reg_clk`` at 4 ns in shift.
     - not taken
     - In shift every port has a budget of its own, 1.6 ns each way.
     - Shift setup at SS is +1,911.6 and +1,947.6 ps in the partitions and
       +623.1 ps at the top.
   * - 11
     - Claim: the 600 ps insertion target breaks the engine output setup and
       the ADC input hold if the budgets count from the ``adc_clk`` pin.
     - not taken
     - The specification counts port budgets from the mean clock arrival at
       the port registers, and the neighbours' flops are clocked from a tree
       balanced to the block's insertion delay (integration notes, section
       Clocks and timing). The case does not arise under this specification.
     - Sign-off timing with the budgets at the mean arrival
       (``at_mean_arrival``) passes in both partitions and at the top. The
       requirement on the neighbours stays in the integration notes.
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
     - adc_reset and reg_reset passed. The partitions' crossing checks pass,
       and the top's, where the resets cross, is open.

Open rows
---------

* Row 6 on the netlists. Gate-level simulation in both whole sign-off runs
  failed all 24 runs at edge 0 (``engine 0 valid is 1 before its first
  beat``), because the bench judged the outputs before reset had acted from a
  random start. The bench has been fixed since, and the gate-level runs have
  not been repeated. Until they are, the netlists are covered only by
  sign-off's equivalence proofs, which pass in both partitions.
* Row 12 at the top. The crossing check runs in the top's whole sign-off run,
  which has not been made.
