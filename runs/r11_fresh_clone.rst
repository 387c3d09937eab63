r11: a fresh clone of release 1.0, built into an empty folder, to SIGNOFF PASS
==============================================================================

Run r11 builds the level from a fresh clone into an empty build folder, to
show that the committed files give r10's layout and sign-off again without
the kept databases of r09. It ran in two invocations of the committed
Makefile in the same folder, the second resuming the first's own
databases:

1. ``make -f flow/Makefile FLOW_CORES=6`` on commit b1beae6, from
   synthesis through detailed routing (22:52 to 00:35).
2. ``make signoff CORES=6 SIGNOFF_JOBS=9`` on commit e6e9f5b (00:58 to
   03:28): the ECO and finish stages, then the whole
   ``signoff run --record`` and beside it the own checks, the views and the
   port timing report.

The clone was brought from b1beae6 to e6e9f5b between the two with
``git pull``. The two commits differ in the ``views`` target of the
top-level Makefile and in documents only, so no stage input changed, and
``make -f flow/Makefile route`` found every stage up to detailed routing
current (1.5 s). The design sources are those of r10 (commit 8b83df3).
Nothing else heavy ran on the machine during the flow. ``signoff run
--release`` ran beside the recorded run from 02:39, once the own checks and
the views had ended.

Synthesis to detailed routing
-----------------------------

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

ECO and finish
--------------

The ECO stage (extraction of the routed level included) took 1 h 08 min
(00:58 to 02:06), and its log equals r10's once times and memory are taken
out: the same 8 port registers moved, 2 clock drivers sized up, 56 repair
buffers, 135 hold buffers from ``repair_timing`` and 60 in front of load
pins, 529 cells added or changed. Its second routing of the whole level
took 56 minutes on 14 threads, against r10's 74, and passed through the same
counts to none (34,261, 5,235, 3,963, 121, 12, 1, 1, 0)::

    [INFO DRT-0267] cpu time = 11:20:37, elapsed time = 00:56:12, memory = 40373.66 (MB), peak = 47783.66 (MB)
    eco detailed route: 0 violations left

The router's resident memory reached the machine's 47 GB and 10 GB went to
swap during its first passes, which slowed it little (about 10 of the 14
cores busy).

The finish stage took 5 minutes (02:06 to 02:11)::

    final, extracted: setup WNS 53.5 ps TNS 0 ps, hold WNS 1.4 ps TNS 0 ps

The final netlist, DEF and SPEF equal r10's byte for byte once the source
paths that Yosys writes into some net names (``$func$/PATH/rtl/...``) are
made equal. The GDS equals r10's record by record once the dates in its
library and cell headers and the same source paths in its net-name
properties are set aside (compared with a short script that is not
committed). The hand-off views that depend on no path (the abstract LEF,
the three Liberty models and both SDCs) have the same SHA-256 as r10's.

Own checks, views and port timing
---------------------------------

All passed beside the whole run, with r10's figures: scan shift through the
16 chains of the final netlist (19,494 scan flops), the four-state reset
check on the RTL and on the synthesized netlist, SLVT 19.63%, starting
utilization 46.94% (52.53% final), the power sources against the grid,
and the cache-to-lane slack on the final SPEF (worst +308.4 ps of 32 bank and
lane pairs, the table of ``r10_cache_lane_slack.txt`` again). The cell
classes count 154,873 cells with 12,282 hold cells. The views were written
in build/views with a manifest naming r11 and commit e6e9f5b.

The shift-mode power estimate (``make shift-power``, commit 02db28e, run on
r11's final database from the main working copy) reads 24.24 mW at TT
(``r11_shift_power.txt``).

Whole sign-off run
------------------

The whole run (``signoff run signoff/rhinestone_dpe.toml -j 9 --record``)
took 77 minutes (02:11 to 03:28), the routing check the longest at
76 minutes. Its last lines::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=32928 bench_lanes=8 bench_planes=64 bench_feature_latency=2 synth_cells=1.3228e+05 die_area_um2=76031 core_area_um2=74834 cell_area_um2=20752 wire_length_um=1.4021e+06 power_mw=146.23 period_ns=1 setup_slack_ns=0.060403 hold_slack_ns=0.000147 timed_endpoints=84060 exceptions=6 excepted_endpoints=6742 max_delays_ns=11 plane_cycles_at_8_lanes=514.5
    SIGNOFF PASS rhinestone_dpe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures it wrote to ``signoff.csv`` equal r10's line for line, so the
committed file is unchanged. The lock check, which passed in r10, was not
applicable here::

    N/A   lock         there is no ../shared/lock, so nothing was compared

The command looks for the locked limits beside the project's folder, and
the clone stood in a folder of its own. ``signoff run --only lock`` in the
working copy, whose ``signoff/`` files are those of e6e9f5b, passed
(2 of 2 items). Every other item of the run's ``report.json`` equals r10's
apart from run times, folder names and the hashes of the input files, whose
differences are the source paths above.

The run with ``--release`` (``signoff run signoff/rhinestone_dpe.toml
--release -j 6 --out build/signoff/release``) ran in the same folder from
02:39 to 04:00, beside the recorded run once the own checks and the views
had ended. It applied the release bars, under which an open item fails, and
compared its figures with the recorded ones::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rhinestone_dpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its lock check was not applicable for the same reason.

Against r10
-----------

==========================  ======================  ======================
item                        r10                     r11
==========================  ======================  ======================
setup, SS                   +60.4 ps                +60.4 ps
hold, SS / TT / FF          +11.8 / +5.9 / +0.15    +11.8 / +5.9 / +0.15
                            ps                      ps
clock slew, TT              43.3 ps                 43.3 ps
routing, DRC, LVS           pass                    pass
static IR drop              VDD 1.85%, VSS 2.20%    VDD 1.85%, VSS 2.20%
power, workload, TT         146.23 mW               146.23 mW
power, shift, TT            not measured            24.24 mW (vectorless)
placed cells                154,863                 154,863
hold cells                  12,282                  12,282
ECO second routing          1 h 14 min              56 min
whole sign-off run          72 min on 12 jobs       77 min on 9 jobs
checks passed               28                      27 (lock not applicable)
==========================  ======================  ======================

All figures except the shift power, the times and the lock line are
sign-off's or the own checks' own lines in each run's logs.
