Rhinestone-DPE integration notes
================================

Rhinestone-DPE is delivered as one flat hard block, ``rhinestone_dpe``, on
ASAP7 with its ten SRAM macros inside. The SoC places it across the path of
the ISP-to-NPU feature bus, which enters on the west edge and leaves on the
east edge after two register stages in the block. The pixel stream, the
depth stream, AXI4-Lite, both clocks and both resets enter on the north edge,
and the scan ports are on the south edge. The behaviour at the ports is
specified in the interface document, and the reasons for the floorplan are
in the specification, section Floorplan.

The block is not signed off, because its size is open. Its run of record
is r21, a single ``make signoff`` from a fresh clone of commit 2133b1d into
an empty build folder (``runs/r21_frame_clear.rst``), whose sign-off ended
SIGNOFF OPEN with 27 checks passed and none failing: the size item is open,
because the level synthesizes to 124,444 cells as the size check counts
them against the 75,000 that the planned 50,000 placed cells allow
(specification, section Floorplan). The database handed over is r21's
final database, and the views to hand over are those written from it.
Every figure below is r21's unless another run is named with it. Against
release 1.2 (run r17) the scan chains are split 14 and 2 (see Scan), and
the two ``scan_in`` bits 12 and 13 move from ``s_axil_aclk`` to ``clk``. The kit's SRAMs
have a typical Liberty view only, which also serves the SS and FF analyses,
and no layout. Figures that rest on them are marked as estimates.

Outline
-------

=============  ===========================================================
item           value
=============  ===========================================================
die            314.28 x 241.92 um (76,030.6 um2), origin at the south-west
               corner
core           312.12 x 239.76 um, 1.08 um inside the die on each side
aspect ratio   1.3:1, wider east-west
macros         ten, 18,380 um2
utilization    46.94% at the start, 52.30% in the final database
               with the tree, repair and ECO cells
=============  ===========================================================

The outline was frozen with the RTL at commit a58516c and stays fixed in
later runs. The macro positions here and the pins below were read from the
routed level of run r09. The window banks stand in two columns flush with
the north edge, x = 1.08 to 34.33 um in the west and 279.95 to 313.20 um in
the east, down to y = 72.38 um. The two banks of a column are placed 0.48 um
apart. The four sweep-state macros sit on the south edge between
x = 44.33 and 269.95 um, up to y = 47.90 um. The reference buffer and the
difference rows sit on the north edge between x = 130.42 and 175.50 um,
down to y = 198.86 um.

Pins
----

All 872 signal pins lie on the die edge, 0.3 um deep. Each stretch takes
its pins in the order listed, west to east on the north and south edges and
south to north on the west and east edges. The pins are spread evenly and
moved to the nearest routing track of their layer, so the pitch is a mean.

======  =====================  =====  ==========================================  ====  ======
edge    stretch (um)           layer  ports in order                              pins  pitch
                                                                                        (um)
======  =====================  =====  ==========================================  ====  ======
west    y = 1.08 to 42.92      M4     ``feat_in``, even positions                 133   0.315
west    y = 1.08 to 42.92      M6     ``feat_in``, odd positions                  132   0.317
east    y = 1.08 to 42.92      M4     ``feat_out``, even positions                133   0.315
east    y = 1.08 to 42.92      M6     ``feat_out``, odd positions                 132   0.317
north   x = 54.33 to 120.42    M5     ``s_axis_pix_tdata`` bits 0 to 127,         133   0.497
                                      ``s_axis_pix_tvalid``,
                                      ``s_axis_pix_tlast``,
                                      ``s_axis_pix_tready``, ``rst_n``, ``clk``
north   x = 185.50 to 259.95   M5     ``s_axil_aclk``, ``s_axil_aresetn``, the    175   0.425
                                      AXI4-Lite ports in the order of the
                                      interface document,
                                      ``m_axis_depth_tready``,
                                      ``m_axis_depth_tvalid``,
                                      ``m_axis_depth_tlast``,
                                      ``m_axis_depth_tdata`` bits 0 to 63
