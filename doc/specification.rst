Rhinestone-DPE specification
============================

Rhinestone-DPE is the plane-sweep multi-view depth engine of the perception
SoC. For every tile it takes a 32x32 reference tile and a 64x64 window from
each of four source views, sweeps up to 256 fronto-parallel planes, and
returns for each of the 28x28 output pixels an inverse-depth index and its
matching cost. The SoC has one instance, serving a five-camera rig. The level
is ``rhinestone_dpe``, hardened flat on ASAP7 at 1.0 GHz with ten SRAM macros.

This document fixes the behaviour that the reference model and the testbench
check, and the structure that the RTL and the floorplan follow. Ports and
registers are in the interface document (``doc/interface.rst``).

Operation
---------

Software writes a tile's parameters over AXI4-Lite into a pending bank and
commits them. The pixel stream brings the tile: the reference tile first, then
the four windows. Once the windows of a tile are stored, the previous tile has
issued its last slot and the commit flag is set, the tile starts. The plane
stepper copies the pending bank into its working registers, which clears the
flag, so software can write the next tile's parameters while this one runs.

For each plane the block warps every reference pixel into each source window,
interpolates the window bilinearly, and compares a 5x5 neighbourhood against
the reference. The cost of a pixel is the sum of the two best of the four
views' sums of absolute differences. Over the planes the block keeps, for each
pixel, the best cost, its plane and the costs at the two neighbouring planes.
After the last plane a parabola through these three costs refines the plane
index to sixteenths, and the results leave on the depth stream in raster order.

Arithmetic
----------

All numbers below are exact integer rules. The reference model in ``model/``
implements them as written, and the depth stream must match it bit for bit.

Homographies
~~~~~~~~~~~~

Each view ``v`` has a 3x3 homography ``H0`` and a per-plane step ``D``, nine
signed 32-bit words each with 16 fraction bits, indexed ``h[i]`` with
``i = 3 * row + column``. At plane ``p`` the working matrix is
``Hp = H0 + p * D``, formed by adding ``D`` once per plane, each entry modulo
2^32 as a signed 32-bit word.

For reference pixel column ``x`` and row ``y`` of the 32x32 tile::

    u = h[0] * x + h[1] * y + h[2]
    v = h[3] * x + h[4] * y + h[5]
    w = h[6] * x + h[7] * y + h[8]

computed exactly (no wrap; 40 signed bits suffice). The stepper evaluates
each row only at ``x = 0`` and at ``x = 32``, one past the last pixel.

Projection
~~~~~~~~~~

For each row end ``e`` (0 or 32) the window coordinates in 1/1024 pixel are::

    X_e = trunc(1024 * u_e / w_e)
    Y_e = trunc(1024 * v_e / w_e)

with ``trunc`` rounding toward zero. The row of view ``v`` is *valid* only if
``w_0 > 0``, ``w_32 > 0`` and all four quotients lie in
``-131072 <= X, Y < 131072`` (128 pixels either way). In an invalid row all 32
pixels of that view are outside. This covers a view whose parameters were
left at zero (``w = 0``) and points behind the camera (``w < 0``).

Lane coordinates
~~~~~~~~~~~~~~~~

Column ``k`` (0 to 31) of a valid row gets::

    X_k = X_0 + ((k * (X_32 - X_0)) >>> 5)
    Y_k = Y_0 + ((k * (Y_32 - Y_0)) >>> 5)

where ``>>>`` is an arithmetic shift, so the interpolation is truncated toward
minus infinity at 1/1024 pixel. Each coordinate is then rounded to sixteenths,
to nearest with ties up, carrying into the integer part::

    R  = (X_k + 32) >>> 6          (and likewise for Y_k)
    xi = R >>> 4,   fx = R & 15

The footprint is the 2x2 pixels with top-left corner ``(xi, yi)``. It is
*inside* if ``0 <= xi <= 62`` and ``0 <= yi <= 62``, so that ``xi + 1`` and
``yi + 1`` are window pixels; the footprint is always 2x2, even where a weight
is zero. Examples: ``X_k = 31`` gives ``fx = 0``, ``32`` gives ``fx = 1``,
``511`` gives ``fx = 8``, and ``992`` to ``1023`` round up to the next integer
with ``fx = 0``.

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

