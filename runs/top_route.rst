Top routing: unused port delays and repairs over the groups
============================================================

The top went from its placed database through the shared tree, route and
final stages with the H-tree of ``top_clock_tree.rst``. Two faults stopped the
shared flow, and the top's layout was then finished in a scratch copy of the
project with one change for each. Neither change is in the project yet.

Port delays of unused inputs
----------------------------

The tree stage stops in its constraint check::

    Warning: There are 27 unconstrained endpoints.
      reg_wdata[10]
      ...
    Error: cts.tcl, 80 the constraints leave gaps

``reg_wdata[31:5]`` reach no register. Once the tree is built, the port
delays from ``at_mean_arrival`` name a reference pin, and the timer then
takes each of these bare inputs for an endpoint without a check. At placement
the same delays name only the clock, and the check passes. The scratch copy
gives these 27 inputs ``-clock reg_clk`` alone (4.4 ns and 0 in the
functional mode, 1.6 ns and 0 in the shift mode) and keeps the mean-arrival
delays for ``reg_wdata[4:0]``.

Repairs over the groups
-----------------------

The first global route was clean (34 gcell edges into the 25% reserve, none
over the real capacity). The repair on global routes then added 2,754 and
1,652 buffers, and the incremental route overflowed. The tool found 1,413
nets into or over the blocks that it wanted to give sharper edges, and 1,580
nets then had to cross a 30 um edge beside group 0 (from 96.9, 200.1 to
107.7, 230.3 um) over which the router counted 1,186 tracks. The log lines are
in ``tools/log_excerpts.rst``.

The buffers are the place-and-route tool's cure for wires that switching
neighbours can disturb, which it applies to nets over hardened blocks. No
limit of the project asks for it. The slot buses cross the groups on M6 and
M7, the new buffers can only stand in the strip, and the bus wires then detour
into it beside group 0, where the strip meets the corner turn's north band.
With that cure turned off for the top before the route stage's repairs
(``tools/`` has to give it, because the command is the tool's own), the same
repair added 3 buffers.

==============================  ==========  =========  ==========  ===========
Route stage                     Buffers     Overflow   Violations  Run time
==============================  ==========  =========  ==========  ===========
cure on                         4,406       stopped    --          1 min 36 s
cure off, route hold margin 5   3           0 (68)     0           22 s
==============================  ==========  =========  ==========  ===========

Overflow counts gcell edges over the real capacity, with those in the 25%
reserve in brackets. The detailed router went from 274 violations after its
first pass to none after its sixth. It laid 100,409 um of wire, most on M7
(29,187 um), M3 (26,042 um) and M5 (24,185 um).

Final stage
-----------

The final stage of the scratch copy ran in 4 s and its GDS in 7 s. The top's
own timing on its extracted parasitics, with the partitions as their views:

==============================  =================================
Figure                          Value
==============================  =================================
setup WNS, TNS at SS            +55.5 ps, 0
hold WNS, TNS at FF             +5.1 ps, 0
shift setup at SS, hold at FF   +623.4 ps, +5.1 ps
cells, cell area                3,229, 497.6 um2
hold cells                      457, 26.7 um2 (5.4%)
thresholds                      LVT 976, RVT 2,239, SLVT 9 (0.3%)
==============================  =================================

``scripts/merge_gds.py`` put the partitions' final GDS into the top's empty
cells in 9 s: 32 cells came from the group, 17 from the corner turn, and the
cells that the top already had (the kit's cells and vias) were checked equal
and shared. The register file's cell stays empty, as the kit has no layout
for it.
