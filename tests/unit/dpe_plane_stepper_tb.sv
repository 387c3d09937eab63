// Unit test of dpe_plane_stepper against the homography, projection and lane coordinate rules of the specification
`timescale 1ns / 1ps

module dpe_plane_stepper_tb;

    localparam LANES  = 8;
    localparam GB     = 2;
    localparam GROUPS = 32 / LANES;
    localparam ONE    = 65536;

    // Start to first set, which every tile's cycle count includes once
    localparam FIRST_SET_CYCLES = 32;

    logic                 clk = 1'b0;
    logic                 rst_n = 1'b0;
    logic                 start = 1'b0;
    logic [7:0]           pend_planes_m1 = '0;
    logic [4*9*32-1:0]    pend_h0 = '0;
    logic [4*9*32-1:0]    pend_delta = '0;
    logic                 lc_ready = 1'b0;
    wire                  param_copy;
    wire                  busy;
    wire                  lc_valid;
    wire [7:0]            lc_plane;
    wire                  lc_first_plane;
    wire                  lc_last_plane;
    wire [4:0]            lc_row;
    wire [GB-1:0]         lc_group;
    wire [1:0]            lc_view;
    wire                  lc_tile_last;
    wire [LANES*6-1:0]    lc_x_int;
    wire [LANES*4-1:0]    lc_x_frac;
    wire [LANES*6-1:0]    lc_y_int;
    wire [LANES*4-1:0]    lc_y_frac;
    wire [LANES-1:0]      lc_inside;

    always #0.5 clk = ~clk;

    // One run takes start and lc_ready from a real sequencer instead of the testbench.
    logic                 sequenced = 1'b0;
    logic                 window_ready = 1'b0;
    logic                 commit_pending = 1'b0;
    wire                  sequencer_start;
    wire                  sequencer_lc_ready;
    wire                  stepper_start = sequenced ? sequencer_start : start;
    wire                  stepper_lc_ready = sequenced ? sequencer_lc_ready : lc_ready;

    dpe_plane_stepper #(
        .LANES (LANES),
        .GB    (GB)
    ) u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .start          (stepper_start),
        .pend_planes_m1 (pend_planes_m1),
        .pend_h0        (pend_h0),
        .pend_delta     (pend_delta),
        .lc_ready       (stepper_lc_ready),
        .param_copy     (param_copy),
        .busy           (busy),
        .lc_valid       (lc_valid),
        .lc_plane       (lc_plane),
        .lc_first_plane (lc_first_plane),
        .lc_last_plane  (lc_last_plane),
        .lc_row         (lc_row),
        .lc_group       (lc_group),
        .lc_view        (lc_view),
        .lc_tile_last   (lc_tile_last),
        .lc_x_int       (lc_x_int),
        .lc_x_frac      (lc_x_frac),
        .lc_y_int       (lc_y_int),
        .lc_y_frac      (lc_y_frac),
        .lc_inside      (lc_inside)
    );

    dpe_sequencer #(
        .LANES      (LANES),
        .GROUP_BITS (GB)
    ) u_sequencer (
        .clk               (clk),
        .rst_n             (rst_n),
        .lc_valid          (lc_valid),
        .lc_row            (lc_row),
        .lc_group          (lc_group),
        .lc_view           (lc_view),
        .lc_plane          (lc_plane),
        .lc_first_plane    (lc_first_plane),
        .lc_last_plane     (lc_last_plane),
        .lc_tile_last      (lc_tile_last),
        .lc_y_int          (lc_y_int),
        .lc_inside         (lc_inside),
        .stepper_busy      (busy),
        .window_ready      (window_ready),
        .commit_pending    (commit_pending),
        .fill_request      (1'b0),
        .drain_row         (6'd32),
        .dr_valid          (1'b0),
        .dr_last           (1'b0),
        .start             (sequencer_start),
        .tile_start        (),
        .buffer_release    (),
        .lc_ready          (sequencer_lc_ready),
        .fill_grant        (),
        .issue_valid       (),
        .issue_last        (),
        .issue_line        (),
        .issue_mask        (),
        .issue_buffer      (),
        .issue_view        (),
        .issue_row         (),
        .issue_group       (),
        .issue_plane       (),
        .issue_first_plane (),
        .issue_last_plane  (),
        .tile_active       ()
    );

    // Tile parameters as written to the pending bank
    int h0 [4][9];
    int delta [4][9];
    int planes_m1;

    // Model state, advanced with every set taken
    int     model_h [4][9];
    int     model_plane;
    int     model_row;
    int     model_group;
    int     model_view;
    bit     model_running = 0;
    bit     interrupted = 0;

    int     errors = 0;
    int     sets_checked = 0;
    int     inside_lanes = 0;
    int     valid_rows = 0;
    int     invalid_rows = 0;

    // Row cases seen: w <= 0 at both ends, w <= 0 at one end, quotient out of range, quotient on a range edge
    int     case_count [4] = '{0, 0, 0, 0};

    // Ready pattern: percentage of cycles with lc_ready high, or bursts of up to 40 cycles low when negative
    int     ready_percent = 100;
    int     stall_left = 0;

    // Projection of one row end
    function automatic void project(input int view, input int row, input int x, output bit ok,
                                    output longint x_window, output longint y_window);
        longint u;
        longint v;
        longint w;
        u = longint'(model_h[view][0]) * x + longint'(model_h[view][1]) * row + longint'(model_h[view][2]);
        v = longint'(model_h[view][3]) * x + longint'(model_h[view][4]) * row + longint'(model_h[view][5]);
        w = longint'(model_h[view][6]) * x + longint'(model_h[view][7]) * row + longint'(model_h[view][8]);
        ok = 0;
        x_window = 0;
        y_window = 0;
        if (w > 0) begin
            x_window = (1024 * u) / w;
            y_window = (1024 * v) / w;
            ok = (x_window >= -131072) && (x_window < 131072) && (y_window >= -131072) && (y_window < 131072);
        end
    endfunction

    // Rounded footprint of one lane
    function automatic void footprint(input longint start_point, input longint end_point, input int column,
                                      output longint integer_part, output longint fraction);
        longint position;
        longint rounded;
        position     = start_point + ((column * (end_point - start_point)) >>> 5);
        rounded      = (position + 32) >>> 6;
        integer_part = rounded >>> 4;
        fraction     = rounded & 15;
    endfunction

    task automatic check_set();
        bit     ok_start;
        bit     ok_end;
        bit     row_valid;
        longint x_start;
        longint y_start;
        longint x_end;
        longint y_end;
        bit     tile_last;

        project(model_view, model_row, 0, ok_start, x_start, y_start);
        project(model_view, model_row, 32, ok_end, x_end, y_end);
        row_valid = ok_start && ok_end;
        tile_last = (model_plane == planes_m1) && (model_row == 31) && (model_group == GROUPS - 1) && (model_view == 3);

        if (lc_plane != 8'(model_plane) || lc_row != 5'(model_row) || lc_group != GB'(model_group) ||
            lc_view != 2'(model_view) || lc_first_plane != (model_plane == 0) ||
            lc_last_plane != (model_plane == planes_m1) || lc_tile_last != tile_last) begin
            if (errors < 20)
                $display("FAIL: set tags plane %0d row %0d group %0d view %0d, expected %0d %0d %0d %0d",
                         lc_plane, lc_row, lc_group, lc_view, model_plane, model_row, model_group, model_view);
            errors++;
        end

        if (model_group == 0) begin
            longint w_start = longint'(model_h[model_view][7]) * model_row + longint'(model_h[model_view][8]);
            longint w_end   = w_start + 32 * longint'(model_h[model_view][6]);
            if (row_valid)
                valid_rows++;
            else
                invalid_rows++;
            if (w_start <= 0 && w_end <= 0)
                case_count[0]++;
            else if (w_start <= 0 || w_end <= 0)
                case_count[1]++;
            else if (!row_valid)
                case_count[2]++;
            if (w_start > 0 && w_end > 0 &&
                (x_start inside {-131072, 131071, 131072} || y_start inside {-131072, 131071, 131072} ||
                 x_end inside {-131072, 131071, 131072} || y_end inside {-131072, 131071, 131072}))
                case_count[3]++;
        end

        for (int lane = 0; lane < LANES; lane++) begin
            int     column = LANES * model_group + lane;
            longint x_integer;
            longint x_fraction;
            longint y_integer;
            longint y_fraction;
            bit     expected_inside;
            bit     lane_error;

            footprint(x_start, x_end, column, x_integer, x_fraction);
            footprint(y_start, y_end, column, y_integer, y_fraction);
            expected_inside = row_valid && (x_integer >= 0) && (x_integer <= 62) && (y_integer >= 0) && (y_integer <= 62);
            if (expected_inside)
                inside_lanes++;

            // Lanes of a valid row are checked whether inside or not, the integer part modulo 64.
            lane_error = lc_inside[lane] != expected_inside;
            if (row_valid)
                lane_error = lane_error ||
                             lc_x_int[lane*6 +: 6] != 6'(x_integer) || lc_x_frac[lane*4 +: 4] != 4'(x_fraction) ||
                             lc_y_int[lane*6 +: 6] != 6'(y_integer) || lc_y_frac[lane*4 +: 4] != 4'(y_fraction);
            if (lane_error) begin
                if (errors < 20)
                    $display("FAIL: plane %0d row %0d view %0d column %0d: got x %0d.%0d y %0d.%0d inside %0d, expected x %0d.%0d y %0d.%0d inside %0d (row valid %0d)",
                             model_plane, model_row, model_view, column,
                             lc_x_int[lane*6 +: 6], lc_x_frac[lane*4 +: 4], lc_y_int[lane*6 +: 6], lc_y_frac[lane*4 +: 4],
                             lc_inside[lane], x_integer, x_fraction, y_integer, y_fraction, expected_inside, row_valid);
                errors++;
            end
        end
        sets_checked++;
    endtask

    task automatic advance_model();
        model_view++;
        if (model_view == 4) begin
            model_view = 0;
            model_group++;
        end
        if (model_group == GROUPS) begin
            model_group = 0;
            model_row++;
        end
        if (model_row == 32) begin
            model_row = 0;
            model_plane++;
            for (int view = 0; view < 4; view++)
                for (int entry = 0; entry < 9; entry++)
                    model_h[view][entry] += delta[view][entry];
        end
    endtask

    // Cycle monitor
    longint cycle = 0;
    bit     start_seen [2] = '{0, 0};
    bit     busy_expected = 0;
    bit     holding = 0;
    logic [LANES*20+20-1:0] held;
    longint first_valid_cycle;
    longint last_take_cycle;
    longint start_cycle;
    int     gaps = 0;
    bit     seen_first = 0;

    wire [LANES*20+20-1:0] lane_register = {lc_plane, lc_row, lc_group, lc_view, lc_first_plane, lc_last_plane,
                                            lc_tile_last, lc_x_int, lc_x_frac, lc_y_int, lc_y_frac, lc_inside};

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            if (param_copy != (start_seen[0] || start_seen[1])) begin
                $display("FAIL: param_copy %0d at cycle %0d", param_copy, cycle);
                errors++;
            end
            if (busy != busy_expected) begin
                $display("FAIL: busy %0d at cycle %0d", busy, cycle);
                errors++;
            end
            if (holding && (!lc_valid || lane_register != held)) begin
                $display("FAIL: lane coordinate register changed while held at cycle %0d", cycle);
                errors++;
            end

            if (lc_valid && !seen_first) begin
                seen_first        = 1;
                first_valid_cycle = cycle;
            end
            if (seen_first && model_running && !lc_valid)
                gaps++;

            // The sets of a tile cut by reset are not checked.
            if (!interrupted && lc_valid && !model_running) begin
                $display("FAIL: lc_valid outside a tile at cycle %0d", cycle);
                errors++;
            end else if (!interrupted && lc_valid && stepper_lc_ready) begin
                check_set();
                if (lc_tile_last) begin
                    model_running   = 0;
                    busy_expected   = 0;
                    last_take_cycle = cycle;
                end
                advance_model();
            end

            holding = lc_valid && !stepper_lc_ready;
            held    = lane_register;
            start_seen[1] = start_seen[0];
            start_seen[0] = stepper_start;
            if (stepper_start) begin
                busy_expected = 1;
                start_cycle   = cycle;
            end
        end else begin
            holding       = 0;
            busy_expected = 0;
            start_seen    = '{0, 0};
        end
        if (ready_percent >= 0) begin
            lc_ready <= ($urandom_range(0, 99) < ready_percent);
        end else if (stall_left > 0) begin
            lc_ready   <= 1'b0;
            stall_left <= stall_left - 1;
        end else begin
            lc_ready <= 1'b1;
            if ($urandom_range(0, 15) == 0)
                stall_left <= $urandom_range(1, 40);
        end
    end

    // Tile runs
    task automatic load_bank();
        for (int view = 0; view < 4; view++)
            for (int entry = 0; entry < 9; entry++) begin
                pend_h0[(view*9+entry)*32 +: 32]    = h0[view][entry];
                pend_delta[(view*9+entry)*32 +: 32] = delta[view][entry];
            end
        pend_planes_m1 = 8'(planes_m1);
    endtask

    // The bank changes on the falling edge right after the copy edge, so a copy one edge late would take the changed
    // bank. Changing it on the copy edge itself would race the gated clocks in simulation.
    task automatic scramble_bank();
        for (int word = 0; word < 36; word++) begin
            pend_h0[word*32 +: 32]    = $urandom;
            pend_delta[word*32 +: 32] = $urandom;
        end
        pend_planes_m1 = 8'($urandom);
    endtask

    task automatic pulse_start();
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        scramble_bank();
    endtask

    // An AXI4-Lite reset clears the bank, PLANES and the commit flag just after the edge at which the sequencer
    // samples the flag, so the tile starts and must run with the bank as it stood at that edge.
    task automatic reset_bank_at_start();
        @(negedge clk);
        sequenced      = 1'b1;
        window_ready   = 1'b1;
        commit_pending = 1'b1;
        @(posedge clk);
        if (!sequencer_start) begin
            $display("FAIL: the sequencer did not start on the edge that sampled the commit flag");
            errors++;
        end
        @(negedge clk);
        pend_h0        = '0;
        pend_delta     = '0;
        pend_planes_m1 = '0;
        commit_pending = 1'b0;
        window_ready   = 1'b0;
    endtask

    task automatic run_tile(input string name, input int ready, input bit axil_reset = 0);
        int errors_before = errors;
        int sets_before = sets_checked;
        longint limit;
        load_bank();
        ready_percent = ready;
        for (int view = 0; view < 4; view++)
            for (int entry = 0; entry < 9; entry++)
                model_h[view][entry] = h0[view][entry];
        model_plane   = 0;
        model_row     = 0;
        model_group   = 0;
        model_view    = 0;
        model_running = 1;
        seen_first    = 0;
        gaps          = 0;

        if (axil_reset)
            reset_bank_at_start();
        else
            pulse_start();

        limit = cycle + 1000 + (planes_m1 + 1) * 32 * GROUPS * 4 * ((ready > 0) ? 400 / ready : 20);
        while (model_running && cycle < limit)
            @(posedge clk);
        if (model_running) begin
            $display("FAIL: %s stopped after %0d sets", name, sets_checked - sets_before);
            $display("TEST FAIL dpe_plane_stepper, time-out");
            $finish;
        end
        repeat (3) @(posedge clk);
        sequenced = 1'b0;

        if (sets_checked - sets_before != (planes_m1 + 1) * 32 * GROUPS * 4) begin
            $display("FAIL: %s took %0d sets", name, sets_checked - sets_before);
            errors++;
        end
        if (first_valid_cycle - start_cycle > FIRST_SET_CYCLES) begin
            $display("FAIL: %s took %0d cycles from start to the first set", name, first_valid_cycle - start_cycle);
            errors++;
        end
        if (ready == 100 && gaps != 0) begin
            $display("FAIL: %s had %0d empty cycles at full rate", name, gaps);
            errors++;
        end
        $display("%s: %0d planes, first set %0d cycles after start, %0d sets in %0d cycles, %0d errors",
                 name, planes_m1 + 1, first_valid_cycle - start_cycle, sets_checked - sets_before,
                 last_take_cycle - first_valid_cycle + 1, errors - errors_before);
    endtask

    function automatic int fixed(input real value);
        return int'(value * ONE);
    endfunction

    task automatic clear_parameters();
        for (int view = 0; view < 4; view++)
            for (int entry = 0; entry < 9; entry++) begin
                h0[view][entry]    = 0;
                delta[view][entry] = 0;
            end
    endtask

    // One view's H0 in pixels, or its delta
    task automatic set_view(input int view, input real e0, e1, e2, e3, e4, e5, e6, e7, e8);
        real values [9];
        values = '{e0, e1, e2, e3, e4, e5, e6, e7, e8};
        for (int entry = 0; entry < 9; entry++)
            h0[view][entry] = fixed(values[entry]);
    endtask

    task automatic set_step(input int view, input real e0, e1, e2, e3, e4, e5, e6, e7, e8);
        real values [9];
        values = '{e0, e1, e2, e3, e4, e5, e6, e7, e8};
        for (int entry = 0; entry < 9; entry++)
            delta[view][entry] = fixed(values[entry]);
    endtask

    // Near identity: x' = x + 16 + offset, y' = y + 16 + offset
    task automatic near_identity(input int view, input real x_offset, input real y_offset, input real x_step,
                                 input real y_step);
        set_view(view, 1.0, 0.0, 16.0 + x_offset, 0.0, 1.0, 16.0 + y_offset, 0.0, 0.0, 1.0);
        set_step(view, 0.0, 0.0, x_step, 0.0, 0.0, y_step, 0.0, 0.0, 0.0);
    endtask

    function automatic int random_word(input int bits);
        int value = int'($urandom);
        return value >>> (32 - bits);
    endfunction

    initial begin
        void'($urandom(11));

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // Near-level warps, three planes, full rate
        clear_parameters();
        near_identity(0, 0.0, 0.0, 0.37, -0.11);
        near_identity(1, -16.2, 0.4, 1.3, 0.0);
        near_identity(2, 14.6, -15.7, -0.05, 2.1);
        near_identity(3, 0.03125, 0.015625, 0.0078125, 0.5);
        planes_m1 = 2;
        run_tile("near identity", 100);

        // Steep and perspective warps, one plane, random ready
        clear_parameters();
        set_view(0, 0.9, 0.6, 5.0, -0.3, 1.2, 10.0, 0.001, -0.002, 1.0);
        set_view(1, 1.9, -0.2, 2.0, 0.8, 0.9, -3.0, 0.01, 0.004, 1.1);
        set_view(2, 0.2, 1.5, 4.0, 1.7, -0.1, 1.0, -0.012, 0.02, 0.8);
        set_view(3, -1.1, 0.05, 60.0, 0.1, -1.7, 62.0, 0.0, 0.01, 0.9);
        planes_m1 = 0;
        run_tile("steep warps", 50);

        // Views that are never valid or leave the range: w = 0, w < 0, w changing sign, huge quotients
        clear_parameters();
        h0[0] = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
        set_view(1, 1.0, 0.0, 16.0, 0.0, 1.0, 16.0, 0.0, 0.0, -1.0);
        delta[1][8] = ONE;
        set_view(2, 1.0, 0.0, 16.0, 0.0, 1.0, 16.0, -0.05, -0.02, 1.2);
        set_step(2, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.025, 0.0, 0.0);
        h0[3] = '{0, 0, 32'h7fffffff, 0, 0, 32'h80000000, 0, 0, 1};
        delta[3][8] = 32'h01000000;
        planes_m1 = 2;
        run_tile("invalid views", 30);

        // Quotients at the range edges: X = 131071 then 131072, Y = -131072 then -131073, and the widest operands
        clear_parameters();
        h0[0] = '{0, 32, 8388608 - 64, 0, 0, 0, 0, 0, ONE};
        delta[0][2] = 16;
        h0[1] = '{0, 0, 0, 0, -32, -8388608, 0, 0, ONE};
        delta[1][5] = -16;
        h0[2] = '{32'h80000000, 32'h80000000, 32'h80000000, 32'h7fffffff, 32'h7fffffff, 32'h7fffffff,
                  32'h7fffffff, 32'h7fffffff, 32'h7fffffff};
        delta[2] = '{0, 0, 0, 0, 0, 0, 0, 0, -4096};
        set_view(3, 2.0, 0.0, -64.0, 0.0, 2.0, 60.0, 0.0, 0.0, 1.0);
        set_step(3, 0.125, 0.0, 0.0, 0.0, 0.0, 1.0, 0.0, 0.0, 0.0);
        planes_m1 = 2;
        run_tile("range edges", 70);

        // Random warps around the window and random words
        for (int tile = 0; tile < 4; tile++) begin
            clear_parameters();
            for (int view = 0; view < 4; view++) begin
                h0[view][0] = ONE + random_word(17);
                h0[view][1] = random_word(17);
                h0[view][2] = 16 * ONE + random_word(22);
                h0[view][3] = random_word(17);
                h0[view][4] = ONE + random_word(17);
                h0[view][5] = 16 * ONE + random_word(22);
                h0[view][6] = random_word(9);
                h0[view][7] = random_word(9);
                h0[view][8] = ONE + random_word(15);
                for (int entry = 0; entry < 9; entry++)
                    delta[view][entry] = random_word(12);
            end
            if (tile == 3)
                for (int entry = 0; entry < 9; entry++)
                    h0[1][entry] = int'($urandom);
            planes_m1 = $urandom_range(0, 3);
            run_tile($sformatf("random %0d", tile), (tile % 2 == 0) ? 100 : ((tile == 1) ? 60 : -1));
        end

        // Core reset in the middle of a tile, then a whole tile
        clear_parameters();
        near_identity(0, 0.5, 0.5, 0.1, 0.1);
        near_identity(1, 1.5, -0.5, 0.2, 0.1);
        near_identity(2, -0.5, 1.5, 0.3, -0.1);
        near_identity(3, 2.5, 2.5, -0.4, 0.2);
        planes_m1 = 3;
        load_bank();
        ready_percent = 100;
        interrupted   = 1;
        pulse_start();
        repeat (300) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        interrupted = 0;
        @(posedge clk);
        planes_m1 = 1;
        run_tile("after reset", 100);

        // AXI4-Lite reset on the start edge, through the sequencer
        clear_parameters();
        near_identity(0, 0.25, -0.5, 0.15, 0.05);
        near_identity(1, -1.5, 0.75, -0.2, 0.1);
        near_identity(2, 3.0, 1.0, 0.05, -0.25);
        near_identity(3, -0.75, -2.0, 0.1, 0.3);
        planes_m1 = 1;
        run_tile("reset on the start edge", 100, 1);

        // All 256 planes at full rate
        clear_parameters();
        near_identity(0, 0.0, 0.0, 0.01, 0.02);
        near_identity(1, 0.0, 0.0, -0.02, 0.01);
        near_identity(2, -8.0, 3.0, 0.05, -0.01);
        near_identity(3, 5.0, -6.0, -0.03, 0.04);
        planes_m1 = 255;
        run_tile("256 planes", 100);

        $display("dpe_plane_stepper: %0d sets checked, %0d valid and %0d invalid view rows, %0d inside lanes",
                 sets_checked, valid_rows, invalid_rows, inside_lanes);
        $display("dpe_plane_stepper: view rows with w <= 0 at both ends %0d, at one end %0d, out of range %0d, on a range edge %0d",
                 case_count[0], case_count[1], case_count[2], case_count[3]);
        if (case_count[0] == 0 || case_count[1] == 0 || case_count[2] == 0 || case_count[3] == 0) begin
            $display("FAIL: a row case was not reached");
            errors++;
        end
        if (errors == 0)
            $display("TEST PASS dpe_plane_stepper");
        else
            $display("TEST FAIL dpe_plane_stepper, %0d errors", errors);
        $finish;
    end

endmodule
