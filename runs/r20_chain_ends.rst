r20: scan chain ends on ungated flops, slew swaps listed before the finish
==========================================================================

Run r20 builds commit 0752f1f from a fresh clone into an empty build folder
with a single ``make signoff CORES=6 SIGNOFF_JOBS=9``. Against run r18
(1600632) the commit changes three stages:

- the scan stitch puts the first and last flop of every chain on an
  ungated flop, taking the ungated flop of the chain nearest its port or
  exchanging one with another chain of the same clock, so that chain
  lengths stay as they were (``flow/scan_stitch.tcl``);
- the ECO stage counts the registers fed from ``scan_in`` as port
  registers, as sign-off does (``flow/eco.tcl``, from 58fbc38);
- a new session after the ECO, ``flow/slew_check.tcl``, extracts the ECO
  database, lists the LVT drivers of load pins over their slew limit with
  their SLVT twins, and writes nothing else; the finish stage makes those
  swaps on the database read afresh, before it writes the final views.

It is the run of record of this commit's documents.

How it ran
----------

The clone stood under the project's parent folder, with ``build/`` a link
to an empty folder under /var/cache. The machine has 15 cores and 47 GB of
memory, with a 24 GiB swap file. CI (``.ci/run CORES=6 SIGNOFF_JOBS=3`` in
a clean clone of 0752f1f with an empty HOME, passed in 830 s) ran beside
its synthesis-to-tree stages, and the project's hold report
(``scripts/hold_margin.tcl``, six sessions of two threads) beside its
sign-off part. The command ran from 00:39:32 to 05:27:57 (4 h 48 min) and exited 0.
A sampler of ``free -m`` every 30 s read at most 48,325 MiB of memory in
use (02:58, the first routing) and 13,162 MiB of swap (03:33, the ECO's
second routing).

===========================  ==============  =====================================
stage                        ended           time
===========================  ==============  =====================================
synthesis                    00:41:04        1 min 32 s
floorplan to stitching       00:49:12        8 min
clock trees, tree repair     01:04:56        16 min
global routing with repair   01:22:25        17 min
detailed routing             02:34:20        72 min on 14 threads
extraction, ECO              03:56:34        82 min, its second routing 70 min
slew check, finish, GDS      04:07:12        11 min
sign-off part                05:27:57        81 min
===========================  ==============  =====================================

Flow
----

From the stage logs::

    stitch:        scan: 4 chain ends moved to an ungated flop of their chain, 24 taken from another chain
    stitch:        [INFO RSZ-0038] Inserted 317 buffers in 96 nets.
    tree:          [INFO RSZ-0046] Found 2769 endpoints with hold violations.
    tree:          [INFO RSZ-0032] Inserted 35 hold buffers.
    tree:          [INFO RSZ-0046] Found 589 endpoints with hold violations.
    tree:          [INFO RSZ-0032] Inserted 3457 hold buffers.
    tree:          after repair: setup WNS -6.0 ps TNS -15 ps, hold WNS 4.2 ps TNS 0 ps
    global route:  [INFO RSZ-0032] Inserted 423 hold buffers.
    global route:  [INFO RSZ-0032] Inserted 65 hold buffers.
    global route:  Total          9739457       2425368           24.90%             0 /  0 /  0
    global route:  global route, after repair: setup WNS 15.5 ps TNS 0 ps, hold WNS 7.2 ps TNS 0 ps
    detail route:  violations after each pass 33920, 5159, 3959, 97, 17, 11, 11, 0
    detail route:  [INFO DRT-0267] cpu time = 13:21:05, elapsed time = 01:07:44, memory = 41286.46 (MB), peak = 47819.46 (MB)
    eco:           routed, extracted: setup WNS 66.8 ps TNS 0 ps, hold WNS -23.7 ps TNS -202 ps
    eco:           routed, extracted: 1 slew and 4 capacitance violations
    eco:           eco: 1347 clk port registers from -20.3 to +57.0 ps of the mean 449.5 ps at ss
    eco:           eco: 99 axil_clk port registers from +3.3 to +12.2 ps of the mean 515.1 ps at ss
    eco:           eco: 17 port registers moved to other leaf nets
    eco:           eco: 2 clock drivers sized up
    eco:           [INFO RSZ-0038] Inserted 111 buffers in 107 nets.
    eco:           [INFO RSZ-0046] Found 675 endpoints with hold violations.
    eco:           [INFO RSZ-0032] Inserted 285 hold buffers.
    eco:           eco: 288 hold buffers in front of load pins
    eco:           eco: 1905 cells added or changed, 0 removed
    eco:           violations after each pass 34112, 5267, 3820, 161, 2, 2, 0
    eco:           [INFO DRT-0267] cpu time = 14:04:51, elapsed time = 01:09:47, memory = 42264.26 (MB), peak = 47807.27 (MB)
    eco:           eco detailed route: 0 violations left
    slew check:    slew_check: 0 load pins over their slew limit, 0 drivers to swap
    finish:        finish: 0 drivers swapped to SLVT for slew
    finish:        final, extracted: setup WNS 55.1 ps TNS 0 ps, hold WNS 4.4 ps TNS 0 ps

