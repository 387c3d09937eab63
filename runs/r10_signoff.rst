r10: ECO, finish and a whole sign-off run to SIGNOFF PASS
=========================================================

Run r10 continues r09's build folder, which r09 started empty on commit
e108a61 (``r09_clean_build.rst``). The stage inputs of e108a61 and of
commit 8b83df3, on which r10 ran, differ only in ``flow/eco.tcl``, so
every stage up to detailed routing was kept, and ``make final CORES=6``
redid the ECO and finish stages. ``make signoff CORES=2 SIGNOFF_JOBS=12``
then ran the whole sign-off command with ``--record`` and, beside it, the
own checks, the views and the port timing report. A second whole run with
``--release`` ran beside it in a folder of its own. A single uninterrupted
``make signoff`` from a fresh clone has not been run on 8b83df3.

ECO stage
---------

The stage read the SPEF before the SDC (commit b6309ff), so its first
reading of hold came within 2.3 ps of r09's sign-off (-28.3 against
-30.6 ps). It then moved the eight output-slot flags to leaf nets nearer
the mean arrival, sized two clock drivers, repaired slew and capacitance,
and repaired hold at every corner with a further pass on the ends fed from
input ports (``logs/eco.log``)::

    routed, extracted: setup WNS 61.0 ps TNS 0 ps, hold WNS -28.3 ps TNS -240 ps
    routed, extracted: 1 slew and 7 capacitance violations
    eco: 8 port registers moved to other leaf nets
    eco: 2 clock drivers sized up
    [INFO RSZ-0038] Inserted 56 buffers in 46 nets.
    [INFO RSZ-0046] Found 178 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 135 hold buffers.
    eco: 60 hold buffers in front of load pins
    eco: 529 cells added or changed, 0 removed
    eco: wires of 155524 nets taken off, 3067 of them on changed cells

The router then routed the whole level again from its global routes on 14
threads, in 1 h 14 min against the first routing's 1 h 22 min, and ended
with no violation after eight passes (34,261, 5,235, 3,963, 121, 12, 1, 1,
0)::

    [INFO DRT-0267] cpu time = 15:04:22, elapsed time = 01:14:20, memory = 41230.68 (MB), peak = 47786.10 (MB)
    eco detailed route: 0 violations left

The finish stage (fill, extraction, GDS) took 5 minutes::

    final, extracted: setup WNS 53.5 ps TNS 0 ps, hold WNS 1.4 ps TNS 0 ps

Whole sign-off run
------------------

The recorded run (``signoff.csv``) took 72 minutes on 12 jobs. Its last
lines::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=32928 bench_lanes=8 bench_planes=64 bench_feature_latency=2 synth_cells=1.3228e+05 die_area_um2=76031 core_area_um2=74834 cell_area_um2=20752 wire_length_um=1.4021e+06 power_mw=146.23 period_ns=1 setup_slack_ns=0.060403 hold_slack_ns=0.000147 timed_endpoints=84060 exceptions=6 excepted_endpoints=6742 max_delays_ns=11 plane_cycles_at_8_lanes=514.5
    SIGNOFF PASS rhinestone_dpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run with ``--release`` (5 jobs, 85 minutes, beside the recorded run
and in a folder of its own) applied the release bars, under which an open
item fails, and compared its figures with the recorded ones::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rhinestone_dpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ======================  ==================================================
item                        r09, before the ECO     r10
==========================  ======================  ==================================================
setup, SS                   +61.0 ps                +60.4 ps (``u_stepper/lc_inside[4]`` to
                                                    ``u_stepper/entry_select[10]``)
hold, SS / TT / FF          -30.6 / -18.7 / -13.6   +11.8 / +5.9 / +0.15 ps, worst at TT and FF
                            ps (5, 18, 83 ends)     ``scan_in[2]`` to ``u_fetch/line_top[67]/SI``
port registers from the     52.5 ps (8 flags over)  22.6 ps at SS (``u_feature/stage2_valid``)
mean, ``clk``
clock slew, TT              44.5 ps                 43.3 ps
slew                        1 pin, 326.3 ps         none, worst 299.5 ps
capacitance                 up to 7 pins, 25.1 fF   none, worst 22.11 fF
routing, DRC, LVS           pass                    pass
static IR drop              VDD 1.85%, VSS 2.20%    VDD 1.85%, VSS 2.20% (estimate)
power, workload, TT         146.16 mW               146.23 mW (estimate)
placed cells                154,612                 154,863
hold cells                  12,147 (global route)   12,282 (``scripts/cell_classes.tcl``)
==========================  ======================  ==================================================

The DRC deck ran on 160 of the die's 800 windows, the sign-off tool's own
sample. LVS is traced only, since the kit has no device deck, and the ten
SRAMs are black boxes by their LEF pins in both.

