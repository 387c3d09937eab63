r21: FRAME_ERROR clear on one clk edge, a new layout
====================================================

Run r21 builds commit 2133b1d from a fresh clone into an empty build folder
with a single ``make signoff CORES=6 SIGNOFF_JOBS=9``. It is the run of
record of this commit's documents.

Cause and fix
-------------

A W1C of ``FRAME_ERROR`` could lose a framing error that met it. The clear
is a register on ``s_axil_aclk`` that rises on the edge raising BVALID and
stays high for two ``clk`` cycles, and the ingest's ``frame_error``
register sampled it on both ``clk`` edges. An early ``tlast`` taken on the
W1C's edge, or on the edge before, set the bit on one of those edges, and
the clear, still high, took it away on the next. The dropped tile then went
unreported, so software following the specification would not reset the
core, and later tiles would run with the parameters committed for the tile
before.

The ingest now acts on the clear only on the first ``clk`` edge that samples
it, and not on a bit set on the edge before, which is the W1C's own edge
(``rtl/dpe_ingest.v``, two new flops). The clear is the only pulse from
``s_axil_aclk`` logic sampled by ``clk`` logic; ``param_copy``, which goes
the other way, is already two ``clk`` cycles long. A read taken on or after
the W1C's edge still returns the cleared bit, because the read register
samples it on the next ``s_axil_aclk`` edge.

The new bench run ``frame_clear`` takes an early ``tlast`` on each ``clk``
edge from four before to four after the W1C's BVALID edge and then reads
``STATUS``. Built with Verilator from the RTL of 7b71136 it failed::

    early tlast taken -1 edges from the W1C's BVALID edge: STATUS 0x00000000, expected FRAME_ERROR set
    early tlast taken 0 edges from the W1C's BVALID edge: STATUS 0x00000000, expected FRAME_ERROR set
    frame_clear: 2 errors, 0 depth mismatches, 4740 cycles

With the fix, offsets -4 to -2 read 0x0 and -1 to +4 read 0x4. Sign-off's
bench and gate simulation pass the run on the RTL, the synthesized netlist
and the final netlist (gatesim 24 of 24 items).

The netlist changed, so the layout was built again from synthesis. No ECO
or metal-change patch was made for this fix.

How it ran
----------

