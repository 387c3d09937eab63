// The plane stepper keeps each view's homography and step, projects both ends of every row and fills the lane
// coordinate register. It copies the pending bank on the start decision, and its launch side starts on the same edge.
// Every launch slot selects its operands in one cycle and adds them in the next, and one pipelined divider turns u or v
// over w into the end points of a queue of three row sets. The read side turns the oldest complete set into rounded
// lane coordinates, one (row, group, view) a cycle.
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
    genvar c;
    genvar k;
    genvar s;
    genvar i;
    genvar j;

    integer view_index;
    integer column_index;
    integer set_index;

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

    // Working step and plane count
    wire                   delta_clk;
    reg  [4*VIEW_BITS-1:0] delta;
    reg  [7:0]             planes_m1;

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

    // Launch counters
    // The counters wrap to zero at the end of every tile and are reset with the core, so start only sets
    // launch_active.
    reg       launch_active;
    reg [7:0] launch_plane;
    reg [4:0] launch_row;
    reg [3:0] launch_slot;
    reg [1:0] launch_set;
    reg [2:0] set_allocated;
    reg [2:0] set_ready;

    wire       row_begin       = launch_slot == 4'd0;
    wire       row_end         = launch_slot == 4'd15;
    wire       view_end        = launch_slot[1:0] == 2'd3;
    wire       plane_end       = row_end && (launch_row == 5'd31);
    wire       tile_end        = plane_end && (launch_plane == planes_m1);
    wire       launch_fire     = launch_active && (!row_begin || !set_allocated[launch_set]);
    wire       view_step       = launch_fire && view_end;
    wire [1:0] launch_set_next = (launch_set == 2'd2) ? 2'd0 : launch_set + 2'd1;
    wire [3:0] slot_next       = launch_fire ? launch_slot + 4'd1 : launch_slot;
    wire [4:0] row_next        = (launch_fire && row_end) ? launch_row + 5'd1 : launch_row;

    always @(posedge clk) begin
        if (!rst_n) begin
            launch_active <= 1'b0;
            launch_plane  <= 8'd0;
            launch_row    <= 5'd0;
            launch_slot   <= 4'd0;
            launch_set    <= 2'd0;
        end else begin
            if (start)
                launch_active <= 1'b1;
            else if (launch_fire && tile_end)
                launch_active <= 1'b0;
            launch_slot <= slot_next;
            launch_row  <= row_next;
            if (launch_fire && row_end)
                launch_set <= launch_set_next;
            if (launch_fire && plane_end)
                launch_plane <= tile_end ? 8'd0 : launch_plane + 8'd1;
        end
    end

    // End point selects of the next slot
    reg end_x;
    reg end_y;
    reg end_w;

    always @(posedge clk) begin
        end_x <= slot_next[1:0] == 2'd2;
        end_y <= slot_next[1:0] == 2'd3;
        end_w <= slot_next[1];
    end

    // Launching view by matrix row
    // Each matrix row (u, v or w) has its own one-hot copies of the launching view, for its H words and for the source
    // of its row base, so no select flop drives more than about a hundred loads. Every copy follows its own ring, which
    // also keeps synthesis from merging the copies.
    wire [VIEW_BITS-1:0]   view_homography;
    wire [3*37-1:0]        view_base;
    wire [4*VIEW_BITS-1:0] homography_all;
    wire [4*3*37-1:0]      accumulator_all;

    generate
        for (c = 0; c < 3; c = c + 1) begin : matrix_row
            reg  [3:0] homography_view;
            reg  [3:0] accumulator_view;
            reg  [3:0] constant_view;
            wire [3:0] homography_view_next = view_step ? {homography_view[2:0], homography_view[3]} : homography_view;

            always @(posedge clk) begin
                if (!rst_n)
                    homography_view <= 4'b0001;
                else
                    homography_view <= homography_view_next;
            end

            always @(posedge clk) begin
                accumulator_view <= (row_next != 5'd0) ? homography_view_next : 4'b0000;
                constant_view    <= (row_next == 5'd0) ? homography_view_next : 4'b0000;
            end

            assign view_homography[c*96 +: 96] =
                ({96{homography_view[0]}} & homography_all[0*VIEW_BITS + c*96 +: 96]) |
                ({96{homography_view[1]}} & homography_all[1*VIEW_BITS + c*96 +: 96]) |
                ({96{homography_view[2]}} & homography_all[2*VIEW_BITS + c*96 +: 96]) |
                ({96{homography_view[3]}} & homography_all[3*VIEW_BITS + c*96 +: 96]);

            // Row base, h[3c+2] itself in row 0
            wire [31:0] constant_0 = homography_all[0*VIEW_BITS + (3*c+2)*32 +: 32];
            wire [31:0] constant_1 = homography_all[1*VIEW_BITS + (3*c+2)*32 +: 32];
            wire [31:0] constant_2 = homography_all[2*VIEW_BITS + (3*c+2)*32 +: 32];
            wire [31:0] constant_3 = homography_all[3*VIEW_BITS + (3*c+2)*32 +: 32];

            assign view_base[c*37 +: 37] =
                ({37{accumulator_view[0]}} & accumulator_all[0*3*37 + c*37 +: 37]) |
                ({37{accumulator_view[1]}} & accumulator_all[1*3*37 + c*37 +: 37]) |
                ({37{accumulator_view[2]}} & accumulator_all[2*3*37 + c*37 +: 37]) |
                ({37{accumulator_view[3]}} & accumulator_all[3*3*37 + c*37 +: 37]) |
                ({37{constant_view[0]}} & {{5{constant_0[31]}}, constant_0}) |
                ({37{constant_view[1]}} & {{5{constant_1[31]}}, constant_1}) |
                ({37{constant_view[2]}} & {{5{constant_2[31]}}, constant_2}) |
                ({37{constant_view[3]}} & {{5{constant_3[31]}}, constant_3});
        end
    endgenerate

    // Operands of the launching slot
    wire operand_clk;

    dpe_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (launch_fire),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    reg            operand_valid;
    reg [3:0]      accumulate;
    reg            operand_last;
    reg            operand_y;
    reg [3*37-1:0] operand_base;
    reg [3*32-1:0] operand_row_term;
    reg [31:0]     operand_end_numerator;
    reg [31:0]     operand_end_denominator;

    always @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            accumulate    <= 4'd0;
        end else begin
            operand_valid <= launch_fire;
            accumulate    <= view_step ? matrix_row[0].homography_view : 4'd0;
        end
    end

    always @(posedge operand_clk) begin
        operand_last            <= row_end;
        operand_y               <= launch_slot[0];
        operand_base            <= view_base;
        operand_row_term        <= {view_homography[7*32 +: 32], view_homography[4*32 +: 32],
                                    view_homography[1*32 +: 32]};
        operand_end_numerator   <= ({32{end_x}} & view_homography[0*32 +: 32]) |
                                   ({32{end_y}} & view_homography[3*32 +: 32]);
        operand_end_denominator <= {32{end_w}} & view_homography[6*32 +: 32];
    end

    // Division operands, u or v over w at x = 0 or x = 32
    // With entries below 2^31 in magnitude and x, y up to 32, the accumulators fit 37 bits and u, v, w fit 38.
    wire signed [36:0] base_u          = operand_base[0*37 +: 37];
    wire signed [36:0] base_v          = operand_base[1*37 +: 37];
    wire signed [36:0] base_w          = operand_base[2*37 +: 37];
    wire signed [36:0] base_numerator  = operand_y ? base_v : base_u;
    wire signed [37:0] end_numerator   = {operand_end_numerator[31], operand_end_numerator, 5'd0};
    wire signed [37:0] end_denominator = {operand_end_denominator[31], operand_end_denominator, 5'd0};
    wire signed [37:0] numerator       = base_numerator + end_numerator;
    wire signed [37:0] denominator     = base_w + end_denominator;

    // Next row
    wire [3*37-1:0] accumulator_next;

    generate
        for (c = 0; c < 3; c = c + 1) begin : term
            wire signed [36:0] row_base = operand_base[c*37 +: 37];
            wire signed [36:0] row_term = {{5{operand_row_term[c*32+31]}}, operand_row_term[c*32 +: 32]};

            assign accumulator_next[c*37 +: 37] = row_base + row_term;
        end
    endgenerate

    // Plane step
    // Column k of a view's H (words k, k + 3 and k + 6) steps in row 31. Slot 4v + 3 - k loads the column and its step
    // into the step registers, and the next cycle adds them and writes the column back. Row 31 never reads the constant
    // column 2, and its row terms in column 1 only reach an accumulator that row 0 ignores, so both may change early.
    // The end point column 0 changes just after its last read at slot 4v + 3.
    reg        step_capture;
    reg [2:0]  step_column;
    reg [11:0] step_delta_select;
    reg [11:0] step_write;

    always @(posedge clk) begin
        step_capture <= (row_next == 5'd31) && (slot_next[1:0] != 2'd0);
        step_column  <= {slot_next[1:0] == 2'd1, slot_next[1:0] == 2'd2, slot_next[1:0] == 2'd3};
    end

    generate
        for (v = 0; v < 4; v = v + 1) begin : step_view
            for (k = 0; k < 3; k = k + 1) begin : step_part
                always @(posedge clk) begin
                    step_delta_select[3*v+k] <= (row_next == 5'd31) && (slot_next == 4*v + 3 - k);
                end

                always @(posedge clk) begin
                    if (!rst_n)
                        step_write[3*v+k] <= 1'b0;
                    else
                        step_write[3*v+k] <= (launch_row == 5'd31) && (launch_slot == 4*v + 3 - k);
                end
            end
        end
    endgenerate

    wire       step_clk;
    reg [95:0] homography_column;
    reg [95:0] delta_column;
    reg [95:0] step_homography;
    reg [95:0] step_delta;

    dpe_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_capture),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(*) begin
        homography_column = 96'd0;
        for (column_index = 0; column_index < 3; column_index = column_index + 1)
            homography_column = homography_column | ({96{step_column[column_index]}} &
                                {view_homography[(6+column_index)*32 +: 32],
                                 view_homography[(3+column_index)*32 +: 32],
                                 view_homography[column_index*32 +: 32]});
    end

    always @(*) begin
        delta_column = 96'd0;
        for (view_index = 0; view_index < 4; view_index = view_index + 1)
            for (column_index = 0; column_index < 3; column_index = column_index + 1)
                delta_column = delta_column | ({96{step_delta_select[3*view_index+column_index]}} &
                               {delta[view_index*VIEW_BITS + (6+column_index)*32 +: 32],
                                delta[view_index*VIEW_BITS + (3+column_index)*32 +: 32],
                                delta[view_index*VIEW_BITS + column_index*32 +: 32]});
    end

    always @(posedge step_clk) begin
        step_homography <= homography_column;
        step_delta      <= delta_column;
    end

    // Next plane, each entry modulo 2^32
    wire [95:0] column_next;

    generate
        for (i = 0; i < 3; i = i + 1) begin : entry
            assign column_next[i*32 +: 32] = step_homography[i*32 +: 32] + step_delta[i*32 +: 32];
        end
    endgenerate

    // Working homographies and row accumulators
    // Accumulator c of a view holds h[3c+2] + y * h[3c+1] for the row y being launched, and row 0 reads h[3c+2] itself.
    generate
        for (v = 0; v < 4; v = v + 1) begin : view
            wire           accumulator_clk;
            reg [3*37-1:0] accumulator;

            for (k = 0; k < 3; k = k + 1) begin : column
                wire       homography_clk;
                wire       step = step_write[3*v+k];
                reg [95:0] homography;

                dpe_clock_gate u_homography_gate (
                    .clk         (clk),
                    .enable      (start || step),
                    .test_enable (scan_en),
                    .gated_clk   (homography_clk)
                );

                // The copy only comes while no launch runs, so the step flag selects the source and start drives
                // just the gates.
                always @(posedge homography_clk) begin
                    if (step)
                        homography <= column_next;
                    else
                        homography <= {pend_h0[v*VIEW_BITS + (6+k)*32 +: 32],
                                       pend_h0[v*VIEW_BITS + (3+k)*32 +: 32],
                                       pend_h0[v*VIEW_BITS + k*32 +: 32]};
                end

                assign homography_all[v*VIEW_BITS + k*32 +: 32]     = homography[0*32 +: 32];
                assign homography_all[v*VIEW_BITS + (3+k)*32 +: 32] = homography[1*32 +: 32];
                assign homography_all[v*VIEW_BITS + (6+k)*32 +: 32] = homography[2*32 +: 32];
            end

            dpe_clock_gate u_accumulator_gate (
                .clk         (clk),
                .enable      (accumulate[v]),
                .test_enable (scan_en),
                .gated_clk   (accumulator_clk)
            );

            always @(posedge accumulator_clk) begin
                accumulator <= accumulator_next;
            end

            assign accumulator_all[v*3*37 +: 3*37] = accumulator;
        end
    endgenerate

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
        .launch_valid (operand_valid),
        .launch_last  (operand_last),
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
    // The queue entry of the next take is decoded one cycle ahead into a one-hot select over (set, view).
    wire [1:0] set_after_take  = set_release ? read_set_next : read_set;
    wire [1:0] view_after_take = start_delayed ? 2'd0 : (read_take ? read_view + 2'd1 : read_view);

    reg [11:0]             entry_select;
    reg [4*ENTRY_BITS-1:0] view_entries;

    generate
        for (s = 0; s < 3; s = s + 1) begin : entry_set
            for (v = 0; v < 4; v = v + 1) begin : entry_view
                always @(posedge clk) begin
                    entry_select[4*s+v] <= (set_after_take == s) && (view_after_take == v);
                end
            end
        end
    endgenerate

    always @(*) begin
        view_entries = {4*ENTRY_BITS{1'b0}};
        for (set_index = 0; set_index < 3; set_index = set_index + 1)
            for (view_index = 0; view_index < 4; view_index = view_index + 1)
                view_entries = view_entries | ({4*ENTRY_BITS{entry_select[4*set_index+view_index]}} &
                               set_entries_all[set_index*SET_BITS + view_index*4*ENTRY_BITS +: 4*ENTRY_BITS]);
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
