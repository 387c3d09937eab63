r11: a fresh clone of release 1.0 through detailed routing
==========================================================

Run r11 builds the level from a fresh clone of commit b1beae6, whose
design sources are those of r10 (commit 8b83df3), into an empty build
folder with ``make -f flow/Makefile FLOW_CORES=6``, to show that the
committed files give r10's layout again without the kept databases of r09.
It was stopped by plan after detailed routing, because the ECO, finish and sign-off
stages (about three hours more) did not fit in the session. Nothing else
ran on the machine.

Synthesis to global routing took 42 minutes (22:52 to 23:34). Every stage
log from floorplan to global routing equals r09's once the lines with times,
memory and thread counts are taken out, and the synthesized netlist differs
only in the source paths of its ``src`` attributes. The figures that r09
recorded come out again::

    stage                    r09                          r11
    tree, before repair      -46.0 / -70.6 ps             -46.0 / -70.6 ps
    tree, hold buffers       4,386                        4,386
    tree, after repair       -6.0 / +2.0 ps               -6.0 / +2.0 ps
    global route, before     -68.6 / -13.0 ps             -68.6 / -13.0 ps
    global route, holds      1,974                        1,974
    global route, after      +1.8 / +6.4 ps               +1.8 / +6.4 ps

Detailed routing on 14 threads took 53 minutes (23:42 to 00:35) and
ended with no violation after the same eight passes as r08 and r09
(34,128, 4,850, 3,923, 144, 8, 3, 3, 0). Its log, too, equals r09's once
times and memory are taken out::

    [INFO DRT-0267] cpu time = 10:46:55, elapsed time = 00:53:21, memory = 41890.08 (MB), peak = 47799.62 (MB)
    detailed route: 0 violations left

The ECO, finish and sign-off stages were not run on r11. r10's figures
rest on r09's databases up to detailed routing, which r11 repeats as far
as it went.
