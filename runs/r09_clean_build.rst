r09: a clean build to sign-off
==============================

Run r09 is ``make signoff`` from an empty build folder on a new machine.
The flow ran as ``make final CORES=6`` on commit e108a61, and the sign-off
targets on commit 932dad0, which differs from e108a61 only in how
``make signoff`` orders its steps and in documents. Its stage inputs are
those of r08 up to detailed routing (commit 2fb7f60 and the router's
reports of 519304b) and, for the ECO stage, those of commit cb17c77, which
also takes off the wires of nets on pins that a first-pass worker boundary
crosses (``r08_bank_gap.rst``). CI ran beside synthesis and placement in a
clean clone with an empty HOME and passed in 885 s.

Same inputs, same result
------------------------

At a fixed thread count the flow repeats r08's figures at every stage read
so far (``logs/cts_repair.log``, ``logs/global_route.log``,
``logs/detail_route.log``)::

    stage                    r08                          r09
    synthesis                132,294 cells                132,294 cells
    detailed placement       setup +8.2 ps                setup +8.2 ps
    tree, before repair      -46.0 / -70.6 ps             -46.0 / -70.6 ps
    tree, hold buffers       4,386                        4,386
    tree, after repair       -6.0 / +2.0 ps               -6.0 / +2.0 ps
    global route, before     -68.6 / -13.0 ps             -68.6 / -13.0 ps
    global route, after      +1.8 / +6.4 ps               +1.8 / +6.4 ps
    global route, holds      1,974                        1,974
    router, pass 0           34,128                       34,128

The machine is faster than r08's: synthesis to the start of detailed
routing took 68 minutes (13:11 to 14:19), and the router's first pass 22
minutes against 49.

Detailed routing ran on 14 threads with nothing else on the machine and
ended with no violation after the same eight passes as r08 (34,128, 4,850,
3,923, 144, 8, 3, 3, 0), in 1 h 22 min against 2 h 31 min::

    [INFO DRT-0267] cpu time = 16:27:39, elapsed time = 01:21:37, memory = 41624.22 (MB), peak = 47777.77 (MB)

ECO stage
---------

The extracted routes and the ECO's repair steps gave r08's lines again
(``logs/eco.log``)::

    routed, extracted: setup WNS 51.7 ps TNS 0 ps, hold WNS -19.2 ps TNS -238 ps
    routed, extracted: 1 slew and 7 capacitance violations
    eco: 1333 clk port registers from -16.1 to +52.5 ps of the mean 451.3 ps at ss
    eco: 8 port registers moved to other leaf nets
    eco: clock pins up to 59.6 ps at tt, 1 drivers over 57 ps
    eco: clock pins up to 55.2 ps at tt, 0 drivers over 57 ps
    eco: 2 clock drivers sized up
    [INFO RSZ-0038] Inserted 56 buffers in 46 nets.
    [INFO RSZ-0046] Found 178 endpoints with hold violations.
        final |       0 |     135 |            0 |    +0.0% |   3.077 |   0.000 | u_fetch/line_bottom[119]$_DFF_P_/D
    eco: 409 cells added or changed, 0 removed
    eco: 39920 pins on 29216 nets cross a first-pass worker boundary
    eco: wires of 31345 nets taken off

The router ran pin access and then its passes over the level with the
wires of the other 124,482 nets kept. Its first pass left more violations
than the level's first routing, and it stopped at the start of the third
pass (``logs/eco.log``)::

    [INFO DRT-0199]   Number of violations = 49056.
    [INFO DRT-0267] cpu time = 05:23:06, elapsed time = 00:25:30, memory = 44969.95 (MB), peak = 47738.74 (MB)
    [INFO DRT-0199]   Number of violations = 3441.
    [INFO DRT-0267] cpu time = 05:50:35, elapsed time = 00:28:32, memory = 43972.11 (MB), peak = 47755.64 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_regs/view_bank\[2\].entry_bank\[7\].byte_bank\[0\].delta_byte\[6\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 430 DRT-1231

Read on the routed database: the pin ``D`` of this ``SDFHx1`` has an M2
shape from x = 232.538 to 232.690 um, and its preferred access point is at
x = 232.569 um. The gcell edge at x = 232.560 um (gcell 408 of 570 nm)
splits it, with 22 nm of the pin west of the edge and the access point
east of it. Gcell 408 is not an edge of the first pass's workers (408 is
not a multiple of seven), so the third pass's workers have other edges than
the first's, and the criterion of commit cb17c77, which looked only at the
first pass's edges, missed this pin. Counted on the routed database, 39,892
pins on 29,192 nets cross an edge of the first pass's workers, and 231,200
pins on 121,829 of the 155,827 routed nets cross some gcell edge. Taking
off every net that any worker edge can split thus leaves about a fifth of
the wiring in place, and with 31,345 nets off the first pass already took
as long as the level's first routing and left more violations. The ECO
stage therefore now routes the whole level again from its global routes
(commit 5396a1f), as r06's did. That form cannot meet a kept wire, and its
router is the one that left no violation here after eight passes. It was
not run in this session: the machine ran the whole sign-off run below
instead, and the two do not fit in memory side by side.

