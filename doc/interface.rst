Rhinestone-DPE interface
========================

The block has two clocks, two resets, two AXI4-Streams, an AXI4-Lite slave,
the SoC's feature bus pass-through and the scan ports. The arithmetic behind
the streams is in the specification (``doc/specification.rst``).

Ports
-----

========================  ====  =====  ===========  ==================================
port                      dir   width  clock        use
========================  ====  =====  ===========  ==================================
``clk``                   in    1                   core clock, 1.0 GHz
``s_axil_aclk``           in    1                   AXI4-Lite clock, ``clk`` / 2,
                                                    rising edges aligned
``rst_n``                 in    1      async        core reset, active low
``s_axil_aresetn``        in    1      async        AXI4-Lite reset, active low
``s_axis_pix_tdata``      in    128    clk          pixel stream, 16 pixels a beat
``s_axis_pix_tvalid``     in    1      clk
``s_axis_pix_tready``     out   1      clk
``s_axis_pix_tlast``      in    1      clk          last beat of a tile
``m_axis_depth_tdata``    out   64     clk          two output pixels a beat
``m_axis_depth_tvalid``   out   1      clk
``m_axis_depth_tready``   in    1      clk
``m_axis_depth_tlast``    out   1      clk          last beat of a tile
``s_axil_awaddr``         in    12     s_axil_aclk
``s_axil_awvalid``        in    1      s_axil_aclk
``s_axil_awready``        out   1      s_axil_aclk
``s_axil_wdata``          in    32     s_axil_aclk
``s_axil_wstrb``          in    4      s_axil_aclk  byte enables
``s_axil_wvalid``         in    1      s_axil_aclk
``s_axil_wready``         out   1      s_axil_aclk
``s_axil_bresp``          out   2      s_axil_aclk  always OKAY (0)
``s_axil_bvalid``         out   1      s_axil_aclk
``s_axil_bready``         in    1      s_axil_aclk
``s_axil_araddr``         in    12     s_axil_aclk
``s_axil_arvalid``        in    1      s_axil_aclk
``s_axil_arready``        out   1      s_axil_aclk
``s_axil_rdata``          out   32     s_axil_aclk
``s_axil_rresp``          out   2      s_axil_aclk  always OKAY (0)
``s_axil_rvalid``         out   1      s_axil_aclk
``s_axil_rready``         in    1      s_axil_aclk
``feat_in_data``          in    256    clk          feature bus from the west
``feat_in_valid``         in    1      clk
``feat_in_sideband``      in    8      clk
``feat_out_data``         out   256    clk          feature bus to the east
``feat_out_valid``        out   1      clk
``feat_out_sideband``     out   8      clk
``scan_en``               in    1      both         scan shift enable
``scan_mode``             in    1      static       test mode (reset bypass)
``scan_in``               in    16     both         chain inputs, 0 to 13 on ``clk``
``scan_out``              out   16     both         chain outputs (low until stitched)
========================  ====  =====  ===========  ==================================

Every stream, AXI4-Lite and feature-bus port is registered at the boundary.
In functional use ``scan_en`` and ``scan_mode`` are held low.

Pixel stream
------------

A tile is 1,088 beats with ``tlast`` on the last: 64 beats of the reference
tile (row ``r`` in beats ``2r`` and ``2r + 1``, columns 0 to 15 and 16 to 31),
then 256 beats for each source view 0 to 3 (row ``r`` of the window in four
beats of 16 columns each). Byte ``n`` of ``tdata`` is the pixel ``n`` columns
right of the beat's first. ``tready`` may fall at any time, for example while
both window buffers are full. Framing errors are handled as the specification
says under Tile framing.

Depth stream
------------

Each tile gives 392 beats, 14 for each of the 28 output rows, left to right.
Bits 31:0 carry the even column and bits 63:32 the odd one, each as
``{cost[15:0], index[15:0]}``. The index is the plane in units of 1/16, and
the cost is the best 5x5 cost, at most 12,750. ``tlast`` marks beat 391.
``tvalid`` never falls before its beat is taken, and the receiver may hold
``tready`` low for any time, in which case the block stops issuing once its
output buffer and the sweep's drain are full. The output FIFO holds eight
beats.

Feature bus
-----------

``feat_out_valid`` equals ``feat_in_valid`` of exactly two cycles earlier, in
every cycle. On every cycle in which ``feat_out_valid`` is high,
``feat_out_data`` and ``feat_out_sideband`` equal the input's of two cycles
earlier. Between valid beats they hold their last value. No reset affects the
pass-through. It runs in functional use and in scan mode with ``scan_en`` low;
with ``scan_en`` high its registers shift on the core chains, and
``feat_out`` carries shift data.

