r14: one make signoff from a fresh clone into an empty folder, to SIGNOFF PASS
==============================================================================

Run r14 builds r12's sources from a fresh clone into an empty build folder
with a single ``make signoff CORES=6 SIGNOFF_JOBS=9``, which r13 could not
finish on a machine without swap (``r13_fresh_clone.rst``). It is the
run of record.

How it ran
----------

The clone of commit 9518d72 stood under the project's parent folder, with
``build/`` a link to an empty folder under /var/cache. 9518d72 differs from
b8b6251, r12's commit, in documents and run records only, so every input
of the flow and of sign-off is r12's. The machine has 15 cores and 47 GB
of memory; a 24 GiB swap file was added before the run, since the router
on its 14 threads needs about 47 GiB. Nothing else heavy ran beside the
flow. The command ran from 17:51 to 22:18 (4 h 27 min) and exited 0.
``/usr/bin/time -v`` read a largest resident set of 48,968,992 kB (46.7
GiB, the router) and 3.3 million major page faults; a sampler of ``free -m``
every 30 s read at most 48,268 MiB of memory and 13,592 MiB of swap in
use, both during the ECO's second routing.

===========================  ==============  =====================================
stage                        ended           time
===========================  ==============  =====================================
synthesis                    17:52:52        1 min 26 s
floorplan to stitching       18:01:44        9 min
clock trees, tree repair     18:16:57        15 min
global routing with repair   18:43:15        26 min
detailed routing             19:43:17        60 min on 14 threads
extraction, ECO              20:53:57        71 min, its second routing 59 min
finish, GDS                  21:00:32        7 min
sign-off part                22:18:32        78 min
===========================  ==============  =====================================

Flow
----

Every figure that the stage logs give equals r11's and r12's::

    tree:          [INFO RSZ-0032] Inserted 4386 hold buffers.
    tree:          after repair: setup WNS -6.0 ps TNS -14 ps, hold WNS 2.0 ps TNS 0 ps
    global route:  [INFO RSZ-0032] Inserted 1974 hold buffers.
    global route:  after repair: setup WNS 1.8 ps TNS 0 ps, hold WNS 6.4 ps TNS 0 ps
    global route:  Total          9739457       2425451           24.90%             0 /  0 /  0
    detail route:  [INFO DRT-0267] cpu time = 11:21:45, elapsed time = 00:56:06, memory = 42267.55 (MB), peak = 47821.28 (MB)
    detail route:  violations after each pass 34128, 4850, 3923, 144, 8, 3, 3, 0
    eco:           routed, extracted: setup WNS 61.0 ps TNS 0 ps, hold WNS -28.3 ps TNS -240 ps
    eco:           [INFO RSZ-0038] Inserted 56 buffers in 46 nets.
    eco:           [INFO RSZ-0032] Inserted 253 hold buffers.
    eco:           eco: 255 hold buffers in front of load pins
    eco:           eco: 2041 cells added or changed, 0 removed
    eco:           violations after each pass 34407, 5290, 3830, 175, 29, 5, 5, 0
    eco:           [INFO DRT-0267] cpu time = 11:48:55, elapsed time = 00:59:19, memory = 41880.44 (MB), peak = 47805.55 (MB)
    eco:           eco detailed route: 0 violations left
    finish:        final, extracted: setup WNS 53.6 ps TNS 0 ps, hold WNS 5.3 ps TNS 0 ps

The GDS drawn by ``scripts/gds_picture.py`` at 900 pixels is byte for byte
``r12_routed.png``.

Own checks, views and port timing
---------------------------------

All passed beside the whole run, with r12's figures: scan shift through the
16 chains of the final netlist (19,494 scan flops, chains of 1,424, 1,423,
604 and 603 flops), the four-state reset check on the RTL and on the
synthesized netlist (400 core cycles, no unknown output), SLVT 19.53% of
155,652 cells, starting utilization 46.94% (52.61% final), the power
sources against the grid, and the cache-to-lane slack on the final SPEF,
worst +307.0 ps at banks 2 and 3 and lane 6, whose table equals
``r12_cache_lane_slack.txt`` line for line. The cell classes count 155,662
cells, 12,876 of them hold cells, 5,404 in the clock trees and 4,794 from
repair. The clock report reads a register clock slew of 41.7 ps at TT and a
``clk`` tree of 415.6 to 525.9 ps at SS and 254.4 to 319.2 ps at FF. The
shift-mode power estimate reads 24.27 mW at TT, equal to
``r12_shift_power.txt``. The views were written one corner a session, and
their manifest names r14 and commit 9518d72 and gives the size and
SHA-256 of each file (``r14_views_manifest.txt``), so that a rebuild can
be compared with the views handed over.

``scripts/hold_margin.tcl`` on r14's final database, one corner a session
with ``DPE_MARGINS="0 2 5 8 10"``, wrote the four reports of
``r12_hold_margin.txt`` again, equal line for line, the worst ends
included: no functional end below 5 ps at FF, and the worst at +5.32 ps.