With ``A``, ``B`` the window pixels at ``(xi, yi)``, ``(xi + 1, yi)`` and
``C``, ``D`` those at ``(xi, yi + 1)``, ``(xi + 1, yi + 1)``::

    top    = (16 - fx) * A + fx * B
    bottom = (16 - fx) * C + fx * D
    P      = ((16 - fy) * top + fy * bottom + 128) >> 8

so the weighted sum, with eight fraction bits, rounds to nearest with ties up.
``P`` is at most 255.

Cost
~~~~

For view ``v`` the absolute difference at reference pixel ``(x, y)`` is
``d = |Ref[y][x] - P|``. The sum of absolute differences at a centre
``(cx, cy)`` with ``2 <= cx, cy <= 29`` runs over the 5x5 neighbourhood
``cx - 2 .. cx + 2``, ``cy - 2 .. cy + 2``. If any of those 25 pixels is
outside for the view, its sum is the maximum, 6,375 (25 x 255). The pixel
cost is the sum of the two smallest of the four views' sums, at most 12,750.
Equal sums need no tie rule, since only the total is used.

Sweep
~~~~~

For each centre the block keeps the best cost ``c0``, its plane ``b``, the
cost ``cm`` at plane ``b - 1`` and the cost ``cp`` at plane ``b + 1``. At plane
0 every field takes the plane-0 cost and ``b`` is 0. At a later plane ``p``
with cost ``c``:

- if ``c < c0``, the best becomes ``(c, p)`` and ``cm`` becomes the cost at
  plane ``p - 1``;
- otherwise, if ``p = b + 1``, ``cp`` becomes ``c``.

A lower cost replaces the best, so a tie keeps the lower plane.

Parabola fit
~~~~~~~~~~~~

With ``N`` planes, the offset in sixteenths of a plane is zero if ``b = 0``
or ``b = N - 1``. Otherwise, with ``den = cm - 2 * c0 + cp``, it is zero if
``den <= 0``, and else::

    offset = sign(cm - cp) * min(8, floor(8 * |cm - cp| / den))

which is ``16 * (cm - cp) / (2 * den)`` truncated toward zero and clamped to
+/-8. For the states that the sweep produces, ``den`` is positive whenever
``0 < b < N - 1`` and the clamp never acts. Because ties keep the lower plane,
``cm`` is always above ``c0``, so the offset runs from -7 to +8, and +8
occurs whenever plane ``b + 1`` ties the best. The output index is ``16 * b + offset``, an unsigned
number with four fraction bits, and the output cost is ``c0``.

Output
~~~~~~

Output pixel ``(i, j)``, with ``i`` and ``j`` from 0 to 27, is the centre
``(cx, cy) = (j + 2, i + 2)``. The depth stream carries two pixels a beat in
raster order, 14 beats a row and 392 a tile, with ``tlast`` on the last beat.

Throughput
----------

``LANES`` is 8. The sequencer walks planes, then rows (32), then lane groups
(32 / LANES = 4), then views (4). Each issue slot sends one lane group of one
view down the pipeline, so a plane takes 32 x 4 x 4 = 512 slots. A lane group
takes one cache read for each distinct top line ``yi`` among its inside lanes,
and at least one, so a steep warp takes extra slots. Filling the window cache
takes 128 slots per tile (one slot writes two lines of one view into all four
banks). At 64 planes with near-level warps a tile takes
64 x 512 + 128 = 32,896 slots, plus a start-up of a few tens of cycles, within
the 522.2 cycles a plane (33,421 cycles a tile) that the throughput target
allows. With N planes the fills cost 128 / (512 N), under 2% from 13 planes up.

Clocks, resets and modes
------------------------