south   x = 2.16 to 34.33      M5     ``scan_en``, ``scan_mode``, ``scan_in``     18    1.787
                                      bits 0 to 15
south   x = 279.95 to 312.12   M5     ``scan_out`` bits 0 to 15                   16    2.010
======  =====================  =====  ==========================================  ====  ======

The feature bus takes the lowest 44 um of the west and east edges, below the
bank columns. Its 265 signals are numbered in bus order, data bits 0 to 255,
then valid, then sideband bits 0 to 7. Even positions go on M4 and odd ones
on M6, so the data bits start at the bottom and the sideband is at the top.
M4 and M6 have different track grids, and seven neighbouring pairs therefore
lie up to 28 nm out of order (data bit 1, at y = 1.232 um, sits just below
bit 0). Bit ``k`` of ``feat_in`` and of ``feat_out`` sit at the same height,
so the SoC can run the bus straight into the west pins and straight out of
the east ones.

The two clock pins stand on either side of the reference buffer and the
difference rows, ``clk`` at x = 120.2 um and ``s_axil_aclk`` at x = 185.7 um.

Keep-outs
---------

The abstract LEF obstructs M1 to M8 over the whole outline. Signals use M1
to M7 and the power grid M8 and M9, so there is no channel across, and the
SoC routes no signal over the block. A parent wire threaded between the
block's wires would also couple to nets that the block's SPEF does not know.
M8 is obstructed as well, because it carries the block's own straps of both
rails and they are not pins. M9 has no obstruction. Every M9 strap is a pin
shape of its rail in the abstract, and the SoC's bump pads land on these
straps at the sites given under Power.

Inside the outline every macro has a 10 um halo without rows, and the 20 um
in front of each macro's pin edge is kept clear of other macros and of
pins. Row pieces narrower than 14 um are left out, since they would get no
taps.

Power
-----

VDD and VSS come from the SoC's bumps on a 50 um pitch, with 16 um pads
centred on the first strap of every other M9 pair of the rail. The rows of
the two rails are staggered by half a pitch. Sign-off feeds each bump at
three points along its strap, at the centre and 6 um to either side
(90 points for VDD, 84 for VSS). The power grid stage writes these points
out, and ``make signoff`` checks them against the sign-off configuration.

====  =====  ==========================  ===========================
rail  bumps  x (um)                      y (um)
====  =====  ==========================  ===========================
VDD   30     19.83 + 50 i, i = 0 to 5    25 + 50 j, j = 0 to 4
VSS   28     7.33 + 50 i, i = 0 to 6     50 + 50 j, j = 0 to 3
====  =====  ==========================  ===========================

The top of the grid is a mesh of M8 (east-west) and M9 (north-south)
straps. A rail has a 2 um M8 strap every 6.25 um, and on M9 a pair of 2 um
straps 6 um apart every 25 um. The VSS pairs start at x = 7.33 + 25 n um and
the VDD pairs at x = 19.83 + 25 n um. The VSS pair at the east edge
(x = 307.33 um) has room for its first strap only, which gives 25 VSS
straps against 24 of VDD. Below M8, M1 and M2 carry the followpin rails,
which reach M8 through M5 straps 0.12 um wide at 10.8 um per rail and via
stacks at every crossing. Over each SRAM, M5 straps 0.312 um wide at
1.08 um per rail pick up the macro's M4 supply stripes. M6 and M7 carry no
straps, only the via stacks between M5 and M8. The specification derives
the grid. The bump sites and straps here were read from run r09.

The outer VSS pads, centred at x = 7.33 and 307.33 um, reach 0.67 and
1.05 um past the west and east die edges, which the SoC's bump plan must
allow for.

Sign-off measures power on the testbench's workload run (four tiles of 64
planes, 133 us) at the typical corner, with the run's activity on the final
netlist. The activity comes from a simulation without cell delays, so glitch
power is left out.

======  =================================  ======
mode    power                              run
======  =================================  ======
func    146.3 mW (estimate, workload)      r21
shift   24.1 mW (estimate, vectorless)     r21
======  =================================  ======

