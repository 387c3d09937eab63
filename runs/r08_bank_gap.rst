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
hold buffers, tree     8,443                4,386
global route overflow  0 after 4 extra      0 after 4 extra
                       iterations           iterations
global route, before   -41.2 / -2.9 ps      -68.6 / -13.0 ps
repair
=====================  ===================  ======================  =====================================

With the banks 0.48 um lower, the tree builder took another branch
structure for clk: a target 29 ps later and 481 more delay buffers, which
balance the branches far better, so the tree repair needed half the hold
buffers of r07. A hold profile of r07's tree (``scripts/hold_profile.tcl``)
had traced its hold ends to skew: 1,416 ends in the stepper from the
register file's pending bank, 44 ps later on the core tree than on the
AXI4-Lite tree, and the port inputs of the ingest, the feature pipe and the
register file.

Not run in this record: the repair after global routing to its end,
detailed routing, the ECO stage, finish and sign-off.
