// Cost unit: matching cost of eight centres per lane group.
// A (row, group, view) first gathers its lanes' pixels over the slots of its
// cache reads, then writes eight absolute differences against the reference
// word into the difference rows and moves the running column sums by the new
// row minus the row five above. After each view the 5x5 sums of centre row
// y - 2 are formed, and after view 3 the sum of the two smallest views goes to
// the sweep.
module dpe_cost #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 px_valid,
    input  wire                 px_last,
    input  wire [LANES-1:0]     px_mask,
    input  wire [LANES-1:0]     px_inside,
    input  wire [LANES*8-1:0]   px_pixel,
    input  wire                 px_buffer,
    input  wire [1:0]           px_view,
    input  wire [4:0]           px_row,
    input  wire [1:0]           px_group,
    input  wire [7:0]           px_plane,
    input  wire                 px_first_plane,
    input  wire                 px_last_plane,

    input  wire                 ref_wr_valid,
    input  wire [7:0]           ref_wr_addr,
    input  wire [63:0]          ref_wr_data,
    output wire                 ref_wr_ready,

    output reg                  cs_valid,
    output reg  [4:0]           cs_row,
    output reg  [1:0]           cs_group,
    output reg  [7:0]           cs_plane,
    output reg                  cs_first_plane,
    output reg                  cs_last_plane,
    output reg  [LANES*14-1:0]  cs_cost
);

    // The difference rows hold one word of eight differences per group, so
    // LANES is 8 and a row has four groups.
    localparam BANKS       = 16;
    localparam SUM_BITS    = LANES * 11;
    localparam FLAG_BITS   = LANES * 5;
    localparam WINDOW      = LANES + 4;
    localparam SAD_MAXIMUM = 13'd6375;

    // tag layout: {plane, first, last, row, group, view}
    localparam TAG_BITS = 19;

    integer lane;
    genvar  column;
    genvar  bank;

    // gather
    reg                  gather_open;
    reg  [LANES*8-1:0]   gathered_pixel;
    reg                  gathered_valid;
    reg  [LANES-1:0]     gathered_inside;
    reg  [TAG_BITS-1:0]  gathered_tag;

    wire first_slot     = px_valid & ~gather_open;
    wire reference_read = first_slot & (px_view == 2'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            gather_open    <= 1'b0;
            gathered_valid <= 1'b0;
        end else begin
            if (px_valid)
                gather_open <= ~px_last;
            gathered_valid <= px_valid & px_last;
        end
    end

    always @(posedge clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (px_valid && px_mask[lane])
                gathered_pixel[lane*8 +: 8] <= px_pixel[lane*8 +: 8];
        end
        gathered_inside <= px_inside;
        gathered_tag    <= {px_plane, px_first_plane, px_last_plane, px_row, px_group, px_view};
    end

    // reference buffer
    reg         reference_capture;
    reg  [63:0] reference_held;
    wire [63:0] reference_data;
    wire        reference_clk;

    assign ref_wr_ready = ~reference_read;

    dpe_sram_256x64 u_ref (
        .clk        (clk),
        .enable     (reference_read | ref_wr_valid),
        .write      (~reference_read),
        .address    (reference_read ? {px_buffer, px_row, px_group} : ref_wr_addr),
        .write_data (ref_wr_data),
        .read_data  (reference_data)
    );

    always @(posedge clk) begin
        if (!rst_n)
            reference_capture <= 1'b0;
        else
            reference_capture <= reference_read;
    end

    dpe_clock_gate u_reference_gate (
        .clk         (clk),
        .enable      (reference_capture),
        .test_enable (scan_en),
        .gated_clk   (reference_clk)
    );

    always @(posedge reference_clk) begin
        reference_held <= reference_data;
    end

    // A group that took a single slot at view 0 reaches this stage in the
    // cycle its reference word leaves the macro, so the word is used straight
    // from the macro output then.
    wire [63:0] reference_word = reference_capture ? reference_data : reference_held;

    // absolute differences
    wire [LANES*8-1:0] difference_bus;

    generate
        for (column = 0; column < LANES; column = column + 1) begin : lane_difference
            wire [7:0] pixel          = gathered_pixel[column*8 +: 8];
            wire [7:0] reference_byte = reference_word[column*8 +: 8];
            wire [7:0] magnitude      = (pixel > reference_byte) ? pixel - reference_byte : reference_byte - pixel;
            // Outside lanes add zero, so the sums stay defined and the flags alone mark them.
            assign difference_bus[column*8 +: 8] = gathered_inside[column] ? magnitude : 8'd0;
        end
    endgenerate

    reg                  difference_valid;
    reg  [LANES*8-1:0]   difference;
    reg  [LANES-1:0]     difference_outside;
    reg  [TAG_BITS-1:0]  difference_tag;

    always @(posedge clk) begin
        if (!rst_n)
            difference_valid <= 1'b0;
        else
            difference_valid <= gathered_valid;
    end

    always @(posedge clk) begin
        difference         <= difference_bus;
        difference_outside <= ~gathered_inside;
        difference_tag     <= gathered_tag;
    end

    // difference rows
    wire [2:0]  ring_row         = difference_tag[6:4];
    wire [1:0]  difference_group = difference_tag[3:2];
    wire [1:0]  difference_view  = difference_tag[1:0];
    wire [63:0] previous_row;

    // Row y - 5 sits at (y + 3) mod 8.
    dpe_regfile_128x64 u_diffrows (
        .clk           (clk),
        .write_enable  (difference_valid),
        .write_address ({ring_row, difference_view, difference_group}),
        .write_data    (difference),
        .read_enable   (difference_valid),
        .read_address  ({ring_row + 3'd3, difference_view, difference_group}),
        .read_data     (previous_row)
    );

    // The bank of this group and view is read a stage ahead of its update,
    // to keep the select off the adder path. The update one stage ahead is
    // always of another view, so the early copy is never stale.
    wire [BANKS*SUM_BITS-1:0]  all_sums;
    wire [BANKS*FLAG_BITS-1:0] all_history;
    wire [3:0]                 difference_bank = {difference_view, difference_group};
    wire [FLAG_BITS-1:0]       bank_history    = all_history[difference_bank*FLAG_BITS +: FLAG_BITS];
    wire [LANES*4-1:0]         recent_history;

    // The oldest of the five flags drops out in the update.
    generate
        for (column = 0; column < LANES; column = column + 1) begin : recent_flags
            assign recent_history[column*4 +: 4] = bank_history[column*5 +: 4];
        end
    endgenerate

    reg                  written_valid;
    reg                  row_start;
    reg                  subtract_old;
    reg  [LANES*8-1:0]   written;
    reg  [LANES-1:0]     written_outside;
    reg  [TAG_BITS-1:0]  written_tag;
    reg  [SUM_BITS-1:0]  current_sums;
    reg  [LANES*4-1:0]   current_history;

    always @(posedge clk) begin
        if (!rst_n)
            written_valid <= 1'b0;
        else
            written_valid <= difference_valid;
    end

    // Both row controls fan out to every column, so they get their own flops.
    always @(posedge clk) begin
        row_start       <= difference_tag[8:4] == 5'd0;
        subtract_old    <= difference_tag[8:4] >= 5'd5;
        written         <= difference;
        written_outside <= difference_outside;
        written_tag     <= difference_tag;
        current_sums    <= all_sums[difference_bank*SUM_BITS +: SUM_BITS];
        current_history <= recent_history;
    end

    // column sums and outside history
    // The sums are loaded at row 0 and only add in rows 1 to 4, so that no
    // word of an earlier plane or tile is ever subtracted. The flags need no
    // such step, because five shifts have pushed out every older flag by row
    // 4, the first row with costs.
    wire [1:0]           written_group = written_tag[3:2];
    wire [1:0]           written_view  = written_tag[1:0];
    wire [3:0]           update_bank   = {written_view, written_group};
    wire [3:0]           left_bank     = {written_view, written_group - 2'd1};
    wire [SUM_BITS-1:0]  updated_sums;
    wire [FLAG_BITS-1:0] updated_history;
    wire [LANES-1:0]     updated_outside;

    generate
        for (column = 0; column < LANES; column = column + 1) begin : column_update
            wire [10:0] base      = row_start ? 11'd0 : current_sums[column*11 +: 11];
            wire [10:0] new_value = {3'd0, written[column*8 +: 8]};
            wire [10:0] old_value = subtract_old ? {3'd0, previous_row[column*8 +: 8]} : 11'd0;
            assign updated_sums[column*11 +: 11]   = base + new_value - old_value;
            assign updated_history[column*5 +: 5]  = {current_history[column*4 +: 4], written_outside[column]};
            assign updated_outside[column]         = |updated_history[column*5 +: 5];
        end
    endgenerate

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : column_bank
            reg  [SUM_BITS-1:0]  sums;
            reg  [FLAG_BITS-1:0] history;
            wire                 bank_clk;

            dpe_clock_gate u_gate (
                .clk         (clk),
                .enable      (written_valid & (update_bank == bank)),
                .test_enable (scan_en),
                .gated_clk   (bank_clk)
            );

            always @(posedge bank_clk) begin
                sums    <= updated_sums;
                history <= updated_history;
            end

            assign all_sums[bank*SUM_BITS +: SUM_BITS]     = sums;
            assign all_history[bank*FLAG_BITS +: FLAG_BITS] = history;
        end
    endgenerate

    // Columns 8g-4 to 8g-1 are the upper half of group g-1 of the same view.
    // For group 0 they wrap to group 3 and only feed centres below column 2.
    wire [SUM_BITS/2-1:0]  left_sums    = all_sums[left_bank*SUM_BITS + SUM_BITS/2 +: SUM_BITS/2];
    wire [FLAG_BITS/2-1:0] left_history = all_history[left_bank*FLAG_BITS + FLAG_BITS/2 +: FLAG_BITS/2];
    wire [3:0]             left_outside;

    generate
        for (column = 0; column < 4; column = column + 1) begin : left_flags
            assign left_outside[column] = |left_history[column*5 +: 5];
        end
    endgenerate

    reg                  window_valid;
    reg  [WINDOW*11-1:0] window_sums;
    reg  [WINDOW-1:0]    window_outside;
    reg  [TAG_BITS-1:0]  window_tag;

    always @(posedge clk) begin
        if (!rst_n)
            window_valid <= 1'b0;
        else
            window_valid <= written_valid;
    end

    always @(posedge clk) begin
        window_sums    <= {updated_sums, left_sums};
        window_outside <= {updated_outside, left_outside};
        window_tag     <= written_tag;
    end

    // horizontal five-sums
    wire [LANES*13-1:0] sad_bus;

    generate
        for (column = 0; column < LANES; column = column + 1) begin : five_sum
            wire [12:0] total = {2'b00, window_sums[column*11 +: 11]}
                              + {2'b00, window_sums[(column+1)*11 +: 11]}
                              + {2'b00, window_sums[(column+2)*11 +: 11]}
                              + {2'b00, window_sums[(column+3)*11 +: 11]}
                              + {2'b00, window_sums[(column+4)*11 +: 11]};
            assign sad_bus[column*13 +: 13] = (|window_outside[column +: 5]) ? SAD_MAXIMUM : total;
        end
    endgenerate

    reg                  sad_valid;
    reg  [LANES*13-1:0]  sad;
    reg  [TAG_BITS-1:0]  sad_tag;

    always @(posedge clk) begin
        if (!rst_n)
            sad_valid <= 1'b0;
        else
            sad_valid <= window_valid;
    end

    always @(posedge clk) begin
        sad     <= sad_bus;
        sad_tag <= window_tag;
    end

    // best two of four views
    wire [1:0] sad_view     = sad_tag[1:0];
    wire       first_view   = sad_view == 2'd0;
    wire       finish_views = sad_valid & (sad_tag[8:4] >= 5'd4) & (sad_view == 2'd3);

    reg  [LANES*13-1:0] lowest;
    reg  [LANES*13-1:0] second;
    wire [LANES*13-1:0] next_lowest;
    wire [LANES*13-1:0] next_second;
    wire [LANES*14-1:0] pixel_cost;
    wire                track_clk;
    wire                result_clk;

    generate
        for (column = 0; column < LANES; column = column + 1) begin : best_two
            wire [12:0] value       = sad[column*13 +: 13];
            wire [12:0] low         = lowest[column*13 +: 13];
            wire [12:0] high        = second[column*13 +: 13];
            wire        below_low   = value < low;
            wire        below_high  = value < high;
            assign next_lowest[column*13 +: 13] = (first_view | below_low) ? value : low;
            assign next_second[column*13 +: 13] = first_view ? 13'h1fff : below_low ? low : below_high ? value : high;
            // With low <= high, the two smallest of {low, high, value} always
            // include low. Both sums are formed while the compare settles.
            wire [13:0] with_value = {1'b0, low} + {1'b0, value};
            wire [13:0] with_high  = {1'b0, low} + {1'b0, high};
            assign pixel_cost[column*14 +: 14]  = below_high ? with_value : with_high;
        end
    endgenerate

    dpe_clock_gate u_track_gate (
        .clk         (clk),
        .enable      (sad_valid),
        .test_enable (scan_en),
        .gated_clk   (track_clk)
    );

    always @(posedge track_clk) begin
        lowest <= next_lowest;
        second <= next_second;
    end

    // cost bundle
    // The cs_* fields hold until the next cs_valid, which comes four or more
    // cycles later because each group passes four views. The sweep relies on it.
    dpe_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (finish_views),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        cs_cost        <= pixel_cost;
        cs_row         <= sad_tag[8:4];
        cs_group       <= sad_tag[3:2];
        cs_last_plane  <= sad_tag[9];
        cs_first_plane <= sad_tag[10];
        cs_plane       <= sad_tag[18:11];
    end

    always @(posedge clk) begin
        if (!rst_n)
            cs_valid <= 1'b0;
        else
            cs_valid <= finish_views;
    end

endmodule
