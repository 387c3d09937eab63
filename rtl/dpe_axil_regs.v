// The AXI4-Lite slave holds the pending parameter bank, the commit flag and the
// status bits. A write is accepted with AW and W together, takes effect one cycle
// later from its registered address and data, and is answered on B. While the
// commit flag is set, writes to the pending bank and to CONTROL are held until a
// tile start copies the bank and the flag clears.
module dpe_axil_regs #(
    parameter LANES = 8
) (
    input  wire          s_axil_aclk,
    input  wire          axil_rst_n,
    input  wire          scan_en,
    input  wire [11:0]   s_axil_awaddr,
    input  wire          s_axil_awvalid,
    output wire          s_axil_awready,
    input  wire [31:0]   s_axil_wdata,
    input  wire [3:0]    s_axil_wstrb,
    input  wire          s_axil_wvalid,
    output wire          s_axil_wready,
    output wire [1:0]    s_axil_bresp,
    output wire          s_axil_bvalid,
    input  wire          s_axil_bready,
    input  wire [11:0]   s_axil_araddr,
    input  wire          s_axil_arvalid,
    output wire          s_axil_arready,
    output wire [31:0]   s_axil_rdata,
    output wire [1:0]    s_axil_rresp,
    output wire          s_axil_rvalid,
    input  wire          s_axil_rready,
    input  wire          core_rst_n,
    input  wire          param_copy,
    input  wire          tile_active,
    input  wire          frame_error,
    output wire [7:0]    pend_planes_m1,
    output wire [1151:0] pend_h0,
    output wire [1151:0] pend_delta,
    output wire          commit_pending,
    output wire          frame_error_clear
);

    localparam [31:0] ID_VALUE     = 32'h44504501;
    localparam [31:0] CONFIG_VALUE = LANES;

    // word addresses
    localparam [9:0] ID_WORD      = 10'h000;
    localparam [9:0] CONTROL_WORD = 10'h001;
    localparam [9:0] STATUS_WORD  = 10'h002;
    localparam [9:0] CONFIG_WORD  = 10'h003;
    localparam [9:0] PLANES_WORD  = 10'h004;

    // write channel
    reg        write_ready;
    reg        write_full;
    reg        write_response;
    reg [11:0] write_address;
    reg [31:0] write_data;
    reg [3:0]  write_strobe;
    reg        commit_flag;
    reg        error_clear;
    wire       write_apply;
    wire       capture_clk;

    // address and data capture
    dpe_clock_gate u_capture_gate (
        .clk         (s_axil_aclk),
        .enable      (write_ready),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        write_address <= s_axil_awaddr;
        write_data    <= s_axil_wdata;
        write_strobe  <= s_axil_wstrb;
    end

    // The readies rise for one cycle only once both AW and W are valid, so the two are always taken together.
    always @(posedge s_axil_aclk) begin
        if (!axil_rst_n) begin
            write_ready    <= 1'b0;
            write_full     <= 1'b0;
            write_response <= 1'b0;
        end else begin
            write_ready    <= !write_ready && !write_full && !write_response && s_axil_awvalid && s_axil_wvalid;
            write_full     <= write_ready || (write_full && !write_apply);
            write_response <= write_apply || (write_response && !s_axil_bready);
        end
    end

    // Only the word-aligned offsets of the register map are mapped. Any other address reads zero and ignores writes.
    wire [9:0] write_word    = write_address[11:2];
    wire       write_aligned = write_address[1:0] == 2'd0;
    wire       control_hit   = write_aligned && write_word == CONTROL_WORD;
    wire       status_hit    = write_aligned && write_word == STATUS_WORD;
    wire       planes_hit    = write_aligned && write_word == PLANES_WORD;
    wire [3:0] view_hit;
    wire [8:0] h0_entry_hit;
    wire [8:0] delta_entry_hit;

    genvar view;
    genvar entry;
    genvar byte_lane;

    generate
        for (view = 0; view < 4; view = view + 1) begin : view_decode
            assign view_hit[view] = write_aligned && write_word[9:5] == view + 2;
        end
        for (entry = 0; entry < 9; entry = entry + 1) begin : entry_decode
            assign h0_entry_hit[entry]    = write_word[4:0] == entry;
            assign delta_entry_hit[entry] = write_word[4:0] == entry + 16;
        end
    endgenerate

    wire bank_hit = (|view_hit) && (|{h0_entry_hit, delta_entry_hit});
    wire held     = commit_flag && (bank_hit || planes_hit || control_hit);

    assign write_apply = write_full && !held;

    // The core reset clears the flag for as long as it is asserted, so a commit that lands inside it is dropped.
    always @(posedge s_axil_aclk) begin
        if (!axil_rst_n)
            commit_flag <= 1'b0;
        else if (!core_rst_n || param_copy)
            commit_flag <= 1'b0;
        else if (write_apply && control_hit && write_strobe[0] && write_data[0])
            commit_flag <= 1'b1;
    end

    // Frame error clear, high for one s_axil_aclk cycle from the edge where the W1C takes effect
    always @(posedge s_axil_aclk) begin
        if (!axil_rst_n)
            error_clear <= 1'b0;
        else
            error_clear <= write_apply && status_hit && write_strobe[0] && write_data[2];
    end

    // An AXI4-Lite reset loads zero into every byte of the bank and PLANES through the same gates.
    wire        bank_clear      = !axil_rst_n;
    wire [31:0] bank_write_data = write_data & {32{axil_rst_n}};

    // plane count
    wire       planes_clk;
    reg  [7:0] planes;

    dpe_clock_gate u_planes_gate (
        .clk         (s_axil_aclk),
        .enable      (bank_clear || (write_apply && planes_hit && write_strobe[0])),
        .test_enable (scan_en),
        .gated_clk   (planes_clk)
    );

    always @(posedge planes_clk) begin
        planes <= bank_write_data[7:0];
    end

    // pending bank, one gate per byte
    generate
        for (view = 0; view < 4; view = view + 1) begin : view_bank
            for (entry = 0; entry < 9; entry = entry + 1) begin : entry_bank
                for (byte_lane = 0; byte_lane < 4; byte_lane = byte_lane + 1) begin : byte_bank
                    wire      h0_clk;
                    wire      delta_clk;
                    reg [7:0] h0_byte;
                    reg [7:0] delta_byte;

                    dpe_clock_gate u_h0_gate (
                        .clk         (s_axil_aclk),
                        .enable      (bank_clear || (write_apply && view_hit[view] && h0_entry_hit[entry] && write_strobe[byte_lane])),
                        .test_enable (scan_en),
                        .gated_clk   (h0_clk)
                    );

                    dpe_clock_gate u_delta_gate (
                        .clk         (s_axil_aclk),
                        .enable      (bank_clear || (write_apply && view_hit[view] && delta_entry_hit[entry] && write_strobe[byte_lane])),
                        .test_enable (scan_en),
                        .gated_clk   (delta_clk)
                    );

                    always @(posedge h0_clk) begin
                        h0_byte <= bank_write_data[8*byte_lane +: 8];
                    end

                    always @(posedge delta_clk) begin
                        delta_byte <= bank_write_data[8*byte_lane +: 8];
                    end

                    assign pend_h0[(view*9+entry)*32 + 8*byte_lane +: 8]    = h0_byte;
                    assign pend_delta[(view*9+entry)*32 + 8*byte_lane +: 8] = delta_byte;
                end
            end
        end
    endgenerate

    // read channel
    reg        read_ready;
    reg        read_full;
    reg        read_response;
    reg [11:0] read_address;
    reg [31:0] read_data;

    always @(posedge s_axil_aclk) begin
        if (!axil_rst_n) begin
            read_ready    <= 1'b0;
            read_full     <= 1'b0;
            read_response <= 1'b0;
        end else begin
            read_ready    <= !(read_ready && s_axil_arvalid) && !read_full && !(read_response && !s_axil_rready);
            read_full     <= read_ready && s_axil_arvalid;
            read_response <= read_full || (read_response && !s_axil_rready);
        end
    end

    always @(posedge s_axil_aclk) begin
        if (read_ready)
            read_address <= s_axil_araddr;
    end

    // read decode
    wire [9:0] read_word_address = read_address[11:2];
    wire       read_aligned      = read_address[1:0] == 2'd0;
    wire [3:0] read_view_hit;
    wire [8:0] read_h0_hit;
    wire [8:0] read_delta_hit;

    generate
        for (view = 0; view < 4; view = view + 1) begin : read_view_decode
            assign read_view_hit[view] = read_aligned && read_word_address[9:5] == view + 2;
        end
        for (entry = 0; entry < 9; entry = entry + 1) begin : read_entry_decode
            assign read_h0_hit[entry]    = read_word_address[4:0] == entry;
            assign read_delta_hit[entry] = read_word_address[4:0] == entry + 16;
        end
    endgenerate

    // read multiplexer, an AND-OR tree rather than a priority chain
    reg [31:0] read_value;
    integer    read_view;
    integer    read_entry;

    always @(*) begin
        read_value = 32'd0;
        read_value = read_value | (ID_VALUE & {32{read_aligned && read_word_address == ID_WORD}});
        read_value = read_value | ({29'd0, frame_error, tile_active, commit_flag} & {32{read_aligned && read_word_address == STATUS_WORD}});
        read_value = read_value | (CONFIG_VALUE & {32{read_aligned && read_word_address == CONFIG_WORD}});
        read_value = read_value | ({24'd0, planes} & {32{read_aligned && read_word_address == PLANES_WORD}});
        for (read_view = 0; read_view < 4; read_view = read_view + 1) begin
            for (read_entry = 0; read_entry < 9; read_entry = read_entry + 1) begin
                read_value = read_value | (pend_h0[(read_view*9+read_entry)*32 +: 32] & {32{read_view_hit[read_view] && read_h0_hit[read_entry]}});
                read_value = read_value | (pend_delta[(read_view*9+read_entry)*32 +: 32] & {32{read_view_hit[read_view] && read_delta_hit[read_entry]}});
            end
        end
    end

    always @(posedge s_axil_aclk) begin
        if (read_full)
            read_data <= read_value;
    end

    // outputs, handshakes held low while the AXI4-Lite reset is asserted
    assign s_axil_awready    = write_ready && axil_rst_n;
    assign s_axil_wready     = write_ready && axil_rst_n;
    assign s_axil_bvalid     = write_response && axil_rst_n;
    assign s_axil_bresp      = 2'b00;
    assign s_axil_arready    = read_ready && axil_rst_n;
    assign s_axil_rvalid     = read_response && axil_rst_n;
    assign s_axil_rdata      = read_data;
    assign s_axil_rresp      = 2'b00;
    assign pend_planes_m1    = planes;
    assign commit_pending    = commit_flag;
    assign frame_error_clear = error_clear;

endmodule