==============  ===============  =========  ==========  =============================
SDC clock       port             func       shift       use
==============  ===============  =========  ==========  =============================
``clk``         ``clk``          1.0 ns     10 ns       datapath, streams, feature bus
``axil_clk``    ``s_axil_aclk``  2.0 ns     10 ns       AXI4-Lite and the pending bank
==============  ===============  =========  ==========  =============================

The SoC derives ``s_axil_aclk`` from the core clock by two, and every rising
edge of it is aligned with a rising edge of ``clk`` at the block's pins. The
two clocks are therefore related, every path between them is a normal 1 ns
path, and the two trees are balanced against each other. A signal that the
core domain sends to the AXI4-Lite domain is held for two core cycles, so
exactly one AXI4-Lite edge samples it.

Each domain has an active-low reset: ``rst_n`` for the core and
``s_axil_aresetn`` for AXI4-Lite. Each goes through ``dpe_reset_sync``: two
flops with asynchronous assertion and synchronous release, then two plain
flops. Only the last flop's output is used, by the logic and by the port
handshakes, so a reset reaches both on a clock edge, two edges after the pin
falls and four after it rises. The rest of the design uses synchronous reset,
because no ASAP7 scan flop has an asynchronous one. A reset must be held for
at least four cycles of its clock. In scan mode the synchronizer is bypassed
and the pin drives the reset directly.

While a domain is in reset no port behind it accepts or offers a transfer:
``s_axis_pix_tready`` and ``m_axis_depth_tvalid`` are low during the core
reset, and the AXI4-Lite readies and valids are low during the AXI4-Lite
reset.

A core reset alone empties the datapath, the output FIFO and the window
buffers' fill state, clears the commit flag and releases a held AXI4-Lite
write, and keeps the pending parameters. After it, ``dpe_ingest`` takes the
next pixel beat as the first beat of a new tile. The pixel source and the
depth-stream receiver must share ``rst_n``: the source restarts at a tile's
first beat, and the receiver drops a packet cut by the reset. Because the
commit flag is cleared, no tile starts after a core reset until software has
written (where needed) and committed its parameters again, so a tile never
runs with the parameters of the tile that the reset cut.

An AXI4-Lite reset alone clears the pending bank, the plane count and the
commit flag. The tile in progress finishes with the parameters it started
with, and the next tile waits for a new commit.

The feature-bus pass-through has no reset and ignores both.

The sign-off modes are ``func``, with ``scan_en`` and ``scan_mode`` held at 0,
and ``shift``, with both at 1 and both clocks at 100 MHz. Capture runs at
functional speed and is covered by ``func``. Scan has 16 chains, stitched by
location: 14 on ``clk`` and 2 on ``axil_clk``, each clock's chains within one
flop of each other. Every pattern shifts as many cycles as the longest chain
has flops, so the split between the clocks is the one, for the scan flop
counts of each, whose longest chain is shortest. Each chain begins and
ends on an ungated flop, because ``scan_in`` and ``scan_out`` make those
port registers, whose clock arrivals must lie near the clock's mean, and
a gated branch of the tree is balanced only coarsely against the rest.

Tile framing
------------

A tile is 1,088 beats: 64 beats of reference (32 rows of 32 bytes, two beats a
row), then 256 beats of window for each of views 0 to 3 (64 rows of 64 bytes,
four beats a row). Byte ``n`` of a beat is pixel ``n`` from the left, in bits
``8n + 7`` to ``8n``. The ingest counts beats. If ``tlast`` comes before beat
1,087, the partial tile is dropped and the next beat starts a new tile. If
``tlast`` is missing on beat 1,087, the tile is dropped and the ingest
discards beats up to and including the next ``tlast``. Either case sets the
sticky ``FRAME_ERROR`` status bit. ``FRAME_ERROR`` is set when the ingest
handles the offending beat (an early ``tlast``, or beat 1,087 without
``tlast``), which waits while both window buffers are full. A new framing
error wins over a clear that meets it. A dropped tile produces no output and
uses no parameters. The parameters committed for a dropped tile go to the
next tile, so after ``FRAME_ERROR`` software resets the core, with the pixel
source and the receiver, and commits again.

