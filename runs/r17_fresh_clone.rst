r17: one make signoff of the new hold repair from a fresh clone, to SIGNOFF PASS
================================================================================

Run r17 builds commit e7b3b1d from a fresh clone into an empty build folder
with a single ``make signoff CORES=6 SIGNOFF_JOBS=9``. e7b3b1d carries the
three flow changes that r15 and r16 tried in parts and that no whole run
had judged together: hold repair with the kit's hold buffers HB1xp67 to
HB4xp67 and the AXI4-Lite tree 30 ps after ``clk`` at SS (f4f28d3,
``r15_hold_cells.rst``), BUFx2 on ends fed from data input ports
(d799c16, ``r16_port_hold.rst``), and the ECO's capacitance repair to 15%
inside the limit (6743561), with which the ECO answers r15's one failing
pin. Past 6743561 it drops a setting that the ECO no longer read. It is
the run of record of release 1.2.

How it ran
----------

The clone stood under the project's parent folder, with ``build/`` a link
to an empty folder under /var/cache. The machine has 15 cores and 47 GB of
memory, with a 24 GiB swap file; nothing else heavy ran beside the flow.
The command ran from 05:02:50 to 09:13:44 (4 h 11 min) and exited
0. A sampler of ``free -m`` every 30 s read at most 48,328 MiB of
memory in use (07:30, the ECO's second routing) and 13,171 MiB of swap
(07:47).

===========================  ==============  =====================================
stage                        ended           time
===========================  ==============  =====================================
synthesis                    05:04:12        1 min 22 s
floorplan to stitching       05:11:46        8 min
clock trees, tree repair     05:25:57        14 min
global routing with repair   05:44:45        19 min
detailed routing             06:46:52        62 min on 14 threads
extraction, ECO              08:01:09        74 min, its second routing 61 min
finish, GDS                  08:06:37        5 min
sign-off part                09:13:44        67 min
===========================  ==============  =====================================

Flow
----

From the stage logs; up to detailed routing every line equals r16's::

    tree:          [INFO RSZ-0046] Found 2771 endpoints with hold violations.
    tree:          [INFO RSZ-0032] Inserted 38 hold buffers.
    tree:          [INFO RSZ-0046] Found 589 endpoints with hold violations.
    tree:          [INFO RSZ-0032] Inserted 3457 hold buffers.
    tree:          after repair: setup WNS -6.0 ps TNS -15 ps, hold WNS 3.6 ps TNS 0 ps
    global route:  [INFO RSZ-0032] Inserted 230 hold buffers.
    global route:  [INFO RSZ-0032] Inserted 72 hold buffers.
    global route:  Total          9739457       2416076           24.81%             0 /  0 /  0
    global route:  after repair: setup WNS 26.0 ps TNS 0 ps, hold WNS 4.8 ps TNS 0 ps
    detail route:  violations after each pass 34027, 5109, 3814, 114, 3, 1, 1, 0
    detail route:  [INFO DRT-0267] cpu time = 11:49:03, elapsed time = 00:58:08, memory = 42286.71 (MB), peak = 47808.37 (MB)
    eco:           routed, extracted: setup WNS 67.2 ps TNS 0 ps, hold WNS -34.4 ps TNS -442 ps
    eco:           routed, extracted: 1 slew and 4 capacitance violations
    eco:           [INFO RSZ-0036] Found 96 capacitance violations.
    eco:           [INFO RSZ-0038] Inserted 123 buffers in 112 nets.
    eco:           [INFO RSZ-0046] Found 715 endpoints with hold violations.
    eco:           [INFO RSZ-0032] Inserted 478 hold buffers.
    eco:           eco: 280 hold buffers in front of load pins
    eco:           eco: 1987 cells added or changed, 0 removed
    eco:           violations after each pass 34014, 5395, 3791, 191, 31, 21, 8, 8, 0
    eco:           [INFO DRT-0267] cpu time = 12:08:21, elapsed time = 01:00:42, memory = 42293.97 (MB), peak = 47792.72 (MB)
    eco:           eco detailed route: 0 violations left
    finish:        final, extracted: setup WNS 54.8 ps TNS 0 ps, hold WNS 6.9 ps TNS 0 ps

With the 15% capacitance margin the ECO found 96 pins to mend against 4
over the limit itself; the 1 slew and 4 capacitance misses of the
extracted routes are the flow's own count at the limit.

Whole sign-off run
------------------

``signoff run signoff/rhinestone_dpe.toml -j 9 --record`` (signoff 1.6d)
took 67 minutes (08:06 to 09:13), the routing check the longest. Its
lines, with the notes of the checks that carry one::

    PASS  bench        15 of 15 items passed, 38 s
    PASS  structure    7 of 7 items passed, 60 s
            note: constant outputs that are listed: 4
    PASS  mutants      2 of 2 items passed, 401 s
            note: survivor 111 (control): rtl/dpe_cost.v:315: u_stepper.u_divider.rst_n stuck at 1 in 'sad_valid <= 1'b0;', in the logic of u_cost.sad_valid
    PASS  gatesim      22 of 22 items passed, 389 s
    PASS  lvs          7 of 7 items passed, 563 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  rtl          7 of 7 items passed, 566 s
            note: not a full proof: 36 of 61261 compare points rest on 20000 random cycles (u_cost.sad[100], u_cost.sad[101], u_cost.sad[102] and 33 more)
    PASS  drc          3 of 3 items passed, 1088 s
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
            note: 54201 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  power        4 of 4 items passed, 1585 s
    PASS  electrical   13 of 13 items passed, 1756 s
    PASS  slack        42 of 42 items passed, 1760 s
    PASS  clocks       16 of 16 items passed, 3158 s
    PASS  ir           2 of 2 items passed, 3276 s
    PASS  routing      5 of 5 items passed, 4006 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=32928 bench_lanes=8 bench_planes=64 bench_feature_latency=2 synth_cells=1.3228e+05 die_area_um2=76031 core_area_um2=74834 cell_area_um2=20591 wire_length_um=1.3963e+06 power_mw=146.14 period_ns=1 setup_slack_ns=0.06877 hold_slack_ns=0.006868 timed_endpoints=84060 exceptions=6 excepted_endpoints=6742 max_delays_ns=11 plane_cycles_at_8_lanes=514.5
    SIGNOFF PASS rhinestone_dpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks passed as well (lock, design, coverage, size, equiv,
placement, grid, crossings, parasitics, corners, exceptions,
constrained, sdc, macros, goals). The run wrote ``runs/signoff.csv``,
committed with this record.

Its items (``build/signoff/rhinestone_dpe/report.json``) give: setup
+68.8 ps at SS in func mode (``feat_in_data[205]`` to
``u_feature/stage1_data[205]``), +180.5 ps at TT and +241.2 ps at FF;
shift setup +6.48 ns at SS. Hold +16.8 ps at SS
(``u_fetch/lane_gen[4].bottom_pair[0]`` to
``u_fetch/lane_gen[4].u_lane/bottom[0]``), +13.3 ps at TT and +6.9 ps at
FF (``u_fetch/line_bottom[18]`` to the SI pin of
``u_fetch/line_bottom[76]``), the same in shift mode. Output setup +92.9
ps at SS on ``m_axis_depth_tvalid``, output hold +44.6 ps at FF on
``feat_out_data[161]``. Clock slew 44.8 ps at TT; port registers 16.7 ps
(``clk``, 1,343 registers) and 10.0 ps (``s_axil_aclk``, 105) from the
mean arrival at SS. IR drop VDD 1.94% (13.6 mV), VSS 2.18% (15.3 mV), an
estimate. Power 146.1 mW at TT on the workload, 87.3 mW of it in the
SRAMs (an estimate). No slew or capacitance miss (worst 315.1 ps at
``u_feature/stage2_data[41]/D`` and 21.79 fF at ``u_fetch/_34162_/Y``,
against 320 ps and 23.04 fF). No open, short or rule violation on 152,032
signal nets. 150,817 placed cells, taps and fill left out.

Own checks, views and port timing
---------------------------------

All passed beside the whole run: scan shift through the 16 chains of the
final netlist (19,494 scan flops, chains of 1,424, 1,423, 604 and 603
flops), the four-state reset check on the RTL and on the synthesized
netlist (400 core cycles, no unknown output), SLVT 20.16% of 150,817
cells, starting utilization 46.94% (52.32% final), the power sources
against the grid, and the cache-to-lane slack on the final SPEF, worst
+314.9 ps at banks 2 and 3 and lane 6 (``r17_cache_lane_slack.txt``; r14
+307.0 ps at the same pair). The views were written one corner a session,
and their manifest names r17 and commit e7b3b1d
(``r17_views_manifest.txt``).

``scripts/cell_classes.tcl`` on the final database::

    unit            logic    flopclock_gate     tie  repair    hold    tree   macrophysical    total
    top               316       0       0       0    2969    4818    5177       0  830295    13280
    u_regs           6551    2412     290       1       7    1256       0       0       0    10517
    all            112725   19498     376       4    4858    7951    5405      10  830295   150827

The hold cells of the final database, each chain traced back through
buffers to an input port or to logic (the script of ``r16_port_hold.rst``,
run by hand and not kept; it counts 7,950 of the 7,951):

=======================================  ==================  ==================
hold cells                               r16, global route   r17, final
=======================================  ==================  ==================
HB4xp67 on chains from a port            5                   6
HB4xp67 inside                           3,823               4,415
BUFx2 on chains from a port              3,426               3,426
BUFx2 inside                             103                 103
=======================================  ==================  ==================

The chains from input ports hold 43% of the hold cells, about six BUFx2
for each of the 589 port ends that the tree stage repairs. A hold report
on r17's ``4_1_tree.odb`` with ``constraints/flow.sdc`` and placement
parasitics (a script run by hand, not kept; the three scenes of the flow
in one session, and SS and FF each alone, agreed within 6 ps) shows where
the need comes from, at ``s_axil_wdata[18]`` into
``u_regs/write_data[18]`` at SS::

    0.1  492.6 ^ u_regs/planes[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0  492.6 v input external delay
    0.6  568.2 ^ u_regs/write_data[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   10.0  578.2   clock uncertainty
    0.0  578.2   clock reconvergence pessimism
    5.2  583.4   library hold time
              -69.6   slack (VIOLATED)

The input delay counts from the register that the SDC takes as
reference, at its early arrival, and the capture register is taken at its
late arrival. The two share the clock port and the tree's first buffers,
but a reference pin gets no reconvergence credit, so the 5% derate works
on the whole insertion delay on both sides: of the 75.6 ps between them,
about 53 ps is derate and 22.6 ps the registers' own skew. With the 10 ps
of hold uncertainty and the 5 ps of hold time, a port end needs about
91 ps of data delay at SS, some 70 ps more than its wire and input buffer
give, and ``feat_in_data[68]`` into ``u_feature/stage1_data[68]`` reads
-68.6 ps alike. The chains therefore answer the constraint as written,
and sign-off, whose SDC takes its reference registers the same way, finds
the port ends at +28.9 ps or more at FF. Cutting
them would need a reference that shares the capture's clock path, or
budgets that say how early the SoC's launch may be; neither was tried.

The clock report (``scripts/clock_report.tcl``, ``r17_clock_report.txt``)
reads a register clock slew of 44.8 ps at TT and these trees:

===============  ======  ==================  ======  ======
tree             corner  registers (ps)      mean    skew
===============  ======  ==================  ======  ======
``clk``          SS      414.7 to 519.2      447.2   104.5
``clk``          TT      313.0 to 387.1      335.7   74.0
``clk``          FF      253.8 to 312.8      272.2   58.9
``s_axil_aclk``  SS      512.1 to 528.8      518.8   16.8
``s_axil_aclk``  TT      382.5 to 395.1      387.8   12.6
``s_axil_aclk``  FF      309.1 to 320.1      313.7   11.0
===============  ======  ==================  ======  ======

The AXI4-Lite tree's mean lies 71.6 ps after ``clk``'s at SS, 52.1 ps at
TT and 41.5 ps at FF (r14: 42.3, 29.8 and 23.1 ps). The SRAM clock pins
arrive 54.7 to 105.3 ps ahead of the ``clk`` mean at SS.

The shift-mode power estimate (``make shift-power``) reads 24.05 mW at TT
(r14 24.27 mW), ``r17_shift_power.txt``.

``scripts/hold_margin.tcl`` on the final database, one corner a session
with ``DPE_MARGINS="0 2 5 8 10"`` (``r17_hold_margin.txt``), and once more
at FF and TT with ``DPE_MARGINS="0 30"`` and ``DPE_ENDS`` to list the ends
fed from input ports:

===========================  ==============  ==============
ends below                   r14             r17
===========================  ==============  ==============
FF func, 5 ps                0               0
FF func, 8 ps                60              44
FF func, 10 ps               1,210           971
FF func, worst               +5.32 ps        +6.87 ps
FF shift, 8 ps               10              8
FF shift, worst              +6.59 ps        +7.55 ps
TT func, 10 ps               0               0
SS func, 10 ps               0               0
input-port ends, FF, worst   +17.3 ps        +28.9 ps
input-port ends, TT, 30 ps   --              0
===========================  ==============  ==============

The worst input-port end at FF is ``u_regs/write_address[6]`` from
``s_axil_awaddr[6]``, and only one other lies below 30 ps
(``u_regs/write_strobe[0]``, +29.99 ps). r14's figure is r12's, from
``scan_in[2]``.

Against r14
-----------

===============================  ==============  ==============
figure                           r14             r17
===============================  ==============  ==============
commit                           9518d72         e7b3b1d
setup, SS func (sign-off)        +59.0 ps        +68.8 ps
hold, SS / TT / FF (sign-off)    +18.0 / +12.4   +16.8 / +13.3
                                 / +5.3 ps       / +6.9 ps
output setup SS / hold FF        +83.0 / +41.8   +92.9 / +44.6
clock slew, TT                   41.7 ps         44.8 ps
port registers, SS               22.9 / 11.8 ps  16.7 / 10.0 ps
worst slew / capacitance         307.6 ps /      315.1 ps /
                                 22.25 fF        21.79 fF
IR drop VDD / VSS                1.87% / 2.20%   1.94% / 2.18%
power, TT                        146.3 mW        146.1 mW
cell area (placed)               20,810 um2      20,591 um2
wire length                      1,402,700 um    1,396,316 um
placed cells                     155,652         150,817
hold cells                       12,876          7,951
tree cells                       5,404           5,405
repair cells                     4,794           4,858
detailed routing                 60 min          62 min
ECO second routing               59 min          61 min
whole sign-off run               78 min          67 min
make signoff                     4 h 27 min      4 h 11 min
checks passed                    28              28
===============================  ==============  ==============

r14's column is from its record (``r14_fresh_clone.rst``). The hold cells
fell by 4,925 (38%), and with them the placed cells by 4,835 and the
cell area by 1.1%; setup gained 9.8 ps and FF hold 1.6 ps. The slower
AXI4-Lite tree moved its mean from 42.3 to 71.6 ps after ``clk``'s at SS,
which the paths between the clocks absorb: sign-off times them with both
trees as built, and its worst setup and hold ends lie on neither clock's
crossing. Their own slack was not reported.

What it settles
---------------

The committed files of e7b3b1d build the level from an empty folder to
SIGNOFF PASS in one command, with every own check passing. The flow with
the kit's hold buffers inside the block, BUFx2 at input-port ends, the
later AXI4-Lite tree and the ECO's capacitance margin is signed off, and
r15's two misses (a capacitance pin 3% over the limit and setup +0.6 ps
on the feature-bus inputs) do not return: the worst capacitance is 5%
inside the limit, and the feature-bus inputs lead setup at +68.8 ps. The
hold cells (7,951) are now below r05's 8,070, the figure that the hold
work set out from. r17 is the run of record of release 1.2.

Not settled here: the sign-off limits of its own checks stand as listed in
the README (DRC on the tool's sample of windows, LVS traced only, SRAM
figures estimated, shift power vectorless).

Release run
-----------

``signoff run signoff/rhinestone_dpe.toml --release -j 6 --out
build/signoff/release`` ran in the same folder from 08:32 to 09:38 (66
minutes), beside the recorded run once the own checks and the views had
ended. It applied the release bars, under which an open item fails, and
compared its figures with ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  routing      5 of 5 items passed, 3928 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rhinestone_dpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It started before the recorded run had written r17's figures into
``runs/signoff.csv`` (09:13), and the log does not say when the record
check read the file. Its figures lie within the check's bars of both
files: against r14's, cell area differs by 1.1%, wire length by 0.5%,
power by 0.1%, and setup and hold slack by 9.8 and 1.6 ps against the 20
ps that a slack may move.
