// Sweep state, parabola fit and drain.
// A cost update is registered on arrival and reads the 64-bit states of its
// eight centres from one macro pair into read registers. The next cycle
// compares them with the new costs, the one after builds the updated states,
// and these are written back five cycles after cs_valid. In the last plane the
// fit refines the index over three more cycles and writes {cost, index} in
// place, and the drain reads finished rows in raster order into the output
// FIFO whenever their macro is free and the FIFO has room.
module dpe_sweep #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 cs_valid,
    input  wire [4:0]           cs_row,
    input  wire [1:0]           cs_group,
    input  wire [7:0]           cs_plane,
    input  wire                 cs_first_plane,
    input  wire                 cs_last_plane,
    input  wire [LANES*14-1:0]  cs_cost,

    input  wire                 dr_credit_return,
    output wire [5:0]           drain_row,
    output reg                  dr_valid,
    output reg  [63:0]          dr_data,
    output reg                  dr_last
);

    // Must equal the entries of dpe_depth_out.
    localparam OUTPUT_ENTRIES = 4'd8;

    genvar centre;
    genvar macro;

    // state layout per centre
    // [13:0] best cost, [21:14] best plane, [35:22] cm, [49:36] cp, [63:50] latest cost
    // After the last plane: [15:0] index, [31:16] cost

    // cost bundle
    reg                 arrive_valid;
    reg  [4:0]          arrive_row;
    reg  [1:0]          arrive_group;
    reg  [7:0]          arrive_plane;
    reg                 arrive_first;
    reg                 arrive_last;
    reg  [LANES*14-1:0] arrive_cost;
    wire                arrive_clk;

    dpe_clock_gate u_arrive_gate (
        .clk         (clk),
        .enable      (cs_valid),
        .test_enable (scan_en),
        .gated_clk   (arrive_clk)
    );

    always @(posedge arrive_clk) begin
        arrive_row   <= cs_row;
        arrive_group <= cs_group;
        arrive_plane <= cs_plane;
        arrive_first <= cs_first_plane;
        arrive_last  <= cs_last_plane;
        arrive_cost  <= cs_cost;
    end

    // update pipeline
    // An update arrives at most once in four cycles and consecutive updates
    // use different macro pairs. Each stage register below is therefore free
    // again before the next update needs it, and no stage stalls.
    reg read_return;
    reg compare_stage;
    reg update_stage;
    reg update_write;
    reg fit_load;
    reg fit_first;
    reg fit_second;
    reg fit_final;

    always @(posedge clk) begin
        if (!rst_n) begin
            arrive_valid  <= 1'b0;
            read_return   <= 1'b0;
            compare_stage <= 1'b0;
            update_stage  <= 1'b0;
            update_write  <= 1'b0;
            fit_load      <= 1'b0;
            fit_first     <= 1'b0;
            fit_second    <= 1'b0;
            fit_final     <= 1'b0;
        end else begin
            arrive_valid  <= cs_valid;
            read_return   <= arrive_valid;
            compare_stage <= read_return;
            update_stage  <= compare_stage;
            update_write  <= update_stage & ~arrive_last;
            fit_load      <= update_stage & arrive_last;
            fit_first     <= fit_load;
            fit_second    <= fit_first;
            fit_final     <= fit_second;
        end
    end

    // The pair select fans out to hundreds of bits, so each stage takes it
    // one-hot from its own flops.
    reg compare_even;
    reg compare_odd;
    reg update_even;
    reg update_odd;

    always @(posedge clk) begin
        compare_even <= ~arrive_group[0];
        compare_odd  <= arrive_group[0];
        update_even  <= ~arrive_group[0];
        update_odd   <= arrive_group[0];
    end

    // state macros
    wire [4*256-1:0] macro_data;
    wire [3:0]       macro_enable;
    wire [3:0]       macro_write;
    wire [4*6-1:0]   macro_address;
    wire [3:0]       macro_busy;
    wire [255:0]     write_low;
    wire [255:0]     write_high;

    dpe_sram_64x256 u_state0 (
        .clk        (clk),
        .enable     (macro_enable[0]),
        .write      (macro_write[0]),
        .address    (macro_address[0*6 +: 6]),
        .write_data (write_low),
        .read_data  (macro_data[0*256 +: 256])
    );

    dpe_sram_64x256 u_state1 (
        .clk        (clk),
        .enable     (macro_enable[1]),
        .write      (macro_write[1]),
        .address    (macro_address[1*6 +: 6]),
        .write_data (write_high),
        .read_data  (macro_data[1*256 +: 256])
    );

    dpe_sram_64x256 u_state2 (
        .clk        (clk),
        .enable     (macro_enable[2]),
        .write      (macro_write[2]),
        .address    (macro_address[2*6 +: 6]),
        .write_data (write_low),
        .read_data  (macro_data[2*256 +: 256])
    );

    dpe_sram_64x256 u_state3 (
        .clk        (clk),
        .enable     (macro_enable[3]),
        .write      (macro_write[3]),
        .address    (macro_address[3*6 +: 6]),
        .write_data (write_high),
        .read_data  (macro_data[3*256 +: 256])
    );

    // read registers
    // Every macro output goes straight into its own register. A write cycle
    // also drives rd_out with a word that nothing needs, so the registers
    // load only after reads.
    reg  [3:0]       macro_reading;
    wire [4*256-1:0] read_data;

    always @(posedge clk) begin
        if (!rst_n)
            macro_reading <= 4'd0;
        else
            macro_reading <= macro_enable & ~macro_write;
    end

    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : read_register
            reg  [255:0] word;
            wire         word_clk;

            dpe_clock_gate u_gate (
                .clk         (clk),
                .enable      (macro_reading[macro]),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word <= macro_data[macro*256 +: 256];
            end

            assign read_data[macro*256 +: 256] = word;
        end
    endgenerate

    // compare
    // Both pairs are compared and the pair select acts on the results, to
    // keep its fanout off the comparators. The cost compare is split at bit 7
    // and finished in the update stage.
    wire [7:0]       previous_plane = arrive_plane - 8'd1;
    wire [LANES-1:0] compare_high_less;
    wire [LANES-1:0] compare_high_equal;
    wire [LANES-1:0] compare_low_less;
    wire [LANES-1:0] compare_follows;
    reg  [LANES-1:0] update_high_less;
    reg  [LANES-1:0] update_high_equal;
    reg  [LANES-1:0] update_low_less;
    reg  [LANES-1:0] update_follows;

    generate
        for (centre = 0; centre < LANES; centre = centre + 1) begin : compare
            wire [21:0] even_state      = read_data[centre*64 +: 22];
            wire [21:0] odd_state       = read_data[512 + centre*64 +: 22];
            wire [13:0] cost            = arrive_cost[centre*14 +: 14];
            wire        even_high_less  = cost[13:7] < even_state[13:7];
            wire        odd_high_less   = cost[13:7] < odd_state[13:7];
            wire        even_high_equal = cost[13:7] == even_state[13:7];
            wire        odd_high_equal  = cost[13:7] == odd_state[13:7];
            wire        even_low_less   = cost[6:0] < even_state[6:0];
            wire        odd_low_less    = cost[6:0] < odd_state[6:0];
            wire        even_follows    = even_state[21:14] == previous_plane;
            wire        odd_follows     = odd_state[21:14] == previous_plane;
            assign compare_high_less[centre]  = (compare_even & even_high_less) | (compare_odd & odd_high_less);
            assign compare_high_equal[centre] = (compare_even & even_high_equal) | (compare_odd & odd_high_equal);
            assign compare_low_less[centre]   = (compare_even & even_low_less) | (compare_odd & odd_low_less);
            assign compare_follows[centre]    = (compare_even & even_follows) | (compare_odd & odd_follows);
        end
    endgenerate

    always @(posedge clk) begin
        update_high_less  <= compare_high_less;
        update_high_equal <= compare_high_equal;
        update_low_less   <= compare_low_less;
        update_follows    <= compare_follows;
    end

    // state update
    // cm and cp are left as they fall at plane 0 and when a new best is taken,
    // because the fit reads them only once planes b - 1 and b + 1 have set them.
    wire [LANES*64-1:0] pair_word = ({LANES*64{update_odd}} & read_data[1023:512]) | ({LANES*64{update_even}} & read_data[511:0]);
    wire [LANES*64-1:0] updated_state;
    reg  [LANES*64-1:0] state_word;
    reg  [4:0]          state_row;
    reg  [1:0]          state_group;
    reg  [7:0]          state_plane;
    wire                state_clk;

    generate
        for (centre = 0; centre < LANES; centre = centre + 1) begin : update
            wire [63:0] old_state  = pair_word[centre*64 +: 64];
            wire [13:0] cost       = arrive_cost[centre*14 +: 14];
            wire [13:0] old_best   = old_state[13:0];
            wire [7:0]  old_plane  = old_state[21:14];
            wire [13:0] old_cm     = old_state[35:22];
            wire [13:0] old_cp     = old_state[49:36];
            wire [13:0] old_latest = old_state[63:50];
            wire        lower      = update_high_less[centre] | (update_high_equal[centre] & update_low_less[centre]);
            wire        take       = arrive_first | lower;
            wire [13:0] new_cm     = lower ? old_latest : old_cm;
            wire [13:0] new_cp     = update_follows[centre] ? cost : old_cp;
            wire [7:0]  new_plane  = take ? arrive_plane : old_plane;
            wire [13:0] new_best   = take ? cost : old_best;
            assign updated_state[centre*64 +: 64] = {cost, new_cp, new_cm, new_plane, new_best};
        end
    endgenerate

    dpe_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (update_stage),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    // Loads at most once in four cycles, so a last-plane word stays here
    // until its fit is written.
    always @(posedge state_clk) begin
        state_word  <= updated_state;
        state_row   <= arrive_row;
        state_group <= arrive_group;
        state_plane <= arrive_plane;
    end

    // parabola fit
    reg  [LANES*15-1:0] fit_den;
    reg  [LANES*17-1:0] fit_triple;
    reg  [LANES-1:0]    fit_negative;
    reg  [LANES-1:0]    fit_flat;
    reg  [LANES*15-1:0] fit_remainder;
    reg  [LANES-1:0]    fit_clamp;
    reg  [LANES-1:0]    fit_bit2;
    reg  [LANES-1:0]    fit_bit1;
    reg  [LANES-1:0]    fit_bit0;
    wire [LANES*15-1:0] setup_den;
    wire [LANES-1:0]    setup_negative;
    wire [LANES-1:0]    setup_flat;
    wire [LANES*15-1:0] setup_magnitude;
    wire [LANES*15-1:0] step_remainder;
    wire [LANES*17-1:0] step_triple;
    wire [LANES-1:0]    step_bit;
    wire [LANES-1:0]    step_clamp;
    wire [LANES-1:0]    last_bit;
    wire [LANES*32-1:0] fit_result;
    wire                setup_clk;
    wire                step_clk;

    generate
        for (centre = 0; centre < LANES; centre = centre + 1) begin : fit
            wire [13:0] best        = state_word[centre*64 +: 14];
            wire [7:0]  plane       = state_word[centre*64+14 +: 8];
            wire [13:0] cm          = state_word[centre*64+22 +: 14];
            wire [13:0] cp          = state_word[centre*64+36 +: 14];
            wire [14:0] den_sum     = {1'b0, cm} + {1'b0, cp} - {best, 1'b0};
            wire [14:0] cm_minus_cp = {1'b0, cm} - {1'b0, cp};
            wire [14:0] cp_minus_cm = {1'b0, cp} - {1'b0, cm};

            // setup
            // Every state that the update builds has cm > best and cp >= best
            // once 0 < plane < N - 1, so den is at least 1 wherever the fit is used
            // and the zero-denominator case of the fit never arises.
            assign setup_den[centre*15 +: 15]       = den_sum;
            // The sign of one difference picks between both, to keep a
            // compare out of the magnitude.
            assign setup_negative[centre]           = cm_minus_cp[14];
            assign setup_magnitude[centre*15 +: 15] = cm_minus_cp[14] ? cp_minus_cm : cm_minus_cp;
            assign setup_flat[centre]               = (plane == 8'd0) | (plane == state_plane);

            // restoring steps
            // The first cycle gives bit 2 and the clamp. The second gives bits
            // 1 and 0 together by comparing 4 r against both den and 3 den, so
            // bit 0 does not wait for the remainder of bit 1.
            wire [14:0] den       = fit_den[centre*15 +: 15];
            wire [14:0] remainder = fit_remainder[centre*15 +: 15];
            wire [16:0] triple    = fit_triple[centre*17 +: 17];
            wire [15:0] shifted   = {remainder, 1'b0};
            wire [16:0] quadruple = {remainder, 2'b00};
            assign step_bit[centre]                = shifted >= {1'b0, den};
            assign step_remainder[centre*15 +: 15] = step_bit[centre] ? shifted[14:0] - den : shifted[14:0];
            assign step_clamp[centre]              = remainder >= den;
            assign step_triple[centre*17 +: 17]    = {2'b00, den} + {1'b0, den, 1'b0};
            assign last_bit[centre]                = step_bit[centre] ? quadruple >= triple : quadruple >= {2'b00, den};

            // offset and index
            wire [3:0] quotient  = fit_clamp[centre] ? 4'd8 : {1'b0, fit_bit2[centre], fit_bit1[centre], fit_bit0[centre]};
            wire [3:0] offset    = fit_flat[centre] ? 4'd0 : quotient;
            wire       borrow    = fit_negative[centre] & (offset != 4'd0);
            wire [7:0] index_int = borrow ? plane - 8'd1 : plane;
            wire [3:0] index_frac = borrow ? 4'd0 - offset : offset;
            assign fit_result[centre*32 +: 32] = {2'b00, best, 4'b0000, index_int, index_frac};
        end
    endgenerate

    dpe_clock_gate u_setup_gate (
        .clk         (clk),
        .enable      (fit_load),
        .test_enable (scan_en),
        .gated_clk   (setup_clk)
    );

    always @(posedge setup_clk) begin
        fit_den      <= setup_den;
        fit_negative <= setup_negative;
        fit_flat     <= setup_flat;
    end

    dpe_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (fit_load | fit_first | fit_second),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk) begin
        if (fit_load)
            fit_remainder <= setup_magnitude;
        if (fit_first) begin
            fit_remainder <= step_remainder;
            fit_triple    <= step_triple;
            fit_clamp     <= step_clamp;
            fit_bit2      <= step_bit;
        end
        if (fit_second) begin
            fit_bit1 <= step_bit;
            fit_bit0 <= last_bit;
        end
    end

    // write data
    wire [LANES*64-1:0] final_word;

    generate
        for (centre = 0; centre < LANES; centre = centre + 1) begin : final_state
            assign final_word[centre*64 +: 64] = {state_word[centre*64+32 +: 32], fit_result[centre*32 +: 32]};
        end
    endgenerate

    assign write_low  = fit_final ? final_word[255:0] : state_word[255:0];
    assign write_high = fit_final ? final_word[511:256] : state_word[511:256];

    // drain position
    reg  [4:0]  drain_pointer;
    reg  [2:0]  drain_word;
    reg  [31:4] row_ready;
    reg         drain_gate;
    reg  [3:0]  credits;
    reg         drain_ready;
    reg         drain_return;
    reg         drain_capture;
    reg  [1:0]  return_macro;
    reg  [3:0]  capture_select;
    reg         return_last;
    reg         capture_last;
    reg         beat_pending;
    reg         hold_last;
    reg  [63:0] hold;

    // Word w (1 to 7) of a state row holds state columns 4w to 4w+3, in group
    // w/2 and the pair's second macro for odd w.
    wire [1:0]  drain_macro   = drain_word[1:0];
    wire [5:0]  drain_address = {drain_pointer, drain_word[2]};
    wire        row_end       = drain_word == 3'd7;
    wire        drain_issue   = drain_ready & ~drain_return & ~macro_busy[drain_macro];

    // macro ports
    // A drain read that would return into the pair's read registers while
    // the update still reads them is held off for that cycle.
    wire [5:0] read_address  = {arrive_row, arrive_group[1]};
    wire [5:0] state_address = {state_row, state_group[1]};

    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : port
            localparam PAIR = macro / 2;
            wire read_update = arrive_valid & (arrive_group[0] == PAIR[0]);
            wire read_hold   = read_return & (arrive_group[0] == PAIR[0]);
            wire write_state = (update_write | fit_final) & (state_group[0] == PAIR[0]);
            wire drain_read  = drain_issue & (drain_macro == macro);
            assign macro_busy[macro]        = read_update | read_hold | write_state;
            assign macro_enable[macro]      = read_update | write_state | drain_read;
            assign macro_write[macro]       = write_state;
            assign macro_address[macro*6 +: 6] = write_state ? state_address : read_update ? read_address : drain_address;
        end
    endgenerate

    // drain control
    // The gate opens with the last update of a tile, after every slot of the
    // tile has issued, and closes once the drain has read row 31. The next
    // tile spends 64 slots on rows 0 to 3 before it looks at the gate, which
    // is longer than an update takes from issue to here.
    wire gate_open  = arrive_valid & arrive_last & (arrive_row == 5'd31) & (arrive_group == 2'd3);
    wire gate_close = drain_issue & row_end & (drain_pointer == 5'd31);

    assign drain_row = drain_gate ? {1'b0, drain_pointer} : 6'd32;

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_pointer <= 5'd4;
            drain_word    <= 3'd1;
            row_ready     <= 28'd0;
            drain_gate    <= 1'b0;
            credits       <= OUTPUT_ENTRIES;
            drain_ready   <= 1'b0;
            drain_return  <= 1'b0;
            drain_capture <= 1'b0;
            return_last   <= 1'b0;
            capture_last  <= 1'b0;
            beat_pending  <= 1'b0;
            hold_last     <= 1'b0;
            dr_valid      <= 1'b0;
            dr_last       <= 1'b0;
        end else begin
            if (drain_issue) begin
                drain_word <= row_end ? 3'd1 : drain_word + 3'd1;
                if (row_end)
                    drain_pointer <= (drain_pointer == 5'd31) ? 5'd4 : drain_pointer + 5'd1;
            end

            if (drain_issue & row_end)
                row_ready[drain_pointer] <= 1'b0;
            if (fit_final & (state_group == 2'd3))
                row_ready[state_row] <= 1'b1;

            if (gate_open)
                drain_gate <= 1'b1;
            else if (gate_close)
                drain_gate <= 1'b0;

            credits <= credits - (drain_issue ? 4'd2 : 4'd0) + {3'd0, dr_credit_return};

            // A cycle late, which only delays the drain, because every issue
            // blocks the next cycle and so never acts on a stale copy.
            drain_ready <= row_ready[drain_pointer] & (credits >= 4'd2);

            drain_return  <= drain_issue;
            drain_capture <= drain_return;
            return_last   <= gate_close;
            capture_last  <= return_last;
            beat_pending  <= drain_capture;
            hold_last     <= capture_last;
            dr_valid      <= drain_capture | beat_pending;
            dr_last       <= hold_last;
        end
    end

    always @(posedge clk) begin
        return_macro   <= drain_macro;
        capture_select <= 4'b0001 << return_macro;
    end

    // output beats
    // The read registers of the four macros lie far apart, so the word is
    // picked by a one-hot select with one flop per macro.
    wire [4*128-1:0] masked_pixels;
    wire [127:0]     drain_pixels;

    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : drain_select
            wire [31:0] pixel0 = read_data[macro*256 +: 32];
            wire [31:0] pixel1 = read_data[macro*256 + 64 +: 32];
            wire [31:0] pixel2 = read_data[macro*256 + 128 +: 32];
            wire [31:0] pixel3 = read_data[macro*256 + 192 +: 32];

            assign masked_pixels[macro*128 +: 128] = {128{capture_select[macro]}} & {pixel3, pixel2, pixel1, pixel0};
        end
    endgenerate

    assign drain_pixels = masked_pixels[127:0] | masked_pixels[255:128] | masked_pixels[383:256] | masked_pixels[511:384];

    wire [31:0]  drain_pixel0 = drain_pixels[31:0];
    wire [31:0]  drain_pixel1 = drain_pixels[63:32];
    wire [31:0]  drain_pixel2 = drain_pixels[95:64];
    wire [31:0]  drain_pixel3 = drain_pixels[127:96];
    wire         output_clk;
    wire         hold_clk;

    dpe_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (drain_capture | beat_pending),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    dpe_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (drain_capture),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge output_clk) begin
        dr_data <= drain_capture ? {drain_pixel1, drain_pixel0} : hold;
    end

    always @(posedge hold_clk) begin
        hold <= {drain_pixel3, drain_pixel2};
    end

endmodule
