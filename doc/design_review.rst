Design review
=============

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through it (area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards) and recomputed its budgets. Rows 1 to 10
come from that review. Rows 11 and 12 come from a second reading of the fixed
plan. The plan was changed as the fix column says, and a later change to the
architecture is reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 32 17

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
       it. The total is D + 35 (43 at D = 8), three cycles under the bound.
     - workload (beat 0 of every segment, measured latency)
   * - 2
     - A D-entry delay line behind a D:1 multiplexer has only D settings. At
       D = 8, codes 0 and 8 read the same entry, so slices set to 0 and to 8
       land in one row.
     - serious
     - A (D+1):1 tap multiplexer with the input register as tap 0. Codes above
       D are refused and flagged.
     - delays (slices at 0 and at D), collisions (code D + 1)
   * - 3
     - With the banks stacked by height, the corner-turn partition needs
       1,400 to 2,800 wires across its middle, against 1,300 to 1,600 vertical
       tracks in a 46 um width.
     - serious
     - The partition is sliced by bit into three bands, one per macro
       position. Its west pins are placed by band, and the top moves bits
       north and south on M7 over the groups.
     - corner-turn global route congestion, top global route congestion,
       floorplan check (pins in their bands)
   * - 4
     - Macro clock pins added after tree synthesis put 600 fF (24 pins of
       25 fF) on leaves built without it. A leaf goes from 55 to 137 ps at SS,
       its typical slew passes 60 ps, and about 870 macro input pins see
       -52 ps of hold at FF.
     - serious
     - The macro clock pins are tree sinks from the start, on leaf buffers of
       their own at each bank, balanced with the bank's registers.
     - post-tree clock report (slew and arrival at the macro clock pins),
       hold-buffer area after routing
   * - 5
     - A reset of one domain in mid-handshake. An ``adc_clk`` reset just after
       the acknowledge rises lets ``reg_ack`` rise during the reset or repeats
       a commit after it. A ``reg_clk`` reset just after the request is
       sampled runs the access with cleared address and data.
     - serious
     - Address, data and write bit are held in registers that no reset clears.
       An access that the ``adc_clk`` domain has sampled is performed once.
       No access starts while the ``adc_clk`` domain is not ready (row 12).
     - adc_reset, reg_reset (mid-handshake, mid-traffic, and an access in the
       first cycle after the reset ends)
   * - 6
     - The platform's model of ``fakeregfile_64x64`` has one address, one
       clock and ``ce_in``, unlike its LEF, and ORs each write into the old
       word. From frame 2 on every beat is wrong.
     - moderate
     - Our own model with the LEF's pins and plain overwrite, used on the RTL
       and on the netlists.
     - workload over at least three frames, on RTL and netlists
   * - 7
     - A swap pulse that arrives with row 0 loads the map one edge later and
       the selects two edges later. The new map then starts at row 2, or a
       row is built with mixed selects.
     - minor
     - ``map_swap`` is sampled when the taps load row 30, so the selects
       change between rows 31 and 0. Crossbar stage 2 has no selects.
     - swap (rows 31 and 0 while a spare replaces a slice), collisions
       (commit at the boundary, shadow write while pending)
   * - 8
     - At D = 12 a group needs about 5,900 um2 at 52%, and four of them no
       longer fit a 238 um column.
     - moderate
     - The floorplan script sizes the outline from the synthesized area at the
       chosen D.
     - first synthesis count, floorplan check
   * - 9
     - Claim: an insertion delay of 600 ps leaves nothing of the 420 ps output
       budget.
     - not taken
     - Port budgets count from the mean clock arrival at the port registers,
       so insertion is not part of them.
     - sign-off timing of the port budgets
   * - 10
     - Claim: the register port's 4.4 ns budget cannot be met with
       ``reg_clk`` at 4 ns in shift.
     - not taken
     - In shift every port has a budget of its own, 1.6 ns each way.
     - sign-off timing in shift mode
   * - 11
     - Claim: the 600 ps insertion target breaks the engine output setup and
       the ADC input hold if the budgets count from the ``adc_clk`` pin.
     - not taken
     - The specification counts port budgets from the mean clock arrival at
       the port registers, and the neighbours' flops are clocked from a tree
       balanced to the block's insertion delay (integration notes, section
       Clocks and timing). The case does not arise under this specification.
     - sign-off timing with port budgets at the mean arrival
       (``at_mean_arrival``), and the integration requirement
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
     - adc_reset, reg_reset, sign-off crossing check (the raw reset reaches
       only reset synchronizers)

Open rows
---------

None of the covering runs has been made yet, so every row is still open:

* rows 1, 2, 5, 6, 7 and 12 wait for the testbench runs (workload, delays,
  swap, collisions, adc_reset and reg_reset)
* rows 3, 4 and 8 wait for the first synthesis count, the floorplan check,
  global routing of the corner-turn partition and the top, and the post-tree
  clock report
* rows 9, 10 and 11 wait for sign-off timing on a routed database, and row 12
  also for the crossing check
