// Four-state reset check of rhinestone_dpe, for the RTL or a gate netlist
`timescale 1ns/1ps

module tb_reset_x;

    localparam RESET_CYCLES   = 16;
    localparam CHECK_CYCLES   = 400;
    localparam READ_COUNT     = 6;
    localparam READ_GAP       = 24;
    localparam HANDSHAKE_WAIT = 64;
    localparam OUTPUTS        = 12;
    localparam FEATURE_OUTPUT = 11;

    reg clk            = 1'b0;
    reg s_axil_aclk    = 1'b0;
    reg rst_n          = 1'bx;
    reg s_axil_aresetn = 1'bx;
    reg scan_en        = 1'b0;
    reg scan_mode      = 1'b0;

    reg  [127:0] s_axis_pix_tdata;
    reg          s_axis_pix_tvalid;
    reg          s_axis_pix_tlast;
    wire         s_axis_pix_tready;
    wire [63:0]  m_axis_depth_tdata;
    wire         m_axis_depth_tvalid;
    wire         m_axis_depth_tlast;
    reg          m_axis_depth_tready;
    reg  [11:0]  s_axil_awaddr;
    reg          s_axil_awvalid;
    wire         s_axil_awready;
    reg  [31:0]  s_axil_wdata;
    reg  [3:0]   s_axil_wstrb;
    reg          s_axil_wvalid;
    wire         s_axil_wready;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_bvalid;
    reg          s_axil_bready;
    reg  [11:0]  s_axil_araddr;
    reg          s_axil_arvalid;
    wire         s_axil_arready;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         s_axil_rvalid;
    reg          s_axil_rready;
    reg  [255:0] feat_in_data;
    reg          feat_in_valid;
    reg  [7:0]   feat_in_sideband;
    wire [255:0] feat_out_data;
    wire         feat_out_valid;
    wire [7:0]   feat_out_sideband;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;

    rhinestone_dpe dut (
        .clk                 (clk),
        .s_axil_aclk         (s_axil_aclk),
        .rst_n               (rst_n),
        .s_axil_aresetn      (s_axil_aresetn),
        .s_axis_pix_tdata    (s_axis_pix_tdata),
        .s_axis_pix_tvalid   (s_axis_pix_tvalid),
        .s_axis_pix_tlast    (s_axis_pix_tlast),
        .s_axis_pix_tready   (s_axis_pix_tready),
        .m_axis_depth_tdata  (m_axis_depth_tdata),
        .m_axis_depth_tvalid (m_axis_depth_tvalid),
        .m_axis_depth_tlast  (m_axis_depth_tlast),
        .m_axis_depth_tready (m_axis_depth_tready),
        .s_axil_awaddr       (s_axil_awaddr),
        .s_axil_awvalid      (s_axil_awvalid),
        .s_axil_awready      (s_axil_awready),
        .s_axil_wdata        (s_axil_wdata),
        .s_axil_wstrb        (s_axil_wstrb),
        .s_axil_wvalid       (s_axil_wvalid),
        .s_axil_wready       (s_axil_wready),
        .s_axil_bresp        (s_axil_bresp),
        .s_axil_bvalid       (s_axil_bvalid),
        .s_axil_bready       (s_axil_bready),
        .s_axil_araddr       (s_axil_araddr),
        .s_axil_arvalid      (s_axil_arvalid),
        .s_axil_arready      (s_axil_arready),
        .s_axil_rdata        (s_axil_rdata),
        .s_axil_rresp        (s_axil_rresp),
        .s_axil_rvalid       (s_axil_rvalid),
        .s_axil_rready       (s_axil_rready),
        .feat_in_data        (feat_in_data),
        .feat_in_valid       (feat_in_valid),
        .feat_in_sideband    (feat_in_sideband),
        .feat_out_data       (feat_out_data),
        .feat_out_valid      (feat_out_valid),
        .feat_out_sideband   (feat_out_sideband),
        .scan_en             (scan_en),
        .scan_mode           (scan_mode),
        .scan_in             (scan_in),
        .scan_out            (scan_out)
    );

    // Clocks
    // clk rises at 0.5 ns and every 1 ns after. s_axil_aclk is made from time
    // alone, not from clk, so both rise in one time step with no delta between.
    always #0.5 clk = ~clk;

    initial begin
        #0.5;
        forever begin
            s_axil_aclk = ~s_axil_aclk;
            #1.0;
        end
    end

    // Inputs
    task drive_inputs_unknown;
        begin
            s_axis_pix_tdata    = {128{1'bx}};
            s_axis_pix_tvalid   = 1'bx;
            s_axis_pix_tlast    = 1'bx;
            m_axis_depth_tready = 1'bx;
            s_axil_awaddr       = {12{1'bx}};
            s_axil_awvalid      = 1'bx;
            s_axil_wdata        = {32{1'bx}};
            s_axil_wstrb        = {4{1'bx}};
            s_axil_wvalid       = 1'bx;
            s_axil_bready       = 1'bx;
            s_axil_araddr       = {12{1'bx}};
            s_axil_arvalid      = 1'bx;
            s_axil_rready       = 1'bx;
            feat_in_data        = {256{1'bx}};
            feat_in_valid       = 1'bx;
            feat_in_sideband    = {8{1'bx}};
            scan_in             = {16{1'bx}};
        end
    endtask

    task drive_inputs_known;
        begin
            s_axis_pix_tdata    = 128'd0;
            s_axis_pix_tvalid   = 1'b0;
            s_axis_pix_tlast    = 1'b0;
            m_axis_depth_tready = 1'b0;
            s_axil_awaddr       = 12'd0;
            s_axil_awvalid      = 1'b0;
            s_axil_wdata        = 32'd0;
            s_axil_wstrb        = 4'd0;
            s_axil_wvalid       = 1'b0;
            s_axil_bready       = 1'b0;
            s_axil_araddr       = 12'd0;
            s_axil_arvalid      = 1'b0;
            s_axil_rready       = 1'b0;
            feat_in_data        = 256'd0;
            feat_in_valid       = 1'b0;
            feat_in_sideband    = 8'd0;
            scan_in             = 16'd0;
        end
    endtask

    // Observed outputs
    reg [8*20-1:0] output_name [0:OUTPUTS-1];
    integer        unknown_count [0:OUTPUTS-1];
    integer        checked_count [0:OUTPUTS-1];
    real           first_unknown [0:OUTPUTS-1];
    reg            output_value_unknown [0:OUTPUTS-1];

    initial begin
        output_name[0]  = "s_axis_pix_tready";
        output_name[1]  = "m_axis_depth_tvalid";
        output_name[2]  = "m_axis_depth_tlast";
        output_name[3]  = "s_axil_awready";
        output_name[4]  = "s_axil_wready";
        output_name[5]  = "s_axil_bvalid";
        output_name[6]  = "s_axil_bresp";
        output_name[7]  = "s_axil_arready";
        output_name[8]  = "s_axil_rvalid";
        output_name[9]  = "s_axil_rresp";
        output_name[10] = "scan_out";
        output_name[11] = "feat_out_valid";
    end

    always @* begin
        output_value_unknown[0]  = ^s_axis_pix_tready === 1'bx;
        output_value_unknown[1]  = ^m_axis_depth_tvalid === 1'bx;
        output_value_unknown[2]  = ^m_axis_depth_tlast === 1'bx;
        output_value_unknown[3]  = ^s_axil_awready === 1'bx;
        output_value_unknown[4]  = ^s_axil_wready === 1'bx;
        output_value_unknown[5]  = ^s_axil_bvalid === 1'bx;
        output_value_unknown[6]  = ^s_axil_bresp === 1'bx;
        output_value_unknown[7]  = ^s_axil_arready === 1'bx;
        output_value_unknown[8]  = ^s_axil_rvalid === 1'bx;
        output_value_unknown[9]  = ^s_axil_rresp === 1'bx;
        output_value_unknown[10] = ^scan_out === 1'bx;
        output_value_unknown[11] = ^feat_out_valid === 1'bx;
    end

    // Every output is checked once a core cycle, at the falling edge of clk,
    // from the release of both resets on. feat_out_valid has no reset, so its
    // check starts after the second rising edge once feat_in_valid is known.
    reg     checking = 1'b0;
    integer edges_since_release = 0;
    integer index;

    always @(posedge clk) begin
        if (checking)
            edges_since_release = edges_since_release + 1;
    end

    always @(negedge clk) begin
        if (checking) begin
            for (index = 0; index < OUTPUTS; index = index + 1) begin
                if (index != FEATURE_OUTPUT || edges_since_release >= 2) begin
                    checked_count[index] = checked_count[index] + 1;
                    if (output_value_unknown[index]) begin
                        if (unknown_count[index] == 0)
                            first_unknown[index] = $realtime;
                        unknown_count[index] = unknown_count[index] + 1;
                    end
                end
            end
        end
    end

    // AXI4-Lite reads, the first one waiting for the first cycle after the
    // reset ends. Inputs change a quarter of a core cycle after a falling edge
    // of s_axil_aclk, away from the edges of both clocks.
    reg [11:0] read_address [0:READ_COUNT-1];
    integer    reads_done    = 0;
    integer    read_index;
    integer    wait_count;

    initial begin
        read_address[0] = 12'h000;
        read_address[1] = 12'h008;
        read_address[2] = 12'h00C;
        read_address[3] = 12'h010;
        read_address[4] = 12'h104;
        read_address[5] = 12'h7FC;
    end

    task next_input_time;
        begin
            @(negedge s_axil_aclk);
            #0.25;
        end
    endtask

    // Handshake signals are sampled at the input time, in the middle of a
    // cycle, and a transfer takes place at the next rising edge.
    task axil_read;
        input [11:0] address;
        begin
            s_axil_araddr  = address;
            s_axil_arvalid = 1'b1;
            s_axil_rready  = 1'b1;
            wait_count     = 0;
            while (s_axil_arready !== 1'b1 && wait_count < HANDSHAKE_WAIT) begin
                next_input_time;
                wait_count = wait_count + 1;
            end
            next_input_time;
            s_axil_arvalid = 1'b0;
            s_axil_araddr  = 12'd0;
            if (wait_count == HANDSHAKE_WAIT) begin
                $display("reset_x: read of 0x%03h got no ARREADY", address);
            end else begin
                wait_count = 0;
                while (s_axil_rvalid !== 1'b1 && wait_count < HANDSHAKE_WAIT) begin
                    next_input_time;
                    wait_count = wait_count + 1;
                end
                if (s_axil_rvalid === 1'b1) begin
                    $display("reset_x: read of 0x%03h returned 0x%08h, rresp %b", address, s_axil_rdata, s_axil_rresp);
                    reads_done = reads_done + 1;
                end else begin
                    $display("reset_x: read of 0x%03h got no RVALID", address);
                end
                next_input_time;
            end
            s_axil_rready = 1'b0;
        end
    endtask

    // Sequence
    real    release_time;
    integer failures;

    initial begin
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            unknown_count[index] = 0;
            checked_count[index] = 0;
            first_unknown[index] = 0.0;
        end

        // Both resets go low before the first clock edge and stay low for
        // RESET_CYCLES cycles of s_axil_aclk, twice that many of clk.
        drive_inputs_unknown;
        #0.2;
        rst_n          = 1'b0;
        s_axil_aresetn = 1'b0;
        repeat (RESET_CYCLES) @(posedge s_axil_aclk);

        // Release between clock edges, like every other input change.
        next_input_time;
        rst_n          = 1'b1;
        s_axil_aresetn = 1'b1;
        drive_inputs_known;
        release_time = $realtime;
        checking = 1'b1;

        next_input_time;
        for (read_index = 0; read_index < READ_COUNT; read_index = read_index + 1) begin
            axil_read(read_address[read_index]);
            repeat (READ_GAP) next_input_time;
        end

        while ($realtime < release_time + CHECK_CYCLES)
            @(negedge clk);
        checking = 1'b0;

        // Result table
        failures = 0;
        $display("reset_x: both resets released at %0.2f ns, %0d core cycles checked", release_time, CHECK_CYCLES);
        $display("reset_x: %-20s %8s %8s %14s", "output", "checked", "unknown", "first unknown");
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            if (unknown_count[index] != 0 || checked_count[index] < CHECK_CYCLES - 2)
                failures = failures + 1;
            if (unknown_count[index] != 0)
                $display("reset_x: %-20s %8d %8d %11.2f ns", output_name[index], checked_count[index], unknown_count[index], first_unknown[index]);
            else
                $display("reset_x: %-20s %8d %8d %14s", output_name[index], checked_count[index], unknown_count[index], "-");
        end
        $display("reset_x: AXI4-Lite reads: %0d of %0d answered", reads_done, READ_COUNT);
        if (reads_done != READ_COUNT)
            failures = failures + 1;

        if (failures == 0)
            $display("reset_x: result PASS");
        else
            $display("reset_x: result FAIL (%0d)", failures);
        $finish;
    end

endmodule
