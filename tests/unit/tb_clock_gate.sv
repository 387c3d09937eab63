// Unit test of the behavioural clock gate
`timescale 1ns/1ps
module tb_clock_gate;

    localparam int CYCLES = 20000;

    logic clk = 1'b0;
    logic enable = 1'b1;
    logic test_enable = 1'b0;
    wire  gated_clk;

    dpe_clock_gate dut (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always #0.5 clk = ~clk;

    int      errors = 0;
    int      pulses = 0;
    int      expected_pulses = 0;
    logic    open_at_edge = 1'b0;
    realtime last_clk_change = -1.0;

    // The enable seen just before each rising edge decides that cycle's pulse.
    always @(clk) begin
        last_clk_change = $realtime;
        if (clk) begin
            open_at_edge = enable | test_enable;
            if (open_at_edge)
                expected_pulses++;
        end
    end

    always @(posedge gated_clk)
        pulses++;

    always @(gated_clk) begin
        if ($realtime != last_clk_change) begin
            $display("%t: gated_clk moved without clk", $realtime);
            errors++;
        end
    end

    // Sample away from the edges and compare with clk and the enable at the last rising edge.
    initial begin
        #0.25;
        forever begin
            #0.5;
            if (gated_clk !== (clk & open_at_edge)) begin
                $display("%t: gated_clk %b, clk %b, enable at edge %b", $realtime, gated_clk, clk, open_at_edge);
                errors++;
            end
        end
    end

    // Enables change at random times in both clock phases, never on an edge.
    initial begin
        #0.105;
        enable = 1'b0;
        for (int step = 0; step < CYCLES; step++) begin
            #(0.01 + ($urandom % 97) / 100.0);
            if ($urandom % 3 == 0)
                enable = ~enable;
            if ($urandom % 11 == 0)
                test_enable = ~test_enable;
        end

        $display("clock gate: %0d gated pulses, %0d expected, %0d errors", pulses, expected_pulses, errors);
        if (errors == 0 && pulses == expected_pulses)
            $display("TEST PASS");
        else
            $display("TEST FAIL");
        $finish;
    end

endmodule
