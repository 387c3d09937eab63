r05: facing macros turned, first routed level and sign-off
==========================================================

Run r05 is the first to reach a routed GDS. It has the RTL of r03 (commit
a58516c) and the floorplan change decided in r04: the inner state macros
turn their pins toward the sweep logic, and placement regions steer the
feature bus stages to the corners beside their pins. It ran from
synthesis to GDS in one build folder, with 8 threads for every stage but
detailed routing, which had 14.

Placement and clock trees
-------------------------

Global placement kept the regions (GPL reports them as their own regions
of 2,054 um2) and put stage one between x = 1.8 and 20.9 um and stage two
between 294.8 and 305.4 um. The regions are removed before legalization,
because the legalizer treats them as fences and could not place 489 cells
that global placement had left inside them. The placed functional slack
was +20.2 ps. The floorplan check passed all eleven items, and the early
sign-off passed lock, placement, exceptions, constrained and sdc on
84,060 endpoints.

The tree builder left the ``clk`` registers between 336 and 480 ps at SS;
the branch balancing added 678 delay buffers on 321 branches and 11 at the
AXI4-Lite root. From ``reports/clock_tree.txt``::

    clock        scene      min     mean      max   spread
    clk          ss       435.5    476.9    534.3     98.8
    clk          ff       265.8    291.1    324.5     58.7
    s_axil_aclk  ss       473.0    479.6    489.3     16.3
    s_axil_aclk  ff       284.5    288.0    293.5      9.0

The SRAM clock pins arrive 49 to 101 ps ahead of the register mean at SS
and 31 to 58 ps at FF. Repair after the tree::

    before repair: setup WNS -61.7 ps TNS -632 ps, hold WNS -65.5 ps TNS -54401 ps
    [INFO RSZ-0032] Inserted 7923 hold buffers.
    after repair: setup WNS 15.4 ps TNS 0 ps, hold WNS -4.0 ps TNS -28 ps

Of the hold buffers, 2,875 sit in the register file, whose 290 clock gates
split the AXI4-Lite chains over many branches.

Own checks on the placed and the globally routed database:

=========================  ================================================
check                      result
=========================  ================================================
floorplan check            11 of 11 items pass (placed)
starting utilization       46.93%, 51.93% after global routing
SLVT share                 20.59% of 149,204 cells (global route)
cache-to-lane slack        357.8 ps worst over 32 bank and lane pairs
                           (placed, ``r05_cache_lane_slack.txt``)
scan shift                 all 16 chains shift through on the netlist of
                           the globally routed database (tree and hold
                           buffers in place), 19,494 scan flops
=========================  ================================================

Global route
------------

The overflow that stopped r04 is gone. The router needed 7 of its extra
iterations and ended with none::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1197991        488022           40.74%             0 /  0 /  0
    M4             1731940        608114           35.11%             0 /  0 /  0
    M6             1747902        320189           18.32%             0 /  0 /  0
    Total          9894467       2434227           24.60%             0 /  0 /  0

Use of the regions that the plan asked to watch
(``reports/congestion_regions.txt``, demand over capacity summed over
their gcells):

====================  ======  ======  ======  ======  ======  ======
region                M2      M3      M4      M5      M6      M7
====================  ======  ======  ======  ======  ======  ======
south feature band    77.6%   72.2%   67.8%   56.8%   50.3%   29.1%
bank 0 pin channel    59.5%   59.0%   33.2%   41.3%   16.6%   24.7%
bank 1 pin channel    64.9%   62.7%   40.7%   49.5%   16.9%   24.1%
bank 2 pin channel    62.8%   62.9%   34.9%   44.2%   16.3%   24.8%
bank 3 pin channel    57.9%   54.2%   43.0%   35.4%   16.7%   23.2%
====================  ======  ======  ======  ======  ======  ======

The south band is the fullest part of the level, on M2 and M3 above all,
where the sweep logic and its pins sit between the macro pairs.

Timing on the global routes, before and after the repair of that stage::

    global route, before repair: setup WNS -23.4 ps TNS -75 ps, hold WNS -7.7 ps TNS -40 ps
    global route, after repair: setup WNS 1.8 ps TNS 0 ps, hold WNS 5.0 ps TNS 0 ps

Cells by class after the tree and after global routing
(``scripts/cell_classes.tcl``, taps left out):

