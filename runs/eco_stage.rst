Post-route ECO stage
====================

The deliverables include ECO scripts, but the flow went from routing straight to
fill. We added a stage between them at every level (``flow/stages/eco.tcl``,
``make eco-<level>``). It opens the routed database, extracts it as the final
stage does, and counts what is still violated: setup endpoints at SS, hold
endpoints at FF, and slew, capacitance and fanout limits. With nothing
violated it saves the database unchanged as ``5_eco``. Otherwise it repairs
on incremental global routes and places only the cells that the repair added
or resized, with every other cell locked. It then removes the wires of every
net on those cells, routes them again, extracts once more and saves
``5_eco``. Its summary and a list of every changed cell go to
``reports/5_eco_*.txt``.

Trial on a damaged group
------------------------

No layout of the design needed an ECO, so the repair branch was tried on a
damaged copy of the group's routed database, as built before the stage
existed. In the copy the hold cells and every cell on the 2,000 worst hold
paths were swapped to their SLVT flavour. The footprints are equal, so the
routes stayed legal and only the timing moved::

    eco: before   setup WNS 62.7 ps, hold WNS -1.7 ps, violations setup 0 hold 14 ...
    eco: changes  296 cells added, 960 resized, 0 removed, 2304 nets routed again
    eco: after    setup WNS 61.2 ps, hold WNS 10.0 ps, violations setup 0 hold 0 ...

The router reported no violation after the incremental route. The hold pass
repairs to the route stage's margin (7 ps), which is why it resized far more
cells than the 14 failing endpoints needed. The script that damaged the copy
was not kept.

Closure runs
------------

In the whole build of commit 3bd1121 the stage found nothing to repair at any
level and saved each routed database unchanged:

===========  ==================  ==================  ==========
Level        Setup WNS (SS)      Hold WNS (FF)       Changes
===========  ==================  ==================  ==========
slice_group  +62.7 ps            +6.0 ps             none
corner_turn  +71.4 ps            +8.1 ps             none
xbar_top     +53.4 ps            +7.1 ps             none
===========  ==================  ==================  ==========
