r02: delay mapping, scan controls at the shift period, setup repair
===================================================================

The second run (sweep re-pipelined, commit 23c07ca, flow of commit 1f74b53)
tested three fixes from r01 together, because each one addressed its own
cause: the flow-only constraint file ``constraints/flow.sdc`` with the scan
controls held to the shift period, ``ABC_AREA = 1`` (ORFS' delay-oriented
``map -B 0.9`` script) in place of the ``&nf`` flow that left ripple carries,
and one ``repair_timing -setup`` after legalization with placement loads.

Result
------

The flow's own report after placement went from WNS -2,297 ps and TNS
-20,799 ns (r01, dominated by the scan enable tree) to::

    worst slack max 5.63
    tns max 0.00

With ``func.sdc`` on the stitched database the functional paths showed
WNS -54.9 ps, TNS -71.8 ps on two path groups:

============================================================  ========
path                                                          slack ps
============================================================  ========
``u_core_reset/retimed[1]`` to port ``m_axis_depth_tvalid``       -54.9
``u_stepper/lc_inside`` to ``u_stepper/read_plane``               -14.3
``u_stepper/launch_slot`` to the divider launch register          +59.8
``u_stepper/launch_slot`` to ``view[*].homography``               +61.4
============================================================  ========

The first path was +5 ps before the chains were stitched. Every chain's SI
wire is a new load on a scanned flop's output, and the reset level's flop
drives the port gating of the depth stream. The stitch stage now repairs
setup once more (r03).

Delay mapping cost area: the synthesized cell area rose from 13,339 to
16,581 um2 and the cell count from 103,392 to 133,299. The outline grew to
314.3 x 241.9 um at 46.96% starting utilization. SLVT is 23.65% of cells.
The cache-to-lane paths have 359 ps or more at every bank and lane
(``runs/r02_cache_lane_slack.txt``).

Cells by unit and class after stitching (``scripts/cell_classes.tcl``):

============  =======  ======  ==========  ======  =======
unit          logic    flops   clock gate  repair  total
============  =======  ======  ==========  ======  =======
u_stepper      35,808   5,339          14       0   41,161
u_fetch        36,394   2,349           9       0   38,752
u_sweep        15,544   2,335          10       0   17,893
u_cost         14,669   3,074          19       0   17,765
u_regs          6,552   2,412         290       0    9,255
u_ingest        1,788   1,315          10       0    3,113
u_out           1,798     529           8       0    2,335
u_cache         1,168   1,036           4       0    2,212
u_seq           1,182      24           0       0    1,206
u_feature         530     530           2       0    1,062
top (ports)        32       0           0   2,731    2,763
all           115,475  18,951         366   2,731  137,537
============  =======  ======  ==========  ======  =======

No hold buffers or clock tree exist yet; those classes come with the tree.
Not checked in this run: congestion (no global route), hold, IR drop.
