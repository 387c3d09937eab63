// Unit test of the reset synchronizer
`timescale 1ns/1ps
module tb_reset_sync;

    localparam int CYCLES = 20000;

    logic clk = 1'b0;
    logic reset_n_in = 1'b0;
    logic scan_mode = 1'b0;
    wire  reset_n_out;

    dpe_reset_sync dut (
        .clk         (clk),
        .reset_n_in  (reset_n_in),
        .scan_mode   (scan_mode),
        .reset_n_out (reset_n_out)
    );

    always #0.5 clk = ~clk;

    int    errors = 0;
    int    edges = 0;
    realtime last_edge = -1.0;

    always @(posedge clk) begin
        edges++;
        last_edge = $realtime;
    end

    // Outside scan mode the output may move only on a rising clock edge.
    always @(reset_n_out) begin
        if (!scan_mode && $realtime > 0 && $realtime != last_edge) begin
            $display("%t: reset_n_out changed between clock edges", $realtime);
            errors++;
        end
    end

    // cycle model of the four stages
    logic low_since_edge = 1'b1;
    logic model_sync0 = 1'b0;
    logic model_sync1 = 1'b0;
    logic model_retimed0 = 1'b0;
    logic model_retimed1 = 1'b0;
    logic model_known = 1'b0;
    int   model_edges = 0;

    always @(negedge reset_n_in)
        low_since_edge = 1'b1;

    always @(posedge clk) begin
        logic sync1_before;
        sync1_before = low_since_edge ? 1'b0 : model_sync1;
        model_retimed1 <= model_retimed0;
        model_retimed0 <= sync1_before;
        model_sync1 <= (low_since_edge ? 1'b0 : model_sync0) & reset_n_in;
        model_sync0 <= reset_n_in;
        low_since_edge = !reset_n_in;
        model_edges++;
        if (model_edges > 4)
            model_known <= 1'b1;
    end

    always @(negedge clk) begin
        if (model_known && !scan_mode && reset_n_out !== model_retimed1) begin
            $display("%t: reset_n_out %b, expected %b", $realtime, reset_n_out, model_retimed1);
            errors++;
        end
    end

    // Count the rising edges from a change of the raw reset to the output following it.
    task automatic latency(input logic level, input int expected);
        int start;
        #0.3;
        reset_n_in = level;
        start = edges;
        wait (reset_n_out === level);
        if (edges - start != expected) begin
            $display("%t: reset_n_out followed %b after %0d edges, expected %0d", $realtime, level, edges - start, expected);
            errors++;
        end
    endtask

    initial begin
        repeat (6) @(posedge clk);

        // directed latencies
        @(negedge clk);
        latency(1'b1, 4);
        repeat (3) @(posedge clk);
        latency(1'b0, 2);
        repeat (3) @(posedge clk);
        latency(1'b1, 4);

        // A pulse shorter than a cycle still resets the logic.
        @(posedge clk);
        #0.2;
        reset_n_in = 1'b0;
        #0.3;
        reset_n_in = 1'b1;
        repeat (2) @(posedge clk);
        #0.1;
        if (reset_n_out !== 1'b0) begin
            $display("%t: a short reset pulse did not reach reset_n_out", $realtime);
            errors++;
        end

        // scan mode passes the raw pin straight through
        repeat (6) @(posedge clk);
        scan_mode = 1'b1;
        for (int step = 0; step < 200; step++) begin
            #(0.05 + ($urandom % 100) / 50.0);
            reset_n_in = 1'($urandom % 2);
            #0.01;
            if (reset_n_out !== reset_n_in) begin
                $display("%t: in scan mode reset_n_out %b, reset_n_in %b", $realtime, reset_n_out, reset_n_in);
                errors++;
            end
        end
        @(posedge clk);
        #0.3;
        reset_n_in = 1'b1;
        repeat (6) @(posedge clk);
        #0.3;
        scan_mode = 1'b0;

        // random assertions and releases away from the clock edges
        for (int step = 0; step < CYCLES; step++) begin
            @(posedge clk);
            #(0.1 + ($urandom % 80) / 100.0);
            if ($urandom % 8 == 0)
                reset_n_in = ~reset_n_in;
            if ($urandom % 16 == 0) begin
                #0.05;
                reset_n_in = ~reset_n_in;
            end
        end

        $display("reset synchronizer: %0d edges, %0d errors", edges, errors);
        if (errors == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL");
        $finish;
    end

endmodule
