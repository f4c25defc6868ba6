Routing: slew at hold cells and hold on extracted wires
=======================================================

First route
-----------

Both partitions routed with no real overflow and no router violations (the
detailed router closes in five or six passes, under 7 s). The sign-off subset
of the corner turn then failed on electrical only::

    fail slew/func/SS: 3 pins over; worst hold4241/Y 0.4823 ns (at most 0.32),
         hold4237/Y 0.3892 ns (at most 0.32)

The three cells are HB1xp67 hold cells on read addresses of
``u_band0.u_bank3.u_macro``. Their decode stands at y = 91 um and the macro pin
at y = 175 um, and hold repair on global routes put the cell at the driver
end of the 84 um net. The route stage now runs repair_design after hold
repair, which buffers such nets, and a second hold pass takes back what the
buffers cost. Electrical has been clean since.

Hold on extracted wires
-----------------------

After the corner turn's engine pins moved to one run along the east edge in
engine order, the same flow left hold at -0.7 ps on the extracted routes,
where the global-route estimate had read +8.3 ps. The path is a scan input::

    scan_in[2] -> input1439 (HB1xp67_ASAP7_75t_R) -> u_band1.engine_data[125]/SI
    estimate:  HB1xp67 34.0 ps, hold time 3.65 ps, slack +6.42 ps
    extracted: HB1xp67 28.9 ps, hold time 5.37 ps, slack -0.65 ps

A weak delay cell that drives a wire is where the estimate errs most. We now
read the kit's extraction rules for the estimates on global routes, after
which the clock means agree with extraction within 1 ps (169.3 against
168.4 ps at SS, where the plain estimate read 192.0 ps). Hold on global
routes is repaired to its own margin (``route_hold_margin``).

====================================  ==========  ==========  ==========  ==========
Corner turn                           Est. hold   Final hold  Hold cells  Share
====================================  ==========  ==========  ==========  ==========
plain estimate, margin 5              +8.3 ps     -0.7 ps     1,395       5.3%
rules, margin 10                      +10.2 ps    +8.9 ps     1,441       5.4%
rules, margin 7                       +10.2 ps    +8.1 ps     1,406       5.3%
====================================  ==========  ==========  ==========  ==========

With the rules the group's hold read +8.6 ps on global routes and +8.1 ps
extracted. We kept 7 ps: flat timing of the assembled design reads hold
inside a block up to 6 ps worse than the block alone, so each partition
should hand over about that much.

The corner turn's new pin order also raised the global-route congestion. 428
gcell edges now use part of the 25% that the route keeps in reserve (there
were 13 before), all in the middle band next to the east edge, where the
output bits of all three bands gather at their engine's pins. No edge is over
its real capacity and the detailed router still closes without violations,
so we left the floorplan as it is.
