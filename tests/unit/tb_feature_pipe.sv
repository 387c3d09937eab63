// Unit test of the feature bus pass-through
`timescale 1ns/1ps
module tb_feature_pipe;

    localparam int CYCLES = 20000;

    logic         clk = 1'b0;
    logic         scan_en = 1'b0;
    logic [255:0] feat_in_data = '0;
    logic         feat_in_valid = 1'b0;
    logic [7:0]   feat_in_sideband = '0;
    wire  [255:0] feat_out_data;
    wire          feat_out_valid;
    wire  [7:0]   feat_out_sideband;

    dpe_feature_pipe dut (
        .clk               (clk),
        .scan_en           (scan_en),
        .feat_in_data      (feat_in_data),
        .feat_in_valid     (feat_in_valid),
        .feat_in_sideband  (feat_in_sideband),
        .feat_out_data     (feat_out_data),
        .feat_out_valid    (feat_out_valid),
        .feat_out_sideband (feat_out_sideband)
    );

    always #0.5 clk = ~clk;

    // reference pipe
    logic         model_valid [1:2];
    logic [263:0] model_word [1:2];
    logic         data_known = 1'b0;
    int           errors = 0;
    int           beats = 0;
    int           valid_percent = 50;

    function automatic logic [255:0] random_data();
        logic [255:0] value;
        for (int i = 0; i < 8; i++)
            value[32 * i +: 32] = $urandom;
        return value;
    endfunction

    task automatic check(input int cycle);
        if (cycle >= 2 && feat_out_valid !== model_valid[2]) begin
            $display("cycle %0d: feat_out_valid %b, expected %b", cycle, feat_out_valid, model_valid[2]);
            errors++;
        end
        if (data_known && {feat_out_sideband, feat_out_data} !== model_word[2]) begin
            $display("cycle %0d: feat_out word %h, expected %h", cycle, {feat_out_sideband, feat_out_data}, model_word[2]);
            errors++;
        end
    endtask

    initial begin
        model_valid[1] = 1'b0;
        model_valid[2] = 1'b0;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            // traffic phases: random, every cycle, rare, and scan enable bursts
            case ((cycle / 2000) % 4)
                0: valid_percent = 50;
                1: valid_percent = 100;
                2: valid_percent = 5;
                default: valid_percent = 70;
            endcase

            // Inputs change on the falling edge, half a cycle from the capture edge.
            @(negedge clk);
            check(cycle);
            feat_in_valid    = ($urandom % 100) < valid_percent;
            feat_in_data     = random_data();
            feat_in_sideband = 8'($urandom);
            scan_en          = ((cycle / 2000) % 4 == 3) && ($urandom % 8 == 0);

            @(posedge clk);
            #0.1;
            if (model_valid[1] || scan_en)
                model_word[2] = model_word[1];
            if (feat_in_valid || scan_en)
                model_word[1] = {feat_in_sideband, feat_in_data};
            data_known = (^model_word[2] !== 1'bx);
            model_valid[2] = model_valid[1];
            model_valid[1] = feat_in_valid;
            if (feat_in_valid)
                beats++;
        end

        $display("feature pipe: %0d cycles, %0d valid beats, %0d errors", CYCLES, beats, errors);
        if (errors == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL");
        $finish;
    end

endmodule
