r07: closure run from a clean build
===================================

Run r07 starts from an empty build folder and runs every stage again, on
the RTL of commit 80c95d3 (the output FIFO's slot clock gates no longer see
``m_axis_depth_tready``) and the flow of commit 9db45ce. It is the first run
with the power grid derived in the specification, and it carries the fixes
that the sign-off of r05 and r06 pointed at.

Changes against r05 and r06
---------------------------

===========================  ==================================================  ==========================================
class                        cause in r05 and r06                                change
===========================  ==================================================  ==========================================
setup                        ``m_axis_depth_tready`` reached eight slot clock-   slot gates enabled from registered state
                             gate enables, whose clock arrives before the        and ``dr_valid``; the ready input reaches
                             slot registers' (-24.6 ps at SS)                    the registers' D pins
static IR drop               M6 straps under the M8 straps blocked most M5-M8    grid derived in the specification and
                             stacks (9.08% VDD, 9.83% VSS)                       reviewed (R19 to R25)
router rectangle-only        double-width clock trunks; the kit's width tables   trunk rule at double spacing only
misses on M4 and M5          allow 1x or 5x width on M4 to M7
router end-of-line misses    pin access among many-input cells of the stepper,   one site of padding on the right of
on M2                        register file, cost and sweep logic                 27,999 such cells (408 um2)
hold at TT                   flow repaired at SS and FF only                     scenes ss, tt and ff at every stage
hold after routing           routes took 12.5 ps of the 5 ps margin              margins 5 (tree), 8 (global route) and
                                                                                 10 ps (ECO), and a buffer in front of
                                                                                 each end that repair leaves
slew and capacitance         estimates read low on fetch-network selects         repair to 80% of the limits
clock slew                   feature pipe valid flops on trunk nets 131 um       leaf buffer for clock pins over 50 um
                             long (92.2 ps at TT)                                from their driver; SRAM clock buffers
                                                                                 BUFx12
ECO routing                  extraction in the same session dropped the          extraction in a session of its own; only
                             router's patches, and the incremental form broke    nets on changed cells are rerouted
                             connectivity in 21,623 nets
===========================  ==================================================  ==========================================

Power grid
----------

The grid stage writes 1,330 VDD stacks from M5 to M8 in the first form of
the grid and 3,498 in the reviewed one (r05: 235), with no M6 pad taller
than 0.64 um, no M9 strap wider than 2 um, 7,143 V6 keep-outs and the bump
points unchanged. pdngen removed two stacks of 24 cuts each for VSS
(PDN-0195 at (133.38, 197.37) and (144.18, 197.37) um). The drop
diagnostic on r06's tree database with this grid, against the r05 grid with
the same currents (``scripts/ir_diagnostic.tcl``, ``scripts/drop_map.py``,
pictures ``runs/r07_drop_vdd.png``, ``runs/r07_drop_vss.png`` and
``runs/r05_grid_drop_vdd.png``)::

    r05 grid  VDD: worst 127.3 mV (18.19 %) at (185.9, 238.4), median 22.1 mV
    r05 grid  VSS: worst  81.2 mV (11.60 %) at (171.3, 223.8), median 26.4 mV
    r07 grid  VDD: worst  14.0 mV (2.00 %) at (141.7, 3.5), median 2.8 mV, 99th percentile 6.9 mV
    r07 grid  VSS: worst  19.5 mV (2.78 %) at (171.3, 223.8), median 4.3 mV, 99th percentile 13.7 mV

Placement to global routing
---------------------------

Synthesis of the changed RTL gives 132,294 cells (34,612 um2 with the
macros) against 131,831; the output FIFO grew from 1,803 to 2,762 logic
cells, since each slot register now holds its value through a multiplexer
rather than by its clock gate. The ready input now has 342 ps of slack to
the slot registers at placement. Pin access padding went to 27,999 cells.

=====================  ===================  ======================  =====================================
stage                  r06 (r05 stages)     r07                     note
=====================  ===================  ======================  =====================================
detailed placement     setup +20.2 ps       setup +13.5 ps          ideal clocks
scan stitching         setup +2.1 ps        setup +5.1 ps
tree, before repair    -61.7 / -65.5 ps     -41.2 / -77.4 ps        setup / hold, hold now at three
                                                                    corners
