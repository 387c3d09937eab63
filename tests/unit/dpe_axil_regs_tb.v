// Unit testbench of dpe_axil_regs against a register model
`timescale 1ps/1ps

module dpe_axil_regs_tb;

    reg clk         = 1'b0;
    reg s_axil_aclk = 1'b0;

    // Both clocks rise together at every second core edge.
    always #500 clk = !clk;

    initial begin
        #500;
        forever begin
            s_axil_aclk = 1'b1;
            #1000;
            s_axil_aclk = 1'b0;
            #1000;
        end
    end

    reg         axil_rst_n     = 1'b0;
    reg         core_rst_n     = 1'b0;
    reg  [11:0] s_axil_awaddr  = 12'd0;
    reg         s_axil_awvalid = 1'b0;
    reg  [31:0] s_axil_wdata   = 32'd0;
    reg  [3:0]  s_axil_wstrb   = 4'd0;
    reg         s_axil_wvalid  = 1'b0;
    reg         s_axil_bready  = 1'b1;
    reg  [11:0] s_axil_araddr  = 12'd0;
    reg         s_axil_arvalid = 1'b0;
    reg         s_axil_rready  = 1'b1;
    reg         param_copy     = 1'b0;
    reg         tile_active    = 1'b0;
    reg         frame_error    = 1'b0;
    wire        s_axil_awready;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    wire        s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;
    wire [7:0]  pend_planes_m1;
    wire [1151:0] pend_h0;
    wire [1151:0] pend_delta;
    wire        commit_pending;
    wire        frame_error_clear;

    dpe_axil_regs dut (
        .s_axil_aclk       (s_axil_aclk),
        .axil_rst_n        (axil_rst_n),
        .scan_en           (1'b0),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .core_rst_n        (core_rst_n),
        .param_copy        (param_copy),
        .tile_active       (tile_active),
        .frame_error       (frame_error),
        .pend_planes_m1    (pend_planes_m1),
        .pend_h0           (pend_h0),
        .pend_delta        (pend_delta),
        .commit_pending    (commit_pending),
        .frame_error_clear (frame_error_clear)
    );

    // register model
    reg [31:0] model_h0    [0:35];
    reg [31:0] model_delta [0:35];
    reg [7:0]  model_planes;
    reg        model_commit;
    integer    errors = 0;
    integer    index;
    integer    view;
    integer    entry;
    integer    cycle;
    integer    phase;
    reg [31:0] value;
    reg [31:0] old_value;
    reg [31:0] random_value;
    reg [3:0]  random_strobe;
    reg        got_response;
    reg [1151:0] copy_h0;
    reg [1151:0] copy_delta;
    reg [7:0]  copy_planes;

    task fail;
        input [8*80:1] message;
        begin
            errors = errors + 1;
            $display("TEST ERROR at %0t: %0s", $time, message);
        end
    endtask

    function [11:0] h0_address;
        input integer v;
        input integer i;
        h0_address = 256 + 128 * v + 4 * i;
    endfunction

    function [11:0] delta_address;
        input integer v;
        input integer i;
        delta_address = 320 + 128 * v + 4 * i;
    endfunction

    function [31:0] merge;
        input [31:0] old_word;
        input [31:0] new_word;
        input [3:0]  strobe;
        integer b;
        begin
            merge = old_word;
            for (b = 0; b < 4; b = b + 1)
                if (strobe[b])
                    merge[8*b +: 8] = new_word[8*b +: 8];
        end
    endfunction

    // Inputs change 100 ps after a clock edge and outputs are sampled there, and the monitors sample at 50 ps, which avoids races.
    task axil_tick;
        begin
            @(posedge s_axil_aclk);
            #100;
        end
    endtask

    task core_tick;
        begin
            @(posedge clk);
            #100;
        end
    endtask

    // AXI4-Lite master
    task write_start;
        input [11:0] address;
        input [31:0] data;
        input [3:0]  strobe;
        begin
            s_axil_awaddr  = address;
            s_axil_wdata   = data;
            s_axil_wstrb   = strobe;
            s_axil_awvalid = 1'b1;
            s_axil_wvalid  = 1'b1;
            while (!(s_axil_awready && s_axil_wready))
                axil_tick;
            axil_tick;
            s_axil_awvalid = 1'b0;
            s_axil_wvalid  = 1'b0;
        end
    endtask

    task write_finish;
        input integer limit;
        output       responded;
        integer      wait_cycles;
        begin
            wait_cycles = 0;
            while (!s_axil_bvalid && wait_cycles < limit) begin
                axil_tick;
                wait_cycles = wait_cycles + 1;
            end
            responded = s_axil_bvalid && s_axil_bready;
            if (responded && s_axil_bresp != 2'b00)
                fail("BRESP not OKAY");
            if (responded)
                axil_tick;
        end
    endtask

    task write_register;
        input [11:0] address;
        input [31:0] data;
        input [3:0]  strobe;
        reg          responded;
        begin
            write_start(address, data, strobe);
            write_finish(20, responded);
            if (!responded)
                fail("write not answered");
        end
    endtask

    task read_register;
        input  [11:0] address;
        output [31:0] data;
        begin
            s_axil_araddr  = address;
            s_axil_arvalid = 1'b1;
            while (!s_axil_arready)
                axil_tick;
            axil_tick;
            s_axil_arvalid = 1'b0;
            while (!s_axil_rvalid)
                axil_tick;
            data = s_axil_rdata;
            if (s_axil_rresp != 2'b00)
                fail("RRESP not OKAY");
            axil_tick;
        end
    endtask

    task expect_read;
        input [11:0] address;
        input [31:0] expected;
        reg   [31:0] data;
        begin
            read_register(address, data);
            if (data !== expected) begin
                errors = errors + 1;
                $display("TEST ERROR at %0t: read 0x%03h gave 0x%08h, expected 0x%08h", $time, address, data, expected);
            end
        end
    endtask

    // model writes
    task model_write;
        input [11:0] address;
        input [31:0] data;
        input [3:0]  strobe;
        integer v;
        integer i;
        begin
            if (address == 12'h010 && strobe[0])
                model_planes = data[7:0];
            if (address == 12'h004 && strobe[0] && data[0])
                model_commit = 1'b1;
            for (v = 0; v < 4; v = v + 1)
                for (i = 0; i < 9; i = i + 1) begin
                    if (address == h0_address(v, i))
                        model_h0[9*v+i] = merge(model_h0[9*v+i], data, strobe);
                    if (address == delta_address(v, i))
                        model_delta[9*v+i] = merge(model_delta[9*v+i], data, strobe);
                end
        end
    endtask

    task model_clear;
        begin
            for (index = 0; index < 36; index = index + 1) begin
                model_h0[index]    = 32'd0;
                model_delta[index] = 32'd0;
            end
            model_planes = 8'd0;
            model_commit = 1'b0;
        end
    endtask

    task check_bank;
        begin
            for (index = 0; index < 36; index = index + 1) begin
                if (pend_h0[32*index +: 32] !== model_h0[index])
                    fail("pend_h0 differs from the model");
                if (pend_delta[32*index +: 32] !== model_delta[index])
                    fail("pend_delta differs from the model");
            end
            if (pend_planes_m1 !== model_planes)
                fail("pend_planes_m1 differs from the model");
            if (commit_pending !== model_commit)
                fail("commit_pending differs from the model");
        end
    endtask

    task read_back_all;
        begin
            expect_read(12'h010, {24'd0, model_planes});
            for (view = 0; view < 4; view = view + 1)
                for (entry = 0; entry < 9; entry = entry + 1) begin
                    expect_read(h0_address(view, entry), model_h0[9*view+entry]);
                    expect_read(delta_address(view, entry), model_delta[9*view+entry]);
                end
        end
    endtask

    // The stepper copies the bank at both edges of param_copy, two core cycles starting at the given phase.
    task tile_copy;
        input integer odd_phase;
        begin
            core_tick;
            if (odd_phase)
                core_tick;
            param_copy  = 1'b1;
            copy_h0     = pend_h0;
            copy_delta  = pend_delta;
            copy_planes = pend_planes_m1;
            core_tick;
            if (pend_h0 !== copy_h0 || pend_delta !== copy_delta || pend_planes_m1 !== copy_planes)
                fail("bank changed inside the copy window");
            core_tick;
            param_copy = 1'b0;
        end
    endtask

    // The handshakes must stay low in every cycle of a reset, including the one in which it arrives.
    always @(negedge s_axil_aclk) begin
        if (!axil_rst_n && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid))
            fail("AXI4-Lite handshake high during reset");
    end

    // frame_error_clear lasts exactly one AXI4-Lite cycle
    integer clear_cycles = 0;
    integer clear_pulses = 0;

    always @(posedge clk) begin
        #50;
        if (frame_error_clear)
            clear_cycles = clear_cycles + 1;
        else if (clear_cycles != 0) begin
            if (clear_cycles != 2)
                fail("frame_error_clear not two core cycles long");
            clear_pulses = clear_pulses + 1;
            clear_cycles = 0;
        end
    end

    initial begin
        model_clear;

        // power-up reset, a read in the first cycle after it
        repeat (6) core_tick;
        axil_rst_n = 1'b1;
        core_rst_n = 1'b1;
        expect_read(12'h000, 32'h44504501);
        check_bank;

        // read-only and reserved registers
        expect_read(12'h004, 32'd0);
        expect_read(12'h008, 32'd0);
        expect_read(12'h00C, 32'd8);
        write_register(12'h000, 32'hFFFFFFFF, 4'hF);
        write_register(12'h00C, 32'hFFFFFFFF, 4'hF);
        expect_read(12'h000, 32'h44504501);
        expect_read(12'h00C, 32'd8);

        // every bank register, full words then random strobes
        for (view = 0; view < 4; view = view + 1)
            for (entry = 0; entry < 9; entry = entry + 1) begin
                random_value = $random;
                write_register(h0_address(view, entry), random_value, 4'hF);
                model_write(h0_address(view, entry), random_value, 4'hF);
                random_value = $random;
                write_register(delta_address(view, entry), random_value, 4'hF);
                model_write(delta_address(view, entry), random_value, 4'hF);
            end
        write_register(12'h010, 32'h000000A5, 4'h1);
        model_write(12'h010, 32'h000000A5, 4'h1);
        check_bank;
        read_back_all;

        for (index = 0; index < 200; index = index + 1) begin
            random_value  = $random;
            random_strobe = $random;
            view          = {$random} % 4;
            entry         = {$random} % 9;
            case ({$random} % 3)
                0: value = h0_address(view, entry);
                1: value = delta_address(view, entry);
                default: value = 12'h010;
            endcase
            write_register(value[11:0], random_value, random_strobe);
            model_write(value[11:0], random_value, random_strobe);
        end
        check_bank;
        read_back_all;

        // unmapped and unaligned addresses
        write_register(12'h014, 32'hFFFFFFFF, 4'hF);
        write_register(12'h124, 32'hFFFFFFFF, 4'hF);
        write_register(12'h164, 32'hFFFFFFFF, 4'hF);
        write_register(12'h300, 32'hFFFFFFFF, 4'hF);
        write_register(12'h101, 32'hFFFFFFFF, 4'hF);
        write_register(12'h013, 32'hFFFFFFFF, 4'hF);
        write_register(12'hFFC, 32'hFFFFFFFF, 4'hF);
        check_bank;
        expect_read(12'h014, 32'd0);
        expect_read(12'h124, 32'd0);
        expect_read(12'h0FC, 32'd0);
        expect_read(12'h300, 32'd0);
        expect_read(12'h101, 32'd0);
        expect_read(12'hFFC, 32'd0);

        // status inputs and the error clear
        core_tick;
        tile_active = 1'b1;
        frame_error = 1'b1;
        expect_read(12'h008, 32'h6);
        write_register(12'h008, 32'h4, 4'h2);
        write_register(12'h008, 32'h3, 4'h1);
        repeat (4) core_tick;
        if (clear_pulses != 0)
            fail("error clear without a written one in byte 0");
        write_register(12'h008, 32'h4, 4'h1);
        repeat (4) core_tick;
        if (clear_pulses != 1)
            fail("no error clear pulse");
        tile_active = 1'b0;
        frame_error = 1'b0;
        expect_read(12'h008, 32'h0);

        // a commit with its byte disabled does nothing
        write_register(12'h004, 32'h1, 4'hE);
        expect_read(12'h008, 32'h0);

        // commit, then held writes to the bank, PLANES and CONTROL
        for (phase = 0; phase < 2; phase = phase + 1) begin
            write_register(12'h004, 32'h1, 4'h1);
            model_write(12'h004, 32'h1, 4'h1);
            expect_read(12'h008, 32'h1);
            check_bank;

            old_value = model_h0[9*2+4];
            write_start(h0_address(2, 4), 32'h12345678, 4'hF);
            write_finish(12, got_response);
            if (got_response)
                fail("bank write answered while the commit flag is set");
            if (s_axil_awready || s_axil_wready)
                fail("second write accepted behind a held one");
            expect_read(h0_address(2, 4), old_value);
            expect_read(12'h008, 32'h1);
            check_bank;

            tile_copy(phase);
            if (copy_h0[32*(9*2+4) +: 32] !== old_value)
                fail("copy did not take the bank before the held write");
            model_commit = 1'b0;
            write_finish(6, got_response);
            if (!got_response)
                fail("held write not answered after the copy");
            model_write(h0_address(2, 4), 32'h12345678, 4'hF);
            check_bank;
            expect_read(h0_address(2, 4), 32'h12345678);

            write_register(12'h004, 32'h1, 4'h1);
            model_write(12'h004, 32'h1, 4'h1);
            write_start(12'h010, 32'h0000003C, 4'h1);
            write_finish(8, got_response);
            if (got_response)
                fail("PLANES write answered while the commit flag is set");
            tile_copy(!phase);
            model_commit = 1'b0;
            write_finish(6, got_response);
            if (!got_response)
                fail("held PLANES write not answered after the copy");
            model_write(12'h010, 32'h0000003C, 4'h1);
            check_bank;
        end

        // Commits land at every offset around the copy, and each one survives it.
        for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
            write_register(12'h004, 32'h1, 4'h1);
            model_commit = 1'b1;
            fork
                begin
                    repeat (cycle) axil_tick;
                    write_start(12'h004, 32'h1, 4'h1);
                    write_finish(16, got_response);
                    if (!got_response)
                        fail("commit near a copy not answered");
                end
                begin
                    repeat (3) axil_tick;
                    tile_copy(cycle % 2);
                end
            join
            repeat (2) axil_tick;
            check_bank;
            expect_read(12'h008, 32'h1);
            tile_copy(0);
            model_commit = 1'b0;
            repeat (2) axil_tick;
            check_bank;
        end

        // Bank writes near a copy never reach it.
        for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
            write_register(12'h004, 32'h1, 4'h1);
            old_value    = model_delta[9*3+8];
            random_value = $random;
            fork
                begin
                    repeat (cycle) axil_tick;
                    write_start(delta_address(3, 8), random_value, 4'hF);
                    write_finish(16, got_response);
                    if (!got_response)
                        fail("bank write near a copy not answered");
                end
                begin
                    repeat (3) axil_tick;
                    tile_copy(cycle % 2);
                    if (copy_delta[32*(9*3+8) +: 32] !== old_value)
                        fail("bank write reached the copy");
                end
            join
            model_write(delta_address(3, 8), random_value, 4'hF);
            check_bank;
        end

        // a write to another register proceeds while the flag is set
        write_register(12'h004, 32'h1, 4'h1);
        model_commit = 1'b1;
        frame_error = 1'b1;
        write_register(12'h008, 32'h4, 4'h1);
        frame_error = 1'b0;
        repeat (4) core_tick;
        if (clear_pulses != 2)
            fail("status write held behind the commit flag");
        tile_copy(0);
        model_commit = 1'b0;

        // same-cycle read and write of one register, at both handshake offsets
        for (phase = 0; phase < 2; phase = phase + 1) begin
            old_value = model_h0[9*1+7];
            axil_tick;
            fork
                begin
                    write_register(h0_address(1, 7), ~old_value, 4'hF);
                end
                begin
                    repeat (phase) axil_tick;
                    expect_read(h0_address(1, 7), old_value);
                end
            join
            model_write(h0_address(1, 7), ~old_value, 4'hF);
            expect_read(h0_address(1, 7), ~old_value);
            old_value = {24'd0, model_planes};
            axil_tick;
            fork
                write_register(12'h010, 32'h5A, 4'hF);
                begin
                    repeat (phase) axil_tick;
                    expect_read(12'h010, old_value);
                end
            join
            model_write(12'h010, 32'h5A, 4'hF);
            expect_read(12'h010, 32'h5A);
            write_register(12'h010, 32'h21, 4'hF);
            model_write(12'h010, 32'h21, 4'hF);
        end
        check_bank;

        // A core reset clears the flag and releases a held write, and keeps the bank.
        write_register(12'h004, 32'h1, 4'h1);
        model_commit = 1'b1;
        write_start(h0_address(0, 0), 32'hCAFEF00D, 4'h3);
        write_finish(6, got_response);
        if (got_response)
            fail("write answered while the commit flag is set");
        core_tick;
        core_rst_n = 1'b0;
        write_finish(6, got_response);
        if (!got_response)
            fail("core reset did not release the held write");
        model_commit = 1'b0;
        model_write(h0_address(0, 0), 32'hCAFEF00D, 4'h3);
        check_bank;
        core_tick;
        core_rst_n = 1'b1;
        expect_read(12'h008, 32'h0);
        read_back_all;

        // an AXI4-Lite reset in the middle of a held write and a read
        write_register(12'h004, 32'h1, 4'h1);
        write_start(delta_address(1, 1), 32'h0BADBEEF, 4'hF);
        s_axil_araddr  = 12'h010;
        s_axil_arvalid = 1'b1;
        s_axil_rready  = 1'b0;
        repeat (3) axil_tick;
        if (!s_axil_rvalid)
            fail("read not answered before the reset");
        axil_rst_n     = 1'b0;
        s_axil_arvalid = 1'b0;
        repeat (3) axil_tick;
        model_clear;
        check_bank;
        s_axil_rready = 1'b1;
        axil_rst_n    = 1'b1;
        axil_tick;
        if (s_axil_bvalid || s_axil_rvalid)
            fail("response left over from before the reset");
        write_register(12'h010, 32'h77, 4'h1);
        model_write(12'h010, 32'h77, 4'h1);
        check_bank;
        read_back_all;
        expect_read(12'h008, 32'h0);

        // AXI4-Lite reset alone while the core runs, write in the first cycle after it
        write_register(h0_address(3, 3), 32'h55AA55AA, 4'hF);
        write_register(12'h004, 32'h1, 4'h1);
        axil_tick;
        axil_rst_n = 1'b0;
        repeat (2) axil_tick;
        axil_rst_n = 1'b1;
        model_clear;
        write_register(h0_address(3, 3), 32'h00000011, 4'h1);
        model_write(h0_address(3, 3), 32'h00000011, 4'h1);
        check_bank;
        read_back_all;

        if (errors == 0)
            $display("TEST PASS dpe_axil_regs");
        else
            $display("TEST FAIL dpe_axil_regs: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000000;
        $display("TEST FAIL dpe_axil_regs: time-out");
        $finish;
    end

endmodule
