// Unit testbench of dpe_sweep and dpe_depth_out against a model of the sweep and fit
`timescale 1ns/1ps

module dpe_sweep_tb;

    localparam int LANES   = 8;
    localparam int LATENCY = 13;
    localparam int BEATS   = 392;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic               rst_n = 1'b0;
    logic               cs_valid = 1'b0;
    logic [4:0]         cs_row = '0;
    logic [1:0]         cs_group = '0;
    logic [7:0]         cs_plane = '0;
    logic               cs_first_plane = 1'b0;
    logic               cs_last_plane = 1'b0;
    logic [LANES*14-1:0] cs_cost = '0;
    logic               m_axis_depth_tready = 1'b0;
    wire  [5:0]         drain_row;
    wire                dr_valid;
    wire  [63:0]        dr_data;
    wire                dr_last;
    wire                dr_credit_return;
    wire  [63:0]        m_axis_depth_tdata;
    wire                m_axis_depth_tvalid;
    wire                m_axis_depth_tlast;

    dpe_sweep #(.LANES(LANES)) u_sweep (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .cs_valid         (cs_valid),
        .cs_row           (cs_row),
        .cs_group         (cs_group),
        .cs_plane         (cs_plane),
        .cs_first_plane   (cs_first_plane),
        .cs_last_plane    (cs_last_plane),
        .cs_cost          (cs_cost),
        .dr_credit_return (dr_credit_return),
        .drain_row        (drain_row),
        .dr_valid         (dr_valid),
        .dr_data          (dr_data),
        .dr_last          (dr_last)
    );

    dpe_depth_out u_out (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .dr_valid            (dr_valid),
        .dr_data             (dr_data),
        .dr_last             (dr_last),
        .dr_credit_return    (dr_credit_return),
        .m_axis_depth_tdata  (m_axis_depth_tdata),
        .m_axis_depth_tvalid (m_axis_depth_tvalid),
        .m_axis_depth_tlast  (m_axis_depth_tlast),
        .m_axis_depth_tready (m_axis_depth_tready)
    );

    typedef struct packed {
        int                  due;
        logic [4:0]          row;
        logic [1:0]          group;
        logic [7:0]          plane;
        logic                first_plane;
        logic                last_plane;
        logic [LANES*14-1:0] cost;
    } update_t;

    typedef struct packed {
        logic [63:0] data;
        logic        last;
    } beat_t;

    update_t pending [$];
    beat_t   expected [$];

    int tile_cost [256][32][32];
    int errors = 0;
    int beats_seen = 0;
    int tiles_seen = 0;
    int cycle = 0;
    int ready_mode = 0;
    int stall_left = 0;
    int issue_waits = 0;
    int count_interior = 0;
    int count_negative = 0;
    int count_clamp_edge = 0;
    int count_end_plane = 0;
    int count_ties = 0;
    int count_den_one = 0;
    int count_zero_offset_interior = 0;
    int max_fifo_wait = 0;
    bit previous_offer = 0;
    logic [64:0] previous_beat;
    int drain_row_low_cycles = 0;
    int last_update_cycle = -100;
    int count_close_updates = 0;
    int count_drain_updates = 0;

    // fit model
    function automatic int fit_index(int b, int c0, int cm, int cp, int planes);
        int den;
        int difference;
        int quotient;
        if (b == 0 || b == planes - 1)
            return 16 * b;
        den = cm - 2 * c0 + cp;
        if (den <= 0)
            return 16 * b;
        difference = cm - cp;
        quotient = (8 * (difference < 0 ? -difference : difference)) / den;
        if (quotient > 8)
            quotient = 8;
        return 16 * b + (difference < 0 ? -quotient : quotient);
    endfunction

    // costs of one tile and the beats it must produce
    task automatic make_tile(int planes, int style);
        int base [32][32];
        int centre [32][32];
        for (int y = 4; y < 32; y++) begin
            for (int s = 0; s < 32; s++) begin
                base[y][s] = $urandom_range(12000);
                centre[y][s] = $urandom_range(16 * planes);
            end
        end
        for (int p = 0; p < planes; p++) begin
            for (int y = 4; y < 32; y++) begin
                for (int s = 0; s < 32; s++) begin
                    int value;
                    int position = 16 * p - centre[y][s];
                    case ((style + s + y) % 6)
                        0: value = $urandom_range(12750);
                        1: value = 100 + $urandom_range(2);
                        2: value = base[y][s] / 4 + (position * position) / 64 + $urandom_range(1);
                        3: value = (s % 2) ? 12750 - 40 * p : 37 * p;
                        4: value = base[y][s] / 2 + $urandom_range(1) + ((p == centre[y][s] / 16) ? 0 : 1);
                        default: value = ($urandom_range(3) == 0) ? 0 : 12750;
                    endcase
                    if (value > 12750)
                        value = 12750;
                    tile_cost[p][y][s] = value;
                end
            end
        end
        for (int i = 0; i < 28; i++) begin
            for (int j = 0; j < 28; j += 2) begin
                beat_t item;
                for (int half = 0; half < 2; half++) begin
                    int y = i + 4;
                    int s = j + half + 4;
                    int b = 0;
                    int ties = 0;
                    int index;
                    int cm;
                    int cp;
                    for (int p = 1; p < planes; p++)
                        if (tile_cost[p][y][s] < tile_cost[b][y][s])
                            b = p;
                    for (int p = 0; p < planes; p++)
                        if (tile_cost[p][y][s] == tile_cost[b][y][s])
                            ties++;
                    cm = (b > 0) ? tile_cost[b - 1][y][s] : 0;
                    cp = (b < planes - 1) ? tile_cost[b + 1][y][s] : 0;
                    index = fit_index(b, tile_cost[b][y][s], cm, cp, planes);
                    item.data[32*half +: 32] = {tile_cost[b][y][s][15:0], index[15:0]};
                    if (ties > 1)
                        count_ties++;
                    if (b == 0 || b == planes - 1) begin
                        count_end_plane++;
                    end else begin
                        count_interior++;
                        if (index < 16 * b)
                            count_negative++;
                        if (index == 16 * b)
                            count_zero_offset_interior++;
                        if (index == 16 * b + 8 || index == 16 * b - 8)
                            count_clamp_edge++;
                        if (cm - 2 * tile_cost[b][y][s] + cp == 1)
                            count_den_one++;
                    end
                end
                item.last = (i == 27 && j == 26);
                expected.push_back(item);
            end
        end
    endtask

    // output side, sampled after tready is set for the coming edge
    task automatic check_output();
        logic [64:0] beat;
        beat = {m_axis_depth_tlast, m_axis_depth_tdata};
        if (!rst_n) begin
            if (m_axis_depth_tvalid) begin
                $display("ERROR cycle %0d: tvalid high in reset", cycle);
                errors++;
            end
            previous_offer = 0;
            return;
        end
        if (previous_offer && (!m_axis_depth_tvalid || beat != previous_beat)) begin
            $display("ERROR cycle %0d: beat withdrawn or changed before it was taken", cycle);
            errors++;
        end
        previous_offer = m_axis_depth_tvalid && !m_axis_depth_tready;
        previous_beat = beat;
        if (m_axis_depth_tvalid && m_axis_depth_tready) begin
            beat_t item;
            if (expected.size() == 0) begin
                $display("ERROR cycle %0d: unexpected beat %h", cycle, m_axis_depth_tdata);
                errors++;
                return;
            end
            item = expected.pop_front();
            if (m_axis_depth_tdata != item.data || m_axis_depth_tlast != item.last) begin
                $display("ERROR cycle %0d: beat %0d of the tile is %h last %0d, expected %h last %0d",
                         cycle, beats_seen % BEATS, m_axis_depth_tdata, m_axis_depth_tlast, item.data, item.last);
                errors++;
            end
            beats_seen++;
            if (m_axis_depth_tlast)
                tiles_seen++;
        end
    endtask

    // one clock cycle: outputs, receiver, and the cost bundle due now
    task automatic tick();
        @(negedge clk);
        cycle++;
        case (ready_mode)
            0: m_axis_depth_tready = 1'b1;
            1: m_axis_depth_tready = $urandom_range(1);
            2: m_axis_depth_tready = $urandom_range(9) == 0;
            default: begin
                if (stall_left == 0)
                    stall_left = $urandom_range(1) ? $urandom_range(1, 400) : -$urandom_range(1, 60);
                if (stall_left > 0) begin
                    m_axis_depth_tready = 1'b0;
                    stall_left--;
                end else begin
                    m_axis_depth_tready = 1'b1;
                    stall_left++;
                end
            end
        endcase
        cs_valid = 1'b0;
        if (pending.size() != 0 && pending[0].due <= cycle) begin
            update_t item = pending.pop_front();
            cs_valid = 1'b1;
            cs_row = item.row;
            cs_group = item.group;
            cs_plane = item.plane;
            cs_first_plane = item.first_plane;
            cs_last_plane = item.last_plane;
            cs_cost = item.cost;
            if (cycle - last_update_cycle == 4)
                count_close_updates++;
            if (drain_row != 6'd32)
                count_drain_updates++;
            last_update_cycle = cycle;
        end
        if (drain_row != 6'd32 && (drain_row < 6'd4 || drain_row > 6'd31)) begin
            $display("ERROR cycle %0d: drain_row %0d", cycle, drain_row);
            errors++;
        end
        if (drain_row != 6'd32)
            drain_row_low_cycles++;
        #0.1;
        check_output();
    endtask

    // Issue slots as the sequencer takes them: four views a group, extra
    // slots at random, and the drain interlock for rows 4 and up of a first plane.
    task automatic issue_tile(int planes);
        for (int p = 0; p < planes; p++) begin
            for (int y = 0; y < 32; y++) begin
                for (int g = 0; g < 4; g++) begin
                    for (int v = 0; v < 4; v++) begin
                        int extra = ($urandom_range(15) == 0) ? $urandom_range(1, 3) : 0;
                        for (int slot = 0; slot <= extra; slot++) begin
                            while (p == 0 && y >= 4 && y >= drain_row) begin
                                issue_waits++;
                                tick();
                            end
                            tick();
                        end
                    end
                    if (y >= 4) begin
                        update_t item;
                        item.due = cycle + LATENCY;
                        item.row = y;
                        item.group = g;
                        item.plane = p;
                        item.first_plane = p == 0;
                        item.last_plane = p == planes - 1;
                        for (int n = 0; n < LANES; n++)
                            item.cost[n*14 +: 14] = tile_cost[p][y][8 * g + n];
                        pending.push_back(item);
                    end
                end
            end
        end
    endtask

    task automatic settle(int limit);
        int waited = 0;
        while ((pending.size() != 0 || expected.size() != 0) && waited < limit) begin
            tick();
            waited++;
        end
    endtask

    int plane_counts [9] = '{1, 2, 5, 1, 1, 3, 2, 1, 2};
    int ready_modes  [9] = '{0, 1, 3, 0, 2, 1, 3, 3, 0};

    initial begin
        repeat (4) tick();
        rst_n = 1'b1;
        repeat (2) tick();

        for (int tile = 0; tile < 9; tile++) begin
            ready_mode = ready_modes[tile];
            make_tile(plane_counts[tile], tile);
            issue_tile(plane_counts[tile]);
            if (tile == 5) begin
                // core reset in the middle of the drain, then a fresh tile
                while (expected.size() > BEATS)
                    tick();
                repeat ($urandom_range(20, 200)) tick();
                rst_n = 1'b0;
                pending.delete();
                expected.delete();
                repeat (4) tick();
                rst_n = 1'b1;
            end
        end
        ready_mode = 1;
        settle(20000);

        if (pending.size() != 0 || expected.size() != 0) begin
            $display("ERROR: %0d updates and %0d beats left over", pending.size(), expected.size());
            errors++;
        end
        $display("beats checked %0d, tiles %0d, interior %0d, negative %0d, offset +-8 %0d, end planes %0d, ties %0d, den 1 %0d, zero offset %0d, interlock waits %0d, cycles %0d",
                 beats_seen, tiles_seen, count_interior, count_negative, count_clamp_edge, count_end_plane,
                 count_ties, count_den_one, count_zero_offset_interior, issue_waits, cycle);
        $display("updates four cycles apart %0d, updates while the drain runs %0d",
                 count_close_updates, count_drain_updates);
        // Both overlaps must occur, or the read registers were never contended.
        if (count_close_updates == 0 || count_drain_updates == 0)
            errors++;
        if (errors == 0 && tiles_seen == 8)
            $display("PASS dpe_sweep_tb");
        else
            $display("FAIL dpe_sweep_tb (%0d errors)", errors);
        $finish;
    end

    initial begin
        #3000000;
        $display("FAIL dpe_sweep_tb (time-out)");
        $finish;
    end

endmodule
