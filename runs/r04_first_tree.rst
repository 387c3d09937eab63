r04: first clock trees and global route
=======================================

Run r04 took the placed design of r03 (same RTL, same placement, commit
8755a33 for the back end) through the clock trees, their timing repair and
global routing. It stopped in global routing, which could not clear the
overflow over the sweep-state macros. It decided the floorplan change of
run r05.

Clock trees
-----------

The tree builder left the ``clk`` registers between 352 and 523 ps at SS
(mean 440 ps) and the AXI4-Lite registers between 247 and 264 ps. The
branch balancing then put 767 delay buffers in front of 325 gated or leaf
branches to bring them up to the latest one, and 12 buffers at the
``s_axil_aclk`` root brought the two trees to one mean. From
``reports/clock_tree.txt``::

    clock        scene      min     mean      max   spread
    clk          ss       428.2    509.4    559.1    130.9
    clk          ff       257.5    309.1    370.2    112.8
    s_axil_aclk  ss       498.1    504.5    515.1     17.0
    s_axil_aclk  ff       299.0    303.0    309.8     10.8

The ten SRAMs' eleven clock pins were hung 43 to 93 ps ahead of the register
mean at SS (22 to 58 ps at FF).

The first repair reported a hold WNS of -3,808 ps on 8,280 endpoints. The
worst path ran from ``scan_mode``, whose input delay is given on both clocks,
into ``u_regs/write_ready``. The flow's hold multicycle of 4 on the
AXI4-Lite side counted launch periods of ``clk``, which put the hold edge at
4 ns. Both hold multipliers in ``constraints/flow.sdc`` now count capture
periods (``-end``). With that, repair started from::

    before repair: setup WNS -66.6 ps TNS -169 ps, hold WNS -65.1 ps TNS -36190 ps
    after repair: setup WNS -48.1 ps TNS -48 ps, hold WNS -2.3 ps TNS -7 ps

The sign-off modes never read ``flow.sdc``, so only the flow's repair was
affected.

The one setup miss left is the clock-gating check of
``u_feature/u_stage1_gate``. The placer had put both feature stages in the
south-east corner, so ``feat_in_valid`` crossed the die from its west pin
(154 ps in one wire segment) to a gate whose clock arrives about 160 ps
ahead of the registers it drives::

    550.0 1063.7 v input external delay
    154.2 1266.3 v wire3671/Y (BUFx16f_ASAP7_75t_SL)
     44.1 1310.4 v u_feature/u_stage1_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)
          1262.3   data required time
           -48.1   slack (VIOLATED)

Cells after the tree and its repair (``scripts/cell_classes.tcl``):

=====  =======  ======  ==========  ======  =====  =====  =======
       logic    flops   clock gate  repair  hold   tree   total
=====  =======  ======  ==========  ======  =====  =====  =======
all    111,987  19,498         376   4,433  6,057  5,453  147,818
=====  =======  ======  ==========  ======  =====  =====  =======

The total leaves out 6,141 taps and counts the 10 macros and 4 tie cells.

Global route
------------

Global routing on M2 to M7 ran 25 of its 100 extra iterations in 38
minutes, about 1.5 minutes each, and was stopped. A probe with two extra
iterations on the same database gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1197989        478582           39.95%             4 /  0 / 1001
    M4             1731940        646641           37.34%             6 /  0 / 5126
    M6             1747902        358352           20.50%             8 /  0 / 7086
    Total          9894465       2550561           25.78%            20 /  2 / 13221

Every overflow is horizontal, and all of it lies between x = 80 and 140 um
and x = 180 and 220 um below y = 60 um, over and between the two macro
pairs. The nets named there are the state macros' ``macro_data`` and their
buffers. With each pair facing its pins into its own channel, all 1,040
signals of a pair had to cross the inner macro to reach the sweep logic in
the middle, and over a macro only M6 runs east-west, about 630 tracks in
its 46.8 um after derating.

Changes for r05
---------------

- The inner state macros turn their pins toward the sweep logic
  (``u_state1`` MY, ``u_state2`` R0). Only the outer macro's 520 signals
  then cross the inner one.
- Stage one of the feature bus is held in a region under bank 1 and stage
  two in one under bank 3 during global placement, as the plan intended, so
  the stage one clock gate sits next to the ``feat_in`` pins. Kept through
  legalization, the regions fenced out 489 repair buffers and logic cells
  that global placement had left inside them (DPL-0036), so they are
  removed once global placement is done.
- The tree and its repair are separate stages, so that a change in the
  flow's exceptions reruns only the repair.

Not run: detailed routing, the final views and sign-off.
