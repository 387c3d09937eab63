Runs
====

Setup figures are at SS and hold figures at FF, with the functional mode's
constraints, on the stitched database where there is one. Placement figures
use placement parasitics and ideal clocks, tree figures placement
parasitics and propagated clocks, and global-route figures the routes'
estimate. Overflow is the global router's total over all layers.

====  ========  ==============================  =========  ========  ========  ========  ========  ======  ==========  =======
run   commit    change                          stage      WNS (ps)  TNS (ps)  hold      overflow  DRC     cell area   cells
====  ========  ==============================  =========  ========  ========  ========  ========  ======  ==========  =======
r01   244cb1c   first full RTL                  placement  -384      --        not run   not run   --      13,339 um2  107,489
r02   1f74b53   delay mapping, scan controls    placement  -54.9     -71.8     not run   not run   --      16,581 um2  137,537
                at shift period, setup repair
r03   a58516c   stepper selects, repair after   placement  -2.6      -2.6      not run   not run   --      16,560 um2  136,235
                stitching
r04   8755a33   clock trees, hold repair,       global     -48.1     -48       -2.3      13,221    --      16,560 um2  147,818
                first global route              route      (tree)    (tree)    (tree)    stopped
r05   3cec109   state macros toward the sweep,  GDS, two   -17.9     -25       -28.4     0         7,042   16,560 um2  149,214
                feature stages by region        routing    (+1.8     (0 at     (+5.0 at            router
                                                passes     at GR)    GR)       GR)                 count
r06   2ede08d   ECO on the extracted routes,    GDS, four  +28.6     0         -7.5      0         1,378   16,560 um2  149,588
                every net routed again          routing                        (1 end)   (incr.)   router
                                                passes                                             count
r07   9db45ce   slot gates off the ready port,  detailed   +31.2     0         -39.1     0         2       16,572 um2  152,319
                derived power grid, trunk rule  routing,   (+1.7     (0 at     (+7.4 at            router
                at default width, hold at TT    ECO        at GR)    GR)       GR)                 count
                                                stopped
r08   2fb7f60   window banks 0.48 um apart      detailed   +51.7     0         -19.2     0         0       16,572 um2  154,622
                                                routing,   (+1.8     (0 at     (+6.4 at            router
                                                ECO        at GR)    GR)       GR)                 count
                                                stopped
r09   e108a61   clean build on a new machine,   detailed   +51.7     0         -19.2     0         0       16,572 um2  154,622
                same stage inputs as r08; ECO   routing,   (+1.8     (0 at     (+6.4 at            router
                takes the boundary nets off     ECO        at GR)    GR)       GR)                 count
                                                stopped;
                                                sign-off
                                                before
                                                ECO
r10   8b83df3   r09 continued: ECO with the     GDS,       +60.4     0         +0.15     0         0       16,572 um2  154,863
                SPEF read first and input-port  sign-off   (sign-    (sign-    (sign-              (deck)
                hold padded, whole level        PASS       off)      off)      off)
                routed again
r11   b1beae6,  fresh clone of release 1.0 in   GDS,       +60.4     0         +0.15     0         0       16,572 um2  154,863
      e6e9f5b   an empty folder, same sources   sign-off   (sign-    (sign-    (sign-              (deck)
                as r10; routed, then make       PASS       off)      off)      off)
                signoff
r12   b8b6251   ECO hold 8 ps, 30 ps at port    GDS,       +59.0     0         +5.3      0         0       16,572 um2  155,652
                ends; restart from r11's        sign-off   (sign-    (sign-    (sign-              (deck)
                databases                       PASS       off)      off)      off)
r13   b8b6251   fresh clone of r12's sources;   global     +1.8      0         +6.4      0         --      16,572 um2  --
                router killed out of memory     route;     (GR)      (GR)      (GR)
                (47 GB, no swap)                routing
                                                stopped
r14   9518d72   one make signoff from a fresh   GDS,       +59.0     0         +5.3      0         0       16,572 um2  155,652
                clone of r12's sources into an  sign-off   (sign-    (sign-    (sign-              (deck)
                empty folder, with swap         PASS       off)      off)      off)
r15   f4f28d3   hold repair with the kit's      GDS,       +0.6      0         +4.9      0         0       16,572 um2  148,228
                hold buffers, AXI4-Lite tree    sign-off   (sign-    (sign-    (sign-              (deck)
                30 ps later; restart from       FAIL       off)      off)      off)
                r14's placement                 (elec-
                                                trical)
r16   d799c16   BUFx2 on input-port ends,       global     +26.0     0         +4.8      0         --      16,572 um2  149,831
                hold buffers inside; restart    route      (GR)      (GR)      (GR)
                from r15's placement
r17   e7b3b1d   one make signoff from a fresh   GDS,       +68.8     0         +6.9      0         0       16,572 um2  150,817
                clone: hold buffers inside,     sign-off   (sign-    (sign-    (sign-              (deck)
                BUFx2 at input ports, later     PASS       off)      off)      off)
                AXI4-Lite tree, ECO
                capacitance margin
