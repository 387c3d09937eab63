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
Detailed routing
----------------

Detailed routing started from ``5_1_global_route.odb`` with the sources of
commit 519304b, whose stage inputs up to this stage are those of 2fb7f60,
on 14 threads with nothing else on the machine. It ran to its own end in
2 h 31 min and left no violation (``logs/detail_route.log``)::

    pass  kind       r07 violations  r08 violations
    0     optimize   33,641          34,128
    1     optimize    4,863           4,850
    2     optimize    3,647           3,923
    3     optimize      111             144
    4     optimize       24               8
    5     guides          2               3
    6     guides          2               3
    7     stubborn        2               0

    [INFO DRT-0267] cpu time = 30:49:17, elapsed time = 02:31:26, memory = 42138.88 (MB), peak = 47751.85 (MB)

The three violations left after pass 6 (a short on M2, a cut spacing on V3
and a spacing on M3, all on sweep nets near (150, 20) um between the inner
state macros, ``scripts/drc_summary.py`` on ``route_drc.rpt-6.rpt``) went
in the stubborn-tiles pass. r07's two violations at the abutted banks did
not occur.

ECO stage
---------

Extraction and the ECO stage ran on commit 519304b's ``flow/eco.tcl``,
the first full use of its port-register and clock-slew steps
(``logs/eco.log``)::

    routed, extracted: setup WNS 51.7 ps TNS 0 ps, hold WNS -19.2 ps TNS -238 ps
    routed, extracted: 1 slew and 7 capacitance violations
    eco: 1333 clk port registers from -16.1 to +52.5 ps of the mean 451.3 ps at ss
    eco: 102 axil_clk port registers from -0.5 to +12.9 ps of the mean 492.9 ps at ss
    eco: 8 port registers moved to other leaf nets
    eco: clock pins up to 59.6 ps at tt, 1 drivers over 57 ps
    eco: clock pins up to 55.2 ps at tt, 0 drivers over 57 ps
    eco: 2 clock drivers sized up
    [INFO RSZ-0038] Inserted 56 buffers in 46 nets.
    [INFO RSZ-0046] Found 178 endpoints with hold violations.
        final |       0 |     135 |            0 |    +0.0% |   3.077 |   0.000 | u_fetch/line_bottom[119]$_DFF_P_/D
    eco: 409 cells added or changed, 0 removed
    eco: wires of 2436 nets taken off

The eight moved registers are the output-slot flags ``u_out/occupied[0..7]``,
which the routes put 51.8 to 52.5 ps after the mean against the 50 ps that
sign-off allows. Legalization moved 404 cells, at most 35.8 um. The router
then computed pin access for every pin (``#stdCellPinNoAp = 0``) and
stopped 9 minutes into its first pass, at 20% of it with no violation
counted::

    [ERROR DRT-1231] Pin u_stepper/operand_base\[56\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 389 DRT-1231

So r08 has no ECO database, no GDS and no final views yet. What was read
and run to find the cause, on the state of the stage just before the
router (saved by a copy of ``flow/eco.tcl`` that stops there):

- The flop is not one that the ECO touched. It has the same master, place
  and neighbours as in the routed database, and the wires of all five of
  its signal nets are kept.
- The pin access step, run alone on that state, gives every signal pin of
  the level a preferred access point, this pin at (0.225, 0.045) um in the
  cell on M1, the same as in the routed database.
- The router alone on that state stops with the same error at the same pin,
  with its own pin access and with ``-no_pin_access`` on the points just
  computed, so the stop repeats and does not come from pin access.
- The pin ``SE`` of ``SDFHx1`` has an M2 shape across the cell, here from
  x = 262.327 to 263.345 um. The routed database reaches it from the east
  on M2: the wire of ``net4218`` (the scan enable of 52 stepper flops)
  runs from x = 263.313 um into the pin, and the router split it at
  x = 263.340 um. That is gcell 462 of 570 nm, and so a boundary of the
  first pass's workers of seven gcells. The worker east of it holds 5 nm
  of the pin and the wire that ends on it, and not the pin's access point.
  The message comes from the router's net setup of a worker
  (``initNet_term``), which finds no access point of the pin in the
  worker.

In the first routing of a level no wire exists yet, and later passes work
only where violations are. The ECO's router makes a first pass over every
worker with the kept wires in place, which is where a wire that ends on
such a sliver of a pin meets it. r07's ECO, on the same cells, passed its
first pass. The ECO stage now takes off, besides the changed nets, the wires of every
net on a pin that a first-pass worker boundary crosses (commit cb17c77).
The stage was started again with it from the routed database, with the
same repair as before::

    eco: 409 cells added or changed, 0 removed
    eco: 39920 pins on 29216 nets cross a first-pass worker boundary
    eco: wires of 31345 nets taken off

Its router passed the point of the earlier stop; the rest of its result is
not in this record yet.

