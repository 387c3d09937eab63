// The sequencer decides in every cycle whether the cache slot is a fill, a read
// or idle, and starts tiles. A read serves the inside lanes of the current lane
// group and view that sit on the lowest line not yet served, so a group spread
// over several lines takes one slot per line. Fills go first, and rows 4 and up
// of a tile's first plane wait until the previous tile's drain has read them.
module dpe_sequencer #(
    parameter LANES      = 8,
    parameter GROUP_BITS = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  lc_valid,
    input  wire [4:0]            lc_row,
    input  wire [GROUP_BITS-1:0] lc_group,
    input  wire [1:0]            lc_view,
    input  wire [7:0]            lc_plane,
    input  wire                  lc_first_plane,
    input  wire                  lc_last_plane,
    input  wire                  lc_tile_last,
    input  wire [LANES*6-1:0]    lc_y_int,
    input  wire [LANES-1:0]      lc_inside,
    input  wire                  stepper_busy,
    input  wire                  window_ready,
    input  wire                  commit_pending,
    input  wire                  fill_request,
    input  wire [5:0]            drain_row,
    input  wire                  dr_valid,
    input  wire                  dr_last,
    output wire                  start,
    output wire                  tile_start,
    output wire                  buffer_release,
    output wire                  lc_ready,
    output wire                  fill_grant,
    output wire                  issue_valid,
    output wire                  issue_last,
    output reg  [5:0]            issue_line,
    output wire [LANES-1:0]      issue_mask,
    output wire                  issue_buffer,
    output wire [1:0]            issue_view,
    output wire [4:0]            issue_row,
    output wire [GROUP_BITS-1:0] issue_group,
    output wire [7:0]            issue_plane,
    output wire                  issue_first_plane,
    output wire                  issue_last_plane,
    output wire                  tile_active
);

    reg [LANES-1:0] served;
    reg [5:0]       drain_limit;
    reg             start_pulse;
    reg             issuing;
    reg             tile_buffer;
    reg             release_armed;
    reg [3:0]       release_timer;
    reg [1:0]       active_tiles;

    // lanes at the lowest line still to serve
    wire [LANES-1:0] remaining = lc_inside & ~served;

    genvar lane;
    genvar other;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_select
            wire [LANES-1:0] not_above;
            for (other = 0; other < LANES; other = other + 1) begin : compare
                assign not_above[other] = !remaining[other] || (lc_y_int[lane*6 +: 6] <= lc_y_int[other*6 +: 6]);
            end
            assign issue_mask[lane] = remaining[lane] && (&not_above);
        end
    endgenerate

    // Every served lane has the same line, so OR-ing the masked lines gives it without a priority select.
    integer line_lane;

    always @(*) begin
        issue_line = 6'd0;
        for (line_lane = 0; line_lane < LANES; line_lane = line_lane + 1)
            issue_line = issue_line | (lc_y_int[line_lane*6 +: 6] & {6{issue_mask[line_lane]}});
    end

    assign issue_last = !(|(remaining & ~issue_mask));

    // The drain row is registered here because it comes across the die from the sweep. A late copy only holds issue back longer.
    always @(posedge clk) begin
        drain_limit <= drain_row;
    end

    wire drain_wait = lc_first_plane && (lc_row[4:2] != 3'd0) && ({1'b0, lc_row} >= drain_limit);

    // slot choice
    assign fill_grant  = fill_request;
    assign issue_valid = lc_valid && !fill_request && !drain_wait;
    assign lc_ready    = issue_valid && issue_last;

    wire tile_end        = lc_ready && lc_tile_last;
    wire start_condition = window_ready && commit_pending && !stepper_busy && !issuing;

    // served lanes
    always @(posedge clk) begin
        if (!rst_n)
            served <= {LANES{1'b0}};
        else if (issue_valid)
            served <= issue_last ? {LANES{1'b0}} : (served | issue_mask);
    end

    // tile start and buffer
    always @(posedge clk) begin
        if (!rst_n) begin
            start_pulse <= 1'b0;
            issuing     <= 1'b0;
            tile_buffer <= 1'b0;
        end else begin
            start_pulse <= start_condition;
            if (start_condition)
                issuing <= 1'b1;
            else if (tile_end)
                issuing <= 1'b0;
            if (tile_end)
                tile_buffer <= !tile_buffer;
        end
    end

    // buffer release, 16 cycles after the last slot
    always @(posedge clk) begin
        if (!rst_n) begin
            release_armed <= 1'b0;
            release_timer <= 4'd0;
        end else if (tile_end) begin
            release_armed <= 1'b1;
            release_timer <= 4'd15;
        end else if (release_armed) begin
            release_armed <= release_timer != 4'd0;
            release_timer <= release_timer - 4'd1;
        end
    end

    // tiles between start and last beat to the output FIFO
    wire tile_done = dr_valid && dr_last;

    always @(posedge clk) begin
        if (!rst_n)
            active_tiles <= 2'd0;
        else if (start_pulse && !tile_done)
            active_tiles <= active_tiles + 2'd1;
        else if (tile_done && !start_pulse)
            active_tiles <= active_tiles - 2'd1;
    end

    // The stepper copies the pending bank on the edge that samples commit_pending, so an AXI4-Lite reset on the
    // next edge cannot hand the tile a cleared bank. Everything else starts from the registered pulse.
    assign start             = start_condition;
    assign tile_start        = start_pulse;
    assign buffer_release    = release_armed && (release_timer == 4'd0);
    assign tile_active       = active_tiles != 2'd0;
    assign issue_buffer      = tile_buffer;
    assign issue_view        = lc_view;
    assign issue_row         = lc_row;
    assign issue_group       = lc_group;
    assign issue_plane       = lc_plane;
    assign issue_first_plane = lc_first_plane;
    assign issue_last_plane  = lc_last_plane;

endmodule
