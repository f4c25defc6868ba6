Power baseline of release 2.0
=============================

Before any change for release 3.0 we split the power of release 2.0 as
sign-off measures it: TT, mode ``func``, the whole ``workload`` run (seed 1,
4,509 ns), with extracted parasitics. The figures come from the build of
``make release RELEASE=2.0`` (commit 1e6e632), whose sign-off passed at every
level, and were split by ``scripts/power_breakdown.py`` from each level's
per-instance table and final netlist. A register, gate or named cell counts
to its module by name. A combinational cell, hold cell or repair buffer
counts to the registers, macros and ports that its output reaches, shared
equally among them. Leakage at SS comes from ``scripts/check_leakage.tcl`` on
the same netlists.

Sign-off's lines::

    slice_group  power_mw 10.4106  internal 6.8427  switching 3.5509  leakage 0.0170
                 clock 1.8595  sequential 6.1892  combinational 2.3619  macro 0.0
    corner_turn  power_mw 108.5854  macro_power_mw 92.3421
                 clock 2.4706  sequential 8.2825  combinational 5.4901
    xbar_top     power_mw 155.6708  macro_power_mw 150.2279
                 clock 0.5189  sequential 1.7247  combinational 3.1993

The corner turn's standard cells draw 108.59 less 92.34, or 16.24 mW. The
plan and the limit give 16.29 mW for the same figure. The top's 155.67 mW are
its own cells (5.44 mW) and the four groups and the corner turn as sign-off
measured them.

Group
-----

=============================  ========  =========  =======  ==========
Module                         Internal  Switching  Leakage  Total (mW)
=============================  ========  =========  =======  ==========
stage-1 parts                  1.337     0.961      0.002    2.299
input and delay line           1.541     0.405      0.008    1.955
clock tree                     0.577     1.251      0.001    1.829
stage 2 and slot registers     0.804     0.184      0.001    0.989
crossbar selects               0.922     0.003      0.002    0.926
delay-line selects             0.564     0.246      0.001    0.812
tap multiplexers               0.510     0.281      0.001    0.791
configuration                  0.523     0.002      0.001    0.526
port buffers                   0.066     0.216      0.000    0.282
all                            6.843     3.551      0.017    10.411
=============================  ========  =========  =======  ==========

The selects are almost all internal power: 650 flip-flops whose D does not
change draw 0.92 mW from the clock alone, 1.4 uW or 1.3 fJ a cycle each.
The configuration registers (354) show the same. The stage-1 parts hold 700
flip-flops and the AND-OR cones in front of them. Hold cells drew 0.10 mW.

Corner turn
-----------

=============================  ========  =========  =======  ==========
Module                         Internal  Switching  Leakage  Total (mW)
=============================  ========  =========  =======  ==========
engine registers               1.930     2.010      0.002    3.942
bank write data                1.817     0.765      0.002    2.584
clock tree                     0.831     1.639      0.001    2.471
bank read data                 1.466     0.731      0.002    2.199
band input registers           1.600     0.534      0.002    2.136
port buffers                   0.369     0.775      0.000    1.144
paths into the macros          0.163     0.867      0.000    1.031
bank control copies            0.381     0.214      0.001    0.596
schedule                       0.101     0.040      0.000    0.141
standard cells                 8.658     7.574      0.009    16.243
macros (Liberty view)          72.622    0.174      1.547    74.342
=============================  ========  =========  =======  ==========

Every band register changes every cycle. Hold cells drew 0.88 mW: 881 at
the slot inputs' registers and most of the rest between the bank registers
and the macros' write pins. The 3,280 INVx1 drew 1.6 mW, most of them after
a register's QN output.

Top
---

=============================  ========  =========  =======  ==========
Module                         Internal  Switching  Leakage  Total (mW)
=============================  ========  =========  =======  ==========
bus stations                   1.941     1.734      0.002    3.678
port buffers                   0.429     0.548      0.001    0.978
clock tree                     0.145     0.317      0.000    0.462
paths into the partitions      0.073     0.161      0.000    0.234
registers                      0.078     0.009      0.001    0.088
all                            2.666     2.772      0.005    5.443
=============================  ========  =========  =======  ==========

Hold cells drew 0.19 mW, almost all on the stations' chain links and slot
inputs.

Leakage at SS
-------------

============  ==========  ====================================  ==============================
Level         Leakage     Flip-flops                            Logic
============  ==========  ====================================  ==============================
group         158.89 uW   4,977 LVT 129.3, 12 SLVT gates 6.3     13,052 cells 23.3
corner turn   90.69 uW    3,044 LVT 77.5                        11,054 cells 13.2
top           41.60 uW    920 LVT 23.5, 6 SLVT gates 3.5         4,518 cells 14.6
============  ==========  ====================================  ==============================

The flip-flops and clock gates carry 85%, 85% and 65% of the leakage, not the
45% that the plan assumed. Logic is mostly RVT already. These are the bounds
that ``make check-leakage`` holds each level's 3.0 figure 25% under.