The hold margin at FF is 0.15 ps, at the scan input ``scan_in[2]``. Read
with all three corners loaded, as the ECO reads (a script of its first
lines on each database, not committed), the end to
``u_fetch/line_top[67]/SI`` went as follows::

    database            reference register (clk)                              SS      TT      FF (ps)
    5_2_detail_route    u_stepper/launch_row[4]                               -28.3   -17.1   -12.8
    6_final             u_stepper/u_divider/stage[0].carry.divisor_copy[2]    +11.9    +5.9    +0.2

The ECO's ``repair_timing`` put two hold buffers on the path (``hold17791``
and ``hold17792``), judged on estimated parasitics for the nets that it
changed. Its own pass over the ends fed from input ports, which keeps 15 ps
of hold on them, then left the end alone, so by the ECO's estimate it had
at least 15 ps there (the log does not give the end's figure). On the final
routes sign-off's reference register at FF arrives within 0.1 ps of the one
above, so the margin was lost between the estimate and the routed wires,
not in the choice of reference register. The next ECO should judge the
port ends again after its routing. A top level that reads the block flat
should leave a few picoseconds of hold on ``scan_in`` beyond its own 0 ps
minimum input delay.

Own checks and figures
----------------------

Beside the whole run, on the final database (``logs/signoff_run.log`` and
the make output)::

    scan_shift: 19494 scan flops, all on the 16 chains
    scan_shift: PASS
    reset_x: PASS                         (RTL, and the synthesized netlist)
    slvt_share: PASS, 19.63% SLVT within 32%
    utilization: PASS, starting utilization 46.94% within 2 points of 47%
    power sources: match the power grid
    cache_lane_slack: PASS, 32 bank and lane pairs, worst 308.4 ps, 0 negative

The cache-to-lane table is ``r10_cache_lane_slack.txt``. The clock report
(``scripts/clock_report.tcl``) gives the registers' arrivals in ps, midway
between early and late::

    corner  tree          registers    min     mean    max    skew   worst register slew
    SS      clk           17,082       416.6   451.5   526.0  109.4  49.1
    SS      s_axil_aclk    2,416       486.1   492.9   504.9   18.9  31.2
    TT      clk           17,082       314.1   338.7   393.3   79.2  43.3
    TT      s_axil_aclk    2,416       362.3   367.8   377.0   14.7  25.2
    FF      clk           17,082       255.1   274.6   318.1   63.0  41.6
    FF      s_axil_aclk    2,416       292.2   297.1   304.9   12.7  22.8

The bench's feature and workload runs on the final netlist (sign-off's
``gatesim``, ``gatesim/final/*.log``) print the same figures as on the RTL,
from each of the three random starts and from all ones::

    FIGURE feature_latency 2
    FIGURE tile_cycles 32928
    FIGURE lanes 8
    FIGURE planes 64

That is 32,928 / 64 = 514.5 cycles a plane (limit 522.2) and a feature bus
latency of exactly two cycles.

Port timing and the views
-------------------------

``make port-timing`` sets one port of each interface from the SS timing
model beside the block's own timing at SS, both without derating,
uncertainty or driving cells, as the model was written
(``build/checks/port_timing.txt``)::

    clk      E   411.0  L   427.7  at u_stepper/row_set[1].entries[104]$_DFF_P_/CLK
    axil_clk E   479.4  L   494.5  at u_regs/view_bank[0].entry_bank[3].byte_bank[0].h0_byte[7]$_DFF_P_/CLK

    port                   dir    clock     B max  B min    model   margin    slack    model   margin    slack
                                                            setup    setup    setup     hold     hold     hold
    s_axis_pix_tdata[0]    input  clk         450      0   -201.8    324.0    324.9    274.9    136.1    137.0  pixel stream
    m_axis_depth_tdata[0]  output clk         400      0    706.2    304.8    348.8    691.1    263.4    236.0  depth stream
    s_axil_wdata[0]        input  axil_clk    900      0   -306.7    912.2    912.3    353.7    125.8    125.9  AXI4-Lite
    feat_out_data[0]       output clk         550      0    558.9    302.1    341.2    549.0    121.3     99.2  feature bus

For an input, the model's setup and hold arcs against the budget give the
block's own slack to within 1 ps. The model counts from the clock pin, so
its arcs hold the insertion delay, which makes the pixel input's setup arc
negative (-201.8 ps). For an output the model's late clock-to-output delay
gives 39 to 44 ps less margin than the block's own timing, so it errs
on the safe side for setup. Its early delay is not a bound for hold. The
views were written by ``make views`` in this run, and the manifest names
r10 and commit 8b83df3.

What was not run
----------------

Shift-mode power was not measured, since sign-off measures the workload in
the functional mode only. The scan shift check runs without delays. The
SRAM figures (power, IR drop and slack at their pins) rest on typical-only
models and are estimates.
