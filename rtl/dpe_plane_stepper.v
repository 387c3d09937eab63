// The plane stepper keeps each view's homography and step, projects both ends of every row and fills the lane coordinate
// register. It copies the pending bank on the start decision and begins the tile one cycle later. The launch side then
// sends the sixteen divisions of each row through one pipelined divider into a queue of three row sets, and the read
// side turns the oldest complete set into rounded lane coordinates, one (row, group, view) a cycle.
module dpe_plane_stepper #(
    parameter LANES = 8,
    parameter GB    = 2
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               start,
    input  wire [7:0]         pend_planes_m1,
    input  wire [4*9*32-1:0]  pend_h0,
    input  wire [4*9*32-1:0]  pend_delta,
    input  wire               lc_ready,
    output reg                param_copy,
    output reg                busy,
    output reg                lc_valid,
    output reg  [7:0]         lc_plane,
    output reg                lc_first_plane,
    output reg                lc_last_plane,
    output reg  [4:0]         lc_row,
    output reg  [GB-1:0]      lc_group,
    output reg  [1:0]         lc_view,
    output reg                lc_tile_last,
    output reg  [LANES*6-1:0] lc_x_int,
    output reg  [LANES*4-1:0] lc_x_frac,
    output reg  [LANES*6-1:0] lc_y_int,
    output reg  [LANES*4-1:0] lc_y_frac,
    output reg  [LANES-1:0]   lc_inside
);

    localparam VIEW_BITS  = 9 * 32;
    localparam ENTRY_BITS = 19;
    localparam SET_BITS   = 16 * ENTRY_BITS;

    genvar v;
    genvar s;
    genvar i;
    genvar j;

    // Tile start and flag clear
    reg start_delayed;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_delayed <= 1'b0;
            param_copy    <= 1'b0;
        end else begin
            start_delayed <= start;
            param_copy    <= start || start_delayed;
        end
    end

    // Tile in progress
    always @(posedge clk) begin
        if (!rst_n)
            busy <= 1'b0;
        else if (start)
            busy <= 1'b1;
        else if (lc_valid && lc_ready && lc_tile_last)
            busy <= 1'b0;
    end

    // Launch counters
    reg       launch_active;
    reg [7:0] launch_plane;
    reg [4:0] launch_row;
    reg [3:0] launch_slot;
    reg [1:0] launch_set;
    reg [2:0] set_allocated;
    reg [2:0] set_ready;
    reg [7:0] planes_m1;

    wire [1:0] launch_view     = launch_slot[3:2];
    wire       launch_end      = launch_slot[1];
    wire       launch_y        = launch_slot[0];
    wire       row_begin       = launch_slot == 4'd0;
    wire       row_end         = launch_slot == 4'd15;
    wire       launch_fire     = launch_active && (!row_begin || !set_allocated[launch_set]);
    wire [1:0] launch_set_next = (launch_set == 2'd2) ? 2'd0 : launch_set + 2'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            launch_active <= 1'b0;
            launch_set    <= 2'd0;
        end else if (start_delayed) begin
            launch_active <= 1'b1;
            launch_plane  <= 8'd0;
            launch_row    <= 5'd0;
            launch_slot   <= 4'd0;
        end else if (launch_fire) begin
            launch_slot <= launch_slot + 4'd1;
            if (row_end) begin
                launch_row <= launch_row + 5'd1;
                launch_set <= launch_set_next;
                if (launch_row == 5'd31) begin
                    launch_plane <= launch_plane + 8'd1;
                    if (launch_plane == planes_m1)
                        launch_active <= 1'b0;
                end
            end
        end
    end

    // Working step and plane count
    wire                   delta_clk;
    reg  [4*VIEW_BITS-1:0] delta;

    dpe_clock_gate u_delta_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (delta_clk)
    );

    always @(posedge delta_clk) begin
        delta     <= pend_delta;
        planes_m1 <= pend_planes_m1;
    end

    // Working homographies and row accumulators
    // Accumulator c of a view holds h[3c+2] + y * h[3c+1] for the row y being launched. Row 0 reads h[3c+2] itself, so a
    // view's homography can step to the next plane right after its last launch of row 31.
    wire [4*VIEW_BITS-1:0] homography_all;
    wire [4*3*37-1:0]      accumulator_all;
    wire [VIEW_BITS-1:0]   homography_next;
    wire [3*37-1:0]        accumulator_next;
    wire                   row_step   = launch_fire && (launch_slot[1:0] == 2'd3);
    wire                   plane_step = row_step && (launch_row == 5'd31);

    generate
        for (v = 0; v < 4; v = v + 1) begin : view
            wire                 homography_clk;
            wire                 accumulator_clk;
            wire                 launching = launch_view == v;
            reg  [VIEW_BITS-1:0] homography;
            reg  [3*37-1:0]      accumulator;

            dpe_clock_gate u_homography_gate (
                .clk         (clk),
                .enable      (start || (plane_step && launching)),
                .test_enable (scan_en),
                .gated_clk   (homography_clk)
            );

            // The copy only comes while no launch runs, so a flop selects the source and start drives just the gates.
            always @(posedge homography_clk) begin
                if (!launch_active)
                    homography <= pend_h0[v*VIEW_BITS +: VIEW_BITS];
                else
                    homography <= homography_next;
            end

            dpe_clock_gate u_accumulator_gate (
                .clk         (clk),
                .enable      (row_step && launching),
                .test_enable (scan_en),
                .gated_clk   (accumulator_clk)
            );

            always @(posedge accumulator_clk) begin
                accumulator <= accumulator_next;
            end

            assign homography_all[v*VIEW_BITS +: VIEW_BITS] = homography;
            assign accumulator_all[v*3*37 +: 3*37]          = accumulator;
        end
    endgenerate

    // Launching view
    reg [VIEW_BITS-1:0] homography;
    reg [VIEW_BITS-1:0] step;
    reg [3*37-1:0]      accumulator;

    always @(*) begin
        case (launch_view)
            2'd0: begin
                homography  = homography_all[0*VIEW_BITS +: VIEW_BITS];
                step        = delta[0*VIEW_BITS +: VIEW_BITS];
                accumulator = accumulator_all[0*3*37 +: 3*37];
            end
            2'd1: begin
                homography  = homography_all[1*VIEW_BITS +: VIEW_BITS];
                step        = delta[1*VIEW_BITS +: VIEW_BITS];
                accumulator = accumulator_all[1*3*37 +: 3*37];
            end
            2'd2: begin
                homography  = homography_all[2*VIEW_BITS +: VIEW_BITS];
                step        = delta[2*VIEW_BITS +: VIEW_BITS];
                accumulator = accumulator_all[2*3*37 +: 3*37];
            end
            default: begin
                homography  = homography_all[3*VIEW_BITS +: VIEW_BITS];
                step        = delta[3*VIEW_BITS +: VIEW_BITS];
                accumulator = accumulator_all[3*3*37 +: 3*37];
            end
        endcase
    end

    // Next plane, each entry modulo 2^32
    generate
        for (i = 0; i < 9; i = i + 1) begin : entry
            assign homography_next[i*32 +: 32] = homography[i*32 +: 32] + step[i*32 +: 32];
        end
    endgenerate

    // Row start values and the next row
    // With entries below 2^31 in magnitude and x, y up to 32, the accumulators fit 37 bits and u, v, w fit 38.
    wire signed [36:0] row_base [0:2];

    generate
        for (i = 0; i < 3; i = i + 1) begin : term
            wire signed [36:0] constant_term = {{5{homography[(3*i+2)*32+31]}}, homography[(3*i+2)*32 +: 32]};
            wire signed [36:0] row_term      = {{5{homography[(3*i+1)*32+31]}}, homography[(3*i+1)*32 +: 32]};
            wire signed [36:0] accumulated   = accumulator[i*37 +: 37];

            assign row_base[i]                  = (launch_row == 5'd0) ? constant_term : accumulated;
            assign accumulator_next[i*37 +: 37] = row_base[i] + row_term;
        end
    endgenerate

    // Division operands, u or v over w at x = 0 or x = 32
    wire signed [31:0] column_x         = homography[0*32 +: 32];
    wire signed [31:0] column_y         = homography[3*32 +: 32];
    wire signed [31:0] column_w         = homography[6*32 +: 32];
    wire signed [31:0] column_numerator = launch_y ? column_y : column_x;
    wire signed [36:0] base_numerator   = launch_y ? row_base[1] : row_base[0];
    wire signed [37:0] end_numerator    = launch_end ? {column_numerator[31], column_numerator, 5'd0} : 38'd0;
    wire signed [37:0] end_denominator  = launch_end ? {column_w[31], column_w, 5'd0} : 38'd0;
    wire signed [37:0] numerator        = base_numerator + end_numerator;
    wire signed [37:0] denominator      = row_base[2] + end_denominator;

    // Divider
    wire               result_valid;
    wire               result_last;
    wire signed [17:0] quotient;
    wire               quotient_ok;

    dpe_divider u_divider (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .active       (busy),
        .launch_valid (launch_fire),
        .launch_last  (row_end),
        .numerator    (numerator),
        .denominator  (denominator),
        .result_valid (result_valid),
        .result_last  (result_last),
        .quotient     (quotient),
        .quotient_ok  (quotient_ok)
    );

    // Row set queue
    // The results of a row arrive in launch order, so each set is a shift register. After sixteen results, entries 4v to
    // 4v + 3 hold X0, Y0, X32 and Y32 of view v, each with its ok flag on top.
    reg  [1:0]            write_set;
    reg  [1:0]            read_set;
    wire [3*SET_BITS-1:0] set_entries_all;
    wire [1:0]            write_set_next = (write_set == 2'd2) ? 2'd0 : write_set + 2'd1;
    wire [1:0]            read_set_next  = (read_set == 2'd2) ? 2'd0 : read_set + 2'd1;

    generate
        for (s = 0; s < 3; s = s + 1) begin : row_set
            wire                set_clk;
            reg  [SET_BITS-1:0] entries;

            dpe_clock_gate u_set_gate (
                .clk         (clk),
                .enable      (result_valid && (write_set == s)),
                .test_enable (scan_en),
                .gated_clk   (set_clk)
            );

            always @(posedge set_clk) begin
                entries <= {quotient_ok, quotient, entries[SET_BITS-1:ENTRY_BITS]};
            end

            assign set_entries_all[s*SET_BITS +: SET_BITS] = entries;
        end
    endgenerate

    // Read side counters
    wire lane_advance = !lc_valid || lc_ready;

    reg          read_active;
    reg [7:0]    read_plane;
    reg [4:0]    read_row;
    reg [GB+1:0] read_slot;

    wire [GB-1:0] read_group       = read_slot[GB+1:2];
    wire [1:0]    read_view        = read_slot[1:0];
    wire          read_row_end     = read_slot == {(GB+2){1'b1}};
    wire          read_first_plane = read_plane == 8'd0;
    wire          read_last_plane  = read_plane == planes_m1;
    wire          read_tile_last   = read_last_plane && (read_row == 5'd31) && read_row_end;
    wire          read_take        = read_active && set_ready[read_set] && lane_advance;
    wire          set_release      = read_take && read_row_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_set    <= 2'd0;
        end else if (start_delayed) begin
            read_active <= 1'b1;
            read_plane  <= 8'd0;
            read_row    <= 5'd0;
            read_slot   <= {(GB+2){1'b0}};
        end else if (read_take) begin
            read_slot <= read_slot + 1'b1;
            if (read_row_end) begin
                read_row <= read_row + 5'd1;
                read_set <= read_set_next;
                if (read_row == 5'd31)
                    read_plane <= read_plane + 8'd1;
                if (read_tile_last)
                    read_active <= 1'b0;
            end
        end
    end

    // Set state
    always @(posedge clk) begin
        if (!rst_n)
            write_set <= 2'd0;
        else if (result_valid && result_last)
            write_set <= write_set_next;
    end

    generate
        for (s = 0; s < 3; s = s + 1) begin : set_state
            always @(posedge clk) begin
                if (!rst_n) begin
                    set_allocated[s] <= 1'b0;
                    set_ready[s]     <= 1'b0;
                end else begin
                    if (launch_fire && row_begin && (launch_set == s))
                        set_allocated[s] <= 1'b1;
                    else if (set_release && (read_set == s))
                        set_allocated[s] <= 1'b0;

                    if (result_valid && result_last && (write_set == s))
                        set_ready[s] <= 1'b1;
                    else if (set_release && (read_set == s))
                        set_ready[s] <= 1'b0;
                end
            end
        end
    endgenerate

    // End points of the view
    reg [4*ENTRY_BITS-1:0] view_entries;

    always @(*) begin
        case ({read_set, read_view})
            4'h0:    view_entries = set_entries_all[0*SET_BITS + 0*4*ENTRY_BITS +: 4*ENTRY_BITS];
            4'h1:    view_entries = set_entries_all[0*SET_BITS + 1*4*ENTRY_BITS +: 4*ENTRY_BITS];
            4'h2:    view_entries = set_entries_all[0*SET_BITS + 2*4*ENTRY_BITS +: 4*ENTRY_BITS];
            4'h3:    view_entries = set_entries_all[0*SET_BITS + 3*4*ENTRY_BITS +: 4*ENTRY_BITS];
            4'h4:    view_entries = set_entries_all[1*SET_BITS + 0*4*ENTRY_BITS +: 4*ENTRY_BITS];
            4'h5:    view_entries = set_entries_all[1*SET_BITS + 1*4*ENTRY_BITS +: 4*ENTRY_BITS];
            4'h6:    view_entries = set_entries_all[1*SET_BITS + 2*4*ENTRY_BITS +: 4*ENTRY_BITS];
            4'h7:    view_entries = set_entries_all[1*SET_BITS + 3*4*ENTRY_BITS +: 4*ENTRY_BITS];
            4'h8:    view_entries = set_entries_all[2*SET_BITS + 0*4*ENTRY_BITS +: 4*ENTRY_BITS];
            4'h9:    view_entries = set_entries_all[2*SET_BITS + 1*4*ENTRY_BITS +: 4*ENTRY_BITS];
            4'ha:    view_entries = set_entries_all[2*SET_BITS + 2*4*ENTRY_BITS +: 4*ENTRY_BITS];
            default: view_entries = set_entries_all[2*SET_BITS + 3*4*ENTRY_BITS +: 4*ENTRY_BITS];
        endcase
    end

    wire signed [17:0] x_start   = view_entries[0*ENTRY_BITS +: 18];
    wire signed [17:0] y_start   = view_entries[1*ENTRY_BITS +: 18];
    wire signed [17:0] x_finish  = view_entries[2*ENTRY_BITS +: 18];
    wire signed [17:0] y_finish  = view_entries[3*ENTRY_BITS +: 18];
    wire               row_valid = view_entries[0*ENTRY_BITS+18] && view_entries[1*ENTRY_BITS+18] &&
                                   view_entries[2*ENTRY_BITS+18] && view_entries[3*ENTRY_BITS+18];

    // Lane pipeline valids
    reg slope_valid;
    reg base_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            slope_valid <= 1'b0;
            base_valid  <= 1'b0;
            lc_valid    <= 1'b0;
        end else if (lane_advance) begin
            slope_valid <= read_take;
            base_valid  <= slope_valid;
            lc_valid    <= base_valid;
        end
    end

    wire lane_clk;

    dpe_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_advance && busy),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // Slopes and origins
    // Lane k lies at X0 + ((k * (X32 - X0)) >>> 5) and rounds as (X + 32) >>> 6. The two floors fold into one, so the
    // sum S = k * (X32 - X0) + 32 * (X0 + 32) gives xi = S >>> 15 and fx = S[14:11].
    reg signed [18:0] slope_x;
    reg signed [18:0] slope_y;
    reg signed [18:0] origin_x;
    reg signed [18:0] origin_y;
    reg               slope_row_valid;
    reg [7:0]         slope_plane;
    reg [4:0]         slope_row;
    reg [GB-1:0]      slope_group;
    reg [1:0]         slope_view;
    reg               slope_first_plane;
    reg               slope_last_plane;
    reg               slope_tile_last;

    always @(posedge lane_clk) begin
        slope_x           <= x_finish - x_start;
        slope_y           <= y_finish - y_start;
        origin_x          <= x_start + 19'sd32;
        origin_y          <= y_start + 19'sd32;
        slope_row_valid   <= row_valid;
        slope_plane       <= read_plane;
        slope_row         <= read_row;
        slope_group       <= read_group;
        slope_view        <= read_view;
        slope_first_plane <= read_first_plane;
        slope_last_plane  <= read_last_plane;
        slope_tile_last   <= read_tile_last;
    end

    // Group base
    wire signed [GB:0] group_index  = {1'b0, slope_group};
    wire signed [24:0] group_base_x = group_index * slope_x * LANES + origin_x * 32;
    wire signed [24:0] group_base_y = group_index * slope_y * LANES + origin_y * 32;

    reg signed [24:0] base_x;
    reg signed [24:0] base_y;
    reg signed [18:0] base_slope_x;
    reg signed [18:0] base_slope_y;
    reg               base_row_valid;
    reg [7:0]         base_plane;
    reg [4:0]         base_row;
    reg [GB-1:0]      base_group;
    reg [1:0]         base_view;
    reg               base_first_plane;
    reg               base_last_plane;
    reg               base_tile_last;

    always @(posedge lane_clk) begin
        base_x           <= group_base_x;
        base_y           <= group_base_y;
        base_slope_x     <= slope_x;
        base_slope_y     <= slope_y;
        base_row_valid   <= slope_row_valid;
        base_plane       <= slope_plane;
        base_row         <= slope_row;
        base_group       <= slope_group;
        base_view        <= slope_view;
        base_first_plane <= slope_first_plane;
        base_last_plane  <= slope_last_plane;
        base_tile_last   <= slope_tile_last;
    end

    // Lane coordinate register
    generate
        for (j = 0; j < LANES; j = j + 1) begin : lane
            wire signed [24:0] sum_x    = base_x + base_slope_x * j;
            wire signed [24:0] sum_y    = base_y + base_slope_y * j;
            wire               inside_x = !sum_x[24] && (sum_x[23:21] == 3'd0) && (sum_x[20:15] != 6'd63);
            wire               inside_y = !sum_y[24] && (sum_y[23:21] == 3'd0) && (sum_y[20:15] != 6'd63);

            // Bits below a sixteenth only carry into the rounded coordinate.
            wire [21:0] unused_fraction = {sum_x[10:0], sum_y[10:0]};

            always @(posedge lane_clk) begin
                lc_x_int[j*6 +: 6]  <= sum_x[20:15];
                lc_x_frac[j*4 +: 4] <= sum_x[14:11];
                lc_y_int[j*6 +: 6]  <= sum_y[20:15];
                lc_y_frac[j*4 +: 4] <= sum_y[14:11];
                lc_inside[j]        <= base_row_valid && inside_x && inside_y;
            end
        end
    endgenerate

    always @(posedge lane_clk) begin
        lc_plane       <= base_plane;
        lc_row         <= base_row;
        lc_group       <= base_group;
        lc_view        <= base_view;
        lc_first_plane <= base_first_plane;
        lc_last_plane  <= base_last_plane;
        lc_tile_last   <= base_tile_last;
    end

endmodule