Structure
---------

=====================  ==========================================================
module (instance)      job
=====================  ==========================================================
``dpe_axil_regs``      AXI4-Lite slave, pending bank, commit flag, status
(``u_regs``)
``dpe_ingest``         tile framing, reference writes, staging of two window
(``u_ingest``)         lines (1,024 bits) for each fill slot
``dpe_sequencer``      tile start, issue slots, fill slots, extra reads, drain
(``u_seq``)            interlock
``dpe_plane_stepper``  working H and D, row projection with one pipelined
(``u_stepper``)        divider, lane coordinates
``dpe_window_cache``   four 256x256 banks, addressing, read registers
(``u_cache``)
``dpe_fetch``          line-parity select, byte selects, lanes
(``u_fetch``)
``dpe_lane``           bilinear interpolation of one lane
``dpe_cost``           absolute differences, difference rows, column sums,
(``u_cost``)           5x5 sums, best two of four, reference buffer
``dpe_sweep``          sweep state, parabola fit, drain
(``u_sweep``)
``dpe_depth_out``      output FIFO and stream
(``u_out``)
``dpe_feature_pipe``   two-stage pass-through
(``u_feature``)
=====================  ==========================================================

Memories
~~~~~~~~

=====================  ======================  ==========================================
instance               macro                   word and address
=====================  ======================  ==========================================
``u_bank0`` to         fakeram7_256x256        bank ``{word, line parity}``, word 32
``u_bank3``                                    pixels; address ``{buffer, view, line/2}``
``u_ref``              fakeram_256x64          8 pixels; ``{buffer, row, column/8}``
``u_diffrows``         fakeregfile_128x64      8 differences; ``{row mod 8, view, group}``
``u_state0`` to        fakeram7_64x256         4 pixels of sweep state; see Sweep state
``u_state3``
=====================  ======================  ==========================================

The window of view ``v`` for tile buffer ``t`` holds line ``L`` in banks
``2 * (x / 32) + (L mod 2)`` at address ``{t, v, L / 2}``, with pixel ``x`` in
bits ``8 (x mod 32) + 7`` to ``8 (x mod 32)``. The window cache and the
reference buffer are double-buffered, and tiles alternate between buffers 0
and 1 from reset.

The project models all four macro types itself (``models/``) with plain
overwrite and the LEFs' ports, because the kit's models OR new data into old
words, are empty, or have the wrong ports. A read returns the word stored
before a write in the same cycle.

Slot pipeline
~~~~~~~~~~~~~

Nothing stalls inside the pipeline. Every stall is taken at issue, and the
fetch path has a fixed latency of six cycles from the lane coordinate
register to the interpolated pixel, one under the limit of seven.

=====  ==================  =======================================================
cycle  unit                work
=====  ==================  =======================================================
0      stepper, sequencer  lane coordinate register (rounded coordinates and
                           inside flags of one lane group and view); the
                           sequencer picks the slot's top line ``L`` and lanes
1      cache, fetch        bank addresses registered at the macro inputs; lane
                           coordinates and slot tags registered
2      cache               macro read, data registered beside the macro pins
3      fetch               transport to the centre, line-parity select
4      fetch               coarse 8:1 select of nine bytes by ``xi[5:3]``, then
                           the pixel pairs by ``xi[2:0]``, both lines
5      lane                horizontal products
6      lane                vertical interpolation and rounding, pixel registered
7+     cost                gather, differences, column sums, 5x5 sums, best two
       sweep               state read, update, fit, write, drain
=====  ==================  =======================================================

A read for top line ``L`` addresses the even banks at ``(L + 1) / 2`` and the
odd banks at ``L / 2``, so it returns lines ``L`` and ``L + 1`` across all 64
columns. Each lane takes its 2x2 pixels from the read whose ``L`` equals its
own ``yi``. The cost unit gathers the lanes of a group's reads and updates
once for each (row, group, view). From issue to the sweep update is under 64
cycles.

