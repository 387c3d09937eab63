// The window cache holds the four source windows of both tile buffers in four
// single-port 256x256 banks, one for each 32-pixel half of a line and each line
// parity. A read slot for top line L addresses the even banks at (L + 1) / 2 and
// the odd banks at L / 2, so one read returns lines L and L + 1 across all 64
// columns. A fill slot writes one staged line pair into all four banks at once.
module dpe_window_cache (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          issue_valid,
    input  wire          issue_buffer,
    input  wire [1:0]    issue_view,
    input  wire [5:0]    issue_line,
    input  wire          fill_grant,
    input  wire          fill_buffer,
    input  wire [1:0]    fill_view,
    input  wire [4:0]    fill_pair,
    input  wire [1023:0] fill_data,
    output wire [1023:0] rd_data
);

    // cycle 1: slot registers at the macro inputs
    reg       slot_enable;
    reg       slot_write;
    reg       slot_buffer;
    reg [1:0] slot_view;
    reg [5:0] slot_line;

    always @(posedge clk) begin
        if (!rst_n)
            slot_enable <= 1'b0;
        else
            slot_enable <= issue_valid | fill_grant;
    end

    // A fill of pair k is registered as top line 2k, which addresses every bank at k.
    always @(posedge clk) begin
        slot_write <= fill_grant;
        if (fill_grant) begin
            slot_buffer <= fill_buffer;
            slot_view   <= fill_view;
            slot_line   <= {fill_pair, 1'b0};
        end else begin
            slot_buffer <= issue_buffer;
            slot_view   <= issue_view;
            slot_line   <= issue_line;
        end
    end

    // bank addresses
    wire [4:0] even_line_pair = slot_line[5:1] + slot_line[0];
    wire [7:0] even_address   = {slot_buffer, slot_view, even_line_pair};
    wire [7:0] odd_address    = {slot_buffer, slot_view, slot_line[5:1]};

    // The banks take fill_data straight from the ingest staging register and
    // sample it at the end of the cycle after fill_grant, so it must hold until then.
    wire [255:0] bank0_data;
    wire [255:0] bank1_data;
    wire [255:0] bank2_data;
    wire [255:0] bank3_data;

    dpe_sram_256x256 u_bank0 (
        .clk        (clk),
        .enable     (slot_enable),
        .write      (slot_write),
        .address    (even_address),
        .write_data (fill_data[255:0]),
        .read_data  (bank0_data)
    );

    dpe_sram_256x256 u_bank1 (
        .clk        (clk),
        .enable     (slot_enable),
        .write      (slot_write),
        .address    (odd_address),
        .write_data (fill_data[767:512]),
        .read_data  (bank1_data)
    );

    dpe_sram_256x256 u_bank2 (
        .clk        (clk),
        .enable     (slot_enable),
        .write      (slot_write),
        .address    (even_address),
        .write_data (fill_data[511:256]),
        .read_data  (bank2_data)
    );

    dpe_sram_256x256 u_bank3 (
        .clk        (clk),
        .enable     (slot_enable),
        .write      (slot_write),
        .address    (odd_address),
        .write_data (fill_data[1023:768]),
        .read_data  (bank3_data)
    );

    // cycle 2: read words registered beside the banks
    reg read_cycle2;

    always @(posedge clk) begin
        if (!rst_n)
            read_cycle2 <= 1'b0;
        else
            read_cycle2 <= slot_enable & ~slot_write;
    end

    wire bank0_clk;
    wire bank1_clk;
    wire bank2_clk;
    wire bank3_clk;

    dpe_clock_gate u_read_gate0 (
        .clk         (clk),
        .enable      (read_cycle2),
        .test_enable (scan_en),
        .gated_clk   (bank0_clk)
    );

    dpe_clock_gate u_read_gate1 (
        .clk         (clk),
        .enable      (read_cycle2),
        .test_enable (scan_en),
        .gated_clk   (bank1_clk)
    );

    dpe_clock_gate u_read_gate2 (
        .clk         (clk),
        .enable      (read_cycle2),
        .test_enable (scan_en),
        .gated_clk   (bank2_clk)
    );

    dpe_clock_gate u_read_gate3 (
        .clk         (clk),
        .enable      (read_cycle2),
        .test_enable (scan_en),
        .gated_clk   (bank3_clk)
    );

    reg [255:0] bank0_word;
    reg [255:0] bank1_word;
    reg [255:0] bank2_word;
    reg [255:0] bank3_word;

    always @(posedge bank0_clk) begin
        bank0_word <= bank0_data;
    end

    always @(posedge bank1_clk) begin
        bank1_word <= bank1_data;
    end

    always @(posedge bank2_clk) begin
        bank2_word <= bank2_data;
    end

    always @(posedge bank3_clk) begin
        bank3_word <= bank3_data;
    end

    assign rd_data = {bank3_word, bank2_word, bank1_word, bank0_word};

endmodule