Whole sign-off run on the routed level
--------------------------------------

With the ECO stage stopped, the routed database went through the finish
stage alone (fill, extraction, GDS, 8 minutes) in a copy of the build
folder, as if its ECO had changed nothing, and the whole sign-off run
judged that copy (``signoff run signoff/rhinestone_dpe.toml -j 14 -D
flow=COPY --out build/signoff/r09_noeco``, not recorded). It is the first
whole run since r05's, and the first on the derived power grid and the
rerouted level. Its verdicts, in the order given::

    PASS  design, bench, coverage, size, structure, equiv, mutants, gatesim,
          placement, rtl, power, parasitics, corners, exceptions,
          constrained, sdc, crossings, macros
    FAIL  lvs          only the r05 row for shorts, under which nothing fails now
    N/A   frozen, rebuilt, antenna
    FAIL  drc          only the r05 rows of signoff/pending, under which nothing fails now
    FAIL  ir           only the r05 rows, under which nothing fails now
    FAIL  clocks       port_skew/func/SS/clk: 0.052481 ns (at most 0.05), u_out/occupied[7]$_SDFF_PN0_/CLK
                       at 0.5038, mean 0.4513; 8 of 1343 port registers over; and the r05 row for clock slew
    FAIL  slack        hold/func/SS: -0.030603 ns, scan_in[2] to u_fetch/line_top[67]$_DFF_P_/SI; 5 of 41640
                       hold/func/TT: -0.018696 ns, same end; 18 of 41640
                       hold/func/FF: -0.013647 ns, same end; 83 of 41640
                       (the same in shift mode); setup passes, and the r05 setup row is stale
    OPEN  electrical   slew/func/SS: 1 pin, output738/A 0.3263 ns (at most 0.32)
                       capacitance: 6 pins at SS and TT, 7 at FF, worst u_fetch/_39320_/Y 25.12 fF at FF

The routing check (the router's rule check over the GDS in tiles, each
tile with markers on its edge checked again on a shifted tile) and the
rest came last::

    FAIL  routing      only the r05 rows of signoff/pending, under which nothing fails now
    PASS  goals
    N/A   levels, faults
    FAIL  record       cell_area_um2 20729, setup_slack_ns 0.061045 and excepted_endpoints 6742
                       against r05's recorded figures (the run was not recorded)
    SIGNOFF FAIL rhinestone_dpe (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack,
    clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's setup slack is +61.0 ps and its power on the bench workload
146.16 mW (an estimate, from the SRAMs' stated powers).

So the layout itself is clean in routing, in DRC (the deck on 160 of 800
windows) and in LVS as traced (the kit has no device deck), it
meets the static IR drop limit of 3% on both rails from the bump points,
and the misses left are the ones that the ECO stage exists for: the eight
output-slot flags 52.5 ps from the mean arrival, hold, one slew and seven
capacitance misses. The clock slew at TT passes without the ECO's driver
sizing. Power and drop rest on the SRAMs' stated powers and typical views
and are estimates.

The hold miss at ``scan_in[2]`` is larger in sign-off than in the ECO's own
reading (-30.6 against -19.2 ps at SS). Both time the port's data from the
clock pin of a reference register that ``at_mean_arrival`` picks as the
one nearest the mean arrival. The ECO session read its SDC before the
SPEF, so it picked ``u_fetch/line_bottom[318]`` on placement estimates,
whose early clock arrives at 432.0 ps; sign-off, at SS alone on the
extracted routes, picked ``u_cost/column_bank[10].history[36]`` at
420.7 ps, 11.3 ps earlier. The ECO now reads the SPEF first (hold read
-28.3 ps at the start, against sign-off's -30.6) and buffers every hold
end fed from an input port to 15 ps over its own reading (commit b6309ff).
Tried on r09's routed database up to its router, that took 60 buffers in
front of load pins besides the 135 of ``repair_timing``, and left hold
+3.1 ps and setup +61.0 ps on the ECO's estimate; the input ports' worst
hold ends were then 42.5 ps at SS and 28.8 ps at FF.

The own checks on the same copy: scan shift through all 16 chains passes,
SLVT 19.66% (at most 32%), and the cache-to-lane setup slack at SS is
positive on all 32 bank and lane pairs, worst +305.1 ps from bank 2 and 3
to lane 6 (``r09_cache_lane_slack.txt``). The clock report gives the
``clk`` registers from 417.8 to 526.0 ps at SS (mean 451.3) and the
``s_axil_aclk`` registers from 485.8 to 505.8 ps (mean 492.9).

What r09 still needs: the ECO stage with the whole level routed again
(commits 5396a1f and b6309ff), the finish stage, and ``make signoff`` on
them. None of that was run in this session.

The layout picture ``r09_routed.png`` is this routed GDS
(``scripts/gds_picture.py``).