A fill slot replaces an issue slot. It writes the staged lines ``2k`` and
``2k + 1`` of one view into all four banks at address ``{t, v, k}``. The ingest
keeps the staging register unchanged for two cycles after the grant, because
the macros take the write data straight from it.

Difference rows and column sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight differences of a (row, group, view) go as one 64-bit word to the
difference rows at ``{y mod 8, v, g}``, and the word of row ``y - 5`` is read
in the same cycle. Column sums (4 views x 32 columns x 11 bits, in flops) move
by new minus old. At row 0 of every plane they are loaded with the new row,
and rows 1 to 4 add without subtracting, so no stale or unwritten word is ever
used, after a reset or a tile change alike. The outside flags keep a five-row
history in flops, and by row 4, the first row that produces costs, every flag
of an earlier plane has been shifted out. After group ``g`` of view ``v`` at row
``y >= 4``, the 5x5 sums of centre row ``y - 2`` and centre columns
``8g - 2`` to ``8g + 5`` (those from 2 up) are complete, and after view 3 the
cost unit passes their eight pixel costs to the sweep.

Sweep state
~~~~~~~~~~~

Each centre has 64 bits: best cost (14), best plane (8), ``cm`` (14), ``cp``
(14) and the cost at the latest plane (14). Centre ``(cx, cy)`` is stored at
state row ``cy + 2`` and state column ``s = cx + 2``, so the eight costs of one
update are state columns ``8g`` to ``8g + 7``, two words of four. Lane group
``g`` uses macro pair ``g mod 2`` (``u_state0``/``u_state1`` or
``u_state2``/``u_state3``), the low word in the pair's first macro, at address
``{state row, g / 2}``. Consecutive groups use different pairs, so a
read-modify-write never waits for its own pair.

At the last plane the sweep writes ``{cost, index}`` back in place, and the
drain reads finished rows, seven words each, into the output FIFO in free
macro cycles. The sequencer does not issue a row of a tile's first plane that
the drain of the previous tile has not yet read.

Plane stepper
~~~~~~~~~~~~~

The stepper keeps H and D for each view and adds D once per plane. For each
row it forms ``(u, v, w)`` at both ends by adding H's second column, and runs
four divisions per view through one pipelined divider, one launch a cycle,
sixteen a row. Quotients go into a queue of three row sets of end points.
The divisions of a row are launched only when a set is free, so a row that
takes extra reads holds back the divider instead of overwriting a set in use.
With near-level warps a row takes 16 slots and the divider launches 16
divisions, so the queue stays full.

Floorplan
---------

The outline is a 1.3:1 rectangle, wider east-west, sized so that the
synthesized cells plus the macros fill 47% of the core. With 16,560 um2 of
cells (run r03) and 18,380 um2 of macros the core needs
34,940 / 0.47 = 74,340 um2, which at 1.3:1 is 310.9 x 239.1 um. Rounded up to
whole multiples of 1.08 um (20 sites, 4 rows) with a 1.08 um margin, the core
is 312.12 x 239.76 um and the die 314.28 x 241.92 um.

The RTL is frozen at the sources of commit a58516c, which synthesize to
131,831 cells and 16,560 um2 of cell area. The requirements plan the block
at about 50,000 placed cells, which the sign-off size check reads as at most
75,000 synthesized cells. The level misses that plan: with ``LANES`` = 8 it
synthesizes to 132,270 cells besides the ten macros, 124,444 with buffers
and ties set aside as the size check counts them, and run r21 placed 150,367 cells, taps and
fill left out. The plane stepper with its divider (about 39,400 cells) and
the fetch network with its eight lanes and sequencer (about 39,700) each
come near the whole plan. The miss stands open in ``signoff/pending``, so
sign-off reports the size item OPEN and the block is not signed off. The design was neither padded
nor cut to change the figure. The outline above, sized from the synthesized
area at 47%, is correspondingly larger than a block of the planned size
would need. It is frozen with the RTL, and ``frozen_die`` in
``flow/settings.tcl`` holds it, so the floorplan no longer follows the
synthesized area. A later RTL change needs a reason from a report, a review
finding or a failing test, and is listed in ``runs/runs.rst`` with its run.
Two such changes have been made. In r05's sign-off the ready input of the
depth stream missed setup by 24.6 ps at SS at the output FIFO's slot clock
gates, whose enables it fed and whose clock arrives ahead of the slot
registers'. The gates are now enabled from registered state and
``dr_valid`` alone, and the ready input selects the registers' data (commit
80c95d3, 132,294 cells). A write of 1 to ``FRAME_ERROR`` could lose a
framing error handled on the write's own edge, because the ingest sampled
the two-cycle clear on two ``clk`` edges (bench run ``frame_clear``). The
ingest now clears on the first of them only, and spares a bit set on the
edge before (commit 2133b1d, two flops, run r21).

