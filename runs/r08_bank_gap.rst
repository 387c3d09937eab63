r08: the window banks apart
===========================

Run r08 starts from an empty build folder on commit 2fb7f60. Its only
change against r07 is in the macro stage: the two window banks of each
column stand 0.48 um (ten M4 tracks) apart, because abutted, the upper
bank's ``rd_out[0]`` pin stood 48 nm from the lower bank's M4 obstruction
and left the router's last two violations in r06 and r07
(``r07_closure.rst``). The change was reviewed while the run placed
(design review R26 to R29). The RTL, constraints and every other stage
are those of r07, with the flow on 6 threads.

Floorplan
---------

From ``logs/macro_place.log``::

    [INFO MPL-0035] Macro u_cache/u_bank0/u_macro placed. Bounding box (1.080um, 156.864um), (34.330um, 240.864um). Orientation MY
    [INFO MPL-0035] Macro u_cache/u_bank1/u_macro placed. Bounding box (1.080um, 72.384um), (34.330um, 156.384um). Orientation MY

The grid stage removed 60 via arrays of five cuts between the banks' M4
VDD stripe at y = 155.752 um and their M5 straps, 30 in each lower bank
(``PDN-0195``), besides the two VSS stacks that r07 lost too. That stripe
is one of the macro's VDD pin shapes, and the others keep their vias. The
effect on the drop is to be read in the sign-off ir check (R28).

The floorplan check passes every item on the placed database (46.94% at
the start, 49.96% placed, ten macros where the plan puts them), and its bad
input fails on the abutted banks. The early sign-off run on the stitched
database passes lock, placement, exceptions, constrained and sdc.

Placement to global routing
---------------------------

=====================  ===================  ======================  =====================================
stage                  r07                  r08                     note
=====================  ===================  ======================  =====================================
detailed placement     setup +13.5 ps       setup +8.2 ps           ideal clocks
scan stitching         setup +5.1 ps        setup +6.4 ps
tree                   clk 473 ps at SS,    clk 502 ps at SS,       target of the clk registers, delay
                       335 delay buffers    816 delay buffers       buffers that balance the branches
tree, before repair    -41.2 / -77.4 ps     -46.0 / -70.6 ps        setup / hold over three corners
tree, after repair     -1.7 / +3.9 ps       -6.0 / +2.0 ps
hold buffers, tree     8,443                4,386                   as ``RSZ-0032`` counts them
global route overflow  0 after 4 extra      0 after 4 extra
                       iterations           iterations
global route, before   -41.2 / -2.9 ps      -68.6 / -13.0 ps
repair
global route, after    +1.7 / +7.4 ps       +1.8 / +6.4 ps          1,974 more hold buffers by
repair                                                              ``RSZ-0032`` (r07 1,902)
cells                  152,319              154,622                 ``scripts/cell_classes.tcl``: hold
                                                                    12,147 (10,345), repair 4,738
                                                                    (4,717), tree 5,404 (4,921)
=====================  ===================  ======================  =====================================

With bank 1 and bank 3 0.48 um lower, the tree builder took another
branch structure for clk, with a target 29 ps later and 481 more delay
buffers. The repair's own line reports 4,386 hold buffers against r07's
8,443, but the cell count by class on the global-route database gives
12,147 hold cells against 10,345, so in r08 the repair's line does not
count every cell it inserts (in r07 the two agree exactly). The hold cost
did not fall. A hold profile of r07's tree (``scripts/hold_profile.tcl``)
had traced its hold ends to skew: 1,416 ends in the stepper from the
register file's pending bank, 44 ps later on the core tree than on the
AXI4-Lite tree, and the port inputs of the ingest, the feature pipe and the
register file.

Port registers and clock slew on the tree
-----------------------------------------

Sign-off holds the clock arrival of every register on a port path within
50 ps of the mean at each corner (100 ps on ``axil_clk``) and the slew at
every clock pin to 60 ps at TT. Read on r08's tree database with placement
parasitics at SS, the eight output-slot flags ``u_out/occupied[0..7]``
hang 58.9 to 60.0 ps after the mean of 498.0 ps, on the leaf nets
``clknet_leaf_214_clk_regs`` and ``clknet_leaf_216_clk_regs``. The other
1,325 clk port registers lie between -17.1 and +37.7 ps, and the 102
``axil_clk`` port registers between -0.7 and +8.3 ps. In r07's routed
database every port register group was within 31.5 ps, but its worst
clock pin at TT had 61.1 ps of slew.

The ECO stage (commits e19ebe9 and cc47571) now moves an ungated port
register that hangs more than 40 ps from the mean to the nearest ungated
leaf net of its tree whose sinks arrive within 10 ps of the mean, and sizes
up the tree driver of any clock pin over 57 ps at TT. On r08's tree
database the first step moved the eight flags to ``clknet_leaf_215_clk_regs``
and ``clknet_leaf_219_clk_regs`` (worst port register +37.7 ps after it),
and on r07's routed database the second took its worst clock pin from 61.1
to 58.7 ps with five drivers. Both steps run before the ECO's repairs.

Congestion after global routing is that of r07 to within 2% in the
sweep channel and the north centre (``reports/congestion_regions.txt``).
Detailed routing starts from ``5_1_global_route.odb`` in the next session.

Not run in this record: detailed routing, the ECO stage, finish, the GDS,
the own checks on the final database and the whole sign-off run.