The clone stood under the project's parent folder, with ``build/`` a link
to an empty folder under /var/cache. The machine has 15 cores and 47 GB of
memory, with a 24 GiB swap file. CI (``.ci/run CORES=6 SIGNOFF_JOBS=3`` in
a clean clone of 2133b1d with an empty HOME, passed in 859 s) ran beside
its synthesis-to-tree stages, and the project's hold report
(``scripts/hold_margin.tcl``, six sessions of two threads) beside its
sign-off part. The command ran from 06:17:44 to 10:37:31 (4 h 20 min) and
exited 0. A sampler of ``free -m`` every 30 s read at most 48,326 MiB of
memory in use (08:50, the ECO's second routing) and 12,783 MiB of swap
(08:53).

===========================  ==============  =====================================
stage                        ended           time
===========================  ==============  =====================================
synthesis                    06:19:19        1 min 35 s
floorplan to stitching       06:28:33        9 min
clock trees, tree repair     06:45:46        17 min
global routing with repair   07:04:07        18 min
detailed routing             08:03:24        59 min, the router 55 min on 14 threads
extraction, ECO              09:10:51        67 min, its second routing 56 min
slew check, finish, GDS      09:20:11        9 min
sign-off part                10:37:31        77 min
===========================  ==============  =====================================

Flow
----

From the stage logs::

    stitch:        scan: 4 chain ends moved to an ungated flop of their chain, 24 taken from another chain
    stitch:        [INFO RSZ-0038] Inserted 335 buffers in 109 nets.
    tree:          [INFO RSZ-0046] Found 2925 endpoints with hold violations.
    tree:          [INFO RSZ-0032] Inserted 542 hold buffers.
    tree:          [INFO RSZ-0046] Found 589 endpoints with hold violations.
    tree:          [INFO RSZ-0032] Inserted 2226 hold buffers.
    tree:          after repair: setup WNS 12.3 ps TNS 0 ps, hold WNS 4.5 ps TNS 0 ps
    global route:  Total          9739280       2417779           24.83%             0 /  0 /  0
    global route:  [INFO RSZ-0032] Inserted 1058 hold buffers.
    global route:  [INFO RSZ-0032] Inserted 12 hold buffers.
    global route:  global route, after repair: setup WNS 1.4 ps TNS 0 ps, hold WNS 7.0 ps TNS 0 ps
    detail route:  violations after each pass 34350, 5038, 3766, 178, 13, 0
    detail route:  [INFO DRT-0267] cpu time = 11:22:21, elapsed time = 00:55:07, memory = 42231.23 (MB), peak = 47790.24 (MB)
    eco:           routed, extracted: setup WNS 49.6 ps TNS 0 ps, hold WNS -18.1 ps TNS -103 ps
    eco:           routed, extracted: 0 slew and 4 capacitance violations
    eco:           eco: 1347 clk port registers from -21.3 to +84.4 ps of the mean 454.8 ps at ss
    eco:           eco: 99 axil_clk port registers from +5.2 to +14.5 ps of the mean 513.2 ps at ss
    eco:           eco: 8 port registers moved to other leaf nets
    eco:           eco: 2 clock drivers sized up
    eco:           [INFO RSZ-0038] Inserted 117 buffers in 114 nets.
    eco:           [INFO RSZ-0046] Found 613 endpoints with hold violations.
    eco:           [INFO RSZ-0032] Inserted 238 hold buffers.
    eco:           eco: 790 hold buffers in front of load pins
    eco:           eco: 2841 cells added or changed, 0 removed
    eco:           violations after each pass 34295, 5262, 3721, 89, 3, 3, 0
    eco:           eco detailed route: 0 violations left
    slew check:    slew_check: 0 load pins over their slew limit, 0 drivers to swap
    finish:        finish: 0 drivers swapped to SLVT for slew
    finish:        final, extracted: setup WNS 51.6 ps TNS 0 ps, hold WNS 4.8 ps TNS 0 ps

The scan report gives 14 chains of 1,220 or 1,221 flops on ``clk`` and 2
of 1,207 on ``s_axil_aclk``, chains 0 and 1 holding the extra flops. The
ECO moved eight late port registers (two output-slot flags
``u_out/occupied``, four ``u_fetch/lane_gen[2].u_lane/top`` flops and the
tags ``u_cost/sad_tag[18]`` and ``u_cost/window_tag[18]``, up to +84.4 ps
from the mean) to leaf nets nearer the mean.

Whole sign-off run
------------------

``signoff run signoff/rhinestone_dpe.toml -j 9 --record`` (signoff 1.6d)
took 77 min (09:20 to 10:37:31). Its lines, with the note of the open
check::

    signoff 1.6d: rhinestone_dpe (block, asap7); logs in /var/cache/rhinestone_dpe/r21/signoff/rhinestone_dpe
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 32 s
    OPEN  size         1 of 2 items passed, 33 s
            fail cells: 1.2444e+05 cells (at most 75000), buffers and ties aside; 50000 planned [open: 124,460 synthesized cells as the size check counts them (buffers and ties aside; 132,284 in all) against 75,000, 1.5 times the planned 50,000 placed cells; r20 placed 150,675. At LANES = 8 the plane stepper with its divider and the fetch network with its lanes and sequencer come to about 40,000 cells each, and no smaller architecture was built]
    PASS  coverage     3 of 3 items passed, 41 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 187 s
    PASS  mutants      2 of 2 items passed, 381 s
    PASS  gatesim      24 of 24 items passed, 439 s
    PASS  rtl          7 of 7 items passed, 572 s
    PASS  crossings    4 of 4 items passed, 736 s
    PASS  placement    4 of 4 items passed, 739 s
    PASS  lvs          7 of 7 items passed, 748 s
    PASS  grid         7 of 7 items passed, 819 s
    PASS  drc          3 of 3 items passed, 1442 s
    PASS  electrical   13 of 13 items passed, 2000 s
    PASS  parasitics   3 of 3 items passed, 2002 s
    PASS  slack        42 of 42 items passed, 2005 s
    PASS  corners      11 of 11 items passed, 2005 s
    PASS  exceptions   3 of 3 items passed, 3475 s
    PASS  constrained  19 of 19 items passed, 3476 s
    PASS  clocks       16 of 16 items passed, 3476 s
    PASS  sdc          21 of 21 items passed, 3476 s
    PASS  power        4 of 4 items passed, 3704 s
    PASS  macros       19 of 19 items passed, 3871 s
    PASS  ir           2 of 2 items passed, 4461 s
    PASS  routing      5 of 5 items passed, 4631 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rhinestone_dpe (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending text in the size line is the row as it stood at 2133b1d; the
row now gives r21's own counts (124,444 and 132,270, 150,367 placed).

Its items (``build/signoff/rhinestone_dpe/report.json``) give: setup +51.6 ps
at SS in func mode (``u_stepper/lc_y_int[21]`` to
``u_stepper/read_plane[5]``), +185.4 ps at TT and +241.0 ps at FF; shift
setup +6.50 ns at SS. Hold +11.8 ps at SS and +8.9 ps at TT
(``u_cache/bank3_word[67]`` to ``u_fetch/line_bottom[323]``) and +4.8 ps at
FF (``u_cache/bank0_word[222]`` to ``u_fetch/line_top[222]``), the same in
shift mode. Output setup +54.9 ps at SS on ``m_axis_depth_tvalid`` (from
``u_core_reset/retimed[1]``), output hold +51.7 ps at FF on
``feat_out_data[112]``. Clock slew 45.7 ps at TT; port registers 37.0 ps
(``clk``, 0 of 1,347 over, worst ``u_feature/stage2_valid``, the last flop
of chain 0; 28.5 ps at TT and 23.3 ps at FF) and 13.6 ps (``s_axil_aclk``,
99 registers) from the mean arrival at SS. IR drop VDD 1.98% (13.8 mV),
VSS 1.84% (12.9 mV), an estimate. Power 146.3 mW at TT on the workload,
87.3 mW of it in the SRAMs (an estimate). No slew or capacitance miss:
worst slew 297.2 ps at SS at ``wire3431/A``, worst capacitance 22.0 fF at
FF at ``u_fetch/_37302_/Y``. No open, short or rule violation on 151,575
signal nets. 150,367 placed cells, taps and fill left out. The
equivalence check leaves 36 of 61,267 compare points (bits of
``u_cost.sad``) to 20,000 random cycles.

Own checks, views and port timing
---------------------------------

All passed beside the whole run: scan shift through the 16 chains of the
final netlist (19,496 scan flops, the two ``s_axil_aclk`` chains and
chains 0 and 1 inverting), the four-state reset check on the RTL and on
the synthesized netlist (400 core cycles, no unknown output), SLVT 20.57%
of 150,367 cells, starting utilization 46.95% (52.30% final), the power
sources against the grid, and the cache-to-lane slack on the final SPEF,
worst +276.0 ps at banks 2 and 3 and lane 6 (``r21_cache_lane_slack.txt``).
The views were written one corner a session, and their manifest names r21
and commit 2133b1d (``r21_views_manifest.txt``). The shift-mode power
estimate reads 24.05 mW at TT (``r21_shift_power.txt``). The clock report
(``r21_clock_report.txt``) gives register means of 455.5, 342.2 and
278.0 ps on ``clk`` and 513.5, 383.1 and 309.4 ps on ``s_axil_aclk`` at SS,
TT and FF, and a register clock slew of 45.7 ps at TT.

``scripts/hold_margin.tcl`` on the final database, one corner a session
(``r21_hold_margin.txt``; run by hand beside the sign-off run):

===========================  ==============  ==============
ends below                   r20             r21
===========================  ==============  ==============
FF func, 5 ps                1               1
FF func, 8 ps                121             91
FF func, 10 ps               1,123           997
FF func, worst               +4.40 ps        +4.81 ps
FF shift, 8 ps               6               11
FF shift, worst              +6.30 ps        +5.68 ps
TT func, 10 ps               0               1
SS func, 10 ps               0               0
input-port ends, FF, 30 ps   0               259
input-port ends, FF, worst   none below 30   +22.7 ps
input-port ends, TT, 30 ps   0               0
===========================  ==============  ==============

Against r20
-----------

=======================================  ==============  ==============
figure                                   r20             r21
=======================================  ==============  ==============
setup, SS                                +68.0 ps        +51.6 ps
hold, SS / TT / FF                       +16.8 / +11.1   +11.8 / +8.9
                                         / +4.4 ps       / +4.8 ps
output setup, SS                         +83.6 ps        +54.9 ps
port registers, ``clk``, SS              28.5 ps         37.0 ps
clock slew, TT                           44.5 ps         45.7 ps
IR drop VDD / VSS                        1.92 / 2.20%    1.98 / 1.84%
power, TT                                146.1 mW        146.3 mW
size check count                         124,460         124,444
placed cells                             150,675         150,367
hold cells                               7,680           6,793
=======================================  ==============  ==============

What failed or went unchecked
-----------------------------

Nothing failed; size stays open as ``signoff/pending`` lists it. One FF
hold end again lies below 5 ps after the ECO's second routing. The ECO
repairs input-port ends to 30 ps on the first routing's extraction, and
259 of them, nearly all on ``s_axis_pix_tdata`` and ``feat_in_data``,
read between +22.7 and 30 ps at FF on the final database, so the 30 ps
port margin is not met there, although sign-off's hold passes. DRC ran on
sign-off's sample of 160 of 800 windows, and LVS is traced only.