The macros are placed from the data flow. Every macro's pins lie along its
left edge on M4, so a macro is placed R0 (pins west) or MY (pins east) and
never rotated.

================================  ======  ========================================
macros                            orient  place
================================  ======  ========================================
``u_bank0`` over ``u_bank1``      MY      west column, flush west and north,
                                          0.48 um apart, 168.48 um tall, pins
                                          toward the fetch network
``u_bank2`` over ``u_bank3``      R0      east column, flush east and north
``u_state0`` and ``u_state1``     MY      south edge, west pair, pins east toward
                                          the sweep logic
``u_state2`` and ``u_state3``     R0      south edge, east pair, pins west toward
                                          the sweep logic between the pairs
``u_ref`` and ``u_diffrows``      MY, R0  north edge in the middle, facing each
                                          other above the cost unit
================================  ======  ========================================

The two banks of a column stand ten M4 tracks apart. Abutted, the lowest
read pin of the upper bank lies 48 nm from the lower bank's M4 obstruction,
where the kit's spacing table asks 72 nm beside wide metal, and no route
can remove that violation (runs r06 and r07).

Every pin edge keeps 20 um free in front of it, every macro a 10 um halo,
and no row narrower than 14 um is left, since such rows get no taps. The
bank columns leave a south band of about 72 um. The feature bus pins sit in its
lowest 44 um on M4 and M6, bit ``k`` at the same height on the west and
east edges, so the bus runs straight along the south band past the state
macros. Stage one of the pass-through is held in a region under bank 1
beside the ``feat_in`` pins, and stage two in one under bank 3 beside the
``feat_out`` pins. The register-to-register stage then takes the crossing
of the die, and the input budget of 550 ps is left for the short way from
the pins to stage one and its clock gate.

The state macros at first faced each other in pairs across their pin
channels. Every signal of both macros of a pair then had to cross the
inner macro on M6 to reach the sweep logic, about 1,040 nets over 46.8 um
of macro, or some 630 usable tracks. Global routing of run r04 ended its
first passes with 13,221 gcell overflows, all horizontal and all over and
between the state macros. Each macro now turns its pins toward the sweep
logic, so only the outer macro's 520 signals cross the inner one. The stream, AXI4-Lite, clock and reset pins are on the north edge,
the pixel stream west of the reference buffer and the register file and
depth stream east of the difference rows. The scan ports are on the south
edge.

The window banks feed the eight lanes across the fetch network, the
longest reach in the floorplan. Each path takes three register stages:
from the macro's read to the bank's word register, from the word to the
fetch line registers, and from the line registers through the select
network into a lane's pair registers. On the final database of run r12,
with its extracted parasitics at SS (``runs/r12_cache_lane_slack.txt``),
every one of the 32 bank and lane pairs has positive setup slack, from
+307.0 ps (banks 2 and 3 to lane 6) to +415.5 ps (banks 0 and 1 to lane 1),
and on that of run r17 from +314.9 ps at the same pair to +415.3 ps
(banks 0 and 1 to lane 5, ``runs/r17_cache_lane_slack.txt``).
The third stage sets the figure of every pair, and the two banks of a
column share its line registers, so they read alike. The first two stages
have at least +614.0 and +382.0 ps. The first starts at the SRAM's typical
view, so its figure is an estimate.

