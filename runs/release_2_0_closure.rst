Closure at 888.8 ps
===================

Release 2.0 runs ``adc_clk`` at 888.8 ps, 52.2 ps under release 1.x's
941 ps. These runs took the 2.0 sources (commit 78c64f5: the 1.1 register
change folded into the RTL, the locked testbench, the clocks at 888.8 ps)
from release 1.0's layouts to a full build of all three levels with spare
cells that passes flat timing and the budget table. Every run used 8
threads, and the figures are the flow's own timing unless a line names
sign-off.

Release 1.0's layouts at 888.8 ps
---------------------------------

Before building anything we timed release 1.0's final databases, with their
SPEF, against the 2.0 constraints (1.0's budgets, 888.8 ps).

===========  ========  ===========  ==========  ========================================
Level        WNS (ps)  TNS (ps)     Internal    Failing endpoints
===========  ========  ===========  ==========  ========================================
group        -15.3     -95.5        +15.6       8: chain inputs to SI, chain outputs
corner turn  -25.3     -2,722.0     +178.6      202: slot inputs to the quarter
                                                registers, chain inputs and outputs,
                                                frame start
top          +19.5     0            +465.6      none
===========  ========  ===========  ==========  ========================================

"Internal" is the worst path between registers. Every failing path crossed a
partition port. The corner turn's slot inputs reach their registers through
two or three hold cells, and the 659 ps budget left them 202 ps::

    659.0  859.5 v input external delay
     56.6  917.6 v input2074/Y (HB2xp67_ASAP7_75t_R)
     83.5 1001.1 v hold4514/Y (HB3xp67_ASAP7_75t_R)
     38.7 1039.8 v hold5166/Y (HB1xp67_ASAP7_75t_R)
                           -24.6   slack (VIOLATED)

The plan's projection of -11.9 ps in the group and -24.4 ps in the corner
turn had subtracted 52.2 ps from 1.0's sign-off slacks, which were set by
these ports. Release 1.0's budget table gave the top 291 to 390 ps to spare
on the slot bus and 116 ps or more on the control ports, so the budgets were
split again (commit 335ed86): slot ports 560 ps, control ports 600 ps, chain
ports 690 ps, and the top's own chain ports 444 ps (half a period).

First build and sign-off timing
-------------------------------

With those budgets the whole block was built from synthesis to GDS.
Synthesis at 888.8 ps mapped the group's reset fan-out anew (14,108 cells
against 14,118), which made the computed core one site narrower, so the
group now holds release 1.x's outline (1,748 sites, 214 rows, 52.0%). The
corner turn's netlist came out as in 1.x.

===========  =====================  =====================  ==================
Level        Final stage (flow)     Sign-off slack         SLVT
===========  =====================  =====================  ==================
group        +6.7 / +8.1 ps         +11.4 / +8.3 ps        18 cells, 0.1%
corner turn  +12.8 / +7.7 ps        +13.3 / +7.8 ps        11 cells, 0.1%
top          +60.4 / +8.4 ps        +54.0 / +7.9 ps        15 cells, 0.3%
flat         +40.6 / +8.1 ps        --                     --
===========  =====================  =====================  ==================

Setup at SS / hold at FF. The sign-off figures are from ``signoff run
--only slack,electrical,clocks,sdc`` on each level, which passed. No
register-to-register path of either partition came within 20 ps of the
period after the tree, so no threshold swap beyond the repairs' own was
made. The worst classes at each stage of the final build are listed in
section Path classes.

Hold at the top
---------------

Hold repair puts its cell at the driver end of a net, so the top padded with
buffers, and its hold cells took 7.4% of its cell area against the 8%
target. The top now pads each hold miss at its load pin with a delay cell
first (commit d6ee68c). From the same placement:

==========================  ==================  ==================
Figure                      Buffers only        Pads at the loads
==========================  ==================  ==================
hold cells                  584, 45.8 um2       622, 37.1 um2
share of cell area          7.4%                6.1%
hold at FF, global routes   +8.6 ps             +15.0 ps
setup at SS, global routes  +19.3 ps            +16.8 ps
==========================  ==================  ==================

Of the 622 cells, 573 are pads (571 HB1xp67, one HB3xp67, one HB4xp67) and
49 are repair buffers. Most pads go in at the tree stage. On global routes
the repair still adds buffers for ends that meet hold only narrowly.

Budget table
------------

The first budget table on a full 2.0 build failed eight rows, all group slot
outputs in both modes::

    FAIL slice_group u_group0/slot_data[174:0] func: hold -3.7 ps, the top gives -15.7 against -12 ps

