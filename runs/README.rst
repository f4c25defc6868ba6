Runs
====

Each row is a layout run of a level that decided something. Slacks are in
ps, setup at SS and hold at FF, from the stage's own timing (placement or
global-route estimates up to routing, extracted parasitics in the final
stage) unless the row names sign-off. Overflow counts gcell edges over the
real track capacity, with the edges over the 25% reserve in brackets. Area is
the standard-cell area without fill and taps, and the last column the
hold-buffer share of it. The first column names the record that tells the
run.

===========================  ===========  ========  =====  ======  =====  ========  ===  ==========  ==========
Run                          Level        Stage     WNS    TNS     Hold   Overflow  DRC  Area (um2)  Hold cells
===========================  ===========  ========  =====  ======  =====  ========  ===  ==========  ==========
cts_hold_cells, first tree   corner_turn  4_cts     +53.6  0       +5.1   --        --   2,105       11.6%
cts_hold_cells, delay cells  corner_turn  4_cts     +58.0  0       +6.4   --        --   1,971       6.0%
cts_hold_cells, x12 leaves   corner_turn  4_cts     +44.5  0       +4.9   --        --   1,967       5.6%
macro_clock_lead, skew 50    corner_turn  4_cts     +40.8  0       +5.1   --        --   1,970       5.6%
cts_hold_cells, delay cells  slice_group  4_cts     +18.9  0       +5.7   --        --   3,099       3.2%
route_hold, first route      corner_turn  sign-off  +50.4  0       +7.9   0 (13)    0    1,991       6.9%
route_hold, new pin order    corner_turn  6_final   +68.1  0       -0.7   0 (428)   0    1,977       5.3%
route_hold, margin 10        corner_turn  6_final   +71.6  0       +8.9   0 (428)   0    --          5.4%
route_hold, margin 10        slice_group  6_final   +70.8  0       +9.4   0 (0)     0    --          5.1%
signoff_partial, margin 7    corner_turn  sign-off  +71.1  0       +5.8   0 (428)   0    1,978       5.3%
signoff_partial, margin 7    slice_group  sign-off  +71.2  0       +7.6   0 (0)     0    3,140       4.6%
top_route, cure on           xbar_top     5_groute  --     --      --     stopped   --   --          --
top_clock_tree, signal nets  xbar_top     6_final   +64.8  0       -3.8   --        --   487         3.6%
top_clock_tree, clock nets   xbar_top     6_final   +70.2  0       -1.3   --        --   485         3.2%
top_clock_tree, none early   xbar_top     6_final   +60.6  0       +4.5   --        --   510         7.8%
top_clock_tree, BUFx4 pads   xbar_top     6_final   +61.3  0       +8.9   --        --   514         8.2%
top_clock_tree, BUFx2 pads   xbar_top     6_final   +56.8  0       +5.8   --        --   506         7.0%
top_clock_tree, margin 5     xbar_top     6_final   +55.5  0       +5.1   0 (68)    0    498         5.4%
top_clock_tree, FF lead 0    xbar_top     6_final   +40.2  0       +4.9   --        --   504         6.7%
top_flat_timing, flat        all          6_final   +44.7  0       -0.6   --        --   --          --
top_signoff, inputs named    xbar_top     sign-off  +54.8  0       +4.5   --        0    498         5.4%
top_port_buffers, HB cells   xbar_top     6_final   +67.0  0       +7.3   0 (38)    0    611         5.5%
top_port_buffers, HB cells   xbar_top     sign-off  +53.4  0       +6.6   --        0    611         5.5%
top_port_buffers, buffers    xbar_top     6_final   +53.4  0       +7.1   0 (43)    0    617         6.7%
top_port_buffers, buffers    xbar_top     sign-off  +51.6  0       +6.5   --        0    617         6.7%
top_port_buffers, flat       all          6_final   +51.5  0       +6.0   --        --   --          --
signoff_whole, whole run     slice_group  sign-off  +58.0  0       +5.5   0 (0)     0    3,144       4.7%
signoff_whole, whole run     corner_turn  sign-off  +71.1  0       +5.8   0 (428)   0    1,978       5.3%
signoff_closure, first       slice_group  sign-off  +58.0  0       +5.5   0 (0)     0    3,144       4.7%
signoff_closure, first       corner_turn  sign-off  +71.1  0       +5.8   0 (428)   0    1,978       5.3%
signoff_closure, first       xbar_top     sign-off  +51.6  0       +6.5   --        0    617         6.7%
signoff_closure, first       all          flat      +51.5  0       +6.0   --        --   --          --
signoff_closure, second      slice_group  sign-off  +40.3  0       +4.2   0 (0)     0    3,136       4.9%
signoff_closure, second      corner_turn  sign-off  +27.8  0       +9.0   0 (194)   0    2,013       6.4%
signoff_closure, second      all          flat      +67.8  0       -0.3   --        --   --          --
signoff_closure, top ECO     xbar_top     sign-off  +65.8  0       +10.5  0 (102)   0    635         7.8%
signoff_closure, top ECO     all          flat      +67.8  0       +7.7   --        --   --          --
release_1_1, ECO             xbar_top     sign-off  +65.8  0       +10.5  --        0    638         7.8%
release_1_1, ECO             all          flat      +67.8  0       +7.7   --        --   --          --
release_2_0, 1.0 at 888.8    slice_group  6_final   -15.3  -96     +4.7   --        --   --          --
release_2_0, 1.0 at 888.8    corner_turn  6_final   -25.3  -2722   +9.0   --        --   --          --
release_2_0, 1.0 at 888.8    xbar_top     6_final   +19.5  0       +10.9  --        --   --          --
release_2_0, first build     slice_group  sign-off  +11.4  0       +8.3   --        --   3,119       4.3%
release_2_0, first build     corner_turn  sign-off  +13.3  0       +7.8   --        --   2,009       6.1%
release_2_0, first build     xbar_top     sign-off  +54.0  0       +7.9   --        --   620         7.4%
release_2_0, first build     all          flat      +40.6  0       +8.1   --        --   --          --
release_2_0, pads at loads   xbar_top     5_groute  +16.8  0       +15.0  --        --   611         6.1%
release_2_0, spares          slice_group  6_final   +12.3  0       +8.5   0 (1)     0    3,131       4.4%
release_2_0, spares          corner_turn  6_final   +36.0  0       +8.1   0 (142)   0    2,022       6.4%
release_2_0, spares          xbar_top     6_final   +36.2  0       +13.3  0 (107)   0    663         6.6%
release_2_0, spares          all          flat      +61.2  0       +8.1   --        --   --          --
release_2_0, chain inputs    slice_group  6_final   +18.3  0       +7.6   --        0    3,130       4.4%
release_2_0, chain inputs    corner_turn  6_final   +31.5  0       +8.1   --        0    2,023       6.5%
release_2_0, chain inputs    xbar_top     6_final   +51.2  0       +14.6  --        0    659         7.1%
release_2_0, chain inputs    all          flat      +53.1  0       +7.6   --        --   --          --
release_2_0, release         slice_group  sign-off  +20.2  0       +7.2   --        0    3,130       4.4%
release_2_0, release         corner_turn  sign-off  +32.0  0       +8.0   --        0    2,023       6.5%
release_2_0, release         xbar_top     sign-off  +49.4  0       +14.5  --        0    659         7.1%
release_2_0, release         all          flat      +53.1  0       +7.6   --        --   --          --
release_2_1, spread gates    xbar_top     5_eco     -219   --      +14.6  --        0    659         7.1%
release_2_1, whole groups    xbar_top     5_eco     +51.1  0       +14.6  --        0    659         7.1%
release_2_1, repeater        xbar_top     sign-off  +48.5  0       +14.5  --        0    659         7.1%
release_2_1, release         xbar_top     sign-off  +48.5  0       +14.5  --        0    659         7.1%
release_2_1, release         all          flat      +53.1  0       +7.6   --        --   --          --
release_3_0, gating          slice_group  6_final   +8.1   0       +8.0   --        --   3,202       4.8%
release_3_0, swap at ECO     slice_group  6_final   +7.8   0       +9.2   --        --   3,202       4.8%
release_3_0, swap at ECO     corner_turn  6_final   +13.1  0       +9.6   --        --   2,023       6.5%
release_3_0, swap at ECO     xbar_top     6_final   +27.8  0       +14.1  --        --   662         5.1%
release_3_0, xp everywhere   xbar_top     6_final   +21.3  0       +12.7  --        --   635         2.9%
release_3_0, xp everywhere   all          flat      -7.8   -7.8    +8.0   --        --   --          --
release_3_0, complement      corner_turn  6_final   +22.4  0       +7.7   --        --   1,890       7.3%
release_3_0, release         slice_group  sign-off  +11.9  0       +9.1   --        0    3,025       4.3%
release_3_0, release         corner_turn  sign-off  +28.0  0       +7.8   --        0    1,905       7.0%
release_3_0, release         xbar_top     sign-off  +21.0  0       +11.9  --        0    629         2.0%
release_3_0, release         all          flat      +27.2  0       +8.4   --        --   --          --
corner_turn_ns_route, first  corner_ns    5_route   +26.4  0       +8.3   0 (672)   0    --          6.3%
xbar_top_ns, first route     top_ns       5_route   +1.2   0       +9.4   --        142  --          0.8%
xbar_top_ns, edge straps     top_ns       5_route   +20.8  0       +7.7   --        64   --          0.8%
release_4_0, release         slice_ns     sign-off  +17.1  0       +8.1   --        0    3,040       4.2%
release_4_0, release         corner_ns    sign-off  +26.7  0       +11.0  0 (26)    0    1,893       7.2%
release_4_0, release         top_ns       sign-off  +63.0  0       +12.4  --        0    608         1.2%
release_4_0, release         all_ns       flat      +28.4  0       +8.1   --        --   --          --
port_reset_edge, first run   xbar_top     6_final   +25.2  0       +12.1  --        --   629         2.1%
port_reset_edge, first run   top_ns       6_final   +22.3  0       +12.5  --        --   631         3.7%
port_reset_edge, lead 6      top_ns       6_final   +52.9  0       +12.4  --        --   622         3.0%
port_reset_edge, limits      all          flat      -28.8  -28.8   +8.4   --        --   --          --
port_reset_edge, scan outs   xbar_top     6_final   +49.4  0       +12.1  --        0    629         2.1%
port_reset_edge, scan outs   all          flat      +37.8  0       +8.4   --        --   --          --
port_reset_edge, scan outs   all_ns       flat      +28.4  0       +8.1   --        --   --          --
port_reset_edge, sign-off    xbar_top     sign-off  +46.9  0       +11.7  --        0    629         2.1%
port_reset_edge, sign-off    top_ns       sign-off  +56.3  0       +12.1  --        0    622         3.0%
corner_turn_ns_route, kept   corner_ns    4_cts     +28.3  0       +5.7   0 (26)    --   1,875       6.0%
corner_turn_ns_route, place  corner_ns    4_cts     +14.8  0       +6.6   0 (47)    --   1,885       6.4%
===========================  ===========  ========  =====  ======  =====  ========  ===  ==========  ==========