Power
~~~~~

The SoC feeds each rail from bumps on a 50 um pitch over the block, with
16 um pads on the M9 straps of that rail. VDD bumps sit in rows at y = 25,
75 ... 225 um and VSS bumps at y = 50 ... 200 um, so VSS has no bump within
35 um of the north edge. The static drop budget is 3% of 0.7 V (21 mV) per
rail. The workload draws 146 mW at TT (run r05). Of that the SRAMs take
87 mW, which is their Liberty power at the workload's activity plus the
configured addition (8 mW for each 256x256 macro, 4 mW for each 64x256 and
for the 256x64, 3 mW for the 128x64). It comes to about 11.2 mW for a
window bank, 6.9 mW for a state macro or the reference buffer and 8.5 mW for
the small 128x64 difference rows. These are estimates, because the SRAM
models are typical-only. The logic draws the other 58 mW, or 83 mA over the
56,450 um2 of core outside the macros (1.5 uA/um2). Scan shift at 100 MHz
draws far less: a vectorless estimate with every register changing in half
of the cycles gives 24.3 mW at TT on the final database of run r12 and
24.0 mW on that of run r17 (``make shift-power``), so the grid sized for the workload serves the shift
mode as well.

=========  ==========================================  =========================================
Layer      Straps of each rail                         Joined to
=========  ==========================================  =========================================
M9         pairs of 2 um straps 6 um apart, a pair     bumps (on the first strap of a pair);
           every 25 um, vertical                       M8 by via arrays at every crossing
M8         2 um, 6.25 um pitch, horizontal             M5 by via stacks at every crossing
M5         0.12 um, 10.8 um pitch                      M2 rails by via stacks at every crossing
M5 (SRAM)  0.312 um, 1.08 um pitch                     SRAM M4 supply stripes; M8
M1, M2     followpin rails, 0.018 um                   each other
=========  ==========================================  =========================================

M6 and M7 carry no straps, only the stacks between M5 and M8. They are four
cuts high, and eight over the reference buffer and the difference rows
(R20), so that each M6 pad stays under the deck's 0.64 um (0.614 um at eight
cuts); a four-cut pad closes about six M6 tracks. The deck allows no M9
wire wider than 2 um, hence the pairs, and the kit's LEF allows no M8 wire
wider than 2 um. M8 and M9 carry
no signals. The M5 straps take about 5% of the M5 tracks, as before, and M6
gets back the 7% that its straps took in r05. The stack pads close about 12%
of the M6 tracks where a horizontal route has to cross them end to end,
which matters over the inner state macros.

We split the 2.5% design target (17.5 mV) as below, with the drop that a
hand calculation gives for the logic at 1.5 uA/um2. The kit's sheet
resistances are 1.27 (M1), 0.83 (M2), 0.46 (M5) and 0.40 (M8, M9) ohm per
square, and a via cut has 17 ohm up to V3, 12 ohm on V4 and V5 and 8 ohm on
V6 and V7.

===============================================  ===========  ==============
Segment                                          Budget (mV)  Estimate (mV)
===============================================  ===========  ==============
bumps into M9, and M9 between bump rows          7.0          3.5
M8 straps, feeding the M9 straps without bumps   4.0          1.5
via stacks from M8 down to M5                    1.5          0.7
M5 straps between M8 straps                      3.0          0.3
M1 and M2 rails and their stacks to M5           2.0          1.0
total                                            17.5         7.0
===============================================  ===========  ==============

The bands without a bump of their rail nearby take more: VSS north of
y = 206 um, where the difference rows draw 12 mA from a macro 8.4 um wide,
and VDD south of y = 19 um, where the sweep logic is densest.