Of the 146.3 mW the SRAMs take 87.3 mW (estimate), the clock tree
13.8 mW, the registers 13.9 mW and the combinational cells 31.3 mW, leakage,
1.8 mW, included (sign-off's figures).

Sign-off measures the workload in the functional mode only. The shift
figure comes from ``make shift-power`` (``scripts/shift_power.tcl``) on
the same final database at TT: both clocks at 100 MHz, ``scan_en`` and
``scan_mode`` high, and every register and SRAM output changing in half of
the cycles, as random scan data makes them, carried through the logic by
the timer. Of the 24.1 mW the registers take 4.3 mW, the clock tree
2.3 mW, the combinational cells 13.3 mW and the SRAMs 4.3 mW by their
Liberty views; leakage is 1.7 mW (``runs/r21_shift_power.txt``). The fixed
SRAM powers below, which sign-off adds in the functional mode, are not
included; scaled from the functional clock to 100 MHz they would add at
most 5.5 mW.

Sign-off adds a fixed power to each SRAM instance on top of what its typical
Liberty view gives. These figures are included in the SRAM power above and
in the IR drop below:

======================  =================  =========  ====  =====
macro                   use                instances  each  total
======================  =================  =========  ====  =====
``fakeram7_256x256``    window bank        4          8 mW  32 mW
``fakeram7_64x256``     sweep state        4          4 mW  16 mW
``fakeram_256x64``      reference buffer   1          4 mW  4 mW
``fakeregfile_128x64``  difference rows    1          3 mW  3 mW
======================  =================  =========  ====  =====

The static IR drop at that power, from ideal supplies at the bump points,
meets the specification's limit of 3% per rail:

====  ================================  ================  ======
rail  drop                              worst place (um)  run
====  ================================  ================  ======
VDD   1.98%, 13.8 mV (estimate)         (45.2, 94.2)      r21
VSS   1.84%, 12.9 mV (estimate)         (119.5, 214.9)    r21
====  ================================  ================  ======

The worst VDD point is a clock-tree cell of bank 0 at the edge of the west
column, and the worst VSS point lies north of the last VSS bump row, where
the reference buffer and the difference rows draw their current. Because
the figures start from ideal supplies at the bumps, the drop in the SoC
down to the bumps adds to them.

Clocks
------

The SoC makes ``s_axil_aclk`` from ``clk`` by dividing by two, and each rising
edge of ``s_axil_aclk`` must be aligned with a rising edge of ``clk`` at the
block's pins. The block times the paths between the two clocks as ordinary
1 ns paths, and sign-off takes the clocks as related. The SDC puts both
edges at the same time at the pins, so an offset that the SoC leaves between
the two pins is taken from the slack of those paths. That slack has not
been reported on its own.

Each clock has its own tree, with the SRAM clock pins hung on the ``clk``
tree. The AXI4-Lite tree is built 30 ps after the ``clk`` registers at SS,
which cuts the hold repair on the paths from the register file into the
core (specification, section Clock trees). Sign-off measures the insertion
delay of a tree as the mean clock arrival over the block's registers, macros
left out, midway between the early and the late arrival. The SoC balances
the registers that drive and take the block's ports to these figures,
because the port budgets count from them.

===============  ========  ========  =============================
clock            SS        FF        port registers from the mean,
                                     SS (limit)
===============  ========  ========  =============================
``clk``          455.5 ps  278.0 ps  37.0 ps (50 ps)
``s_axil_aclk``  513.5 ps  309.4 ps  13.6 ps (100 ps)
===============  ========  ========  =============================

The means are those of the project's clock report on r21's final database
(``scripts/clock_report.tcl``, ``runs/r21_clock_report.txt``), and sign-off
read the same; the port-register figures are those of r21's sign-off. On
``clk`` the worst of its 1,347 port registers is ``u_feature/stage2_valid``,
the last flop of scan chain 0, at 492.5 ps against the mean of 455.5 ps at SS.
The two means lie 58.0 ps apart at SS and 31.4 ps apart
at FF. The paths between the clocks are timed with both
trees as built, so this offset is inside the block's own slack, and the
SoC keeps the two pins' edges aligned as above. At TT the means are 342.2
and 383.1 ps. The clock report gives the spread behind the means:

===============  ======  ==================  ======  ==========
clock            corner  registers (ps)      skew    worst slew
===============  ======  ==================  ======  ==========
``clk``          SS      430.2 to 538.2      108.0   51.1
``clk``          FF      259.4 to 319.9      60.5    44.4
``s_axil_aclk``  SS      507.1 to 527.1      20.0    30.8
``s_axil_aclk``  FF      305.1 to 317.5      12.4    21.1
===============  ======  ==================  ======  ==========

The SRAM clock pins arrive 58 to 97 ps ahead of the ``clk`` mean at SS,
which keeps the macros' input hold. The clock slew at TT is 45.7 ps at
most at the registers, against 60 ps.

Resets
------

Each domain has an active-low reset, ``rst_n`` for the core and
``s_axil_aresetn`` for AXI4-Lite. Assertion may be asynchronous. The logic
and the port handshakes see a reset two clock edges after the pin falls and
four after it rises, and a reset must be held for at least four cycles of
its clock. While a domain is in reset, no port behind it accepts or offers a
transfer. After an AXI4-Lite reset the readies first rise one cycle after
the reset ends.

====================  =====================================================
reset alone           effect
====================  =====================================================
``rst_n``             Empties the datapath, the output FIFO and the window
                      buffers' fill state, clears the commit flag and
                      ``FRAME_ERROR``, and releases a held AXI4-Lite write.
                      The pending parameters are kept.
                      ``s_axis_pix_tready`` and ``m_axis_depth_tvalid`` are
                      low during the reset. The first pixel beat after it
                      is taken as the first beat of a new tile.
``s_axil_aresetn``    Clears the pending bank, ``PLANES`` and the commit
                      flag. The tile in progress finishes with the
                      parameters it started with, and the next tile waits
                      for a new commit. ``FRAME_ERROR`` is kept.
====================  =====================================================

Neither reset reaches the feature bus.

The pixel source and the depth receiver must share ``rst_n`` with the block.
After a core reset the source restarts at the first beat of a tile (beat 0
of 1,088), and the receiver drops a depth packet that the reset cut short.
Software must commit again after a core reset, writing the parameters first
where they changed, because the reset cleared the commit flag. A commit
that takes effect during a core reset is answered on B and has no effect.
The reasons are given in the specification, section Clocks, resets and
modes.

The SDC bounds the paths from each reset pin by a 1 ns maximum delay
without clock latency, and checks no hold on them. In scan mode the
synchronizers are bypassed and the tester drives both reset pins directly.

Feature bus
-----------

The SoC's feature bus, 256 data bits, valid and 8 sideband bits on ``clk``,
passes through two register stages in the block with a latency of exactly
two cycles. ``feat_out_valid`` equals ``feat_in_valid`` of two cycles earlier
in each cycle. In a cycle in which ``feat_out_valid`` is high,
``feat_out_data`` and ``feat_out_sideband`` equal the input of two cycles
earlier, and between valid beats they hold their last value. The testbench
measured a latency of 2 on each word, on the RTL and on the final netlist
(r21 sign-off).

No reset reaches the pass-through, so the bus keeps running through a reset
of either domain. Since nothing in it is reset, ``feat_out_valid`` is defined
two ``clk`` cycles after the ISP side first drives ``feat_in_valid``.

Stage one sits under the west bank column beside the ``feat_in`` pins and
stage two under the east column beside the ``feat_out`` pins. The path from
stage to stage takes the width of the die, and the 550 ps budget at each end
covers only the short way between the pins and their stage.

Scan
----

The block has 16 scan chains, stitched by location after placement. The
figures here were read from the scan report of r21
(``reports/scan_chains.txt``). The first two flops of each reset
synchronizer are left out, and all other registers are on the chains,
19,496 scan flops in all.

============  ===============  =================================  ===============
chains        clock            ``scan_in`` and ``scan_out`` bits  flops per chain
============  ===============  =================================  ===============
0 and 1       ``clk``          0 and 1                            1,221
2 to 13       ``clk``          2 to 13                            1,220
14 and 15     ``s_axil_aclk``  14 and 15                          1,207
============  ===============  =================================  ===============

The ``clk`` chains hold 17,082 flops and the ``s_axil_aclk`` chains 2,414.
Every pattern shifts 1,221 cycles, as many as the longest chain has flops;
no other split of the 16 chains between the clocks gives a shorter one.

The first and last flop of every chain are ungated. ``scan_in`` and
``scan_out`` make them port registers, whose clock arrivals sign-off holds
within 50 ps of their clock's mean (100 ps on ``s_axil_aclk``, see Clocks),
and the flow's ECO stage moves only ungated port registers to leaf nets
nearer the mean. For each end the stitch takes the ungated flop of the
chain nearest its port, or, where the chain has none to spare, exchanges
one with another chain of the same clock, so that no chain changes length:
in r21, 4 ends came from their own chain and 24 by exchange.

``scan_en`` selects shift and is held high for the whole shift. It is also
the test enable of each clock gate. ``scan_mode`` is a static test mode,
held high through test, which bypasses the reset synchronizers. Both are
held low in functional use. The tester shifts at 100 MHz on both clock
pins, with the edges aligned as in functional use. Capture runs at
functional speed, which the functional mode covers. In shift mode each port
has 30% of the 10 ns period, 3 ns, outside the block.

The pass-through registers are on the core chains (chain 0 of r21 starts at
``u_feature/stage1_valid``), so while ``scan_en`` is high ``feat_out``
carries shift data, not the feature bus.

The shift check simulates a pattern through each of the 16 chains of the
final netlist of r21, and it passes. It runs without delays, so it proves
the chain order and polarity, and shift timing is left to the shift mode's
static timing. In r21 that mode has +6.50 ns of setup slack at SS, and
its worst hold at FF is +4.8 ps in sign-off and +5.7 ps in the project's
hold report, which reads ``constraints/shift.sdc`` alone
(``runs/r21_hold_margin.txt``).

Port timing
-----------

===============  ==========================================  ========  ========
clock            ports                                       input     output
===============  ==========================================  ========  ========
``clk``          ``s_axis_pix_*``                            450 ps    450 ps
``clk``          ``m_axis_depth_*``                          400 ps    400 ps
``s_axil_aclk``  ``s_axil_*``                                900 ps    900 ps
``clk``          ``feat_in_*``                               550 ps
``clk``          ``feat_out_*``                                        550 ps
``clk``          ``scan_in`` and ``scan_out`` bits 0 to 13,  300 ps    300 ps
                 ``scan_en``, ``scan_mode``
``s_axil_aclk``  ``scan_in`` and ``scan_out`` bits 14 and    600 ps    600 ps
                 15, ``scan_en``, ``scan_mode``
both             each port in shift mode                     3,000 ps  3,000 ps
===============  ==========================================  ========  ========

Each figure is the SoC's share of the cycle, given as the maximum input or
output delay. The input column applies to the inputs of a group (the depth
stream's ``tready``, for example) and the output column to its outputs. The
minimum delays are zero, so an input may change right at the clock edge and
an output changes no earlier than it. Inputs are driven by a
``BUFx4_ASAP7_75t_L`` and outputs carry 10 fF. The reset pins have no budget
and are bounded as described under Resets.

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The SDC gives each delay against the register clock pin
nearest the mean arrival at each corner, using ``at_mean_arrival`` from the
sign-off tool. As an example at SS, a ``clk`` edge at the pin reaches the
registers 455.5 ps later. A pixel input may then reach its pin up to
450 ps after that, at 905.5 ps, and a depth output must be at its pin by
1,000 + 455.5 - 400 = 1,055.5 ps, less the 30 ps setup uncertainty. The SoC's
registers at the other end of each port are clocked at the same insertion
delay, so the two shares add up to one cycle.

The whole sign-off run of r21 and the project's hold report on its final
database give, with the mode's derating, uncertainty and drivers:

===========================  ==============================================
at the ports                 r21
===========================  ==============================================
register to output, setup    +54.9 ps at SS, at ``m_axis_depth_tvalid``
                             (sign-off)
register to output, hold     +51.7 ps at FF, at ``feat_out_data[112]``
                             (sign-off)
input to register, hold      +22.7 ps at FF (``scan_in[0]``), 259 ends
                             below 30 ps at FF, none at TT
                             (``scripts/hold_margin.tcl``)
===========================  ==============================================

The port timing report (``make port-timing``) sets one port of each
interface against its budget, with the same derating:

=========================  ==============  ==============
port                       setup, SS (ps)  hold, FF (ps)
=========================  ==============  ==============
``s_axis_pix_tdata[0]``    +256.2          +26.4
``s_axis_pix_tready``      +246.5          +58.3
``m_axis_depth_tready``    +95.4           +54.0
``m_axis_depth_tdata[0]``  +312.4          +114.6
``s_axil_wdata[0]``        +777.3          +37.9
``s_axil_rdata[0]``        +881.8          +77.1
``feat_in_data[0]``        +165.6          +25.5
``feat_out_data[0]``       +284.1          +56.1
=========================  ==============  ==============

The ECO stage repairs hold to 8 ps inside the block and to 30 ps at ends
fed from input ports, judged on the extracted routes, so that the block
keeps a margin for flat timing of the SoC, which with other parasitics or
clock paths may read its hold a few picoseconds worse. On r21's final
database one functional end lies below 5 ps at FF, at +4.8 ps
(``u_cache/bank0_word[222]`` to ``u_fetch/line_top[222]``; 91 below
8 ps), which the ECO had repaired to 8 ps before its second routing took
it back, so at that end the margin is smaller than the 4 to 6 ps that
flat timing may take. One lies below 10 ps at TT (+8.9 ps) and none at
SS, and the shift mode's worst is +5.7 ps at FF. The second routing also
took 259 ends fed from input ports below the 30 ps port margin at FF,
down to +22.7 ps (``scan_in[0]``; most on ``s_axis_pix_tdata`` and
``feat_in_data``), and none at TT (``scripts/hold_margin.tcl``, one
corner a session, ``runs/r21_hold_margin.txt``). The SoC must not let an input change before
the clock edge at the block's mean arrival.

Views
-----

The hand-off views are written into ``build/views``:

==========================  ====================================================
file                        content
==========================  ====================================================
``rhinestone_dpe.gds``      layout
``rhinestone_dpe.lef``      abstract with the signal pins on their edges, VDD
                            and VSS on the M9 straps, and M1 to M8 obstructed
``rhinestone_dpe_ss.lib``   timing model at SS, functional mode
``rhinestone_dpe_tt.lib``   timing model at TT, functional mode
``rhinestone_dpe_ff.lib``   timing model at FF, functional mode
``rhinestone_dpe.v``        netlist, without fillers and tap cells
``rhinestone_dpe.spef``     extracted parasitics, one RC corner for all three
``func.sdc``                functional mode, flat
``shift.sdc``               scan shift mode, flat
``manifest.txt``            size and SHA-256 of each file, the run and the
                            commit that wrote them
==========================  ====================================================

The kit's extraction rules have one RC corner. The flow therefore extracts
one SPEF and reads it at SS, TT and FF alike, and it is handed over once
rather than copied under a name for each corner.

Each SDC is written by OpenROAD from the mode's constraints, on the final
database with the clock trees built and the SPEF read. It holds plain
numbers and no Tcl, so it reads without the sign-off tool's ``sdc.tcl`` or
our own scripts. A port delay is the budget from the table under Port timing,
given against the clock pin of the register nearest the mean clock arrival
at SS. In r10 the pixel stream's data bit 0 got:

.. code-block:: tcl

   set_input_delay 450.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_cost/column_bank[10].sums[35]$_DFF_P_/CLK}] [get_ports {s_axis_pix_tdata[0]}]