tree, after repair     +15.4 / -4.0 ps      -1.7 / +3.9 ps          8,443 hold buffers (7,923)
global route overflow  0 after 7 extra      0 after 4 extra
                       iterations           iterations
global route, repair   +1.8 / +5.0 ps       +1.7 / +7.4 ps          1,902 more hold buffers (147) at the
                                                                    8 ps margin over three corners
cells                  149,214              152,319                 hold 10,345 (8,070), repair 4,717
                                                                    (3,950), tree 4,921 (5,270)
=====================  ===================  ======================  =====================================

The tree builder put the clk registers between 421 and 535 ps at SS (mean
457, r06 477) and both trees at a mean of 457 ps. Four leaf buffers took
the six clock pins that hung more than 50 um from their drivers.

Congestion after global routing, by region (``reports/congestion_regions.txt``;
demand and capacity in track segments, "over 90%" counts the gcells above
90% of their capacity)::

    region                 layer     demand   capacity    usage  fullest over 90%
    south feature band     M2        485030     627589    77.3%   100.0%    21808
    south feature band     M5        345118     510744    67.6%   100.0%    20706
    south feature band     M6        191916     382945    50.1%   100.0%     2392
    sweep channel          M4         85825     111841    76.7%   100.0%     3610
    sweep channel          M6         59068      83628    70.6%   100.0%     1798
    sweep channel          M7         39087      83538    46.8%   100.0%      108
    north centre           M2        615575     783009    78.6%   100.0%    20012

The south band's demand on M2 to M4 is that of r06 to within 0.5%, and M5
rose by 19%, where the SRAM straps now cover the state macros. The M7
demand in the sweep channel is under half its capacity. There is no
overflow, and timing is met on the routes' estimate, so detailed routing
started on 14 threads.

Detailed routing, first start (stopped)
---------------------------------------

The router ran on 14 threads from the global-route database, with no pass
limit. From ``logs/detail_route.log``::

    [INFO DRT-0199]   Number of violations = 33641.
    [INFO DRT-0267] cpu time = 10:28:56, elapsed time = 00:53:14, memory = 44592.92 (MB), peak = 47695.24 (MB)
    [INFO DRT-0199]   Number of violations = 4863.
    [INFO DRT-0267] cpu time = 13:21:35, elapsed time = 01:08:00, memory = 44803.62 (MB), peak = 47731.64 (MB)

It was stopped early in pass 2 to land and wrote no database.

Detailed routing to its end
---------------------------

The second start (commit 9525dda, which only adds a report after each
pass) ran the same global-route database on 14 threads to the router's own
end, 2 h 47 min in all, peak 47.8 GB with up to 7 GB in swap and nothing
else running. Passes 0 and 1 repeat the first start to the violation:

=====  ==========================  ==========================  ==========================
pass   r05 (two passes)            r06 ECO, all nets again     r07
=====  ==========================  ==========================  ==========================
0      38,813 (38 min)             39,660 (43 min)             33,641 (49 min)
1      7,042 (51 min)              7,264 (52 min)              4,863 (60 min)
2                                  5,976 (28 min)              3,647 (27 min)
3                                  1,378 (17 min)              111 (14 min)
4                                                              24 (2 min)
5-63                                                           2 (under 1 min each)
=====  ==========================  ==========================  ==========================

``scripts/drc_summary.py`` on the report after pass 1 (the rectangle-only
misses of r05 and r06 are gone with the trunk rule at default width)::

    type                        M1     M2     M3     M4     M5     M6     V2     V3     V4     V5     V6     all
    Lef58EolKeepOut                   960    346    522     70      3                                       1901
    Recheck                      5    576    354     30                                                      965
    Metal Spacing              211     80    324    121     26     69                                        831
    Lef58SpacingEndOfLine             205     93    117     16      1                                        432
    Short                             202     80    119      9     16                                        426
    Lef58CutSpacingTable                                                        200     77      9      4     290
    Cut Short                                                             13      2      2                    17

    violations by tile of 39.3 x 40.3 um, north at the top
    y \ x        0     39     79    118    157    196    236    275
      202       10     44     71      1     40    345    335      0
      161        2     74    169    197    241    366    360      0
      121       18     40     86     77     34     26     55      1
       81        9     79    313    172    106    124     12      0
       40       20      0     33    107     84     19      5      0
        0       35      0      5    517    623      2      0      6