Whole sign-off run
------------------

``signoff run signoff/rhinestone_dpe.toml -j 9 --record`` (signoff 1.6d)
took 78 minutes (21:00 to 22:18), the routing check the longest at 78 minutes.
Its lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 392 s
            note: survivor 111 (control): rtl/dpe_cost.v:315: u_stepper.u_divider.rst_n stuck at 1 in 'sad_valid <= 1'b0;', in the logic of u_cost.sad_valid
    PASS  gatesim      22 of 22 items passed, 470 s
    PASS  rtl          7 of 7 items passed, 620 s
            note: not a full proof: 34 of 61261 compare points rest on 20000 random cycles (u_cost.sad[100], u_cost.sad[101], u_cost.sad[102] and 31 more)
    PASS  drc          3 of 3 items passed, 1274 s
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 1373 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  electrical   13 of 13 items passed, 1911 s
    PASS  slack        42 of 42 items passed, 1920 s
    PASS  clocks       16 of 16 items passed, 3504 s
    PASS  power        4 of 4 items passed, 3641 s
    PASS  ir           2 of 2 items passed, 4298 s
    PASS  routing      5 of 5 items passed, 4659 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=32928 bench_lanes=8 bench_planes=64 bench_feature_latency=2 synth_cells=1.3228e+05 die_area_um2=76031 core_area_um2=74834 cell_area_um2=20810 wire_length_um=1.4027e+06 power_mw=146.33 period_ns=1 setup_slack_ns=0.058989 hold_slack_ns=0.005316 timed_endpoints=84060 exceptions=6 excepted_endpoints=6742 max_delays_ns=11 plane_cycles_at_8_lanes=514.5
    SIGNOFF PASS rhinestone_dpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The excerpt gives the lines of the checks that carry a figure or a note;
the other fifteen passed (design, size, coverage, structure, equiv,
crossings, placement, parasitics, corners, grid, exceptions,
constrained, sdc, macros, goals). The file that it wrote,
``runs/signoff.csv``, equals the committed one (from r12) byte for byte.

Its items give: setup +59.0 ps at SS in func mode
(``u_stepper/lc_inside[6]`` to ``u_stepper/entry_select[10]``), +179.5 ps
at TT and +241.6 ps at FF; shift setup +6.49 ns at SS. Hold +18.0 ps at SS
(``u_fetch/lane_gen[2].bottom_pair[0]`` to
``u_fetch/lane_gen[2].u_lane/bottom[0]``), +12.4 ps at TT and +5.3 ps at FF
(``u_cache/bank3_word[155]`` to ``u_fetch/line_bottom[411]``), the same in
shift mode. Output setup +83.0 ps at SS on ``m_axis_depth_tvalid``, output
hold +41.8 ps at FF on ``feat_out_data[110]``. Clock slew 41.7 ps at TT;
port registers 22.9 ps (``clk``) and 11.8 ps (``s_axil_aclk``) from the
mean arrival at SS. IR drop VDD 1.87% (13.1 mV), VSS 2.20% (15.4 mV), an
estimate. Power 146.3 mW at TT on the workload, 87.3 mW of it in the SRAMs
(an estimate). No slew or capacitance miss (worst 307.6 ps and 22.25 fF).
No open, short or rule violation on 156,867 signal nets.

The run with ``--release`` (``signoff run signoff/rhinestone_dpe.toml
--release -j 6 --out build/signoff/release``) ran in the same folder from
21:25, beside the recorded run once the own checks and the views had
ended, and took 80 minutes (21:25 to 22:46). It applied the release bars,
under which an open item fails, and compared its figures with the ones
recorded::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rhinestone_dpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

r12's own run with ``--release`` had not ended when its machine was
replaced, so this is the first release verdict on these sources.

Against r12
-----------

===============================  ==============  ==============
figure                           r12             r14
===============================  ==============  ==============
build                            r11's databases  empty folder
                                 to routing
setup, SS func (sign-off)        +59.0 ps        +59.0 ps
hold, SS / TT / FF (sign-off)    +18.0 / +12.4   +18.0 / +12.4
                                 / +5.3 ps       / +5.3 ps
clock slew, TT                   41.7 ps         41.7 ps
IR drop VDD / VSS                1.87% / 2.20%   1.87% / 2.20%
power, TT                        146.3 mW        146.3 mW
placed cells                     155,652         155,652
hold cells                       12,876          12,876
ECO second routing               1 h 07 min      59 min
whole sign-off run               77 min          78 min
checks passed                    28              28
===============================  ==============  ==============

What it settles
---------------

The committed files of 9518d72 (the sources of b8b6251) build the level
from an empty folder to SIGNOFF PASS in one command, with every own check
passing, and give r12's figures again. On this machine that takes about
4.5 hours with swap space beside the 47 GB. The tool lines of r12's whole
run, which were lost with an earlier machine, are given here for the same
figures.
