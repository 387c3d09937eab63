// Unit testbench of dpe_ingest with a pixel source, buffer models and a sequencer stand-in
`timescale 1ps/1ps

module dpe_ingest_tb;

    reg clk = 1'b0;

    always #500 clk = !clk;

    reg           rst_n             = 1'b0;
    reg  [127:0]  s_axis_pix_tdata  = 128'd0;
    reg           s_axis_pix_tvalid = 1'b0;
    reg           s_axis_pix_tlast  = 1'b0;
    reg           tile_start        = 1'b0;
    reg           buffer_release    = 1'b0;
    reg           grant_allowed     = 1'b1;
    reg           ref_wr_ready      = 1'b0;
    reg           frame_error_clear = 1'b0;
    wire          s_axis_pix_tready;
    wire          window_ready;
    wire          fill_request;
    wire          fill_buffer;
    wire [1:0]    fill_view;
    wire [4:0]    fill_pair;
    wire [1023:0] fill_data;
    wire          ref_wr_valid;
    wire [7:0]    ref_wr_addr;
    wire [63:0]   ref_wr_data;
    wire          frame_error;
    wire          fill_grant = fill_request && grant_allowed;

    dpe_ingest dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .s_axis_pix_tdata  (s_axis_pix_tdata),
        .s_axis_pix_tvalid (s_axis_pix_tvalid),
        .s_axis_pix_tlast  (s_axis_pix_tlast),
        .s_axis_pix_tready (s_axis_pix_tready),
        .tile_start        (tile_start),
        .buffer_release    (buffer_release),
        .fill_grant        (fill_grant),
        .ref_wr_ready      (ref_wr_ready),
        .frame_error_clear (frame_error_clear),
        .window_ready      (window_ready),
        .fill_request      (fill_request),
        .fill_buffer       (fill_buffer),
        .fill_view         (fill_view),
        .fill_pair         (fill_pair),
        .fill_data         (fill_data),
        .ref_wr_valid      (ref_wr_valid),
        .ref_wr_addr       (ref_wr_addr),
        .ref_wr_data       (ref_wr_data),
        .frame_error       (frame_error)
    );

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

    // beat contents, a hash of tile and beat
    function [31:0] mix;
        input [31:0] tile;
        input [31:0] beat;
        input [31:0] word;
        reg   [31:0] value;
        begin
            value = tile * 32'd7919 + beat * 32'd104729 + word * 32'd15485863 + 32'h9E3779B9;
            value = value ^ (value >> 13);
            value = value * 32'h5BD1E995;
            mix   = value ^ (value >> 15);
        end
    endfunction

    function [127:0] beat_data;
        input [31:0] tile;
        input [31:0] beat;
        beat_data = {mix(tile, beat, 3), mix(tile, beat, 2), mix(tile, beat, 1), mix(tile, beat, 0)};
    endfunction

    // buffer models: reference words and window line pairs
    reg [63:0]   reference_memory [0:255];
    reg [1023:0] window_memory    [0:255];

    // Next-cycle values, applied 100 ps after the rising edge.
    reg          next_rst_n          = 1'b0;
    reg  [127:0] next_tdata          = 128'd0;
    reg          next_tvalid         = 1'b0;
    reg          next_tlast          = 1'b0;
    reg          next_tile_start     = 1'b0;
    reg          next_release        = 1'b0;
    reg          next_grant_allowed  = 1'b1;
    reg          next_ref_ready      = 1'b0;
    reg          next_error_clear    = 1'b0;

    always @(posedge clk) begin
        #100;
        rst_n             = next_rst_n;
        s_axis_pix_tdata  = next_tdata;
        s_axis_pix_tvalid = next_tvalid;
        s_axis_pix_tlast  = next_tlast;
        tile_start        = next_tile_start;
        buffer_release    = next_release;
        grant_allowed     = next_grant_allowed;
        ref_wr_ready      = next_ref_ready;
        frame_error_clear = next_error_clear;
    end

    // source: tile kinds 0 good, 1 early tlast, 2 missing tlast
    reg          source_on       = 1'b0;
    integer      source_rate     = 100;
    integer      source_tile     = 0;
    integer      source_kind     = 0;
    integer      source_beat     = 0;
    integer      source_length   = 1088;
    integer      early_beat      = 0;
    integer      tiles_sent      = 0;

    // expected good tiles in order since reset
    integer      good_tiles [0:63];
    integer      good_written    = 0;
    integer      good_started    = 0;

    // sequencer stand-in
    integer      run_cycles      = 300;
    integer      run_left        = -1;
    integer      release_left    = -1;
    reg          running         = 1'b0;
    reg          busy_buffer     = 1'b0;
    reg          release_buffer  = 1'b0;
    reg  [1:0]   in_use          = 2'b00;
    integer      grant_delay     = 0;
    integer      hold_left       = 0;
    reg [1023:0] held_data;
    integer      fills           = 0;
    integer      reference_writes = 0;
    integer      last_start_cycle = 0;
    integer      tile_period     = 0;

    integer      index;
    integer      beat;
    reg  [7:0]   address;
    reg  [127:0] expected_beat;
    integer      window_beat;
    reg          saved_ready;

    task check_buffer;
        input integer tile;
        input         tile_buffer;
        begin
            for (beat = 0; beat < 64; beat = beat + 1) begin
                expected_beat = beat_data(tile, beat);
                address       = {tile_buffer, beat[5:0], 1'b0};
                if (reference_memory[address] !== expected_beat[63:0])
                    fail("reference word wrong");
                address = {tile_buffer, beat[5:0], 1'b1};
                if (reference_memory[address] !== expected_beat[127:64])
                    fail("reference word wrong");
            end
            for (beat = 64; beat < 1088; beat = beat + 1) begin
                expected_beat = beat_data(tile, beat);
                window_beat   = beat - 64;
                address       = {tile_buffer, window_beat[9:8], window_beat[7:3]};
                if (window_memory[address][128*window_beat[2:0] +: 128] !== expected_beat)
                    fail("window line pair wrong");
            end
        end
    endtask

    always @(negedge clk) begin
        cycle = cycle + 1;

        // tready must not follow tvalid inside a cycle
        saved_ready = s_axis_pix_tready;
        s_axis_pix_tvalid = !s_axis_pix_tvalid;
        #1;
        if (s_axis_pix_tready !== saved_ready)
            fail("tready depends on tvalid");
        s_axis_pix_tvalid = !s_axis_pix_tvalid;
        #1;

        if (!rst_n) begin
            if (s_axis_pix_tready !== 1'b0)
                fail("tready high during reset");
        end else begin
            // reference writes
            if (ref_wr_valid && ref_wr_ready) begin
                if (in_use[ref_wr_addr[7]])
                    fail("reference write into a buffer in use");
                reference_memory[ref_wr_addr] = ref_wr_data;
                reference_writes = reference_writes + 1;
            end

            // fills: the staging register holds for two cycles after the grant
            if (hold_left > 0) begin
                if (fill_data !== held_data)
                    fail("staging register changed within two cycles of the grant");
                hold_left = hold_left - 1;
            end
            if (fill_grant) begin
                if (in_use[fill_buffer])
                    fail("fill into a buffer in use");
                window_memory[{fill_buffer, fill_view, fill_pair}] = fill_data;
                held_data = fill_data;
                hold_left = 2;
                fills     = fills + 1;
            end

            // tile start and release
            if (tile_start) begin
                if (good_started >= good_written)
                    fail("tile started without a complete good tile");
                else
                    check_buffer(good_tiles[good_started], good_started % 2);
                in_use[good_started % 2] = 1'b1;
                busy_buffer  = good_started % 2;
                good_started = good_started + 1;
                tile_period  = cycle - last_start_cycle;
                last_start_cycle = cycle;
            end
            if (buffer_release)
                in_use[release_buffer] = 1'b0;
        end

        // source
        if (!rst_n) begin
            next_tvalid = 1'b0;
            source_beat = 0;
        end else if (source_on) begin
            if (s_axis_pix_tvalid && s_axis_pix_tready) begin
                if (source_kind == 0 && source_beat == 1087)
                    good_written = good_written + 1;
                source_beat = source_beat + 1;
                next_tvalid = 1'b0;
                if (source_beat == source_length) begin
                    source_beat = 0;
                    tiles_sent  = tiles_sent + 1;
                    source_on   = 1'b0;
                end
            end
            if (source_on && !next_tvalid && ({$random} % 100) < source_rate) begin
                if (source_beat == 0 && source_kind == 0)
                    good_tiles[good_written] = source_tile;
                next_tvalid = 1'b1;
                next_tdata  = beat_data(source_tile, source_beat);
                if (source_kind == 1)
                    next_tlast = source_beat == early_beat;
                else if (source_kind == 2)
                    next_tlast = source_beat == source_length - 1;
                else
                    next_tlast = source_beat == 1087;
            end
        end

        // sequencer stand-in
        next_tile_start = 1'b0;
        next_release    = 1'b0;
        if (!rst_n) begin
            running      = 1'b0;
            run_left     = -1;
            release_left = -1;
            in_use       = 2'b00;
        end else begin
            if (run_left > 0)
                run_left = run_left - 1;
            else if (run_left == 0) begin
                running        = 1'b0;
                run_left       = -1;
                release_left   = 16;
                release_buffer = busy_buffer;
            end
            if (release_left > 0)
                release_left = release_left - 1;
            else if (release_left == 0) begin
                next_release = 1'b1;
                release_left = -1;
            end
            if (window_ready && !running && !tile_start) begin
                next_tile_start = 1'b1;
                running         = 1'b1;
                run_left        = run_cycles;
            end
        end

        // Grants come in the cycle of the request, as the sequencer gives them, or are held back at random.
        next_grant_allowed = grant_delay == 0 || ({$random} % 4) == 0;

        // The cost unit takes reference writes in three cycles of four.
        next_ref_ready = (cycle % 4) != 0;
    end

    task send_tile;
        input integer kind;
        input integer length;
        input integer early;
        begin
            while (source_on)
                @(posedge clk);
            @(posedge clk);
            #300;
            source_kind   = kind;
            source_length = length;
            early_beat    = early;
            source_tile   = source_tile + 1;
            source_beat   = 0;
            source_on     = 1'b1;
        end
    endtask

    task wait_started;
        input integer count;
        integer limit;
        begin
            limit = 0;
            while (good_started < count && limit < 100000) begin
                @(posedge clk);
                limit = limit + 1;
            end
            if (limit == 100000)
                fail("tile never started");
        end
    endtask

    initial begin
        repeat (6) @(posedge clk);
        #300;
        next_rst_n = 1'b1;

        // steady traffic: short tiles, so the stream runs as fast as it can
        run_cycles  = 200;
        source_rate = 100;
        for (index = 0; index < 4; index = index + 1)
            send_tile(0, 1088, 0);
        wait_started(4);
        $display("stream limited tile period %0d cycles, %0d fills, %0d reference writes", tile_period, fills, reference_writes);
        if (tile_period > 1500)
            fail("stream slower than expected");

        // long tiles: both buffers fill and the stream stalls without losing a beat
        run_cycles  = 3000;
        source_rate = 70;
        grant_delay = 3;
        for (index = 0; index < 3; index = index + 1)
            send_tile(0, 1088, 0);
        wait_started(7);

        // framing errors: tlast early in the reference, in a window and on beat 0, then missing
        if (frame_error)
            fail("frame error set by good tiles");
        grant_delay = 0;
        run_cycles  = 400;
        send_tile(1, 10, 9);
        send_tile(0, 1088, 0);
        wait_started(8);
        if (!frame_error)
            fail("early tlast not flagged");
        @(posedge clk);
        #300;
        next_error_clear = 1'b1;
        repeat (2) @(posedge clk);
        #300;
        next_error_clear = 1'b0;
        repeat (3) @(posedge clk);
        if (frame_error)
            fail("frame error not cleared");
        send_tile(1, 700, 699);
        send_tile(1, 1, 0);
        send_tile(0, 1088, 0);
        wait_started(9);
        if (!frame_error)
            fail("early tlast in a window not flagged");
        send_tile(2, 1100, 0);
        send_tile(0, 1088, 0);
        send_tile(2, 2176, 0);
        send_tile(0, 1088, 0);
        wait_started(11);

        // core reset in the middle of a tile, then two tiles from buffer 0
        send_tile(0, 1088, 0);
        repeat (400) @(posedge clk);
        #300;
        next_rst_n = 1'b0;
        source_on  = 1'b0;
        repeat (6) @(posedge clk);
        #300;
        good_written = 0;
        good_started = 0;
        next_rst_n   = 1'b1;
        if (frame_error)
            fail("frame error kept through a core reset");
        send_tile(0, 1088, 0);
        send_tile(0, 1088, 0);
        wait_started(2);
        repeat (500) @(posedge clk);

        $display("%0d tiles sent, %0d fills, %0d reference writes", tiles_sent, fills, reference_writes);
        if (errors == 0)
            $display("TEST PASS dpe_ingest");
        else
            $display("TEST FAIL dpe_ingest: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000000;
        $display("TEST FAIL dpe_ingest: time-out");
        $finish;
    end

endmodule
