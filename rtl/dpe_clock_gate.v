// Latch-based clock gate, replaced by the ICGx1 cell in synthesis
module dpe_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg enable_latched;

    // enable latch, open while clk is low
    always @* begin
        if (!clk)
            enable_latched = enable | test_enable;
    end

    assign gated_clk = clk & enable_latched;

endmodule