The SoC must read these SDCs with the netlist and SPEF, since the reference
pins are inside the block. The budgets then follow the trees' insertion delay
at every corner.

To rebuild the views, ``make views`` first takes the level from synthesis
to the final database and GDS in ``build/flow``, where they are missing or
out of date (about four hours on a 15-core machine, most of it in the
two routings; the router on 14 threads peaks at about 49 GB, so a machine
with 48 GB needs swap space beside it), and then writes the views from that database and its
SPEF. It runs OpenROAD once per corner for the timing models (``flow/views.tcl``),
because with two corners loaded the fast model took the slow corner's
delays, and once more at SS for the shift SDC. The SS session also writes
the LEF and the functional SDC. The LEF and both SDCs are then read back in
fresh sessions (``flow/views_check.tcl``). Every pin of the abstract must
match the database in layer and rectangle, and each SDC must read against
the netlist without a warning. Only then is the manifest written. In r10
the whole target took about nine minutes on two threads, and in r11 seven
minutes on six, beside the sign-off run.

``FLOW_BUILD`` points ``make views`` at another run's folder, which is only
read, and ``DPE_RUN`` then names the run in the manifest (by default it is
the name of the build folder). ``make signoff`` writes the views as well,
after the sign-off command and the own checks. The views are written again
when the final database, the flow settings, the views scripts or any SDC
changes. The logs go to ``build/logs``.

