// Bilinear interpolation of one lane's 2x2 footprint, two register stages
module dpe_lane (
    input  wire        clk,
    input  wire [15:0] top_pair,
    input  wire [15:0] bottom_pair,
    input  wire [3:0]  x_fraction,
    input  wire [3:0]  y_fraction,
    output reg  [7:0]  pixel
);

    // 3:2 carry-save step
    function [15:0] carry_save_sum;
        input [15:0] x;
        input [15:0] y;
        input [15:0] z;
        carry_save_sum = x ^ y ^ z;
    endfunction

    function [15:0] carry_save_carry;
        input [15:0] x;
        input [15:0] y;
        input [15:0] z;
        carry_save_carry = {(x[14:0] & y[14:0]) | (x[14:0] & z[14:0]) | (y[14:0] & z[14:0]), 1'b0};
    endfunction

    wire [7:0] a = top_pair[7:0];
    wire [7:0] b = top_pair[15:8];
    wire [7:0] c = bottom_pair[7:0];
    wire [7:0] d = bottom_pair[15:8];

    // Each weight bit picks one of the two pixels, because (16 - f) p + f q
    // equals p plus the sum over bits j of (f[j] ? q : p) << j. The five terms
    // are reduced in carry-save form and added once, so neither stage needs a
    // multiplier. The horizontal carry-save pair never reaches bit 11, so its
    // final adder is 11 bits wide with a carry out.

    // cycle 5: horizontal weighting
    wire [15:0] top_term0    = {8'd0, a};
    wire [15:0] top_term1    = {8'd0, x_fraction[0] ? b : a};
    wire [15:0] top_term2    = {7'd0, x_fraction[1] ? b : a, 1'd0};
    wire [15:0] top_term3    = {6'd0, x_fraction[2] ? b : a, 2'd0};
    wire [15:0] top_term4    = {5'd0, x_fraction[3] ? b : a, 3'd0};
    wire [15:0] top_sum1     = carry_save_sum(top_term0, top_term1, top_term2);
    wire [15:0] top_carry1   = carry_save_carry(top_term0, top_term1, top_term2);
    wire [15:0] top_sum2     = carry_save_sum(top_sum1, top_carry1, top_term3);
    wire [15:0] top_carry2   = carry_save_carry(top_sum1, top_carry1, top_term3);
    wire [15:0] top_sum3     = carry_save_sum(top_sum2, top_carry2, top_term4);
    wire [15:0] top_carry3   = carry_save_carry(top_sum2, top_carry2, top_term4);
    wire [11:0] top_total    = top_sum3[10:0] + top_carry3[10:0];

    wire [15:0] bottom_term0  = {8'd0, c};
    wire [15:0] bottom_term1  = {8'd0, x_fraction[0] ? d : c};
    wire [15:0] bottom_term2  = {7'd0, x_fraction[1] ? d : c, 1'd0};
    wire [15:0] bottom_term3  = {6'd0, x_fraction[2] ? d : c, 2'd0};
    wire [15:0] bottom_term4  = {5'd0, x_fraction[3] ? d : c, 3'd0};
    wire [15:0] bottom_sum1   = carry_save_sum(bottom_term0, bottom_term1, bottom_term2);
    wire [15:0] bottom_carry1 = carry_save_carry(bottom_term0, bottom_term1, bottom_term2);
    wire [15:0] bottom_sum2   = carry_save_sum(bottom_sum1, bottom_carry1, bottom_term3);
    wire [15:0] bottom_carry2 = carry_save_carry(bottom_sum1, bottom_carry1, bottom_term3);
    wire [15:0] bottom_sum3   = carry_save_sum(bottom_sum2, bottom_carry2, bottom_term4);
    wire [15:0] bottom_carry3 = carry_save_carry(bottom_sum2, bottom_carry2, bottom_term4);
    wire [11:0] bottom_total  = bottom_sum3[10:0] + bottom_carry3[10:0];

    reg [11:0] top;
    reg [11:0] bottom;
    reg [3:0]  vertical_fraction;

    always @(posedge clk) begin
        top               <= top_total;
        bottom            <= bottom_total;
        vertical_fraction <= y_fraction;
    end

    // cycle 6: vertical weighting, rounded to nearest with ties up
    wire [15:0] vertical_term0  = {4'd0, top};
    wire [15:0] vertical_term1  = {4'd0, vertical_fraction[0] ? bottom : top};
    wire [15:0] vertical_term2  = {3'd0, vertical_fraction[1] ? bottom : top, 1'd0};
    wire [15:0] vertical_term3  = {2'd0, vertical_fraction[2] ? bottom : top, 2'd0};
    wire [15:0] vertical_term4  = {1'd0, vertical_fraction[3] ? bottom : top, 3'd0};
    wire [15:0] vertical_sum1   = carry_save_sum(vertical_term0, vertical_term1, vertical_term2);
    wire [15:0] vertical_carry1 = carry_save_carry(vertical_term0, vertical_term1, vertical_term2);
    wire [15:0] vertical_sum2   = carry_save_sum(vertical_term3, vertical_term4, 16'd128);
    wire [15:0] vertical_carry2 = carry_save_carry(vertical_term3, vertical_term4, 16'd128);
    wire [15:0] vertical_sum3   = carry_save_sum(vertical_sum1, vertical_carry1, vertical_sum2);
    wire [15:0] vertical_carry3 = carry_save_carry(vertical_sum1, vertical_carry1, vertical_sum2);
    wire [15:0] vertical_sum4   = carry_save_sum(vertical_sum3, vertical_carry3, vertical_carry2);
    wire [15:0] vertical_carry4 = carry_save_carry(vertical_sum3, vertical_carry3, vertical_carry2);
    wire [15:0] weighted_sum    = vertical_sum4 + vertical_carry4;

    always @(posedge clk) begin
        pixel <= weighted_sum[15:8];
    end

endmodule