The grid of r05 had M5 and M6 straps at 10.8 um and M8 and M9 at 25 um. Its
M6 straps lay under the M8 straps and blocked the stacks of the other rail,
so only about 105 of some 260 core crossings of VDD reached M8, and sign-off
read 9.08% (VDD) and 9.83% (VSS). The drop diagnostic
(``scripts/ir_diagnostic.tcl``) runs OpenROAD's solver on run r06's database
after the clock tree, with a toggle rate of 0.1 for the logic and sign-off's
SRAM powers. It gave these figures on the way to this grid:

========================================================  ========  ========  ======================================
Grid                                                      VDD       VSS       worst place
========================================================  ========  ========  ======================================
r05 grid                                                  18.2%     11.6%     logic between M8 straps
no M6, M8 12.5 um, M9 pairs, SRAM M5 0.12 um at 5.4 um    6.5%      7.0%      difference rows (one VDD strap over
                                                                              the macro)
as above, SRAM M5 0.312 um at 1.08 um, M8 2 um            3.7%      3.4%      south edge of the sweep logic (VDD),
                                                                              difference rows (VSS)
this grid                                                 2.00%     2.78%     south edge of the sweep logic (VDD),
                                                                              difference rows (VSS)
========================================================  ========  ========  ======================================

The diagnostic spreads the logic power differently from sign-off, which
uses the workload's activity, so it serves for comparing grids. On the r05
grid it read VDD about twice as high as sign-off and VSS about a sixth
higher. Sign-off's drop on the routed level is the figure of record: on
the final database of run r12 it read 1.87% (13.1 mV) on VDD and 2.20%
(15.4 mV) on VSS, with the worst VSS point north of the last VSS bump row
as predicted, and on that of run r17 1.94% (13.6 mV) and 2.18% (15.3 mV)
at the same points. Both are estimates, since the SRAM powers are.

Clock trees
~~~~~~~~~~~

Both clocks enter on the north edge. Each has its own tree, and every path
between them is timed as a 1 ns path. Up to release 1.1 the two were built
to one insertion delay. Since release 1.2 the flow builds the AXI4-Lite
tree 30 ps after the ``clk`` registers at SS: the stepper's copies of the
register file, about 40 ps of data path at FF from ``s_axil_aclk`` into
``clk``, were the largest class of hold ends, with some 265 ps of setup to
spare, and the paths the other way had at least 31 ps of hold
(``runs/r15_hold_cells.rst``). In r17, the run of record of release 1.2,
the means came out 71.6 ps apart at SS and 41.5 ps at FF
(``runs/r17_clock_report.txt``). The SRAM clock pins are left off the tree while it is built
and are then hung on it at an arrival that keeps the macros' 50 ps input
hold to a buffer or two per pin. LVT is the flavour of flops and clock
buffers, and SLVT stays under 32% of the cells.

Hold is repaired at SS, TT and FF, the corners that sign-off checks, and
the block keeps about 5 ps of hold after routing at every corner, since a
parent that times the block flat reads its internal hold some picoseconds
worse. The ECO stage repairs hold on the extracted routes to 8 ps, and ends
fed from input ports to 30 ps, because a port's long wire is estimated late
until it is routed; the second routing then moves hold by less than 2 ps at
most ends. Run r12 ended at +5.3 ps at FF, +12.4 ps at TT and +18.0 ps at SS
(``runs/r12_hold_margin.rst``), and run r17 at +6.9, +13.3 and +16.8 ps
(``runs/r17_fresh_clone.rst``).

Release 1.1 repairs hold with BUFx2 alone, because the platform's ``*xp*``
pattern bars the kit's hold buffers with its weak cells. Release 1.2 lets
hold repair use HB1xp67 to HB4xp67 inside the block and keeps BUFx2 on
ends fed from data input ports, whose long nets slow the weak hold
buffers at SS (``runs/r15_hold_cells.rst``, ``runs/r16_port_hold.rst``).
With the later AXI4-Lite tree this took the hold cells from 12,876 in
r14 to 7,951 in r17, which ended SIGNOFF PASS
(``runs/r17_fresh_clone.rst``).

Design review and the issues found since are listed in
``doc/design_review.rst``.