==============  =======  ======  ==========  ======  =====  =====  =======
stage           logic    flops   clock gate  repair  hold   tree   total
==============  =======  ======  ==========  ======  =====  =====  =======
tree, repaired  111,983  19,498         376   3,950  7,923  5,270  149,014
global route    111,983  19,498         376   4,003  8,070  5,270  149,214
==============  =======  ======  ==========  ======  =====  =====  =======

The totals count the 10 macros and 4 tie cells. Tree cells include 1,437
dummy loads that the tree builder adds for balance. Until this run the
classifier read whole instance names, so hold and repair buffers inside a
module were counted as logic. The r04 record gives its figures as counted
again by the corrected script.

Detailed route
--------------

Detailed routing ran on 14 threads. Pin access took about 10 minutes and
the router's first pass 38 minutes, at a peak of 46.6 GB, which is nearly
all of the machine's 48 GB. The first pass left 38,813 violations, nearly
all on M2 and M3 and at the vias between them and M4::

    [INFO DRT-0199]   Number of violations = 38813.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   1302      0    482      0    371      0     40      0     20      0      0
    Metal Spacing      490      0    923      0   1165      0   1417      0    418      0    121      0      6
    Recheck             28      0   6561      0   3876      0   1105      0    280      0    143      0     48
    Short                0      1   3287    130    774     14    950     45    209     11    158     18     26
    eolKeepOut           0      0   7551      0   1729      0   1696      0    194      0     69      0     34
    Total wire length = 1404696 um.
    Total number of vias = 1591902.

An earlier start of the same stage on 12 threads gave the same count after
its first pass, and its second pass was at 10% after 7 minutes when it was
stopped. With the flow's 64 passes the stage was set to end after its first
pass, so that a GDS and a sign-off run could follow within the same day.
The router counts passes from 0, so an end of 1 ran a second pass. It took
51 minutes, peaked at 47.6 GB (with 3.4 GB in swap) and left 7,042
violations, so the stage took 1 hour 29 minutes in all::

    [INFO DRT-0199]   Number of violations = 7042.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      209     97      0    379      0    284      0     63      0     42      0      4
    Rect Only            0    261      0    249      0    672      0    308      0      6      0      0
    Short                0    217      9     78      1    135      1     10      0     17      0     19
    eolKeepOut           0   1201      0    348      0    623      0     64      0      8      0      3

The count fell by 82% in the second pass. Further passes have not been run,
so whether the router clears the rest, and in how long, is still open.

M2 carries most of the violations. It holds the cells' pins and the
followpin rails and keeps only 57% of its tracks after the router's
derating (1,197,991 of 2,116,591), and the south band reached 78% of that
on M2 in global routing. Cells and macros fill 51.93% of the core after the
tree and its repairs, against 46.93% at the start.

Final views and sign-off
------------------------

The finish stage filled every row gap (830,921 fillers), wrote the final
database, DEF, netlist and SPEF, and streamed the GDS with the platform's
layer map, copying the 897 pin shapes onto drawn metal. The GDS holds the
router's 7,042 violations. With the SPEF read for each corner, the flow's
constraints give::

    final, extracted: setup WNS -17.9 ps TNS -25 ps, hold WNS -28.4 ps TNS -57 ps

Two setup ends miss, the clock-gate enables of output slots 6 and 7
(-17.9 and -7.4 ps), and 15 hold ends at FF, among them one scan input in
the fetch lines (-15.9 ps) and the AXI4-Lite commit flag (-8.7 ps). The
electrical report lists 305 slew misses, the worst 374.7 ps against 320 on
fetch-network select nets, and 31 capacitance misses. All of these came
with the detailed routes and want an ECO round on the routed database,
which has not been written.

The own checks on the final database pass: the scan shift through all 16
chains of ``6_final.v`` (19,494 scan flops, 282 s to compile), an SLVT share
of 20.59%, and a starting utilization of 46.93% (51.93% with the tree and
repairs). The final database has 149,214 cells besides taps and fill.

The whole ``signoff run`` of this database is recorded below.

Whole sign-off run
------------------