Note the following when using them:

- The timing models include the clock insertion delay in their arcs. They
  were written with ideal input edges and without clock uncertainty or the
  SDC's driving cells, so the SoC applies its own. In r10 at SS the setup
  and hold arcs of the inputs give the block's own timing without OCV
  derating to within 1 ps (``runs/r10_signoff.rst``). The late
  clock-to-output arcs at 10 fF give 39 to 44 ps less setup margin than
  the block's own timing, so they err on the safe side. The models hold
  late clock-to-output delays only, so an output's hold cannot be judged
  from them.
- The kit has no layout for the ten SRAMs. The GDS holds them as empty
  cells, and sign-off takes them as black boxes by their LEF pins.
- The SPEF and the netlist are those that sign-off judged in r21, and the
  manifest names the run and the commit. r21's manifest, with the size and
  SHA-256 of each file, is kept in ``runs/r21_views_manifest.txt``, so
  that views rebuilt from commit 2133b1d can be compared with it. The
  netlist, the SPEF and the GDS carry the build folder's path in some net
  names, which Yosys takes from the sources, so their hashes repeat only in
  a clone at the same path (``/work/r21src``); the LEF, the three Liberty
  models and both SDCs depend on no path (``runs/r11_fresh_clone.rst``).

Sign-off
--------