The areas of the two runs with a 10 ps margin were not kept. The second
closure run's flat hold of -0.3 ps was at SS, on a top scan input, and its
hold at FF was +7.7 ps. Of the top's runs, only the kept one recorded its
overflow and router violations. The flat rows time all levels together with
the top's constraints. From top_port_buffers on, the top's area includes its
1,437 edge port buffers (104.8 um2). The release 1.1 rows are the top after
the functional ECO on release 1.0's routed top, whose incremental route
recorded no overflow figure. The release_2_0 rows are told in the run
record *Closure at 888.8 ps*, where "1.0 at 888.8" times release 1.0's final
layouts against the 2.0 constraints, apart from the "release" rows: the
release runs of commits ac9e1e4 and 1e6e632 (run record *Release 2.0*),
which gave the same figures. The release_2_1 rows are the metal-only ECO on
release 2.0's final top (run record *Release 2.1*). Its DRC column is the
router's count in the scratch route, and its area and hold-cell share are
release 2.0's, as no cell changed. The release_3_0 rows, with the power of
each run and the runs whose areas were not kept, are in the run record
*Release 3.0*. Its "xp everywhere" flat row is the reset synchronizer's
recovery path after the threshold swap, which led to keeping synchronizers
out of it.

The rows of the north-south variant name its levels ``slice_ns``,
``corner_ns``, ``top_ns`` and ``all_ns``. The first two rows are told in the
run records *North-south corner turn* and *North-south top*, where the
corner turn's attempts and the top's supply runs are in tables of their own,
and the release rows in the run record *Release 4.0*. The port_reset_edge
rows are the new top layouts after the register port's change (run record
*Register port at a reset edge*), where "limits" is the east-west top
with the scan-input limits in its ECO targets, "scan outs" both tops with
the scan outputs held as well, and "sign-off" the sign-off runs of that
build. The last two corner_turn_ns_route rows are the clock-tree stage of
that build ("kept") and the try with routability-driven placement
("place"), told in section Placement and router settings of the run record
*North-south corner turn*.

