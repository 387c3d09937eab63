// Feature bus pass-through, two register stages
module dpe_feature_pipe (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [255:0] feat_in_data,
    input  wire         feat_in_valid,
    input  wire [7:0]   feat_in_sideband,
    output wire [255:0] feat_out_data,
    output wire         feat_out_valid,
    output wire [7:0]   feat_out_sideband
);

    // Both ends of the bus count on exactly two cycles of latency, so no reset reaches these registers.
    reg         stage1_valid;
    reg         stage2_valid;
    reg [255:0] stage1_data;
    reg [255:0] stage2_data;
    reg [7:0]   stage1_sideband;
    reg [7:0]   stage2_sideband;
    wire        stage1_clk;
    wire        stage2_clk;

    // valid
    always @(posedge clk) begin
        stage1_valid <= feat_in_valid;
        stage2_valid <= stage1_valid;
    end

    // stage one
    dpe_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (feat_in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always @(posedge stage1_clk) begin
        stage1_data     <= feat_in_data;
        stage1_sideband <= feat_in_sideband;
    end

    // stage two
    dpe_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always @(posedge stage2_clk) begin
        stage2_data     <= stage1_data;
        stage2_sideband <= stage1_sideband;
    end

    assign feat_out_valid    = stage2_valid;
    assign feat_out_data     = stage2_data;
    assign feat_out_sideband = stage2_sideband;

endmodule
