r18 and r19: scan chains split 14 and 2, a whole run from a fresh clone
=======================================================================

Run r18 builds commit 1600632 from a fresh clone into an empty build folder
with a single ``make signoff CORES=6 SIGNOFF_JOBS=9``. Against release 1.2
(r17, e7b3b1d) the commit changes the scan split to 14 chains on ``clk``
and 2 on ``s_axil_aclk``, with the scan port groups of the constraints,
sets the ECO hold margin of 8 ps once, in ``flow/settings.tcl``, and
copies the locked limits that now plan 50,000 cells, with the size item
listed in ``signoff/pending``. It is the run of record of this commit's
documents. Run r19 took a copy of r18's folder through a changed finish
stage (5e7f181); it is recorded below and was not kept.

How it ran
----------

The clone stood under the project's parent folder, with ``build/`` a link
to an empty folder under /var/cache. The machine has 15 cores and 47 GB of
memory, with a 24 GiB swap file. CI (``.ci/run CORES=6 SIGNOFF_JOBS=3``,
801 s) ran beside its clock-tree and global-routing stages, and run r19
beside its sign-off part from 23:23 to 23:55. The command ran from
19:12:51 to 00:07:54 and exited 2, the code of a failing sign-off. A sampler of ``free -m`` every 30 s
read at most 48,325 MiB of memory in use (21:49, the ECO's second routing)
and 13,177 MiB of swap (22:01).

===========================  ==============  =====================================
stage                        ended           time
===========================  ==============  =====================================
synthesis                    19:14:17        1 min 26 s
floorplan to stitching       19:21:44        7 min
clock trees, tree repair     19:37:14        15 min
global routing with repair   19:59:35        22 min
detailed routing             21:02:24        63 min on 14 threads
extraction, ECO              22:28:01        86 min, its second routing 72 min
finish, GDS                  22:35:09        7 min
sign-off part                00:07:54        93 min
===========================  ==============  =====================================

Flow
----

From the stage logs::

    tree:          [INFO RSZ-0046] Found 2764 endpoints with hold violations.
    tree:          [INFO RSZ-0032] Inserted 36 hold buffers.
    tree:          [INFO RSZ-0046] Found 589 endpoints with hold violations.
    tree:          [INFO RSZ-0032] Inserted 3457 hold buffers.
    tree:          after repair: setup WNS -6.0 ps TNS -15 ps, hold WNS 4.2 ps TNS 0 ps
    global route:  [INFO RSZ-0032] Inserted 316 hold buffers.
    global route:  [INFO RSZ-0032] Inserted 66 hold buffers.
    global route:  Total          9739457       2425824           24.91%             0 /  0 /  0
    global route:  after repair: setup WNS 17.7 ps TNS 0 ps, hold WNS 6.4 ps TNS 0 ps
    detail route:  violations after each pass 21605, 4002, 3062, 176, 12, 0
    detail route:  [INFO DRT-0267] cpu time = 12:04:15, elapsed time = 00:58:51, memory = 41928.20 (MB), peak = 47828.90 (MB)
    eco:           routed, extracted: setup WNS 58.3 ps TNS 0 ps, hold WNS -22.8 ps TNS -844 ps
    eco:           routed, extracted: 2 slew and 6 capacitance violations
    eco:           eco: 1335 clk port registers from -29.0 to +49.6 ps of the mean 452.6 ps at ss
    eco:           eco: 8 port registers moved to other leaf nets
    eco:           [INFO RSZ-0038] Inserted 110 buffers in 105 nets.
    eco:           [INFO RSZ-0046] Found 771 endpoints with hold violations.
    eco:           [INFO RSZ-0032] Inserted 635 hold buffers.
    eco:           eco: 282 hold buffers in front of load pins
    eco:           eco: 2059 cells added or changed, 0 removed
    eco:           violations after each pass 22131, 4256, 3148, 106, 9, 5, 5, 0
    eco:           [INFO DRT-0267] cpu time = 14:39:26, elapsed time = 01:12:29, memory = 42012.01 (MB), peak = 47830.17 (MB)
    eco:           eco detailed route: 0 violations left
    finish:        final, extracted: setup WNS 51.1 ps TNS 0 ps, hold WNS 5.9 ps TNS 0 ps
    finish:        max slew: output746/A 320.00 326.37 -6.37 (VIOLATED)

The scan report (``reports/scan_chains.txt``) gives 14 chains of 1,220
flops on ``clk`` and 2 of 1,207 on ``s_axil_aclk``; the floorplan check
(``scripts/check_floorplan.tcl`` of 1e28779, run by hand on r18's
``3_3_scan.odb``) passed all eleven items, ``scan_chains`` with "clk 14
chains of 1220 to 1220, axil_clk 2 chains of 1207 to 1207".

Whole sign-off run
------------------

``signoff run signoff/rhinestone_dpe.toml -j 9 --record`` (signoff 1.6d)
took 93 min (22:35 to 00:07:54), slowed by run r19 beside it. Its lines,
with the notes of the failing and open checks::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 50 s
    PASS  bench        15 of 15 items passed, 52 s
    OPEN  size         1 of 2 items passed, 59 s
            fail cells: 1.2446e+05 cells (at most 75000), buffers and ties aside; 50000 planned [open: 132,284 synthesized cells against 75,000 (1.5 times the planned 50,000 placed cells), 150,817 placed on r17; at LANES = 8 the plane stepper and the fetch network come to about 40,000 cells each, and th
    PASS  structure    7 of 7 items passed, 85 s
            note: constant outputs that are listed: 4
    PASS  equiv        6 of 6 items passed, 240 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    4 of 4 items passed, 316 s
    PASS  mutants      2 of 2 items passed, 341 s
            note: survivor 111 (control): rtl/dpe_cost.v:315: u_stepper.u_divider.rst_n stuck at 1 in 'sad_valid <= 1'b0;', in the logic of u_cost.sad_valid
    PASS  gatesim      22 of 22 items passed, 531 s
    PASS  placement    4 of 4 items passed, 539 s
    PASS  lvs          7 of 7 items passed, 692 s
    PASS  rtl          7 of 7 items passed, 741 s
            note: not a full proof: 36 of 61261 compare points rest on 20000 random cycles (u_cost.sad[100], u_cost.sad[101], u_cost.sad[102] and 33 more)
    PASS  drc          3 of 3 items passed, 1498 s
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
            note: 53971 markers lie in 14 rules that stock blocks break too, and are not judged
    FAIL  electrical   11 of 13 items passed, 2131 s
            fail slew/func/SS: 1 pins over; worst output746/A 0.3264 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst output746/A 0.3264 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2135 s
    PASS  slack        42 of 42 items passed, 2138 s
    PASS  corners      11 of 11 items passed, 2138 s
    PASS  exceptions   3 of 3 items passed, 3945 s
    PASS  constrained  19 of 19 items passed, 3946 s
    FAIL  clocks       15 of 16 items passed, 3946 s
            fail port_skew/func/SS/clk: 0.0518 ns (at most 0.05), u_stepper/step_delta[77]$_DFF_P_/CLK at 0.5042, mean 0.4524; 2 of 1347 port registers over
    PASS  sdc          21 of 21 items passed, 3947 s
    PASS  grid         7 of 7 items passed, 4215 s
    PASS  power        4 of 4 items passed, 4529 s
    PASS  ir           2 of 2 items passed, 5132 s
    PASS  macros       19 of 19 items passed, 5359 s
    PASS  routing      5 of 5 items passed, 5558 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=32928 bench_lanes=8 bench_planes=64 bench_feature_latency=2 synth_cells=1.3228e+05 die_area_um2=76031 core_area_um2=74834 cell_area_um2=20595 wire_length_um=1.4013e+06 power_mw=146.15 period_ns=1 setup_slack_ns=0.06025 hold_slack_ns=0.005933 timed_endpoints=84060 exceptions=6 excepted_endpoints=6742 max_delays_ns=11 plane_cycles_at_8_lanes=514.5
    SIGNOFF FAIL rhinestone_dpe (not signed off): 25 passed; failed: clocks, electrical; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its items (``build/signoff/rhinestone_dpe/report.json``) give: setup +60.3 ps at SS in func mode
(``u_stepper/lc_y_int[41]`` to ``u_stepper/read_plane[6]``), +179.9 ps at
TT and +240.8 ps at FF (``feat_in_data[61]`` to
``u_feature/stage1_data[61]``); shift setup +6.49 ns at SS. Hold +13.2 ps
at SS and +10.4 ps at TT (``u_fetch/lane_gen[4].y_fraction[3]`` to
``u_fetch/lane_gen[4].u_lane/vertical_fraction[3]``) and +5.9 ps at FF
(``u_cache/bank0_word[86]`` to ``u_fetch/line_top[86]``), the same in
shift mode. Output setup +66.1 ps at SS on ``m_axis_depth_tvalid``, output
hold +43.8 ps at FF on ``feat_out_data[98]``. Clock slew 45.8 ps at TT;
port registers 51.8 ps (``clk``, 2 of 1,347 over, ``u_stepper/step_delta[77]``;
35.8 ps at TT and 27.3 ps at FF at ``u_stepper/step_delta[65]``) and 9.3 ps
(``s_axil_aclk``, 101 registers) from the mean arrival at SS. IR drop VDD
1.93% (13.5 mV), VSS 2.19% (15.4 mV), an estimate. Power 146.1 mW at TT
on the workload, 87.3 mW of it in the SRAMs (an estimate). One slew miss,
``output746/A`` at 326.4 ps at SS in both modes (TT worst 299.3 ps); no
capacitance miss (worst 21.99 fF at ``u_fetch/_28612_/Y`` at FF). No
open, short or rule violation on 152,060 signal nets. 150,845 placed
cells, taps and fill left out.

The size item counts 124,460 cells, buffers and ties set aside, against
75,000, and stays open as ``signoff/pending`` lists it. The port-skew miss
is new with the split: ``u_stepper/step_delta[77]`` became the head of
chain 10 (``scan_in[10]`` reaches its SI pin), and sign-off counts every
register on a port path as a port register, 1,347 on ``clk`` against the
1,335 that the ECO stage looked at, which had left out the ``scan_in``
ports with ``scan_en`` and ``scan_mode``. Its worst lay at +49.6 ps of
the mean, and it moved eight registers. 58fbc38 makes the stage count
the ``scan_in`` registers. Its port-register step, run alone on r18's
``5_2_detail_route.odb`` with the routed SPEF (the stage's lines up to
and with its port-register moves, as a probe, not kept), then counts 1,347 ``clk`` port registers as
sign-off does, and reports ``u_stepper/step_delta[77]`` (+49.6 ps) and
``[65]`` (+48.7 ps) as lying "on a gated or unbuffered net, left": their
leaf nets hang on ``u_stepper/step_clk`` behind the stepper's clock gate.
So 58fbc38 does not mend this miss. A mend would start those chains at
ungated registers near the mean, or build the gated branch nearer it. The slew miss lies on the net from
``u_out/_5868_`` (BUFx2, LVT) to ``output746``, the output buffer of
``m_axis_depth_tdata[24]``: the ECO's extraction of the first routing
counted 2 slew and 6 capacitance violations, its repair met them with the
5% and 15% margins, and the second routing of the whole level took this
net to 326.4 ps at SS, which the finish stage's extraction read as 326.37
ps, as sign-off did.

Own checks, views and port timing
---------------------------------

All passed beside the whole run: scan shift through the 16 chains of the
final netlist (19,494 scan flops, chains of 1,220 and 1,207 flops, the
two ``s_axil_aclk`` chains inverting), the four-state reset check on the
RTL and on the synthesized netlist (400 core cycles, no unknown output),
SLVT 20.15% of 150,845 cells, starting utilization 46.94% (52.32% final),
the power sources against the grid, and the cache-to-lane slack on the
final SPEF, worst +310.2 ps at banks 2 and 3 and lane 6
(``r18_cache_lane_slack.txt``; r17 +314.9 ps at the same pair). The views
were written one corner a session, and their manifest names r18 and
commit 1600632 (``r18_views_manifest.txt``). The shift-mode power
estimate reads 24.06 mW at TT (``r18_shift_power.txt``).

``scripts/cell_classes.tcl`` on the final database::

    unit            logic    flopclock_gate     tie  repair    hold    tree   macrophysical    total
    top               318       0       0       0    2962    4819    5177       0  830161    13276
    u_regs           6551    2412     290       1       7    1244       0       0       0    10505
    all            112727   19498     376       4    4862    7973    5405      10  830161   150855

The clock report (``scripts/clock_report.tcl``, ``r18_clock_report.txt``)
reads a register clock slew of 45.8 ps at TT and these trees:

===============  ======  ==================  ======  ======
tree             corner  registers (ps)      mean    skew
===============  ======  ==================  ======  ======
``clk``          SS      417.8 to 523.3      452.4   105.6
``clk``          TT      314.9 to 390.6      339.2   75.7
``clk``          FF      254.7 to 315.6      275.0   60.8
``s_axil_aclk``  SS      511.0 to 527.2      518.0   16.2
``s_axil_aclk``  TT      381.6 to 393.8      387.1   12.1
``s_axil_aclk``  FF      308.3 to 318.5      313.1   10.2
===============  ======  ==================  ======  ======

``scripts/hold_margin.tcl`` on the final database, one corner a session
with ``DPE_MARGINS="0 2 5 8 10"``, and at FF and TT with
``DPE_MARGINS="0 30"`` and ``DPE_ENDS`` for the ends fed from input ports
(``r18_hold_margin.txt``; run by hand beside the sign-off run):

===========================  ==============  ==============
ends below                   r17             r18
===========================  ==============  ==============
FF func, 5 ps                0               0
FF func, 8 ps                44              93
FF func, 10 ps               971             1,037
FF func, worst               +6.87 ps        +5.93 ps
FF shift, 8 ps               8               15
FF shift, worst              +7.55 ps        +6.82 ps
TT func, 10 ps               0               0
SS func, 10 ps               0               0
input-port ends, FF, worst   +28.9 ps        +29.0 ps
input-port ends, TT, 30 ps   0               0
===========================  ==============  ==============

The worst FF ends lie between the window banks' output registers and the
fetch lines (``u_cache/bank0_word[86]`` to ``u_fetch/line_top[86]``).

Run r19
-------

Run r19 copied r18's build folder and ran ``make signoff CORES=6
SIGNOFF_JOBS=9`` on a clone of 5e7f181, whose finish stage swaps the LVT
driver of a pin over its slew limit for the SLVT cell of the same size
and footprint. Only the finish stage and what follows it ran again. The
stage swapped ``u_out/_5868_`` to ``BUFx2_ASAP7_75t_SL``, and the flow's
report then held no slew or capacitance violation. But the stage wrote the
database, the DEF and the netlist after the extraction, whose wire
ordering rewrote every net's wire: the DEF shrank from 241 to 154 MB, and
sign-off's drc failed with 23 wires and vias of the database missing from
the GDS and 55,272 V1.M2.EN.2 markers among seven rules that stock
blocks do not break. The run was stopped after drc, and 58fbc38 takes the
finish stage back to 1600632's; r19's database was not kept.

What it settles
---------------

The committed files of 1600632 build the level with the 14 and 2 split
from an empty folder in one command: the chains are balanced at 1,220 and
1,207 flops, the shift check passes through all 16, and the only new miss
that the split brought is the port skew of two chain heads on the
stepper's gated clock, which the ECO stage of 58fbc38 counts but cannot
move. The slew miss is a second-routing effect that
r17 did not meet and r09 did (326.3 ps at ``output738/A`` before its
ECO). Not settled: no mend for either miss has run; the size miss stands
as listed.