r18   1600632   one make signoff from a fresh   GDS,       +60.3     0         +5.9      0         0       16,572 um2  150,845
                clone: scan split 14 and 2,     sign-off   (sign-    (sign-    (sign-              (deck)
                ECO hold margin set once,       FAIL       off)      off)      off)
                50,000 cells planned            (size,
                                                clocks,
                                                electr.)
r19   5e7f181   r18's folder through a finish   sign-off   --        --        --        --        FAIL    16,572 um2  150,845
                stage that swaps a slew pin's   FAIL                                               (deck,
                driver to SLVT; not kept        (drc)                                              GDS)
r20   0752f1f   one make signoff from a fresh   GDS,       +68.0     0         +4.4      0         0       16,572 um2  150,675
                clone: scan chains begin and    sign-off   (sign-    (sign-    (sign-              (deck)
                end on ungated flops, slew      OPEN       off)      off)      off)
                swaps listed before the         (size)
                finish
r21   2133b1d   one make signoff from a fresh   GDS,       +51.6     0         +4.8      0         0       16,576 um2  150,367
                clone: FRAME_ERROR clear acts   sign-off   (sign-    (sign-    (sign-              (deck)
                on one clk edge                 OPEN       off)      off)      off)
                                                (size)
====  ========  ==============================  =========  ========  ========  ========  ========  ======  ==========  =======

The whole sign-off run of record is r21's (``r21_frame_clear.rst``,
``signoff.csv``), one ``make signoff`` from a fresh clone of 2133b1d into
an empty folder, whose ingest clears ``FRAME_ERROR`` on one ``clk`` edge
only. It ended SIGNOFF OPEN with 27 checks passed and none failing: size
open as listed. Before it, r20 (``r20_chain_ends.rst``), one ``make
signoff`` from a fresh clone of 0752f1f, with every scan chain beginning
and ending on an ungated flop and the slew swaps of the finish stage listed
in a session of their own, ended the same way. Before them, r18 (``r18_scan_split.rst``), one ``make
signoff`` from a fresh clone of 1600632 with the scan chains split 14 and
2 and the limits planning 50,000 cells, ended SIGNOFF FAIL with 25 checks
passed: size open as listed, the port skew of two ``clk`` port registers
(chain heads on the stepper's gated clock) 1.8 ps over its limit, and one
slew pin 6.4 ps over. r19 cleared the slew pin in the finish stage but
broke the GDS, and was stopped. Before them, r17 (``r17_fresh_clone.rst``),
one ``make signoff`` from a fresh clone of e7b3b1d, ended SIGNOFF PASS
with 28 checks passed against limits that planned 100,000 cells, setup
+68.8 ps at SS and hold +6.9 ps at FF, with 7,951 hold cells against
r14's 12,876. Before it, r14 (``r14_fresh_clone.rst``), one ``make signoff``
from a fresh clone of 9518d72, which has r12's sources, into an empty
folder, ended SIGNOFF PASS with 28 checks passed, setup +59.0 ps at SS
and hold +5.3 ps at FF, and repeated
every figure of r12 (``r12_hold_margin.rst``), which had redone the ECO and
finish stages of r11 with hold margins of 8 ps inside the block and 30 ps
at input-port ends. r11, from a fresh clone into an empty folder, ended
SIGNOFF PASS with 27 checks passed, setup +60.4 ps at SS and hold +0.15 ps
at FF, every figure equal to r10's (``r10_signoff.rst``, 28 passed: the
lock check found no locked copy beside the clone's folder, and passes on
the same files in the working copy). The one before it that was
recorded, r05's, ended SIGNOFF FAIL with structure, routing, ir, drc, lvs,
slack, clocks and electrical failing.

Records: ``r01_first_placement.rst``, ``r02_delay_mapping.rst``,
``r03_placed.rst``, ``r04_first_tree.rst``, ``r05_routed.rst``,
``r06_eco.rst``, ``r07_closure.rst``, ``r08_bank_gap.rst``,
``r09_clean_build.rst``, ``r10_signoff.rst``, ``r11_fresh_clone.rst``,
``r12_hold_margin.rst``, ``r13_fresh_clone.rst``,
``r14_fresh_clone.rst``, ``r15_hold_cells.rst``, ``r16_port_hold.rst``,
``r17_fresh_clone.rst``, ``r18_scan_split.rst`` (r18 and r19),
``r20_chain_ends.rst``, ``r21_frame_clear.rst``.
r15 cut the hold cells from r14's 12,876 to 5,595 and ended SIGNOFF FAIL
on one capacitance miss, with setup +0.6 ps at SS on the feature-bus
inputs, whose nets had taken the weak hold buffers; r16 gives those ends
BUFx2 again and was judged at global routing only; r17 took both with the
ECO's capacitance margin through a whole build to SIGNOFF PASS. The whole sign-off run on
r09's routed level before its ECO failed only hold, the port skew of eight
output-slot flags, one slew and seven capacitance misses, and pending rows
of r05 that no longer fail; it was not recorded. The DRC column of r05 to
r09 is the router's own count after its last pass, and their timing is
extracted (r07 to r09 before their ECO), with the global-route figures in
brackets. The r10 to r12, r14, r15, r17, r18, r20 and r21 rows give sign-off's figures, their DRC count that of
the deck on 160 of the die's 800 windows. Cell area is that of
synthesis. Cells are counted at the last stage reached, taps left out.
