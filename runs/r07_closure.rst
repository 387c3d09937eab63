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

Detailed routing, stopped in its third pass
-------------------------------------------

The router ran on 14 threads from the global-route database, with no pass
limit. Pin access took about 14 minutes. From ``logs/detail_route.log``::

    [INFO DRT-0199]   Number of violations = 33641.
    [INFO DRT-0267] cpu time = 10:28:56, elapsed time = 00:53:14, memory = 44592.92 (MB), peak = 47695.24 (MB)
    [INFO DRT-0199]   Number of violations = 4863.
    [INFO DRT-0267] cpu time = 13:21:35, elapsed time = 01:08:00, memory = 44803.62 (MB), peak = 47731.64 (MB)

=====  ==========================  ==========================  ==========================
pass   r05 (two passes)            r06 ECO, all nets again     r07
=====  ==========================  ==========================  ==========================
0      38,813 (38 min)             39,660 (43 min)             33,641 (53 min)
1      7,042 (51 min)              7,264 (52 min)              4,863 (68 min)
2                                  5,976 (28 min)              stopped
3                                  1,378 (17 min)
=====  ==========================  ==========================  ==========================

The run was stopped early in pass 2 and wrote no database, so its
violations were not read by type or place. Pass 1 left a third fewer than
in r05 and r06. The router now writes a report after every pass
(``-drc_report_iter_step 1``), so the next start shows where each pass
leaves its violations. Stage stamps are content-based, so the next start
reruns only detailed routing, on the same global-route database.

Not run: detailed routing to its end, the ECO stage, finish, the GDS, the
whole sign-off run and the own checks on the final database.
