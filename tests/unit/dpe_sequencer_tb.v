// Unit testbench of dpe_sequencer with a stepper stand-in and a slot model
`timescale 1ps/1ps

module dpe_sequencer_tb;

    localparam LANES = 8;

    reg clk = 1'b0;

    always #500 clk = !clk;

    reg                rst_n          = 1'b0;
    reg                lc_valid       = 1'b0;
    reg  [4:0]         lc_row         = 5'd0;
    reg  [1:0]         lc_group       = 2'd0;
    reg  [1:0]         lc_view        = 2'd0;
    reg  [7:0]         lc_plane       = 8'd0;
    reg                lc_first_plane = 1'b0;
    reg                lc_last_plane  = 1'b0;
    reg                lc_tile_last   = 1'b0;
    reg  [LANES*6-1:0] lc_y_int       = {LANES*6{1'b0}};
    reg  [LANES-1:0]   lc_inside      = {LANES{1'b0}};
    reg                stepper_busy   = 1'b0;
    reg                window_ready   = 1'b0;
    reg                commit_pending = 1'b0;
    reg                fill_request   = 1'b0;
    reg  [5:0]         drain_row      = 6'd32;
    reg                dr_valid       = 1'b0;
    reg                dr_last        = 1'b0;
    wire               start;
    wire               tile_start;
    wire               buffer_release;
    wire               lc_ready;
    wire               fill_grant;
    wire               issue_valid;
    wire               issue_last;
    wire [5:0]         issue_line;
    wire [LANES-1:0]   issue_mask;
    wire               issue_buffer;
    wire [1:0]         issue_view;
    wire [4:0]         issue_row;
    wire [1:0]         issue_group;
    wire [7:0]         issue_plane;
    wire               issue_first_plane;
    wire               issue_last_plane;
    wire               tile_active;

    dpe_sequencer dut (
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
        .stepper_busy      (stepper_busy),
        .window_ready      (window_ready),
        .commit_pending    (commit_pending),
        .fill_request      (fill_request),
        .drain_row         (drain_row),
        .dr_valid          (dr_valid),
        .dr_last           (dr_last),
        .start             (start),
        .tile_start        (tile_start),
        .buffer_release    (buffer_release),
        .lc_ready          (lc_ready),
        .fill_grant        (fill_grant),
        .issue_valid       (issue_valid),
        .issue_last        (issue_last),
        .issue_line        (issue_line),
        .issue_mask        (issue_mask),
        .issue_buffer      (issue_buffer),
        .issue_view        (issue_view),
        .issue_row         (issue_row),
        .issue_group       (issue_group),
        .issue_plane       (issue_plane),
        .issue_first_plane (issue_first_plane),
        .issue_last_plane  (issue_last_plane),
        .tile_active       (tile_active)
    );

    // Next-cycle values, applied 100 ps after the rising edge so that every check sees one whole cycle.
    reg                next_rst_n          = 1'b0;
    reg                next_lc_valid       = 1'b0;
    reg  [4:0]         next_lc_row         = 5'd0;
    reg  [1:0]         next_lc_group       = 2'd0;
    reg  [1:0]         next_lc_view        = 2'd0;
    reg  [7:0]         next_lc_plane       = 8'd0;
    reg                next_first_plane    = 1'b0;
    reg                next_last_plane     = 1'b0;
    reg                next_tile_last      = 1'b0;
    reg  [LANES*6-1:0] next_lc_y_int       = {LANES*6{1'b0}};
    reg  [LANES-1:0]   next_lc_inside      = {LANES{1'b0}};
    reg                next_stepper_busy   = 1'b0;
    reg                next_window_ready   = 1'b0;
    reg                next_commit_pending = 1'b0;
    reg                next_fill_request   = 1'b0;
    reg  [5:0]         next_drain_row      = 6'd32;
    reg                next_dr_valid       = 1'b0;
    reg                next_dr_last        = 1'b0;

    always @(posedge clk) begin
        #100;
        rst_n          = next_rst_n;
        lc_valid       = next_lc_valid;
        lc_row         = next_lc_row;
        lc_group       = next_lc_group;
        lc_view        = next_lc_view;
        lc_plane       = next_lc_plane;
        lc_first_plane = next_first_plane;
        lc_last_plane  = next_last_plane;
        lc_tile_last   = next_tile_last;
        lc_y_int       = next_lc_y_int;
        lc_inside      = next_lc_inside;
        stepper_busy   = next_stepper_busy;
        window_ready   = next_window_ready;
        commit_pending = next_commit_pending;
        fill_request   = next_fill_request;
        drain_row      = next_drain_row;
        dr_valid       = next_dr_valid;
        dr_last        = next_dr_last;
    end

    integer errors = 0;
    integer cycle  = 0;

    task fail;
        input [8*72:1] message;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("TEST ERROR at cycle %0d: %0s", cycle, message);
        end
    endtask

    // test controls
    integer tile_planes     = 1;
    integer line_spread     = 1;
    integer fill_rate       = 0;
    integer bubble_rate     = 0;
    integer drain_step      = 0;
    integer done_delay      = 60;
    integer start_latency   = 12;
    reg     drain_hold      = 1'b0;

    // stepper stand-in state
    reg     running         = 1'b0;
    integer wait_cycles     = 0;
    integer set_index       = 0;
    integer sets_in_tile    = 0;
    integer fill_gap        = 0;
    integer done_countdown  = -1;
    integer release_due     = -1;
    integer read_count      = 0;
    integer fill_count      = 0;
    integer tiles_started   = 0;
    integer tiles_ended     = 0;
    integer model_active    = 0;
    reg     model_issuing   = 1'b0;
    reg     start_expected  = 1'b0;
    reg     start_decision  = 1'b0;
    reg     expected_buffer = 1'b0;
    reg [5:0] drain_seen    = 6'd32;

    // expected slots of the presented set
    reg [LANES-1:0] expected_mask [0:LANES-1];
    reg [5:0]       expected_line [0:LANES-1];
    integer         expected_slots;
    integer         slot_pointer;
    integer         line;
    integer         lane;
    reg [LANES-1:0] line_mask;
    reg [LANES-1:0] unserved;
    reg             expected_issue;

    // A set spreads its inside lanes over line_spread consecutive lines, and outside lanes carry junk lines.
    task present_set;
        input integer index;
        integer plane;
        integer row;
        integer group;
        integer view;
        integer base;
        integer value;
        begin
            view  = index % 4;
            group = (index / 4) % 4;
            row   = (index / 16) % 32;
            plane = index / 512;
            next_lc_view     = view;
            next_lc_group    = group;
            next_lc_row      = row;
            next_lc_plane    = plane;
            next_first_plane = plane == 0;
            next_last_plane  = plane == tile_planes - 1;
            next_tile_last   = index == sets_in_tile - 1;
            base = {$random} % (64 - line_spread);
            value = {$random} % 20;
            if (value == 0)
                next_lc_inside = {LANES{1'b0}};
            else if (value < 4)
                next_lc_inside = $random;
            else
                next_lc_inside = {LANES{1'b1}};
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (next_lc_inside[lane])
                    next_lc_y_int[6*lane +: 6] = base + ({$random} % line_spread);
                else
                    next_lc_y_int[6*lane +: 6] = $random;
            end
            // one set in eight walks the lines in lane order, as a steep warp does
            if (index % 8 == 5)
                for (lane = 0; lane < LANES; lane = lane + 1)
                    if (next_lc_inside[lane])
                        next_lc_y_int[6*lane +: 6] = base + (lane * line_spread) / LANES;

            // model: one read for each distinct line, lowest first
            expected_slots = 0;
            slot_pointer   = 0;
            unserved = next_lc_inside;
            for (line = 0; line < 64 && unserved != 0; line = line + 1) begin
                for (lane = 0; lane < LANES; lane = lane + 1)
                    line_mask[lane] = next_lc_inside[lane] && next_lc_y_int[6*lane +: 6] == line;
                if (line_mask != 0) begin
                    expected_mask[expected_slots] = line_mask;
                    expected_line[expected_slots] = line;
                    expected_slots = expected_slots + 1;
                    unserved = unserved & ~line_mask;
                end
            end
            if (expected_slots == 0) begin
                expected_mask[0] = {LANES{1'b0}};
                expected_line[0] = 6'd0;
                expected_slots   = 1;
            end
        end
    endtask

    // Every cycle: check the outputs at the falling edge, then set the next inputs.
    always @(negedge clk) begin
        cycle = cycle + 1;

        if (rst_n) begin
            // slot choice, against the drain row of the cycle before
            expected_issue = lc_valid && !fill_request && !(lc_first_plane && lc_row >= 4 && lc_row >= drain_seen);
            if (fill_grant !== fill_request)
                fail("fill_grant differs from fill_request");
            if (issue_valid !== expected_issue)
                fail("issue_valid wrong");
            if (lc_ready !== (issue_valid && issue_last))
                fail("lc_ready differs from a last read slot");

            // read slot contents
            if (issue_valid) begin
                read_count = read_count + 1;
                if (issue_mask !== expected_mask[slot_pointer])
                    fail("issue_mask wrong");
                if (expected_mask[slot_pointer] != 0 && issue_line !== expected_line[slot_pointer])
                    fail("issue_line wrong");
                if (issue_last !== (slot_pointer == expected_slots - 1))
                    fail("issue_last wrong");
                if (issue_buffer !== expected_buffer)
                    fail("issue_buffer wrong");
                if (issue_view !== lc_view || issue_row !== lc_row || issue_group !== lc_group || issue_plane !== lc_plane
                    || issue_first_plane !== lc_first_plane || issue_last_plane !== lc_last_plane)
                    fail("slot tags differ from the lane coordinate set");
                slot_pointer = slot_pointer + 1;
            end

            // start decision in this cycle, tile start pulse in the next
            start_decision = window_ready && commit_pending && !stepper_busy && !model_issuing;
            if (start !== start_decision)
                fail("start differs from the start rule");
            if (tile_start !== start_expected)
                fail("tile_start is not the start decision of the cycle before");
            if (buffer_release !== (release_due == cycle))
                fail("buffer_release not 16 cycles after the last slot");
            if (tile_active !== (model_active != 0))
                fail("tile_active wrong");
        end

        drain_seen = drain_row;

        // model updates for the next edge
        if (!rst_n) begin
            start_expected  = 1'b0;
            model_issuing   = 1'b0;
            model_active    = 0;
            expected_buffer = 1'b0;
            release_due     = -1;
        end else begin
            if (tile_start)
                model_active = model_active + 1;
            if (dr_valid && dr_last)
                model_active = model_active - 1;
            start_expected = window_ready && commit_pending && !stepper_busy && !model_issuing;
            if (issue_valid && issue_last && lc_tile_last) begin
                model_issuing   = 1'b0;
                expected_buffer = !expected_buffer;
                release_due     = cycle + 16;
                tiles_ended     = tiles_ended + 1;
                done_countdown  = done_delay;
            end
            if (start_expected)
                model_issuing = 1'b1;
        end

        // stepper stand-in
        // output beats, the last one of a tile marked
        next_dr_valid = ({$random} % 3) == 0;
        next_dr_last  = ({$random} % 2) == 0 && !next_dr_valid;
        if (done_countdown == 0) begin
            next_dr_valid = 1'b1;
            next_dr_last  = 1'b1;
        end
        if (done_countdown >= 0)
            done_countdown = done_countdown - 1;

        if (!rst_n) begin
            running           = 1'b0;
            next_lc_valid     = 1'b0;
            next_stepper_busy = 1'b0;
        end else if (start) begin
            running           = 1'b1;
            next_stepper_busy = 1'b1;
            wait_cycles  = start_latency;
            set_index    = 0;
            sets_in_tile = 512 * tile_planes;
            tiles_started = tiles_started + 1;
        end else if (running) begin
            if (lc_ready) begin
                set_index = set_index + 1;
                next_lc_valid = 1'b0;
                if (set_index == sets_in_tile)
                    running = 1'b0;
            end
            if (wait_cycles > 0)
                wait_cycles = wait_cycles - 1;
            else if (running && !next_lc_valid && ({$random} % 100) >= bubble_rate) begin
                present_set(set_index);
                next_lc_valid = 1'b1;
                // The stand-in drops busy with its last set, so the start must also wait for that set's last slot.
                if (set_index == sets_in_tile - 1)
                    next_stepper_busy = 1'b0;
            end
        end

        // The commit flag clears a few cycles after a start, as the AXI4-Lite side does.
        if (start)
            wait_cycles = start_latency;
        if (running && set_index == 0 && wait_cycles == start_latency - 3)
            next_commit_pending = 1'b0;

        // fills, never closer than eight cycles
        if (fill_request)
            fill_count = fill_count + 1;
        next_fill_request = 1'b0;
        if (fill_gap > 0)
            fill_gap = fill_gap - 1;
        else if (rst_n && fill_rate > 0 && ({$random} % 100) < fill_rate) begin
            next_fill_request = 1'b1;
            fill_gap          = 8;
        end

        // drain release
        if (drain_step > 0 && !drain_hold && next_drain_row < 32 && cycle % drain_step == 0)
            next_drain_row = next_drain_row + 1;
    end

    integer run;
    integer reads_before;

    // The test sequence changes the next-cycle values between the apply point and the checks.
    task control_step;
        begin
            @(posedge clk);
            #300;
        end
    endtask

    task wait_tile_end;
        input integer limit;
        integer count;
        begin
            count = 0;
            while (tiles_ended < tiles_started && count < limit) begin
                @(posedge clk);
                count = count + 1;
            end
            if (count == limit)
                fail("tile did not finish");
        end
    endtask

    initial begin
        repeat (5) @(posedge clk);
        control_step;
        next_rst_n = 1'b1;

        // no start without the commit flag, nor without a ready window
        next_window_ready = 1'b1;
        repeat (20) @(posedge clk);
        next_window_ready   = 1'b0;
        next_commit_pending = 1'b1;
        repeat (20) @(posedge clk);
        if (tiles_started != 0)
            fail("tile started without both window and commit");

        // groups over one to five lines, each a two-plane tile, with fills interleaved
        for (run = 1; run <= 5; run = run + 1) begin
            control_step;
            line_spread    = run;
            tile_planes    = (run == 1 || run == 5) ? 2 : 1;
            fill_rate      = 10 * run;
            bubble_rate    = 5 * (run - 1);
            next_window_ready   = 1'b1;
            next_commit_pending = 1'b1;
            reads_before   = read_count;
            while (tiles_started < run)
                @(posedge clk);
            control_step;
            next_window_ready = 1'b0;
            wait_tile_end(200000);
            $display("spread %0d lines: %0d read slots for %0d sets", run, read_count - reads_before, 512 * tile_planes);
        end

        // The next tile waits for the last slot although the window and commit are ready early.
        control_step;
        line_spread    = 2;
        tile_planes    = 1;
        fill_rate      = 20;
        bubble_rate    = 0;
        next_window_ready   = 1'b1;
        next_commit_pending = 1'b1;
        while (tiles_started < 6)
            @(posedge clk);
        repeat (20) @(posedge clk);
        control_step;
        next_commit_pending = 1'b1;
        while (tiles_started < 7)
            @(posedge clk);
        if (tiles_ended != 6)
            fail("second tile started before the first issued its last slot");
        control_step;
        next_window_ready = 1'b0;
        wait_tile_end(200000);

        // Drain interlock: rows 0 to 3 of a first plane go ahead, later rows wait for the drain.
        repeat (100) @(posedge clk);
        control_step;
        next_drain_row      = 6'd0;
        drain_hold     = 1'b1;
        drain_step     = 7;
        tile_planes    = 2;
        line_spread    = 3;
        fill_rate      = 10;
        next_window_ready   = 1'b1;
        next_commit_pending = 1'b1;
        while (tiles_started < 8)
            @(posedge clk);
        control_step;
        next_window_ready = 1'b0;
        repeat (400) @(posedge clk);
        if (set_index != 4 * 16)
            fail("first plane went past row 4 before the drain");
        control_step;
        drain_hold = 1'b0;
        wait_tile_end(200000);
        drain_step = 0;
        next_drain_row  = 6'd32;

        // core reset in the middle of a tile, then a tile from buffer 0 again
        control_step;
        tile_planes    = 1;
        next_window_ready   = 1'b1;
        next_commit_pending = 1'b1;
        while (tiles_started < 9)
            @(posedge clk);
        control_step;
        next_window_ready = 1'b0;
        repeat (700) @(posedge clk);
        control_step;
        next_rst_n          = 1'b0;
        next_commit_pending = 1'b0;
        done_countdown = -1;
        repeat (6) @(posedge clk);
        control_step;
        next_rst_n          = 1'b1;
        tiles_started  = tiles_ended;
        next_window_ready   = 1'b1;
        next_commit_pending = 1'b1;
        while (tiles_started < tiles_ended + 1)
            @(posedge clk);
        control_step;
        next_window_ready = 1'b0;
        wait_tile_end(200000);
        repeat (100) @(posedge clk);

        $display("%0d read slots, %0d fill slots, %0d tiles", read_count, fill_count, tiles_ended);
        if (errors == 0)
            $display("TEST PASS dpe_sequencer");
        else
            $display("TEST FAIL dpe_sequencer: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000000;
        $display("TEST FAIL dpe_sequencer: time-out");
        $finish;
    end

endmodule