The whole sign-off run of r21 (``signoff run --record``) ended SIGNOFF OPEN
with 27 checks passed (``runs/r21_frame_clear.rst``): size open, as listed in
``signoff/pending``, and no check failing. No run with ``--release`` was
made, since the open
size item fails under it. Releases 1.0 (run r10), 1.1 (run r14) and 1.2
(run r17) had passed both against limits that planned 100,000 cells.
These checks have limits of their own:

- The DRC deck ran on 160 of the die's 800 windows, the sign-off tool's
  sample, and found nothing. 55,569 markers lie in 14 rules that the kit's
  own blocks break too, which the tool does not judge.
- The kit has no LVS deck, so LVS traced the GDS's metal and vias to the
  cells' pins, and extracted no devices. The SRAMs are black boxes by their
  LEF pins in both.
- Power, IR drop and slack on paths to and from the SRAMs rest on their
  typical views, derated by 10% each way, and on their stated powers. They
  are estimates.
- Shift-mode power is a vectorless estimate of the project's own script,
  not a sign-off figure.

Before the ECO stage, r09's routed level failed only hold (-30.6 ps at SS,
worst at ``scan_in[2]``), the port skew of eight output-slot flags (52.5 ps
against 50 ps), one slew miss (326.3 ps) and up to seven capacitance
misses (25.1 fF). The ECO stage of r10 repaired all of them
(``runs/r10_signoff.rst``).