The scan report (``reports/scan_chains.txt``) gives 14 chains of 1,220
flops on ``clk`` and 2 of 1,207 on ``s_axil_aclk``, as in r18. Its first
and last flops are all ungated: 24 of the 32 ends were exchanged with
another chain, most of them flops of the sweep unit's update and capture
registers (chain 0 now runs from ``u_feature/stage1_valid`` to
``u_feature/stage2_valid``, chain 10 from ``u_sweep/capture_select[0]``
to ``u_sweep/update_low_less[5]``). The exchanges lengthen the chains'
estimated wire (chain 5 from 4,450 to 7,097 um), and the stitch's
repair gave them 317 repeaters against r18's 206. Several new chain
heads sat on late ungated leaf nets (``u_sweep/update_follows[0]`` at
+57.0 ps of the ``clk`` mean at SS on the routed database), and the ECO
moved six update flops, three ``capture_select`` flops and the eight
output-slot flags ``u_out/occupied``, 17 port registers in all, to leaf
nets near the mean; none was reported on a gated net. The slew check found no pin over its limit on
the ECO's routes, so this run did not exercise the swap; on r18's ECO
database the same two stages swapped ``u_out/_5868_`` (BUFx2) to SLVT,
and the GDS then matched r18's shape for shape on every layer of the top
cell, only that buffer and seven fillers changing their flavour (a
probe with KLayout, not kept).

Whole sign-off run
------------------

