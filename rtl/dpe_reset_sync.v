// Reset synchronizer with a clocked output for one clock domain
module dpe_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire scan_mode,
    output wire reset_n_out
);

    reg [1:0] synchronizer;
    reg [1:0] retimed;

    // asynchronous assertion, synchronous release
    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in)
            synchronizer <= 2'b00;
        else
            synchronizer <= {synchronizer[0], 1'b1};
    end

    // The logic sees only these plain flops, so assertion reaches it on a clock edge as release does.
    always @(posedge clk) begin
        retimed <= {retimed[0], synchronizer[1]};
    end

    // The tester drives reset directly in scan mode.
    assign reset_n_out = scan_mode ? reset_n_in : retimed[1];

endmodule