``signoff run signoff/rhinestone_dpe.toml -D flow=build/r05 -j 6 --record``
judged a copy of the final files of this run (``6_final.odb``,
``6_final.gds``, ``1_synth.v``) in both modes, while the next run used the
build folder. It took 3 hours 14 minutes on 6 cores. Its verdict, check by check, in the order
printed (times are from the run's start)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  bench        15 of 15 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 100 s
    FAIL  structure    5 of 6 items passed, 116 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 354 s
    PASS  equiv        6 of 6 items passed, 373 s
    PASS  gatesim      22 of 22 items passed, 940 s
    PASS  mutants      2 of 2 items passed, 1050 s
    PASS  rtl          7 of 7 items passed, 1122 s
    PASS  grid         7 of 7 items passed, 1880 s
    FAIL  lvs          6 of 7 items passed, 2204 s
    PASS  power        4 of 4 items passed, 2619 s
    PASS  crossings    4 of 4 items passed, 3918 s
    PASS  parasitics   3 of 3 items passed, 4482 s
    FAIL  electrical   5 of 13 items passed, 4483 s
    PASS  corners      11 of 11 items passed, 4489 s
    FAIL  slack        35 of 42 items passed, 4497 s
    FAIL  drc          3 of 22 items passed, 4835 s
    PASS  exceptions   3 of 3 items passed, 8421 s
    FAIL  clocks       14 of 16 items passed, 8422 s
    PASS  constrained  19 of 19 items passed, 8423 s
    PASS  sdc          21 of 21 items passed, 8424 s
    PASS  macros       19 of 19 items passed, 8711 s
    FAIL  ir           0 of 2 items passed, 9148 s
    FAIL  routing      3 of 42 items passed, 11569 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rhinestone_dpe (not signed off): 20 passed; failed: structure, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

What failed, with the tool's own figures:

- ``structure``: the four AXI4-Lite response bits are constant. They are
  by design (every response is OKAY, as the interface states), and the
  configuration now lists them under ``[[allow]]`` with that reason.
- ``lvs``: 318 shorts, among them VDD and VSS to signal nets and signal
  nets to each other. The kit has no LVS deck, so the check traces the
  GDS's metal and vias to the cells' pins. The router's own count after
  its second pass held 487 shorts (M2 217, M4 135, M3 78 and 57 on other
  layers and vias); the two counts are of different things and were not
  matched one to one.
- ``routing``: 39 of 42 items fail. The router's own rule checks count
  443 shorts between nets, and by rule and layer the leftovers of its two
  passes: end-of-line keep-out 1,201 on M2, 621 on M4 and 347 on M3,
  rectangle-only 670 on M4 and 308 on M5 (many on clock nets with the
  trunk rule), metal spacing 347 on M3 and 275 on M4, cut spacing 148 on
  V3 and 93 on V4, and fewer on the others (``signoff/pending`` has each).
- ``drc``: 19 of 22 items fail on 160 of the die's 800 windows. The failing
  rules are all on M3 to M6 (bends, spacing, widths that are even
  multiples of the minimum). The markers that the tool prints lie at
  x = 149 to 157 um, y = 19 to 31 um, between the inner state macros, and
  x = 240 to 246 um, y = 206 to 222 um, beside bank 3. The tool sets aside
  49,642 markers in 16 rules that stock blocks break too.
- ``slack``: setup at SS misses at two clock-gate enables of the output
  slots (-24.6 ps, from ``m_axis_depth_tready``), and hold misses in both
  modes at every corner at the scan inputs of the fetch lines (worst
  -22.7 ps at SS, -17.6 ps at TT, -15.3 ps at FF, 27 ends at FF). The flow
  repairs hold at SS and FF only; TT is not one of its scenes.
- ``electrical``: 299 pins over the 320 ps slew limit at SS (worst 374.7 ps
  on fetch-network select nets) and 28 to 37 pins over the capacitance
  limits, the same nets that the flow reports.
- ``clocks``: two register clock pins in the feature pipe's first stage
  reach 92.2 ps of slew at TT against 60 ps.
- ``ir``: the static drop is 9.08% on VDD and 9.83% on VSS against 3%, at
  146 mW. The drop is spread over the whole core rather than at one spot
  (per 40 um tile the lowest VDD ranges from 0.636 V to 0.696 V), which
  points to the grid below M8: its M5 and M6 straps stand 10.8 um apart,
  where the platform's own grid uses 2.16 um on M5 and 4.32 um on M6.

The function, logic and timing-setup checks pass: bench, coverage, mutants
(one control survivor, as before), gatesim on the synthesized and the
final netlist, equivalence and RTL match, placement, grid, macros, power,
crossings, parasitics, corners, sdc, constrained and exceptions.
