// Sweep state, parabola fit and drain.
// Each cost update reads the 64-bit states of its eight centres from one macro
// pair, keeps the lowest cost with its plane and the costs of the planes on
// either side, and writes the states back two cycles later. In the last plane
// the fit refines the index over three more cycles and {cost, index} is
// written in place, and the drain reads finished rows in raster order into
// the output FIFO whenever their macro is free and the FIFO has room.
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

    // update pipeline
    // The cs_* fields hold for four cycles after cs_valid, so the update and
    // the write back two cycles later read them directly.
    reg update_read;
    reg update_write;
    reg fit_load;
    reg fit_first;
    reg fit_second;
    reg fit_final;

    always @(posedge clk) begin
        if (!rst_n) begin
            update_read  <= 1'b0;
            update_write <= 1'b0;
            fit_load     <= 1'b0;
            fit_first    <= 1'b0;
            fit_second   <= 1'b0;
            fit_final    <= 1'b0;
        end else begin
            update_read  <= cs_valid;
            update_write <= update_read & ~cs_last_plane;
            fit_load     <= update_read & cs_last_plane;
            fit_first    <= fit_load;
            fit_second   <= fit_first;
            fit_final    <= fit_second;
        end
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

    // state update
    // cm and cp are left as they fall at plane 0 and when a new best is taken,
    // because the fit reads them only once planes b - 1 and b + 1 have set them.
    wire [LANES*64-1:0] pair_word = cs_group[0] ? macro_data[1023:512] : macro_data[511:0];
    wire [7:0]          previous_plane = cs_plane - 8'd1;
    wire [LANES*64-1:0] updated_state;
    reg  [LANES*64-1:0] state_word;
    wire                state_clk;

    generate
        for (centre = 0; centre < LANES; centre = centre + 1) begin : update
            wire [63:0] old_state   = pair_word[centre*64 +: 64];
            wire [13:0] cost        = cs_cost[centre*14 +: 14];
            wire [13:0] old_best    = old_state[13:0];
            wire [7:0]  old_plane   = old_state[21:14];
            wire [13:0] old_cm      = old_state[35:22];
            wire [13:0] old_cp      = old_state[49:36];
            wire [13:0] old_latest  = old_state[63:50];
            wire        lower       = cost < old_best;
            wire        follows     = old_plane == previous_plane;
            wire        take        = cs_first_plane | lower;
            wire [13:0] new_cm      = lower ? old_latest : old_cm;
            wire [13:0] new_cp      = follows ? cost : old_cp;
            assign updated_state[centre*64 +: 64] = {cost, new_cp, new_cm, take ? cs_plane : old_plane, take ? cost : old_best};
        end
    endgenerate

    dpe_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (update_read),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    // Loads at most once in four cycles, so a last-plane word stays here
    // until its fit is written.
    always @(posedge state_clk) begin
        state_word <= updated_state;
    end

    // parabola fit
    reg  [LANES*15-1:0] fit_den;
    reg  [LANES-1:0]    fit_negative;
    reg  [LANES-1:0]    fit_flat;
    reg  [4:0]          fit_row;
    reg  [1:0]          fit_group;
    reg  [LANES*15-1:0] fit_remainder;
    reg  [LANES-1:0]    fit_clamp;
    reg  [LANES-1:0]    fit_bit2;
    reg  [LANES-1:0]    fit_bit1;
    wire [LANES*15-1:0] setup_den;
    wire [LANES-1:0]    setup_negative;
    wire [LANES-1:0]    setup_flat;
    wire [LANES*15-1:0] setup_magnitude;
    wire [LANES*15-1:0] step_remainder;
    wire [LANES-1:0]    step_bit;
    wire [LANES-1:0]    step_clamp;
    wire [LANES*32-1:0] fit_result;
    wire                setup_clk;
    wire                step_clk;

    generate
        for (centre = 0; centre < LANES; centre = centre + 1) begin : fit
            wire [13:0] best      = state_word[centre*64 +: 14];
            wire [7:0]  plane     = state_word[centre*64+14 +: 8];
            wire [13:0] cm        = state_word[centre*64+22 +: 14];
            wire [13:0] cp        = state_word[centre*64+36 +: 14];
            wire [14:0] den_sum   = {1'b0, cm} + {1'b0, cp} - {best, 1'b0};

            // setup
            // Every state that the update builds has cm > best and cp >= best
            // once 0 < plane < N - 1, so den is at least 1 wherever the fit is used
            // and the zero-denominator case of the fit never arises.
            assign setup_den[centre*15 +: 15]       = den_sum;
            assign setup_negative[centre]           = cm < cp;
            assign setup_magnitude[centre*15 +: 15] = (cm < cp) ? {1'b0, cp - cm} : {1'b0, cm - cp};
            assign setup_flat[centre]               = (plane == 8'd0) | (plane == cs_plane);

            // one restoring step
            wire [14:0] den       = fit_den[centre*15 +: 15];
            wire [14:0] remainder = fit_remainder[centre*15 +: 15];
            wire [15:0] shifted   = {remainder, 1'b0};
            assign step_bit[centre]                = shifted >= {1'b0, den};
            assign step_remainder[centre*15 +: 15] = step_bit[centre] ? shifted[14:0] - den : shifted[14:0];
            assign step_clamp[centre]              = remainder >= den;

            // offset and index
            wire [3:0] quotient  = fit_clamp[centre] ? 4'd8 : {1'b0, fit_bit2[centre], fit_bit1[centre], step_bit[centre]};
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
        fit_row      <= cs_row;
        fit_group    <= cs_group;
    end

    dpe_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (fit_load | fit_first | fit_second),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk) begin
        fit_remainder <= fit_load ? setup_magnitude : step_remainder;
        if (fit_first) begin
            fit_clamp <= step_clamp;
            fit_bit2  <= step_bit;
        end
        if (fit_second)
            fit_bit1 <= step_bit;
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
    reg         drain_capture;
    reg  [1:0]  capture_macro;
    reg         capture_last;
    reg         beat_pending;
    reg         hold_last;
    reg  [63:0] hold;

    // Word w (1 to 7) of a state row holds state columns 4w to 4w+3, in group
    // w/2 and the pair's second macro for odd w.
    wire [1:0]  drain_macro   = drain_word[1:0];
    wire [5:0]  drain_address = {drain_pointer, drain_word[2]};
    wire        row_end       = drain_word == 3'd7;
    wire        drain_issue   = row_ready[drain_pointer] & (credits >= 4'd2) & ~drain_capture & ~macro_busy[drain_macro];

    // macro ports
    wire [5:0] update_address = {cs_row, cs_group[1]};
    wire [5:0] final_address  = {fit_row, fit_group[1]};

    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : port
            localparam PAIR = macro / 2;
            wire read_update  = cs_valid & (cs_group[0] == PAIR[0]);
            wire write_update = update_write & (cs_group[0] == PAIR[0]);
            wire write_final  = fit_final & (fit_group[0] == PAIR[0]);
            wire drain_read   = drain_issue & (drain_macro == macro);
            assign macro_busy[macro]        = read_update | write_update | write_final;
            assign macro_enable[macro]      = macro_busy[macro] | drain_read;
            assign macro_write[macro]       = write_update | write_final;
            assign macro_address[macro*6 +: 6] = write_final ? final_address : (read_update | write_update) ? update_address : drain_address;
        end
    endgenerate

    // drain control
    // The gate opens with the last update of a tile, after every slot of the
    // tile has issued, and closes once the drain has read row 31. The next
    // tile spends 64 slots on rows 0 to 3 before it looks at the gate, which
    // is longer than an update takes from issue to here.
    wire gate_open  = cs_valid & cs_last_plane & (cs_row == 5'd31) & (cs_group == 2'd3);
    wire gate_close = drain_issue & row_end & (drain_pointer == 5'd31);

    assign drain_row = drain_gate ? {1'b0, drain_pointer} : 6'd32;

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_pointer <= 5'd4;
            drain_word    <= 3'd1;
            row_ready     <= 28'd0;
            drain_gate    <= 1'b0;
            credits       <= OUTPUT_ENTRIES;
            drain_capture <= 1'b0;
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
            if (fit_final & (fit_group == 2'd3))
                row_ready[fit_row] <= 1'b1;

            if (gate_open)
                drain_gate <= 1'b1;
            else if (gate_close)
                drain_gate <= 1'b0;

            credits <= credits - (drain_issue ? 4'd2 : 4'd0) + {3'd0, dr_credit_return};

            drain_capture <= drain_issue;
            capture_last  <= gate_close;
            beat_pending  <= drain_capture;
            hold_last     <= capture_last;
            dr_valid      <= drain_capture | beat_pending;
            dr_last       <= hold_last;
        end
    end

    always @(posedge clk) begin
        capture_macro <= drain_macro;
    end

    // output beats
    wire [31:0]  drain_pixel0 = macro_data[capture_macro*256 +: 32];
    wire [31:0]  drain_pixel1 = macro_data[capture_macro*256 + 64 +: 32];
    wire [31:0]  drain_pixel2 = macro_data[capture_macro*256 + 128 +: 32];
    wire [31:0]  drain_pixel3 = macro_data[capture_macro*256 + 192 +: 32];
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
