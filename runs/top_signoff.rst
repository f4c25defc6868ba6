Sign-off subset on the top
==========================

The top was judged with the layout part of sign-off (slack, electrical,
clocks, placement and routing) on four jobs, on the scratch layout of
``top_route.rst`` with the partitions' final views and GDS. Sign-off times the
top with the partitions' views as given, so its slack leaves out paths inside
them. Lock, design, bench, equivalence, the grid, IR drop, DRC and LVS were
not run.

The first run failed hold on three register-port inputs::

    fail hold/func/SS: -0.036514 ns (at least 0), reg_wdata[2] to u_port.held_wdata[2]/D;
         3 of 3267 endpoints miss

The scratch constraints had named the unused inputs with patterns such as
``reg_wdata[1?]``. Sign-off's timer matched ``reg_wdata[1]`` and
``reg_wdata[2]`` with them, and their delays then lost the mean-arrival
reference. With the 27 names written out, the layout came out the same and
the second run passed all but one check:

=====================  ======================================================
Check                  Result
=====================  ======================================================
placement              4 of 4 pass
routing                6 of 6 pass, 0 router violations
slack                  48 of 48 pass
clocks                 16 of 16 pass
electrical             12 of 13, port_buffers fails
=====================  ======================================================

=============================  ======================
Figure                         Value
=============================  ======================
setup slack, func SS           +54.8 ps
hold slack, func FF            +4.5 ps
hold slack, func SS            +20.9 ps
setup slack, shift SS          +623.1 ps
adc_clk arrival SS, TT, FF     315.6, 228.6, 179.5 ps
clock skew (top's registers)   13.9 ps
port register skew             6.2 ps
clock pin slew                 38.6 ps
wire length, vias              100,037 um, 37,637
placed cells, cell area        3,224, 497.6 um2
=============================  ======================

The flow's own final timing read +55.5 ps for setup and +5.1 ps for hold.

The one failure::

    fail port_buffers: 1436 ports meet logic with no buffer or pad between:
         adc_group0[0], adc_group0[100], ... and 1431 more

These are the 728 ADC inputs and 708 engine outputs, each wired straight to a
partition pin that has its own port buffer behind it. The floorplan leaves
them without a buffer at the top on purpose: the partitions reach to within
1.08 um of the west and east edges, where the top has no rows, and a buffer
in the strip would add about 97 um of wire on the way. Closing the check
needs either an entry in the pending list with that reason or rows for port
buffers along both edges, which the die does not have room for today.
