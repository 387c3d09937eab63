// The ingest frames the pixel stream into tiles of 1,088 beats and writes each
// tile into the free one of two tile buffers. Reference beats become two 64-bit
// words each, and window beats collect in a 1,024-bit staging register of two
// lines of one view, which one fill slot writes into all four cache banks. A
// tile with bad framing is dropped and flagged, and its buffer takes the next.
module dpe_ingest (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [127:0]  s_axis_pix_tdata,
    input  wire          s_axis_pix_tvalid,
    input  wire          s_axis_pix_tlast,
    output wire          s_axis_pix_tready,
    input  wire          tile_start,
    input  wire          buffer_release,
    input  wire          fill_grant,
    input  wire          ref_wr_ready,
    input  wire          frame_error_clear,
    output wire          window_ready,
    output reg           fill_request,
    output reg           fill_buffer,
    output reg  [1:0]    fill_view,
    output reg  [4:0]    fill_pair,
    output wire [1023:0] fill_data,
    output wire          ref_wr_valid,
    output wire [7:0]    ref_wr_addr,
    output wire [63:0]   ref_wr_data,
    output reg           frame_error
);

    localparam [10:0] LAST_BEAT = 11'd1087;

    // two-entry input buffer, head first
    reg          stream_ready;
    reg          head_valid;
    reg          tail_valid;
    wire         pop;
    wire         push = s_axis_pix_tvalid && s_axis_pix_tready;
    wire         head_clk;
    wire         tail_clk;
    reg  [128:0] head;
    reg  [128:0] tail;

    // An empty entry loads the port every cycle, so the port goes straight into a flop and a push only sets the valid bit.
    dpe_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (!head_valid || pop),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head <= tail_valid ? tail : {s_axis_pix_tlast, s_axis_pix_tdata};
    end

    dpe_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (!tail_valid || pop),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge tail_clk) begin
        tail <= {s_axis_pix_tlast, s_axis_pix_tdata};
    end

    // Ready is low whenever the tail is full, so a push never meets a full tail.
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            head_valid <= (head_valid && !pop) || tail_valid || push;
            tail_valid <= tail_valid ? !pop : (head_valid && !pop && push);
        end
    end

    // Ready is raised only if the buffer could take a beat in this cycle and still hold one more, so it never depends on tvalid.
    always @(posedge clk) begin
        if (!rst_n)
            stream_ready <= 1'b0;
        else
            stream_ready <= !head_valid || (!tail_valid && (pop || !stream_ready)) || (tail_valid && pop);
    end

    assign s_axis_pix_tready = stream_ready && rst_n;

    wire head_last = head[128];

    // framing
    reg  [10:0] beat_count;
    reg         discard;
    reg         reference_half;
    reg         write_buffer;
    reg  [1:0]  claimed_buffers;
    reg  [1:0]  ready_tiles;
    reg         staging_hold;
    reg         fill_tile_end;

    wire        last_beat      = beat_count == LAST_BEAT;
    wire        reference_beat = beat_count[10:6] == 5'd0;
    wire        framing_error  = head_valid && !discard && (head_last != last_beat);
    wire        buffer_free    = claimed_buffers != 2'd2;
    wire        staging_free   = !fill_request && !staging_hold;
    wire        beat_usable    = head_valid && !discard && (head_last == last_beat) && buffer_free;
    wire        reference_pop  = ref_wr_valid && ref_wr_ready && reference_half;
    wire        window_load    = beat_usable && !reference_beat && staging_free;
    wire        tile_complete  = window_load && last_beat;
    wire [6:0]  window_pair    = beat_count[9:3] - 7'd8;

    assign ref_wr_valid = beat_usable && reference_beat;
    assign pop          = (head_valid && discard) || framing_error || reference_pop || window_load;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_count     <= 11'd0;
            discard        <= 1'b0;
            reference_half <= 1'b0;
        end else begin
            if (framing_error || tile_complete)
                beat_count <= 11'd0;
            else if (reference_pop || window_load)
                beat_count <= beat_count + 11'd1;
            if (framing_error && last_beat)
                discard <= 1'b1;
            else if (head_valid && discard && head_last)
                discard <= 1'b0;
            if (ref_wr_valid && ref_wr_ready)
                reference_half <= !reference_half;
        end
    end

    // Frame error, a new error wins over a clear. The clear is a register on s_axil_aclk, high for two clk cycles
    // from the edge where the W1C takes effect. It acts once, on the first clk edge that samples it, and spares a
    // bit set on the edge before, the W1C's own edge.
    reg clear_seen;
    reg error_before;

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_seen   <= 1'b0;
            error_before <= 1'b0;
        end else begin
            clear_seen   <= frame_error_clear;
            error_before <= framing_error;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            frame_error <= 1'b0;
        else if (framing_error)
            frame_error <= 1'b1;
        else if (frame_error_clear && !clear_seen && !error_before)
            frame_error <= 1'b0;
    end

    // reference words
    assign ref_wr_addr = {write_buffer, beat_count[5:0], reference_half};
    assign ref_wr_data = reference_half ? head[127:64] : head[63:0];

    // staging, one gated slice per beat of the line pair
    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : staging_gen
            wire        staging_clk;
            reg [127:0] staging_word;

            dpe_clock_gate u_staging_gate (
                .clk         (clk),
                .enable      (window_load && beat_count[2:0] == slot),
                .test_enable (scan_en),
                .gated_clk   (staging_clk)
            );

            always @(posedge staging_clk) begin
                staging_word <= head[127:0];
            end

            assign fill_data[128*slot +: 128] = staging_word;
        end
    endgenerate

    // The cache writes the staging register straight into the macros, so it stays unchanged for two cycles after the grant.
    always @(posedge clk) begin
        if (!rst_n) begin
            fill_request <= 1'b0;
            staging_hold <= 1'b0;
        end else begin
            staging_hold <= fill_grant;
            if (window_load && beat_count[2:0] == 3'd7)
                fill_request <= 1'b1;
            else if (fill_grant)
                fill_request <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (window_load && beat_count[2:0] == 3'd7) begin
            fill_buffer   <= write_buffer;
            fill_view     <= window_pair[6:5];
            fill_pair     <= window_pair[4:0];
            fill_tile_end <= last_beat;
        end
    end

    // Buffers are claimed when a tile's last beat arrives, and counted ready once its last fill is granted.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_buffer    <= 1'b0;
            claimed_buffers <= 2'd0;
            ready_tiles     <= 2'd0;
        end else begin
            if (tile_complete)
                write_buffer <= !write_buffer;
            if (tile_complete && !buffer_release)
                claimed_buffers <= claimed_buffers + 2'd1;
            else if (buffer_release && !tile_complete)
                claimed_buffers <= claimed_buffers - 2'd1;
            if (fill_grant && fill_tile_end && !tile_start)
                ready_tiles <= ready_tiles + 2'd1;
            else if (tile_start && !(fill_grant && fill_tile_end))
                ready_tiles <= ready_tiles - 2'd1;
        end
    end

    assign window_ready = ready_tiles != 2'd0;

endmodule
