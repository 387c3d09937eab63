r03: stepper re-pipelined, setup repaired after stitching
=========================================================

The third run (RTL of commit a58516c with the stepper's registered selects,
flow with the post-stitch repair and the wider tapcell halo) is the placed
design of record. It ran from a clean build folder through synthesis,
floorplan, macros, pins, power grid, scan swap, placement with setup
repair, and scan stitching.

The flow's own report after placement::

    worst slack max 8.48
    tns max 0.00

With ``func.sdc`` on the stitched database (SS, 5% OCV, 30 ps uncertainty,
placement parasitics, ideal clocks) one path group misses by 2.6 ps:

============================================================  ========
path                                                          slack ps
============================================================  ========
``u_seq/drain_limit`` to ``u_stepper/read_plane`` (8 ends)        -2.6
``u_core_reset/retimed[1]`` to port ``m_axis_depth_tvalid``       +58.0
``u_seq/drain_limit`` to ``u_stepper/entry_select``               +71.8
``feat_in_data`` to ``u_feature/stage1_data`` (256 ends)          +85.1
============================================================  ========

The stream port that missed by 54.9 ps in r02 now has 58 ps, after the
repair that follows stitching. The stepper's launch paths, -335 ps in r01,
no longer appear among the hundred worst groups.

Checks on the stitched database
-------------------------------

=========================  ===========================================
check                      result
=========================  ===========================================
floorplan check            11 of 11 items pass
early sign-off             lock, placement, sdc, constrained and
                           exceptions pass (84,060 timed endpoints)
starting utilization       46.93% (placed 50.02%)
SLVT share                 21.97% of 136,225 cells
cache-to-lane slack        422.3 ps worst over 32 bank and lane pairs
scan chains                12 of 1,423 or 1,424 flops on clk,
                           4 of 603 or 604 on axil_clk
=========================  ===========================================

The floorplan check first failed its chain item: the chains that end far
from their ``scan_out`` pin reach it through more than the eight repeaters
that the check followed. It now follows up to 32.

Cells by unit and class (``scripts/cell_classes.tcl``):

============  =======  ======  ==========  ======  =======
unit          logic    flops   clock gate  repair  total
============  =======  ======  ==========  ======  =======
u_stepper      33,731   5,886          24       0   39,641
u_fetch        36,462   2,349           9       0   38,820
u_sweep        15,547   2,335          10       0   17,896
u_cost         14,661   3,074          19       0   17,757
u_regs          6,555   2,412         290       0    9,258
u_ingest        1,787   1,315          10       0    3,112
u_out           1,850     529           8       0    2,387
u_cache         1,151   1,036           4       0    2,195
u_seq           1,174      24           0       0    1,198
u_feature         530     530           2       0    1,062
top (ports)        32       0           0   2,857    2,889
all           113,490  19,498         376   2,857  136,235
============  =======  ======  ==========  ======  =======

Synthesis gave 131,831 cells and 16,560 um2 of standard cells; the outline
is 314.28 x 241.92 um. Not run: clock tree, hold, global and detailed
routing, IR drop and the whole sign-off.