The passes clear the sweep channel (south centre) and the cost unit's
corner east of the difference rows (north east) last. The two violations
that no pass removes are the same two as in r06's ECO route::

    violation type: Metal Spacing
        srcs: inst:u_cache/u_bank1/u_macro net:u_cache/bank0_data\[0\]
        bbox = (34.3060, 156.8640) - (34.3300, 156.9120) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_cache/u_bank3/u_macro net:u_cache/bank2_data\[0\]
        bbox = (279.9500, 156.8640) - (279.9740, 156.9120) on Layer M4

Cause: the two banks of each column were abutted (bank 1 from 72.864 to
156.864 um, bank 0 from 156.864 um). The upper bank's ``rd_out[0]`` pin
lies 48 to 72 nm above its lower edge on M4, so it stands 48 nm from the
lower bank's M4 obstruction, and the kit's M4 spacing table asks 72 nm
next to metal wider than 25 nm. The pin is the macro's own, so no route
can mend it; r05's whole sign-off run listed both among its routing
items. The fix is in the floorplan: the banks stand 0.48 um apart from
commit 2fb7f60 on, which run r08 takes.

ECO stage, stopped after its first routing pass
-----------------------------------------------

The ECO stage ran on the ``flow/eco.tcl`` of commit 9d08b2c. Extraction
ran in its own session and wrote ``5_2_detail_route.spef``, and the ECO
session read it for the three corners. From ``logs/eco.log``::

    routed, extracted: setup WNS 31.2 ps TNS 0 ps, hold WNS -39.1 ps TNS -561 ps
    routed, extracted: 2 slew and 4 capacitance violations
    [INFO RSZ-0034] Found 141 slew violations.
    [INFO RSZ-0036] Found 145 capacitance violations.
    [INFO RSZ-0038] Inserted 309 buffers in 237 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1842 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 277 hold buffers.
    eco: 0 hold buffers in front of load pins
    eco: 4794 cells added or changed, 0 removed
    eco: wires of 6887 nets taken off
    [INFO DRT-0199]   Number of violations = 24453.
    [INFO DRT-0267] cpu time = 10:30:17, elapsed time = 00:53:50, memory = 42858.17 (MB), peak = 46819.91 (MB)

The routes took 46.5 ps of hold from the global-route estimate (+7.4 ps)
and gave 31.2 ps of setup to spare. The repair at the margins of
``flow/settings.tcl`` (20% of the slew and capacitance limits, 10 ps of
hold) turned 2 slew and 4 capacitance misses into 309 buffers and added
277 hold buffers. The incremental form ran without the connectivity
breaks of r06, but with 586 new cells placed among the kept wires its
first pass left 24,453 violations in 54 minutes, as long as a full
routing pass. It was stopped in pass 1, together with the ECO, to give the
machine to r08, since r07 cannot be signed off with the abutted banks.

From commit 8e53d86 the ECO repairs to 5% inside the limits and 3 ps of
hold, because on extracted wires the flow's counts agree with sign-off's
(r06: 33 slew pins by both).

The ECO of commit cc47571 was run once more on r07's routed database up to
the point where it legalizes and routes, as a dry run of its new steps::

    eco: 1333 clk port registers from -19.5 to +31.5 ps of the mean 412.1 ps at ss
    eco: 102 axil_clk port registers from -0.1 to +14.9 ps of the mean 447.4 ps at ss
    eco: 0 port registers moved to other leaf nets
    eco: clock pins up to 61.1 ps at tt, 2 drivers over 57 ps
    eco: clock pins up to 57.3 ps at tt, 1 drivers over 57 ps
    eco: 5 clock drivers sized up
    [INFO RSZ-0038] Inserted 47 buffers in 39 nets.
    [INFO RSZ-0046] Found 291 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 240 hold buffers.
    dry run after repair: setup WNS 31.2 ps TNS 0 ps, hold WNS 3.0 ps TNS 0 ps
    dry run after repair: 0 slew and 0 capacitance violations

The new margins halve the ECO's new cells (287 against 586). Its routing
was not run.

Not run on r07: the ECO's later passes, finish, the GDS, the whole
sign-off run and the own checks on a final database.