``signoff run signoff/rhinestone_dpe.toml -j 9 --record`` (signoff 1.6d)
took 81 min (04:07 to 05:27:57), with the project's hold report beside
it. Its lines, with the note of the open check::

    signoff 1.6d: rhinestone_dpe (block, asap7); logs in /var/cache/rhinestone_dpe/r20/signoff/rhinestone_dpe
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 44 s
    PASS  coverage     3 of 3 items passed, 46 s
    OPEN  size         1 of 2 items passed, 48 s
            fail cells: 1.2446e+05 cells (at most 75000), buffers and ties aside; 50000 planned [open: 124,460 synthesized cells as the size check counts them (buffers and ties aside; 132,284 in all) against 75,000, 1.5 times the planned 50,000 placed cells; r18 placed 150,845. At LANES = 8 the plane stepper with its divider and the fetch network with its lanes and sequencer come to about 40,000 cells each, and no smaller architecture was built]
    PASS  structure    7 of 7 items passed, 57 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  placement    4 of 4 items passed, 230 s
    PASS  mutants      2 of 2 items passed, 333 s
    PASS  crossings    4 of 4 items passed, 370 s
    PASS  gatesim      22 of 22 items passed, 482 s
    PASS  lvs          7 of 7 items passed, 617 s
    PASS  rtl          7 of 7 items passed, 693 s
    PASS  drc          3 of 3 items passed, 1244 s
    PASS  grid         7 of 7 items passed, 1645 s
    PASS  power        4 of 4 items passed, 1790 s
    PASS  electrical   13 of 13 items passed, 2033 s
    PASS  parasitics   3 of 3 items passed, 2036 s
    PASS  slack        42 of 42 items passed, 2039 s
    PASS  corners      11 of 11 items passed, 2039 s
    PASS  ir           2 of 2 items passed, 2579 s
    PASS  exceptions   3 of 3 items passed, 4141 s
    PASS  constrained  19 of 19 items passed, 4142 s
    PASS  clocks       16 of 16 items passed, 4142 s
    PASS  sdc          21 of 21 items passed, 4143 s
    PASS  macros       19 of 19 items passed, 4458 s
    PASS  routing      5 of 5 items passed, 4818 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=32928 bench_lanes=8 bench_planes=64 bench_feature_latency=2 synth_cells=1.3228e+05 die_area_um2=76031 core_area_um2=74834 cell_area_um2=20577 wire_length_um=1.4009e+06 power_mw=146.14 period_ns=1 setup_slack_ns=0.068029 hold_slack_ns=0.004399 timed_endpoints=84060 exceptions=6 excepted_endpoints=6742 max_delays_ns=11 plane_cycles_at_8_lanes=514.5
    SIGNOFF OPEN rhinestone_dpe (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its items (``build/signoff/rhinestone_dpe/report.json``) give: setup +68.0 ps at SS in func mode
(``feat_in_data[61]`` to ``u_feature/stage1_data[61]``, as at TT, +181.0 ps,
and at FF, +241.6 ps); shift setup +6.49 ns at SS. Hold +16.8 ps at SS
(``u_fetch/lane_gen[2].top_pair[0]`` to
``u_fetch/lane_gen[2].u_lane/top[0]``), +11.1 ps at TT
(``u_cache/bank1_word[37]`` to ``u_fetch/line_bottom[37]``) and +4.4 ps at
FF (``u_cache/bank0_word[116]`` to ``u_fetch/line_bottom[116]``), the same
in shift mode. Output setup +83.6 ps at SS on ``m_axis_depth_tvalid``,
output hold +43.1 ps at FF on ``feat_out_data[161]``. Clock slew 44.5 ps
at TT; port registers 28.5 ps (``clk``, 0 of 1,347 over, worst
``u_sweep/update_follows[1]``, the head of chain 3; 23.0 ps at TT and
19.5 ps at FF) and 12.2 ps (``s_axil_aclk``, 99 registers) from the mean
arrival at SS. IR drop VDD 1.92% (13.4 mV), VSS 2.20% (15.4 mV), an
estimate. Power 146.1 mW at TT on the workload, 87.3 mW of it in the
SRAMs (an estimate). No slew or capacitance miss: worst slew 302.3 ps at
SS at ``u_feature/stage2_data[28]/D``, worst capacitance 22.3 fF at FF at
``u_fetch/_30236_/Y``. No open, short or rule violation on 151,890 signal
nets. 150,675 placed cells, taps and fill left out. The size item counts
124,460 cells, buffers and ties set aside, against 75,000, and stays open
as ``signoff/pending`` lists it.

Own checks, views and port timing
---------------------------------

All passed beside the whole run: scan shift through the 16 chains of the
final netlist (19,494 scan flops, chains of 1,220 and 1,207 flops, the
two ``s_axil_aclk`` chains inverting), the four-state reset check on the
RTL and on the synthesized netlist (400 core cycles, no unknown output),
SLVT 20.17% of 150,675 cells, starting utilization 46.94% (52.30% final),
the power sources against the grid, and the cache-to-lane slack on the
final SPEF, worst +266.4 ps at banks 2 and 3 and lane 6
(``r20_cache_lane_slack.txt``; r18 +310.2 ps at the same pair). The views
were written one corner a session, and their manifest names r20 and
commit 0752f1f (``r20_views_manifest.txt``). The shift-mode power
estimate reads 24.07 mW at TT (``r20_shift_power.txt``).

``scripts/cell_classes.tcl`` on the final database::

    unit            logic    flopclock_gate     tie  repair    hold    tree   macrophysical    total
    top               324       0       0       0    3071    4776    5177       0  830783    13348
    u_regs           6551    2412     290       1       7    1212       0       0       0    10473
    all            112733   19498     376       4    4979    7680    5405      10  830783   150685

The clock report (``scripts/clock_report.tcl``, ``r20_clock_report.txt``)
reads a register clock slew of 44.5 ps at TT and these trees:

===============  ======  ==================  ======  ======
tree             corner  registers (ps)      mean    skew
===============  ======  ==================  ======  ======
``clk``          SS      414.5 to 521.8      449.3   107.4
``clk``          TT      312.7 to 388.8      336.9   76.1
``clk``          FF      253.9 to 314.2      273.1   60.3
``s_axil_aclk``  SS      509.4 to 528.2      516.0   18.7
``s_axil_aclk``  TT      380.0 to 394.4      385.3   14.4
``s_axil_aclk``  FF      306.7 to 319.2      311.4   12.5
===============  ======  ==================  ======  ======

``scripts/hold_margin.tcl`` on the final database, one corner a session
with ``DPE_MARGINS="0 2 5 8 10"``, and at FF and TT with
``DPE_MARGINS="0 30"`` and ``DPE_ENDS`` for the ends fed from input ports
(``r20_hold_margin.txt``; run by hand beside the sign-off run):

===========================  ==============  ==============
ends below                   r18             r20
===========================  ==============  ==============
FF func, 5 ps                0               1
FF func, 8 ps                93              121
FF func, 10 ps               1,037           1,123
FF func, worst               +5.93 ps        +4.40 ps
FF shift, 8 ps               15              6
FF shift, worst              +6.82 ps        +6.30 ps
TT func, 10 ps               0               0
SS func, 10 ps               0               0
input-port ends, FF, worst   +29.0 ps        none below 30 ps
input-port ends, TT, 30 ps   0               0
===========================  ==============  ==============

The worst FF ends lie, as in r18, between the window banks' output
registers and the fetch lines (``u_cache/bank0_word[116]`` to
``u_fetch/line_bottom[116]``). The ECO repaired hold to 8 ps on the first
routing's extraction, and the second routing took that end to +4.4 ps.

What it settles
---------------

The committed files of 0752f1f build the level from an empty folder in
one command to a sign-off whose only open item is the size, listed in
``signoff/pending``: the chains stay balanced at 1,220 and 1,207 flops
with each end on an ungated flop, the ECO stage moved the late ones
among them, and port skew on ``clk`` fell from r18's 51.8 ps to 28.5 ps
at SS. The slew miss did not recur, and the slew check found no pin to
swap, so the swap path ran empty in this run and rests on the probe on
r18's ECO database. Not settled: the FF hold of +4.4 ps at one end is less
than the 5 ps that the ECO's 8 ps margin is meant to leave after the
second routing; the size miss stands as listed.
