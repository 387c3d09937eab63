// Unit test of the macro models through their wrappers
`timescale 1ns/1ps
module tb_macro_models;

    localparam int OPERATIONS = 20000;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    int errors = 0;

    // window bank
    logic         bank_enable = 1'b0;
    logic         bank_write = 1'b0;
    logic [7:0]   bank_address = '0;
    logic [255:0] bank_write_data = '0;
    wire  [255:0] bank_read_data;
    logic [255:0] bank_model [0:255];
    logic [255:0] bank_expected;

    dpe_sram_256x256 u_bank (
        .clk        (clk),
        .enable     (bank_enable),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (bank_write_data),
        .read_data  (bank_read_data)
    );

    // reference buffer
    logic         reference_enable = 1'b0;
    logic         reference_write = 1'b0;
    logic [7:0]   reference_address = '0;
    logic [63:0]  reference_write_data = '0;
    wire  [63:0]  reference_read_data;
    logic [63:0]  reference_model [0:255];
    logic [63:0]  reference_expected;

    dpe_sram_256x64 u_reference (
        .clk        (clk),
        .enable     (reference_enable),
        .write      (reference_write),
        .address    (reference_address),
        .write_data (reference_write_data),
        .read_data  (reference_read_data)
    );

    // sweep state
    logic         state_enable = 1'b0;
    logic         state_write = 1'b0;
    logic [5:0]   state_address = '0;
    logic [255:0] state_write_data = '0;
    wire  [255:0] state_read_data;
    logic [255:0] state_model [0:63];
    logic [255:0] state_expected;

    dpe_sram_64x256 u_state (
        .clk        (clk),
        .enable     (state_enable),
        .write      (state_write),
        .address    (state_address),
        .write_data (state_write_data),
        .read_data  (state_read_data)
    );

    // difference rows through the wrapper
    logic         rows_write_enable = 1'b0;
    logic [6:0]   rows_write_address = '0;
    logic [63:0]  rows_write_data = '0;
    logic         rows_read_enable = 1'b0;
    logic [6:0]   rows_read_address = '0;
    wire  [63:0]  rows_read_data;
    logic [63:0]  rows_model [0:127];
    logic [63:0]  rows_expected;

    dpe_regfile_128x64 u_rows (
        .clk           (clk),
        .write_enable  (rows_write_enable),
        .write_address (rows_write_address),
        .write_data    (rows_write_data),
        .read_enable   (rows_read_enable),
        .read_address  (rows_read_address),
        .read_data     (rows_read_data)
    );

    // register file macro alone, for the bit mask
    logic         masked_write_enable = 1'b0;
    logic [6:0]   masked_write_address = '0;
    logic [63:0]  masked_write_data = '0;
    logic [63:0]  masked_write_mask = '0;
    logic         masked_read_enable = 1'b0;
    logic [6:0]   masked_read_address = '0;
    wire  [63:0]  masked_read_data;
    logic [63:0]  masked_model [0:127];
    logic [63:0]  masked_expected;

    fakeregfile_128x64 u_masked (
        .wclk      (clk),
        .wen_in    (masked_write_enable),
        .waddr_in  (masked_write_address),
        .wdata_in  (masked_write_data),
        .wmask_in  (masked_write_mask),
        .rclk      (clk),
        .ren_in    (masked_read_enable),
        .raddr_in  (masked_read_address),
        .rdata_out (masked_read_data)
    );

    function automatic logic [255:0] random_word();
        logic [255:0] value;
        for (int i = 0; i < 8; i++)
            value[32 * i +: 32] = $urandom;
        return value;
    endfunction

    task automatic compare(input string name, input logic [255:0] seen, input logic [255:0] expected, input int step);
        if (seen !== expected) begin
            $display("%s step %0d: read %h, expected %h", name, step, seen, expected);
            errors++;
        end
    endtask

    // One clock cycle with the inputs set on the falling edge and the outputs compared after the rising edge.
    task automatic cycle();
        @(posedge clk);
        #0.1;
    endtask

    // directed cases
    task automatic directed();
        // Overwrite a word whose bits the new data lacks, then read it back.
        @(negedge clk);
        reference_enable = 1'b1;
        reference_write = 1'b1;
        reference_address = 8'd17;
        reference_write_data = 64'h5A;
        cycle();
        @(negedge clk);
        reference_write_data = 64'h25;
        cycle();
        compare("reference overwrite, read before write", 256'(reference_read_data), 256'(64'h5A), 0);
        @(negedge clk);
        reference_write = 1'b0;
        cycle();
        compare("reference overwrite", 256'(reference_read_data), 256'(64'h25), 0);

        // The read output holds while the enable is low.
        @(negedge clk);
        reference_enable = 1'b0;
        reference_address = 8'd18;
        cycle();
        compare("reference hold", 256'(reference_read_data), 256'(64'h25), 0);
        reference_model[17] = 64'h25;

        // Masked write changes only the masked bits.
        @(negedge clk);
        masked_write_enable = 1'b1;
        masked_write_address = 7'd5;
        masked_write_data = 64'hFFFF_0000_FFFF_0000;
        masked_write_mask = '1;
        cycle();
        @(negedge clk);
        masked_write_data = 64'h1234_5678_9ABC_DEF0;
        masked_write_mask = 64'h0000_0000_FFFF_FFFF;
        masked_read_enable = 1'b1;
        masked_read_address = 7'd5;
        cycle();
        compare("masked read before write", 256'(masked_read_data), 256'(64'hFFFF_0000_FFFF_0000), 0);
        @(negedge clk);
        masked_write_enable = 1'b0;
        cycle();
        compare("masked write", 256'(masked_read_data), 256'(64'hFFFF_0000_9ABC_DEF0), 0);
        masked_model[5] = 64'hFFFF_0000_9ABC_DEF0;
        @(negedge clk);
        masked_read_enable = 1'b0;
        masked_read_address = 7'd6;
        cycle();
        compare("masked hold", 256'(masked_read_data), 256'(64'hFFFF_0000_9ABC_DEF0), 0);
    endtask

    initial begin
        // Fill every word first, so that the random phase compares known data only.
        for (int address = 0; address < 256; address++) begin
            @(negedge clk);
            bank_enable = 1'b1;
            bank_write = 1'b1;
            bank_address = 8'(address);
            bank_write_data = random_word();
            bank_model[address] = bank_write_data;
            reference_enable = 1'b1;
            reference_write = 1'b1;
            reference_address = 8'(address);
            reference_write_data = 64'(random_word());
            reference_model[address] = reference_write_data;
            state_enable = 1'b1;
            state_write = 1'b1;
            state_address = 6'(address);
            state_write_data = random_word();
            state_model[address % 64] = state_write_data;
            rows_write_enable = 1'b1;
            rows_write_address = 7'(address);
            rows_write_data = 64'(random_word());
            rows_model[address % 128] = rows_write_data;
            masked_write_enable = 1'b1;
            masked_write_address = 7'(address);
            masked_write_data = 64'(random_word());
            masked_write_mask = '1;
            masked_model[address % 128] = masked_write_data;
        end
        // one read of word 0 everywhere, so every read output is known
        @(negedge clk);
        bank_write = 1'b0;
        bank_address = '0;
        reference_write = 1'b0;
        reference_address = '0;
        state_write = 1'b0;
        state_address = '0;
        rows_write_enable = 1'b0;
        rows_read_enable = 1'b1;
        rows_read_address = '0;
        masked_write_enable = 1'b0;
        cycle();
        compare("bank fill", bank_read_data, bank_model[0], 0);
        compare("state fill", state_read_data, state_model[0], 0);
        compare("rows fill", 256'(rows_read_data), 256'(rows_model[0]), 0);
        bank_expected = bank_model[0];
        state_expected = state_model[0];
        rows_expected = rows_model[0];

        directed();
        reference_expected = 64'h25;
        masked_expected = 64'hFFFF_0000_9ABC_DEF0;

        // random traffic against the reference arrays
        for (int step = 0; step < OPERATIONS; step++) begin
            @(negedge clk);
            bank_enable = $urandom % 4 != 0;
            bank_write = 1'($urandom % 2);
            bank_address = 8'($urandom % 8);
            bank_write_data = random_word();
            reference_enable = $urandom % 4 != 0;
            reference_write = 1'($urandom % 2);
            reference_address = 8'($urandom % 8);
            reference_write_data = 64'(random_word());
            state_enable = $urandom % 4 != 0;
            state_write = 1'($urandom % 2);
            state_address = 6'($urandom % 8);
            state_write_data = random_word();
            rows_write_enable = 1'($urandom % 2);
            rows_write_address = 7'($urandom % 8);
            rows_write_data = 64'(random_word());
            rows_read_enable = $urandom % 4 != 0;
            rows_read_address = 7'($urandom % 8);
            masked_write_enable = 1'($urandom % 2);
            masked_write_address = 7'($urandom % 8);
            masked_write_data = 64'(random_word());
            masked_write_mask = 64'(random_word());
            masked_read_enable = $urandom % 4 != 0;
            masked_read_address = 7'($urandom % 8);

            // Reads see the words as they were before this cycle's writes.
            if (bank_enable)
                bank_expected = bank_model[bank_address];
            if (bank_enable && bank_write)
                bank_model[bank_address] = bank_write_data;
            if (reference_enable)
                reference_expected = reference_model[reference_address];
            if (reference_enable && reference_write)
                reference_model[reference_address] = reference_write_data;
            if (state_enable)
                state_expected = state_model[state_address];
            if (state_enable && state_write)
                state_model[state_address] = state_write_data;
            if (rows_read_enable)
                rows_expected = rows_model[rows_read_address];
            if (rows_write_enable)
                rows_model[rows_write_address] = rows_write_data;
            if (masked_read_enable)
                masked_expected = masked_model[masked_read_address];
            if (masked_write_enable)
                masked_model[masked_write_address] = (masked_model[masked_write_address] & ~masked_write_mask)
                                                     | (masked_write_data & masked_write_mask);

            cycle();
            compare("bank", bank_read_data, bank_expected, step);
            compare("reference", 256'(reference_read_data), 256'(reference_expected), step);
            compare("state", state_read_data, state_expected, step);
            compare("rows", 256'(rows_read_data), 256'(rows_expected), step);
            compare("masked", 256'(masked_read_data), 256'(masked_expected), step);
        end

        $display("macro models: %0d random cycles, %0d errors", OPERATIONS, errors);
        if (errors == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL");
        $finish;
    end

endmodule
