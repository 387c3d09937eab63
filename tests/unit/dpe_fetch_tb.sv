// Fetch path unit test: window cache, fetch network and lanes against the interpolation rules
`timescale 1ns/1ps
/* verilator lint_off INITIALDLY */

module dpe_fetch_tb;

    localparam LANES      = 8;
    localparam GROUP_BITS = 2;
    localparam LATENCY    = 7;  // clock edges from a slot's issue cycle to its px_valid

    logic clk     = 1'b0;
    logic rst_n   = 1'b0;
    logic scan_en = 1'b0;

    always #0.5 clk = ~clk;

    // stimulus registers
    logic                  issue_valid       = 1'b0;
    logic                  issue_last        = 1'b0;
    logic [5:0]            issue_line        = 6'd0;
    logic [LANES-1:0]      issue_mask        = '0;
    logic                  issue_buffer      = 1'b0;
    logic [1:0]            issue_view        = 2'd0;
    logic [4:0]            issue_row         = 5'd0;
    logic [GROUP_BITS-1:0] issue_group       = '0;
    logic [7:0]            issue_plane       = 8'd0;
    logic                  issue_first_plane = 1'b0;
    logic                  issue_last_plane  = 1'b0;
    logic [LANES*6-1:0]    lc_x_int          = '0;
    logic [LANES*4-1:0]    lc_x_frac         = '0;
    logic [LANES*4-1:0]    lc_y_frac         = '0;
    logic [LANES-1:0]      lc_inside         = '0;
    logic                  fill_grant        = 1'b0;
    logic                  fill_buffer       = 1'b0;
    logic [1:0]            fill_view         = 2'd0;
    logic [4:0]            fill_pair         = 5'd0;
    logic [1023:0]         fill_data         = '0;

    wire [1023:0]          rd_data;
    wire                   px_valid;
    wire                   px_last;
    wire [LANES-1:0]       px_mask;
    wire [LANES-1:0]       px_inside;
    wire [LANES*8-1:0]     px_pixel;
    wire                   px_buffer;
    wire [1:0]             px_view;
    wire [4:0]             px_row;
    wire [GROUP_BITS-1:0]  px_group;
    wire [7:0]             px_plane;
    wire                   px_first_plane;
    wire                   px_last_plane;

    // design under test
    dpe_window_cache u_cache (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .issue_valid  (issue_valid),
        .issue_buffer (issue_buffer),
        .issue_view   (issue_view),
        .issue_line   (issue_line),
        .fill_grant   (fill_grant),
        .fill_buffer  (fill_buffer),
        .fill_view    (fill_view),
        .fill_pair    (fill_pair),
        .fill_data    (fill_data),
        .rd_data      (rd_data)
    );

    dpe_fetch #(
        .LANES      (LANES),
        .GROUP_BITS (GROUP_BITS)
    ) u_fetch (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .issue_valid       (issue_valid),
        .issue_last        (issue_last),
        .issue_line_odd    (issue_line[0]),
        .issue_mask        (issue_mask),
        .issue_buffer      (issue_buffer),
        .issue_view        (issue_view),
        .issue_row         (issue_row),
        .issue_group       (issue_group),
        .issue_plane       (issue_plane),
        .issue_first_plane (issue_first_plane),
        .issue_last_plane  (issue_last_plane),
        .lc_x_int          (lc_x_int),
        .lc_x_frac         (lc_x_frac),
        .lc_y_frac         (lc_y_frac),
        .lc_inside         (lc_inside),
        .rd_data           (rd_data),
        .px_valid          (px_valid),
        .px_last           (px_last),
        .px_mask           (px_mask),
        .px_inside         (px_inside),
        .px_pixel          (px_pixel),
        .px_buffer         (px_buffer),
        .px_view           (px_view),
        .px_row            (px_row),
        .px_group          (px_group),
        .px_plane          (px_plane),
        .px_first_plane    (px_first_plane),
        .px_last_plane     (px_last_plane)
    );

    // random numbers (xorshift, so every simulator sees the same run)
    logic [31:0] random_state = 32'h2545_f491;

    function automatic logic [31:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_word() % limit);
    endfunction

    function automatic logic [1023:0] random_bits();
        logic [1023:0] bits;
        for (int i = 0; i < 32; i++)
            bits[32*i +: 32] = random_word();
        return bits;
    endfunction

    // window contents as written, image[buffer][view][line][column]
    logic [7:0] image [0:1][0:3][0:63][0:63];

    // golden model, written from the bilinear interpolation rules
    function automatic int golden_pixel(input int buffer, input int view, input int xi, input int yi, input int fx, input int fy);
        int a;
        int b;
        int c;
        int d;
        int top;
        int bottom;
        a = int'(image[buffer][view][yi][xi]);
        b = int'(image[buffer][view][yi][xi + 1]);
        c = int'(image[buffer][view][yi + 1][xi]);
        d = int'(image[buffer][view][yi + 1][xi + 1]);
        top = (16 - fx) * a + fx * b;
        bottom = (16 - fx) * c + fx * d;
        return ((16 - fy) * top + fy * bottom + 128) >> 8;
    endfunction

    // Rounding of a 1/1024 pixel coordinate to sixteenths, ties up
    function automatic int round_sixteenths(input int coordinate);
        return (coordinate + 32) >>> 6;
    endfunction

    // expected output, a pipeline of the same depth as the design
    logic             expect_valid  [0:LATENCY];
    logic             expect_last   [0:LATENCY];
    logic [LANES-1:0] expect_mask   [0:LATENCY];
    logic [LANES-1:0] expect_inside [0:LATENCY];
    logic [19:0]      expect_tags   [0:LATENCY];
    logic [63:0]      expect_pixel  [0:LATENCY];
    logic             expect_fresh  [0:LATENCY];

    initial begin
        for (int i = 0; i <= LATENCY; i++) begin
            expect_valid[i] = 1'b0;
            expect_fresh[i] = 1'b0;
        end
    end

    // counters
    int error_count     = 0;
    int slots_checked   = 0;
    int lanes_checked   = 0;
    int groups_gathered = 0;
    int cover_xi31      = 0;
    int cover_xi32      = 0;
    int cover_xi62      = 0;
    int cover_xi0       = 0;
    int cover_even      = 0;
    int cover_odd       = 0;
    int cover_line62    = 0;
    int cover_fx [0:15];
    int cover_fy [0:15];
    int cover_extra2    = 0;
    int cover_extra3    = 0;
    int cover_extra5    = 0;
    int cover_fresh     = 0;
    int cover_run       = 0;
    int cover_reset     = 0;
    int cover_after     = 0;
    int cover_empty     = 0;
    int run_length      = 0;
    int slots_issued    = 0;
    int slots_dropped   = 0;

    initial begin
        for (int i = 0; i < 16; i++) begin
            cover_fx[i] = 0;
            cover_fy[i] = 0;
        end
    end

    // checker
    logic [LANES-1:0] gathered = '0;
    logic             checking = 1'b0;

    task automatic report_error(input string message);
        error_count++;
        if (error_count <= 20)
            $display("ERROR at %0t: %s", $time, message);
    endtask

    always @(posedge clk) begin
        if (checking) begin
            if (px_valid !== expect_valid[LATENCY]) begin
                report_error($sformatf("px_valid %b, expected %b", px_valid, expect_valid[LATENCY]));
            end else if (px_valid) begin
                slots_checked++;
                if (px_last !== expect_last[LATENCY] || px_mask !== expect_mask[LATENCY] || px_inside !== expect_inside[LATENCY])
                    report_error($sformatf("last/mask/inside %b/%b/%b, expected %b/%b/%b", px_last, px_mask, px_inside, expect_last[LATENCY], expect_mask[LATENCY], expect_inside[LATENCY]));
                if ({px_buffer, px_view, px_row, px_group, px_plane, px_first_plane, px_last_plane} !== expect_tags[LATENCY])
                    report_error("slot tags differ");
                for (int k = 0; k < LANES; k++) begin
                    if (expect_mask[LATENCY][k]) begin
                        lanes_checked++;
                        if (px_pixel[8*k +: 8] !== expect_pixel[LATENCY][8*k +: 8])
                            report_error($sformatf("lane %0d pixel %0d, expected %0d", k, px_pixel[8*k +: 8], expect_pixel[LATENCY][8*k +: 8]));
                    end
                end
                if (expect_fresh[LATENCY] && px_mask != 0)
                    cover_fresh++;

                // A group must deliver each inside lane in exactly one slot.
                if ((gathered & px_mask) != 0)
                    report_error("lane delivered twice in one group");
                if (px_last) begin
                    if ((gathered | px_mask) !== px_inside)
                        report_error($sformatf("group delivered %b, inside %b", gathered | px_mask, px_inside));
                    gathered <= '0;
                    groups_gathered++;
                end else begin
                    gathered <= gathered | px_mask;
                end
            end
        end

        // pipeline advance, emptied by reset like the design
        if (!rst_n) begin
            gathered <= '0;
            for (int i = 0; i < LATENCY; i++)
                if (expect_valid[i])
                    slots_dropped++;
        end
        for (int i = LATENCY; i >= 1; i--) begin
            expect_valid[i]  <= expect_valid[i-1] && rst_n;
            expect_last[i]   <= expect_last[i-1];
            expect_mask[i]   <= expect_mask[i-1];
            expect_inside[i] <= expect_inside[i-1];
            expect_tags[i]   <= expect_tags[i-1];
            expect_pixel[i]  <= expect_pixel[i-1];
            expect_fresh[i]  <= expect_fresh[i-1];
        end
    end

    // slot drivers, each taking one cycle
    logic          fill_pending = 1'b0;
    logic [1023:0] fill_staged;
    logic          fill_previous_slot = 1'b0;
    int            last_fill_buffer = -1;
    int            last_fill_view   = -1;
    int            last_fill_pair   = -1;

    int   reset_cycles = 0;
    logic cycle_in_reset;
    int   reset_fill_buffer = 0;
    int   reset_fill_view   = 0;
    int   reset_fill_pair   = 0;

    // The cache takes fill_data in the cycle after the grant, so it is valid only then.
    task automatic begin_cycle();
        @(posedge clk);
        if (fill_pending)
            fill_data <= fill_staged;
        else
            fill_data <= random_bits();
        fill_pending = 1'b0;
        cycle_in_reset = reset_cycles != 0;
        rst_n <= !cycle_in_reset;
        if (reset_cycles > 0)
            reset_cycles--;
    endtask

    task automatic scramble_issue();
        issue_last   <= random_below(2) == 1;
        issue_line   <= 6'(random_below(64));
        issue_mask   <= LANES'(random_below(256));
        issue_buffer <= random_below(2) == 1;
        issue_view   <= 2'(random_below(4));
        lc_x_int     <= {LANES{6'(random_below(64))}};
        lc_x_frac    <= {LANES{4'(random_below(16))}};
        lc_y_frac    <= {LANES{4'(random_below(16))}};
        lc_inside    <= LANES'(random_below(256));
    endtask

    task automatic no_expectation();
        expect_valid[0] <= 1'b0;
        expect_fresh[0] <= 1'b0;
    endtask

    // Slot requests during reset must be ignored, so the reset cycles carry
    // random reads and fills of a pair that is read right after the reset.
    task automatic drive_idle();
        begin_cycle();
        issue_valid <= cycle_in_reset && random_below(2) == 1;
        fill_grant  <= cycle_in_reset;
        if (cycle_in_reset) begin
            fill_buffer <= reset_fill_buffer[0];
            fill_view   <= 2'(reset_fill_view);
            fill_pair   <= 5'(reset_fill_pair);
        end
        scramble_issue();
        no_expectation();
        fill_previous_slot = 1'b0;
        run_length = 0;
    endtask

    // Fill contents: 0 random, 1 all 255, 2 columns alternating between 0 and 255
    int fill_pattern = 0;

    task automatic drive_fill(input int buffer, input int view, input int pair);
        logic [1023:0] lines;
        begin_cycle();
        issue_valid <= 1'b0;
        fill_grant  <= 1'b1;
        fill_buffer <= buffer[0];
        fill_view   <= 2'(view);
        fill_pair   <= 5'(pair);
        scramble_issue();
        no_expectation();
        lines = random_bits();
        if (fill_pattern == 1)
            lines = {1024{1'b1}};
        if (fill_pattern == 2)
            lines = {64{16'h00ff}};
        for (int x = 0; x < 64; x++) begin
            image[buffer][view][2*pair][x]     = lines[8*x +: 8];
            image[buffer][view][2*pair + 1][x] = lines[512 + 8*x +: 8];
        end
        fill_staged = lines;
        fill_pending = 1'b1;
        fill_previous_slot = 1'b1;
        last_fill_buffer = buffer;
        last_fill_view = view;
        last_fill_pair = pair;
        run_length = 0;
    endtask

    // one lane group of one view, as the sequencer splits it into reads
    int lane_xi     [0:LANES-1];
    int lane_yi     [0:LANES-1];
    int lane_fx     [0:LANES-1];
    int lane_fy     [0:LANES-1];
    logic lane_inside [0:LANES-1];
    int fill_between_percent = 0;
    int idle_between_percent = 0;

    task automatic drive_read(input int buffer, input int view, input int line, input logic [LANES-1:0] mask, input logic last, input logic [16:0] tags);
        logic [LANES*6-1:0] x_int;
        logic [LANES*4-1:0] x_frac;
        logic [LANES*4-1:0] y_frac;
        logic [LANES-1:0]   inside_flags;
        logic [63:0]        pixels;
        logic               fresh;
        begin_cycle();
        for (int k = 0; k < LANES; k++) begin
            x_int[6*k +: 6]  = 6'(lane_xi[k]);
            x_frac[4*k +: 4] = 4'(lane_fx[k]);
            y_frac[4*k +: 4] = 4'(lane_fy[k]);
            inside_flags[k]  = lane_inside[k];
            pixels[8*k +: 8] = 8'd0;
            if (mask[k]) begin
                pixels[8*k +: 8] = 8'(golden_pixel(buffer, view, lane_xi[k], lane_yi[k], lane_fx[k], lane_fy[k]));
                if (lane_xi[k] == 0)
                    cover_xi0++;
                if (lane_xi[k] == 31)
                    cover_xi31++;
                if (lane_xi[k] == 32)
                    cover_xi32++;
                if (lane_xi[k] == 62)
                    cover_xi62++;
                cover_fx[lane_fx[k]]++;
                cover_fy[lane_fy[k]]++;
            end
        end
        if (mask != 0 && line[0])
            cover_odd++;
        if (mask != 0 && !line[0])
            cover_even++;
        if (mask != 0 && line == 62)
            cover_line62++;
        if (mask == 0)
            cover_empty++;

        // a read right after a fill of one of its two lines
        fresh = fill_previous_slot && buffer == last_fill_buffer && view == last_fill_view && (line >> 1 == last_fill_pair || (line + 1) >> 1 == last_fill_pair);

        issue_valid       <= 1'b1;
        fill_grant        <= 1'b0;
        issue_last        <= last;
        issue_line        <= 6'(line);
        issue_mask        <= mask;
        issue_buffer      <= buffer[0];
        issue_view        <= 2'(view);
        {issue_row, issue_group, issue_plane, issue_first_plane, issue_last_plane} <= tags;
        lc_x_int          <= x_int;
        lc_x_frac         <= x_frac;
        lc_y_frac         <= y_frac;
        lc_inside         <= inside_flags;

        expect_valid[0]  <= 1'b1;
        expect_last[0]   <= last;
        expect_mask[0]   <= mask;
        expect_inside[0] <= inside_flags;
        expect_tags[0]   <= {buffer[0], view[1:0], tags};
        expect_pixel[0]  <= pixels;
        expect_fresh[0]  <= fresh;
        fill_previous_slot = 1'b0;
        slots_issued++;
        run_length++;
        if (run_length > cover_run)
            cover_run = run_length;
    endtask

    // Slots of one group: one read for each distinct top line among the inside
    // lanes, lowest first, and a single empty read when no lane is inside.
    task automatic send_group(input int buffer, input int view, input int row, input int group, input int plane, input int fill_buffer_between);
        logic [LANES-1:0] served;
        logic [LANES-1:0] inside_flags;
        logic [LANES-1:0] mask;
        logic [16:0]      tags;
        int               line;
        int               slots;
        served = '0;
        slots = 0;
        for (int k = 0; k < LANES; k++)
            inside_flags[k] = lane_inside[k];
        tags = {5'(row), 2'(group), 8'(plane), plane == 0, random_below(2) == 1};
        do begin
            line = 64;
            for (int k = 0; k < LANES; k++)
                if (inside_flags[k] && !served[k] && lane_yi[k] < line)
                    line = lane_yi[k];
            mask = '0;
            if (line == 64) begin
                line = random_below(64);
            end else begin
                for (int k = 0; k < LANES; k++)
                    if (inside_flags[k] && !served[k] && lane_yi[k] == line)
                        mask[k] = 1'b1;
            end
            served = served | mask;
            slots++;
            if (slots > 1 && random_below(100) < fill_between_percent)
                drive_fill(fill_buffer_between, random_below(4), random_below(32));
            if (slots > 1 && random_below(100) < idle_between_percent)
                drive_idle();
            drive_read(buffer, view, line, mask, served == inside_flags, tags);
        end while (served != inside_flags);
        if (slots >= 2)
            cover_extra2++;
        if (slots >= 3)
            cover_extra3++;
        if (slots >= 5)
            cover_extra5++;
    endtask

    // lane generators
    task automatic lanes_level(input int line);
        int start;
        start = random_below(56);
        for (int k = 0; k < LANES; k++) begin
            lane_xi[k]     = start + k;
            lane_yi[k]     = line;
            lane_fx[k]     = random_below(16);
            lane_fy[k]     = random_below(16);
            lane_inside[k] = 1'b1;
        end
    endtask

    task automatic lanes_random(input int spread);
        int base;
        base = random_below(63 - spread);
        for (int k = 0; k < LANES; k++) begin
            lane_xi[k]     = random_below(63);
            lane_yi[k]     = base + random_below(spread + 1);
            lane_fx[k]     = random_below(16);
            lane_fy[k]     = random_below(16);
            lane_inside[k] = random_below(10) != 0;
            if (!lane_inside[k]) begin
                lane_xi[k] = random_below(64);
                lane_yi[k] = random_below(64);
            end
        end
    endtask

    task automatic fill_buffer_whole(input int buffer);
        for (int view = 0; view < 4; view++)
            for (int pair = 0; pair < 32; pair++)
                drive_fill(buffer, view, pair);
    endtask

    // The read that follows a reset pulse issues in the first cycle after it.
    task automatic reset_pulse(input int cycles, input int buffer, input int view, input int pair);
        reset_cycles = cycles;
        reset_fill_buffer = buffer;
        reset_fill_view = view;
        reset_fill_pair = pair;
        repeat (cycles) drive_idle();
    endtask

    initial begin
        int fractions [0:3];
        int coordinates [0:7];
        int expected_fx [0:7];
        int expected_step [0:7];
        int column;
        int rounded;

        fractions[0] = 0;
        fractions[1] = 1;
        fractions[2] = 8;
        fractions[3] = 15;

        // reset
        reset_cycles = 4;
        repeat (5) drive_idle();
        checking = 1'b1;

        // both buffers, fills back to back
        fill_buffer_whole(0);
        fill_buffer_whole(1);
        drive_idle();

        // coordinates in 1/1024 pixel rounded to sixteenths, ties up
        coordinates[0] = 31;
        coordinates[1] = 32;
        coordinates[2] = 511;
        coordinates[3] = 991;
        coordinates[4] = 992;
        coordinates[5] = 1023;
        coordinates[6] = 0;
        coordinates[7] = 1055;
        expected_fx[0] = 0;
        expected_fx[1] = 1;
        expected_fx[2] = 8;
        expected_fx[3] = 15;
        expected_fx[4] = 0;
        expected_fx[5] = 0;
        expected_fx[6] = 0;
        expected_fx[7] = 0;
        expected_step[0] = 0;
        expected_step[1] = 0;
        expected_step[2] = 0;
        expected_step[3] = 0;
        expected_step[4] = 1;
        expected_step[5] = 1;
        expected_step[6] = 0;
        expected_step[7] = 1;
        for (int k = 0; k < LANES; k++) begin
            rounded = round_sixteenths(coordinates[k]);
            if ((rounded & 15) != expected_fx[k] || (rounded >>> 4) != expected_step[k])
                report_error($sformatf("rounding of %0d/1024 gives %0d/16", coordinates[k], rounded));
        end
        for (int shift = 0; shift < 64; shift++) begin
            for (int k = 0; k < LANES; k++) begin
                column = 1024 * ((shift + 7 * k) % 62) + coordinates[k];
                rounded = round_sixteenths(column);
                lane_xi[k] = rounded >>> 4;
                lane_fx[k] = rounded & 15;
                rounded = round_sixteenths(1024 * (shift % 62) + coordinates[(k + shift) % 8]);
                lane_yi[k] = rounded >>> 4;
                lane_fy[k] = rounded & 15;
                lane_inside[k] = lane_xi[k] <= 62 && lane_yi[k] <= 62;
            end
            send_group(shift % 2, shift % 4, shift % 32, shift % 4, shift, 0);
        end

        // fractions 0, 1, 8 and 15 on both axes, also on saturated windows
        fill_pattern = 1;
        for (int pair = 0; pair < 32; pair++)
            drive_fill(0, 3, pair);
        fill_pattern = 2;
        for (int pair = 0; pair < 32; pair++)
            drive_fill(1, 3, pair);
        fill_pattern = 0;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                for (int buffer = 0; buffer < 2; buffer++) begin
                    lanes_level(random_below(63));
                    for (int k = 0; k < LANES; k++) begin
                        lane_fx[k] = fractions[i];
                        lane_fy[k] = fractions[j];
                    end
                    send_group(buffer, 3, i, j, 2, 0);
                end
            end
        end
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                for (int line = 0; line < 4; line++) begin
                    lanes_level(random_below(63));
                    for (int k = 0; k < LANES; k++) begin
                        lane_fx[k] = fractions[i];
                        lane_fy[k] = fractions[j];
                    end
                    send_group(line % 2, (i + j) % 4, line, j, i, 0);
                end
            end
        end

        // word boundary and window edge, both line parities
        for (int line = 0; line < 63; line++) begin
            lane_xi[0] = 0;
            lane_xi[1] = 7;
            lane_xi[2] = 8;
            lane_xi[3] = 30;
            lane_xi[4] = 31;
            lane_xi[5] = 32;
            lane_xi[6] = 33;
            lane_xi[7] = 62;
            for (int k = 0; k < LANES; k++) begin
                lane_yi[k] = line;
                lane_fx[k] = fractions[(k + line) % 4];
                lane_fy[k] = fractions[(k + line / 4) % 4];
                lane_inside[k] = 1'b1;
            end
            send_group(line % 2, line % 4, line % 32, line % 4, 1, 0);
        end

        // extra reads over two to eight lines, lanes in any order
        for (int spread = 1; spread <= 7; spread++) begin
            for (int repeat_index = 0; repeat_index < 16; repeat_index++) begin
                lanes_random(spread);
                send_group(repeat_index % 2, spread % 4, repeat_index, spread % 4, spread, 0);
            end
        end
        for (int k = 0; k < LANES; k++) begin
            lane_xi[k] = 4 * k + 3;
            lane_yi[k] = 10 + (3 * k) / 2 - (k % 3);
            lane_fx[k] = fractions[k % 4];
            lane_fy[k] = fractions[(k + 1) % 4];
            lane_inside[k] = 1'b1;
        end
        send_group(0, 1, 10, 2, 3, 0);
        lane_inside[3] = 1'b0;
        lane_xi[3] = 63;
        send_group(1, 2, 11, 3, 3, 0);
        for (int k = 0; k < LANES; k++)
            lane_inside[k] = 1'b0;
        send_group(0, 3, 12, 1, 3, 0);

        // fill followed by reads of the filled words
        for (int pair = 0; pair < 32; pair++) begin
            drive_fill(pair % 2, pair % 4, pair);
            lanes_level(2 * pair);
            send_group(pair % 2, pair % 4, pair, 0, 0, 0);
            drive_fill(pair % 2, pair % 4, pair);
            lanes_level(2 * pair + 1 - (pair == 31));
            send_group(pair % 2, pair % 4, pair, 1, 0, 0);
            drive_fill(pair % 2, pair % 4, pair);
            lanes_level(pair == 0 ? 0 : 2 * pair - 1);
            send_group(pair % 2, pair % 4, pair, 2, 0, 0);
        end

        // back-to-back reads
        for (int group_index = 0; group_index < 200; group_index++) begin
            lanes_random(group_index % 3);
            send_group(group_index % 2, group_index % 4, group_index / 4 % 32, group_index % 4, 7, 0);
        end

        // single slots and stalls between the reads of a group
        idle_between_percent = 40;
        for (int group_index = 0; group_index < 300; group_index++) begin
            lanes_random(group_index % 4);
            send_group(group_index % 2, group_index % 4, group_index / 4 % 32, group_index % 4, 9, 0);
            repeat (1 + random_below(3)) drive_idle();
        end
        idle_between_percent = 0;

        // back-to-back slots with fills of the other buffer between them
        fill_between_percent = 3;
        for (int group_index = 0; group_index < 3000; group_index++) begin
            if (group_index % 3 == 0)
                lanes_level(random_below(63));
            else
                lanes_random(random_below(4));
            send_group(group_index / 1000 % 2, group_index % 4, group_index / 16 % 32, group_index % 4, group_index / 512, 1 - group_index / 1000 % 2);
            if (random_below(100) < 2)
                drive_fill(1 - group_index / 1000 % 2, random_below(4), random_below(32));
            if (group_index == 1500 || group_index == 2500) begin
                cover_reset++;
                reset_pulse(4 + group_index / 1000, 0, 1, 9);
                lanes_level(18);
                send_group(0, 1, 2, 3, 4, 0);
                lanes_level(17);
                send_group(0, 1, 2, 0, 4, 0);
                cover_after++;
            end
        end
        fill_between_percent = 0;

        // drain
        repeat (LATENCY + 2) drive_idle();

        // coverage of the required cases
        if (cover_xi0 == 0 || cover_xi31 == 0 || cover_xi32 == 0 || cover_xi62 == 0)
            report_error("a word boundary or window edge column was never read");
        if (cover_even == 0 || cover_odd == 0 || cover_line62 == 0)
            report_error("a line parity or the last line pair was never read");
        for (int i = 0; i < 4; i++)
            if (cover_fx[fractions[i]] == 0 || cover_fy[fractions[i]] == 0)
                report_error($sformatf("fraction %0d never used", fractions[i]));
        if (cover_extra2 == 0 || cover_extra3 == 0 || cover_extra5 == 0 || cover_empty == 0)
            report_error("extra reads or empty groups not covered");
        if (cover_fresh < 64)
            report_error($sformatf("only %0d reads right after a fill", cover_fresh));
        if (cover_run < 100)
            report_error($sformatf("longest run of back-to-back slots is %0d", cover_run));
        if (cover_reset == 0 || cover_after == 0 || slots_dropped == 0)
            report_error("reset in traffic not covered");
        if (slots_checked + slots_dropped != slots_issued)
            report_error($sformatf("%0d slots issued, %0d checked, %0d dropped by reset", slots_issued, slots_checked, slots_dropped));

        $display("slots %0d (%0d dropped by reset), lanes checked %0d, groups %0d, reads right after a fill %0d, longest run %0d", slots_checked, slots_dropped, lanes_checked, groups_gathered, cover_fresh, cover_run);
        if (error_count == 0) begin
            $display("PASS dpe_fetch_tb");
            $finish;
        end else begin
            $display("FAIL dpe_fetch_tb: %0d errors", error_count);
            $fatal(1);
        end
    end

    // time-out
    initial begin
        #100000;
        $display("FAIL dpe_fetch_tb: time-out");
        $fatal(1);
    end

endmodule