The top pads hold at the stations against the groups' timing views, which
hold the slot outputs about 16 ps past the edge at FF, while the budget
promised 12 ps. The groups' own hold at those outputs was +20.3 ps, so the
minimum budget moved to -24 ps with no change to the groups. Their worst
path was then a chain input at +1.1 ps, behind two hold cells and a first
flop clocked 32 ps early. The corner turn's chain outputs, whose top side
needed at most 608 ps, moved to 660 ps (commit 92fd2fa).

The chain inputs also took a minimum budget of +10 ps in that commit, since
the top's scan wires reach them at least 22 ps after the edge at FF. Sign-off
refused it in shift mode, where the specification gives every partition port
a minimum of 0::

    FAIL  sdc          19 of 20 items passed, 1003 s
            fail input_delay/shift: scan_in[0], scan_in[1], scan_in[2] and 1 more: [0.01, 2] ns against the mean clock arrival at SS (min at most 0, max at least 2)

The minimum went back to 0 in both modes, so the chain inputs keep all of
their hold.

With the spare cells in (commit 449c99a), ``make budget-table`` failed the
chain ports of group 3, where the top took 673.6 ps of 660 ps (inputs) and
706.3 ps of 690 ps (outputs), against 640.1 and 681.0 ps before. That target
reads the top's placed database with ideal clocks unless ``BUDGET_STAGE`` is
set, and so did every table of this section after the first, which
``make signoff-checks`` had written from the routed top. The group's own paths
had +44.3 ps (inputs, with the +10 ps minimum) and +39.3 ps (outputs). The
outputs moved to 715 ps (commit d280e6f). With the minimum back at 0, the
inputs' hold cells take about 17 ps of the group's side, so the inputs moved
to 680 ps, which leaves the top +6.4 ps and the group's worst path +18.3 ps.
The table on the placed top then passed 120 of 120 rows. On the routed top of
the release run the same two rows read 636.6 and 659.2 ps (+43.4 and
+55.8 ps), so the placed top's figures for these long wires were 37 and 47 ps
too high, and 660 and 690 ps would have held there as well.

Path classes
------------

Worst setup paths of the build of commit d280e6f (chain inputs at 685 / +10 ps), flow timing at SS:

===========  =========  ========  =========  ==================================================
Level        Stage      WNS (ps)  Internal   Classes among the 20 worst
===========  =========  ========  =========  ==================================================
group        placement  +20.2     +138.0     read data outputs, slot outputs, address to read
                                             data, chain inputs
group        tree       +12.2     +67.8      control inputs to the address registers, slot
                                             outputs, chain inputs, address to delay selects
corner turn  placement  -25.4     +271.9     engine stream outputs, chain inputs
corner turn  tree       +10.2     +195.7     engine stream outputs, slot inputs to the quarter
                                             registers, chain inputs
top          placement  +28.0     +563.8     register port read data, held address and data
                                             into the adc_clk domain, chain ports
top          tree       +36.5     +537.6     the same
===========  =========  ========  =========  ==================================================

The corner turn's engine stream outputs are the plan's port paths. They
close once the tree is built and the budgets count from the mean clock
arrival. Internal paths keep far more than the ports in every level.

Result
------

Final stages of the build with the budgets of this section (chain inputs at
680 / 0 ps):

===========  ========  ========  ====================  ===========  ===========
Level        Setup     Hold      Hold cells            SLVT         Spares
===========  ========  ========  ====================  ===========  ===========
group        +18.3 ps  +7.6 ps   2,285, 4.4%           24, 0.1%     48, 5.25 um2
corner turn  +31.5 ps  +8.1 ps   1,798, 6.5%           13, 0.1%     56, 6.12 um2
top          +51.2 ps  +14.6 ps  745, 7.1%             27, 0.5%     48, 5.25 um2
===========  ========  ========  ====================  ===========  ===========

Flat timing passed 30 of 30 items (setup +53.1 ps at SS, hold +7.6 ps at FF,
+23.5 ps at SS) and the budget table on the routed top 120 of 120 rows. Sign-off of this build
is in the run record *Release 2.0*.

The top's hold cells are 556 pads at the tree stage (552 HB1xp67, three
HB2xp67, one HB4xp67), 32 more pads on global routes and 157 repair
buffers, 46.9 um2 in all. The top's first build on these views, in the
working build folder, had kept a placement made on the groups' earlier
views, because only the floorplan listed the views as inputs and it came out
the same. That top read 606 hold cells (5.9%) and +54.4 ps, and a clean clone
gave the figures above. The views are now inputs of every top stage (commit
d3c8f9d), and the working build then gave the clean clone's DEF files.
