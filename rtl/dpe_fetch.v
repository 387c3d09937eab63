// The fetch network turns one cache read into each lane's interpolated pixel,
// with a fixed latency and no stall. In cycle 3 the read words are sorted into
// the slot's top and bottom lines by line parity. In cycle 4 every lane picks
// the nine bytes of both lines that start at byte 8 * xi[5:3] and then the
// pixel pairs at xi and xi + 1 from them, and the lanes interpolate in cycles 5
// and 6. The slot's tags and lane coordinates travel alongside.
module dpe_fetch #(
    parameter LANES      = 8,
    parameter GROUP_BITS = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  issue_valid,
    input  wire                  issue_last,
    input  wire                  issue_line_odd,
    input  wire [LANES-1:0]      issue_mask,
    input  wire                  issue_buffer,
    input  wire [1:0]            issue_view,
    input  wire [4:0]            issue_row,
    input  wire [GROUP_BITS-1:0] issue_group,
    input  wire [7:0]            issue_plane,
    input  wire                  issue_first_plane,
    input  wire                  issue_last_plane,
    input  wire [LANES*6-1:0]    lc_x_int,
    input  wire [LANES*4-1:0]    lc_x_frac,
    input  wire [LANES*4-1:0]    lc_y_frac,
    input  wire [LANES-1:0]      lc_inside,
    input  wire [1023:0]         rd_data,
    output reg                   px_valid,
    output reg                   px_last,
    output reg  [LANES-1:0]      px_mask,
    output reg  [LANES-1:0]      px_inside,
    output wire [LANES*8-1:0]    px_pixel,
    output reg                   px_buffer,
    output reg  [1:0]            px_view,
    output reg  [4:0]            px_row,
    output reg  [GROUP_BITS-1:0] px_group,
    output reg  [7:0]            px_plane,
    output reg                   px_first_plane,
    output reg                   px_last_plane
);

    localparam TAG_WIDTH        = 2 * LANES + GROUP_BITS + 19;
    localparam COORDINATE_WIDTH = 14 * LANES;

    // slot tags and lane coordinates
    wire [TAG_WIDTH-1:0]        issue_tags        = {issue_last, lc_inside, issue_buffer, issue_view, issue_row, issue_group, issue_plane, issue_first_plane, issue_last_plane, issue_mask};
    wire [COORDINATE_WIDTH-1:0] issue_coordinates = {lc_y_frac, lc_x_frac, lc_x_int};

    reg [6:1] valid_cycle;
    reg [3:1] odd_cycle;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_cycle <= 6'd0;
            px_valid    <= 1'b0;
        end else begin
            valid_cycle <= {valid_cycle[5:1], issue_valid};
            px_valid    <= valid_cycle[6];
        end
    end

    always @(posedge clk) begin
        odd_cycle <= {odd_cycle[2:1], issue_line_odd};
    end

    reg [TAG_WIDTH-1:0] tags_cycle1;
    reg [TAG_WIDTH-1:0] tags_cycle2;
    reg [TAG_WIDTH-1:0] tags_cycle3;
    reg [TAG_WIDTH-1:0] tags_cycle4;
    reg [TAG_WIDTH-1:0] tags_cycle5;
    reg [TAG_WIDTH-1:0] tags_cycle6;

    always @(posedge clk) begin
        tags_cycle1 <= issue_tags;
        tags_cycle2 <= tags_cycle1;
        tags_cycle3 <= tags_cycle2;
        tags_cycle4 <= tags_cycle3;
        tags_cycle5 <= tags_cycle4;
        tags_cycle6 <= tags_cycle5;
        {px_last, px_inside, px_buffer, px_view, px_row, px_group, px_plane, px_first_plane, px_last_plane, px_mask} <= tags_cycle6;
    end

    reg [COORDINATE_WIDTH-1:0] coordinates_cycle1;
    reg [COORDINATE_WIDTH-1:0] coordinates_cycle2;
    reg [COORDINATE_WIDTH-1:0] coordinates_cycle3;
    reg [COORDINATE_WIDTH-1:0] coordinates_cycle4;

    always @(posedge clk) begin
        coordinates_cycle1 <= issue_coordinates;
        coordinates_cycle2 <= coordinates_cycle1;
        coordinates_cycle3 <= coordinates_cycle2;
        coordinates_cycle4 <= coordinates_cycle3;
    end

    wire [LANES*6-1:0] x_int_cycle4  = coordinates_cycle4[0 +: 6*LANES];
    wire [LANES*4-1:0] x_frac_cycle4 = coordinates_cycle4[6*LANES +: 4*LANES];
    wire [LANES*4-1:0] y_frac_cycle4 = coordinates_cycle4[10*LANES +: 4*LANES];
    wire [LANES-1:0]   mask_cycle4   = tags_cycle4[LANES-1:0];

    // cycle 3: line parity select
    wire [511:0] even_lines = {rd_data[767:512], rd_data[255:0]};
    wire [511:0] odd_lines  = {rd_data[1023:768], rd_data[511:256]};
    wire         line_clk;

    dpe_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (valid_cycle[3]),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    reg [511:0] line_top;
    reg [511:0] line_bottom;

    always @(posedge line_clk) begin
        line_top    <= odd_cycle[3] ? odd_lines : even_lines;
        line_bottom <= odd_cycle[3] ? even_lines : odd_lines;
    end

    // Byte 64 is never part of an inside footprint, so it reads as zero.
    wire [519:0] top_extended    = {8'd0, line_top};
    wire [519:0] bottom_extended = {8'd0, line_bottom};

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : lane_gen

            // cycle 4: byte select, loaded only for the lanes that this read serves
            wire [2:0]  coarse        = x_int_cycle4[6*k+3 +: 3];
            wire [2:0]  fine          = x_int_cycle4[6*k +: 3];
            wire [71:0] window_top    = top_extended[64*coarse +: 72];
            wire [71:0] window_bottom = bottom_extended[64*coarse +: 72];
            wire        pair_clk;

            dpe_clock_gate u_pair_gate (
                .clk         (clk),
                .enable      (valid_cycle[4] & mask_cycle4[k]),
                .test_enable (scan_en),
                .gated_clk   (pair_clk)
            );

            reg [15:0] top_pair;
            reg [15:0] bottom_pair;
            reg [3:0]  x_fraction;
            reg [3:0]  y_fraction;

            always @(posedge pair_clk) begin
                top_pair    <= window_top[8*fine +: 16];
                bottom_pair <= window_bottom[8*fine +: 16];
                x_fraction  <= x_frac_cycle4[4*k +: 4];
                y_fraction  <= y_frac_cycle4[4*k +: 4];
            end

            // cycles 5 and 6
            dpe_lane u_lane (
                .clk         (clk),
                .top_pair    (top_pair),
                .bottom_pair (bottom_pair),
                .x_fraction  (x_fraction),
                .y_fraction  (y_fraction),
                .pixel       (px_pixel[8*k +: 8])
            );

        end
    endgenerate

endmodule