AXI4-Lite
---------

The slave takes one write and one read at a time. ``AWREADY`` and ``WREADY``
rise together for one cycle once both ``AWVALID`` and ``WVALID`` are high, and
the write is answered on B once it has taken effect. ``ARREADY`` is high while
no read is in progress, and R follows one or more cycles after AR. All
responses are OKAY. Unmapped addresses, and addresses whose two low bits are
not zero, read as zero and ignore writes, and are never held. Byte strobes
apply to every writable register. After a reset the readies first rise one
cycle after the reset ends.

A write takes effect on the edge that raises BVALID: a read taken on or
after that edge returns the new value, and one taken earlier the old. A read
and a write of the same register in the same cycle thus return the old value
on R and then update the register. Reads are never held.

Register map
~~~~~~~~~~~~

=============  ===============  ======  ===========================================
offset         name             access  fields
=============  ===============  ======  ===========================================
0x000          ``ID``           RO      0x44504501
0x004          ``CONTROL``      WO      bit 0 ``COMMIT``: writing 1 sets the commit
                                        flag; reads as 0
0x008          ``STATUS``       RO/W1C  bit 0 ``COMMIT_PENDING`` (RO), bit 1
                                        ``TILE_ACTIVE`` (RO), bit 2 ``FRAME_ERROR``
                                        (write 1 to clear; a new framing error
                                        wins over a clear that meets it)
0x00C          ``CONFIG``       RO      bits 4:0 ``LANES`` (8)
0x010          ``PLANES``       RW      bits 7:0 plane count minus one
0x100 + 0x80v  ``H0[v][i]``     RW      view ``v`` (0 to 3), entry ``i`` (0 to 8) at
+ 4i                                    +4i, signed 16.16
0x140 + 0x80v  ``DELTA[v][i]``  RW      per-plane step, same layout
+ 4i
=============  ===============  ======  ===========================================

Reserved bits read as zero and ignore writes. ``PLANES``, ``H0`` and
``DELTA`` form the pending bank. A tile uses the bank as it stood when the
tile started.

Commit flag
~~~~~~~~~~~

A write of 1 to ``CONTROL.COMMIT`` sets the flag. A tile starts only when its
windows are stored, the previous tile has issued its last slot and the flag is
set. At the start the stepper copies the pending bank on the same clock edge at
which the start decision samples the flag, so a reset on a later edge cannot
change what the tile uses. The flag then clears, which
``STATUS.COMMIT_PENDING`` shows.

While the flag is set, a write to the pending bank or to ``CONTROL`` is held:
it is accepted but takes no effect and gets no B response until the flag
clears. The held write then takes effect and is answered, so a second commit
while one is pending sets the flag again for the next tile. When the copy and
a held write fall in one cycle, the copy comes first and takes the bank
before the write. Writes to other registers, and reads, proceed while the
flag is set, except that a write waits behind a held one. A held write also
holds back the master's later writes, so software that must not stall waits
for ``COMMIT_PENDING`` = 0 before writing the next bank.

A core reset holds the flag clear for as long as it lasts, and so releases a
held write. A commit that takes effect during a core reset, a released one
included, is answered on B and has no effect, so software commits again after
the reset. A commit taken before the fourth ``clk`` edge after ``rst_n``
rises may have no effect, and one taken after it always counts. An AXI4-Lite
reset clears the flag, the pending bank and
``PLANES``. ``FRAME_ERROR`` lives in the core domain and is cleared by a core
reset, not by an AXI4-Lite reset. ``TILE_ACTIVE`` is high from a tile's start
until its last beat enters the output buffer.

Resources shared by requests
----------------------------

================================  ==============================================
requests that meet                outcome
================================  ==============================================
read and write of one register    the read returns the old value
commit while a tile starts        the copy first, the commit held until after it
fill write and cache read         never in one cycle: a fill takes a whole slot
                                  and writes only the buffer that no tile reads
reference write and cost read     the cost unit's read first, the write a cycle
                                  later; the ingest holds the stream if needed
output backpressure               the drain, then the sweep's next tile, then
                                  issue stop; no beat is lost or repeated
drain and the next tile           the next tile's first plane issues a row only
                                  after the drain has read it
================================  ==============================================

Integration notes
-----------------

The pixel source and the depth receiver must share ``rst_n`` with the block,
as the specification explains under Clocks, resets and modes. The clock tree
insertion delays of ``clk`` and ``s_axil_aclk`` are reported with each routed
run in ``runs/``, and the SoC balances its own trees to them.
