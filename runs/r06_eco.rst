r06: ECO round on the routed database
=====================================

Run r06 continues from the detailed-routed database of r05
(``5_2_detail_route.odb``). The RTL, the outline and every stage up to
detailed routing are those of r05: the two commits since changed only the
comments of ``detail_route.tcl`` and set ``frozen_die`` to the outline that
the floorplan had computed, with which the floorplan stage writes a
byte-identical database. The stage stamps were rewritten for that content
rather than running the three hours to the routed database again. The new
stage is ``flow/eco.tcl`` (``5_3_eco.odb``), on 14 threads like the router,
between detailed routing and finish.

Repair on the extracted routes
------------------------------

The stage extracts the routed wires with the platform's RC rules, reads the
SPEF for each corner, and repairs with the flow constraints: first the
slew and capacitance limits, then setup at SS, then hold with a 5 ps margin
over both corners. Nets that the repair changes are estimated from their
placement; an estimate from their new global routes stopped the first
attempt with RSZ-0074 (a route that reached 3 of a net's 4 pins). From
``logs/eco.log``::

    routed, extracted: setup WNS -17.9 ps TNS -25 ps, hold WNS -28.4 ps TNS -57 ps
    routed, extracted: 299 slew and 37 capacitance violations
    [INFO RSZ-0034] Found 69 slew violations.
    [INFO RSZ-0036] Found 65 capacitance violations.
    [INFO RSZ-0038] Inserted 175 buffers in 123 nets.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -17.907 | ...
        final |       0 |       3 |        1 |      0 |     1 |    +0.0% |    5.280 | ...
    [INFO RSZ-0046] Found 232 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -28.413 | -56.537 | u_fetch/line_bottom[146]$_DFF_P_/SI
        final |       0 |     198 |            0 |    +0.0% |   5.006 |   0.000 | u_fetch/coordinates_cycle4[25]$_DFF_P_/D
    eco: 973 cells added or changed, 0 removed

Unchanged cells are locked while the new and resized ones are legalized
(967 moved, at most 32.9 um, no failure), and the incremental global route
gives the changed nets their guides.

Routing only the changed nets: stopped
--------------------------------------

The first form of the stage took the wires off the 3,430 nets of the
changed cells and ran the router over the kept wiring of all others. The
router reread every net's guides (1,434,822), ran pin access (11 min 48 s)
and a first pass over the whole level, which took 1 h 26 min on 14 threads
with up to 21 GB in swap while the whole sign-off run of r05 used the
machine beside it. At the end of that pass it stopped::

    Error2: bp.y() >= ep.y()( 198981 231777 ) ( 198981 231777 )
    ...
    Error: checkConnectivity break, net feat_in_data[100]
    make: *** [flow/backend.mk:44: build/flow/5_3_eco.odb] Error 1

It reported a broken connection in 21,623 nets, among them ports and
nets that the repair had not touched (``feat_in_data[100]``,
``core_rst_n``). The reason was not found. The stage now takes the wires
off every signal net and routes the whole level again from its global
routes, four passes (0 to 3).

Routing the whole level again
-----------------------------

With every signal wire taken off (150,042 nets), the router started from
the global routes again. Its passes, on 14 threads with up to 6 GB in swap
(peak 47.7 GB)::

    pass   violations   time
    0          39,660   43 min
    1           7,264   52 min
    2           5,976   28 min
    3           1,378   17 min

The first two passes match r05's (38,813 and 7,042). The third took the
count down by only 18%, the fourth by 77%, and the stage took 2 h 21 min
of routing in all. By rule, after pass 2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    149      0    102      0      9      0      2
    EOL                  0    227      0    107      0    125      0     20      0      1      0
    Metal Spacing      182    108      0    306      0    241      0     49      0     13      0
    Rect Only            0    249      0    179      0    628      0    241      0      3      0
    Short                0    205      9     95      2    123      2      9      1     13      0
    eolKeepOut           0    962      0    351      0    565      0     79      0      9      0

and after pass 3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
    CutSpcTbl            0      0      0      0     14      0      5      0      0
    EOL                  0     13      0     10      0      5      0      2      0
    Metal Spacing        7     15      0     31      0     79      0     17      2
    Recheck              1     30      0     17      0      2      0      0      0
    Rect Only            0    138      0     51      0    493      0    245      0
    Short                0     29      1     14      0      9      0      1      3
    eolKeepOut           0     74      0     32      0     32      0      6      0

Rectangle-only misses are 927 of the 1,378 left, 738 of them on M4 and M5,
and they fell least from pass 2 (869 on M4 and M5). The examples that
``signoff``'s routing check printed for this rule in r05 are all tree nets
(``clknet_0_clk``, ``clknet_0_s_axil_aclk``, a delay buffer's net), and
the tree's trunks carry the double-width rule, so the rule's wide wires are
the likely cause. That has not been tested by a run without the rule.
End-of-line keep-out on M2, where the cells' pins and the followpin rails
crowd the layer, fell from 962 to 74.

Final views
-----------

The finish stage filled the rows, wrote the final database, DEF, netlist
and SPEF, and streamed the GDS (``runs/r06_routed.png``). With the SPEF
read for each corner and the flow constraints, against r05's figures on
the same lines::

    r05  final, extracted: setup WNS -17.9 ps TNS -25 ps, hold WNS -28.4 ps TNS -57 ps
    r06  final, extracted: setup WNS 28.6 ps TNS 0 ps, hold WNS -7.5 ps TNS -8 ps

One hold end is left, the same scan input as in r05
(``u_fetch/line_bottom[146]/SI`` from ``scan_in[3]``, -7.5 ps at FF); the
repair had set it to +5 ps on placement estimates, and the new routes took
12.5 ps of that back. The electrical report lists 33 slew misses (worst
333.7 ps against 320, fetch-network nets), against 305, and no capacitance
miss, against 31. The router's 1,378 violations are in this GDS. No
``signoff run`` has judged it yet.

Own checks on the final database: SLVT share 20.54% of 149,578 cells
(``scripts/slvt_share.tcl``, macros, taps and fill left out) and
utilization 51.99% with the tree, repairs and ECO buffers against 46.93% at
the start (``scripts/utilization.tcl``). Cells by class
(``scripts/cell_classes.tcl``, taps and fill left out)::

    stage    logic    flops  clock gate  tie  repair  hold   tree   macros  total
    r05      111,983  19,498        376    4   4,003  8,070  5,270      10  149,214
    r06      111,983  19,498        376    4   4,179  8,268  5,270      10  149,588

The scan shift check (``scripts/scan_shift_check.sh``) passes on the final
netlist: 19,494 scan flops, all on the 16 chains, each shifting a pattern
through (compile 261 s).

Sign-off timing
---------------

``signoff run --only timing`` judged r06's final database later, on a kept
copy of the run (about 1 h 40 min on 4 threads). Setup passes in both modes
at every corner, with 20.6 ps of slack, so the output-slot clock-gate miss
of r05 is repaired. Hold fails at one end, the same scan input, and TT and
SS hold pass::

    FAIL  slack        40 of 45 items passed
          fail hold/func/FF: -0.005661 ns (at least 0), scan_in[3] to u_fetch/line_bottom[146]$_DFF_P_/SI; 1 of 41640 endpoints miss
    OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 90.485 ps (at most 60), u_feature/stage2_valid$_DFF_P_/CLK; 2 of 19498 pins over
    OPEN  electrical   5 of 13 items passed
          fail slew/func/SS: 33 pins over; worst u_fetch/_45452_/A 0.3337 ns (at most 0.32)
          fail capacitance/func/SS: 1 pins over; worst u_fetch/_30100_/Y 23.56 fF (at most 23.04)
    PASS  parasitics, corners, exceptions, constrained, sdc

The two clock pins over 60 ps are the feature pipe's valid flops, whose
trunk nets run across the die. The slack rows of setup and of SS and TT
hold in ``signoff/pending`` have nothing left under them on this database.
