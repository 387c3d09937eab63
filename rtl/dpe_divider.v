// The divider returns trunc(1024 * numerator / denominator) as an 18-bit signed quotient for the plane stepper, taking
// one division a cycle and giving its result eleven cycles after launch. We divide the magnitudes by restoring division,
// two quotient bits a stage against one, two and three times the denominator in parallel, and apply the sign at the end.
// A result is not ok when the denominator is not positive or the quotient lies outside [-131072, 131072).
module dpe_divider (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               active,
    input  wire               launch_valid,
    input  wire               launch_last,
    input  wire signed [37:0] numerator,
    input  wire signed [37:0] denominator,
    output wire               result_valid,
    output wire               result_last,
    output wire signed [17:0] quotient,
    output wire               quotient_ok
);

    localparam STAGES = 9;

    wire data_clk;

    // Data gated off between tiles
    dpe_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // Valid and last
    reg [STAGES+1:0] valid_pipe;
    reg [STAGES+1:0] last_pipe;

    always @(posedge clk) begin
        if (!rst_n)
            valid_pipe <= {(STAGES+2){1'b0}};
        else
            valid_pipe <= {valid_pipe[STAGES:0], launch_valid};
    end

    always @(posedge data_clk) begin
        last_pipe <= {last_pipe[STAGES:0], launch_last};
    end

    // Launch register
    reg signed [37:0] launch_numerator;
    reg signed [37:0] launch_denominator;

    always @(posedge data_clk) begin
        launch_numerator   <= numerator;
        launch_denominator <= denominator;
    end

    // Magnitude and multiples
    wire [37:0] magnitude_next = launch_numerator[37] ? -launch_numerator : launch_numerator;

    reg [37:0] magnitude;
    reg        negative;
    reg [36:0] divisor;
    reg [38:0] divisor_triple;
    reg        divisor_ok;

    always @(posedge data_clk) begin
        magnitude      <= magnitude_next;
        negative       <= launch_numerator[37];
        divisor        <= launch_denominator[36:0];
        divisor_triple <= {2'b00, launch_denominator[36:0]} + {1'b0, launch_denominator[36:0], 1'b0};
        divisor_ok     <= !launch_denominator[37] && (launch_denominator[36:0] != 37'd0);
    end

    // Two quotient bits a stage. The numerator is the magnitude followed by ten zero bits, so the first stage starts
    // from its top 30 bits and the first four stages shift in its low byte. A first remainder at or above the divisor
    // means a quotient of 2^18 or more, which we flag at once.
    genvar k;
    generate
        for (k = 0; k < STAGES; k = k + 1) begin : stage
            localparam QUOTIENT_BITS = 2 * k + 2;

            wire [36:0] remainder_in;
            wire [36:0] divisor_in;
            wire [38:0] triple_in;
            wire        negative_in;
            wire        failed_in;
            wire [1:0]  digit;
            wire [QUOTIENT_BITS-1:0] quotient_next;

            if (k == 0) begin : first
                assign remainder_in = {7'd0, magnitude[37:8]};
                assign divisor_in   = divisor;
                assign triple_in    = divisor_triple;
                assign negative_in  = negative;
                assign failed_in    = !divisor_ok || ({7'd0, magnitude[37:8]} >= divisor);
            end else begin : later
                assign remainder_in = stage[k-1].carry.remainder;
                assign divisor_in   = stage[k-1].carry.divisor_copy;
                assign triple_in    = stage[k-1].carry.triple_copy;
                assign negative_in  = stage[k-1].negative_copy;
                assign failed_in    = stage[k-1].failed;
            end

            if (k == 0) begin : low_first
                assign digit = magnitude[7:6];
            end else if (k < 4) begin : low_later
                assign digit = stage[k-1].pending.low_bits[7-2*k:6-2*k];
            end else begin : low_done
                assign digit = 2'b00;
            end

            // Trial subtractions
            wire [38:0] shifted = {remainder_in, digit};
            wire        fits_one;
            wire        fits_two;
            wire        fits_three;
            wire [1:0]  quotient_digit;

            assign quotient_digit[1] = fits_two;
            assign quotient_digit[0] = fits_three || (!fits_two && fits_one);

            if (k == 0) begin : collect_first
                assign quotient_next = quotient_digit;
            end else begin : collect_later
                assign quotient_next = {stage[k-1].quotient_bits, quotient_digit};
            end

            reg [QUOTIENT_BITS-1:0] quotient_bits;
            reg                     negative_copy;
            reg                     failed;

            always @(posedge data_clk) begin
                quotient_bits <= quotient_next;
                negative_copy <= negative_in;
                failed        <= failed_in;
            end

            // Remainder and divisor for the next stage
            if (k < STAGES - 1) begin : carry
                wire [39:0] minus_one   = {1'b0, shifted} - {3'b000, divisor_in};
                wire [39:0] minus_two   = {1'b0, shifted} - {2'b00, divisor_in, 1'b0};
                wire [39:0] minus_three = {1'b0, shifted} - {1'b0, triple_in};
                reg  [36:0] remainder;
                reg  [36:0] divisor_copy;
                reg  [38:0] triple_copy;
                reg  [36:0] remainder_next;

                // The taken difference is below the divisor, so its two top bits are always zero.
                wire [5:0] unused_top = {minus_one[38:37], minus_two[38:37], minus_three[38:37]};

                assign fits_one   = !minus_one[39];
                assign fits_two   = !minus_two[39];
                assign fits_three = !minus_three[39];

                always @(*) begin
                    case (quotient_digit)
                        2'd3:    remainder_next = minus_three[36:0];
                        2'd2:    remainder_next = minus_two[36:0];
                        2'd1:    remainder_next = minus_one[36:0];
                        default: remainder_next = shifted[36:0];
                    endcase
                end

                always @(posedge data_clk) begin
                    remainder    <= remainder_next;
                    divisor_copy <= divisor_in;
                    triple_copy  <= triple_in;
                end
            end else begin : compare
                assign fits_one   = shifted >= {2'b00, divisor_in};
                assign fits_two   = shifted >= {1'b0, divisor_in, 1'b0};
                assign fits_three = shifted >= triple_in;
            end

            // Numerator bits still to come
            if (k < 3) begin : pending
                reg  [5-2*k:0] low_bits;
                wire [5-2*k:0] low_bits_next;

                if (k == 0) begin : from_magnitude
                    assign low_bits_next = magnitude[5:0];
                end else begin : from_stage
                    assign low_bits_next = stage[k-1].pending.low_bits[5-2*k:0];
                end

                always @(posedge data_clk) begin
                    low_bits <= low_bits_next;
                end
            end
        end
    endgenerate

    // Sign and range
    // A magnitude of 2^17 is in range only as -131072.
    wire [17:0] magnitude_quotient = stage[STAGES-1].quotient_bits;
    wire        at_lowest          = magnitude_quotient == 18'h20000;

    assign result_valid = valid_pipe[STAGES+1];
    assign result_last  = last_pipe[STAGES+1];
    assign quotient     = stage[STAGES-1].negative_copy ? -magnitude_quotient : magnitude_quotient;
    assign quotient_ok  = !stage[STAGES-1].failed && (!magnitude_quotient[17] || (stage[STAGES-1].negative_copy && at_lowest));

endmodule
