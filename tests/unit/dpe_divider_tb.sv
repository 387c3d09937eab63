// Unit test of dpe_divider: trunc(1024 n / d) and the valid range, against a direct model
`timescale 1ns / 1ps

module dpe_divider_tb;

    localparam LATENCY = 11;
    localparam COUNT   = 200000;

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               active = 1'b0;
    logic               launch_valid = 1'b0;
    logic               launch_last = 1'b0;
    logic signed [37:0] numerator = '0;
    logic signed [37:0] denominator = '0;
    wire                result_valid;
    wire                result_last;
    wire signed  [17:0] quotient;
    wire                quotient_ok;

    always #0.5 clk = ~clk;

    dpe_divider u_dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .active       (active),
        .launch_valid (launch_valid),
        .launch_last  (launch_last),
        .numerator    (numerator),
        .denominator  (denominator),
        .result_valid (result_valid),
        .result_last  (result_last),
        .quotient     (quotient),
        .quotient_ok  (quotient_ok)
    );

    // Model
    typedef struct {
        longint cycle;
        longint numerator;
        longint denominator;
        bit     last;
    } launch_t;

    launch_t pending[$];
    longint  cycle = 0;
    int      errors = 0;
    int      checked = 0;
    int      in_range = 0;
    int      edges = 0;

    function automatic void model(input longint n, input longint d, output bit ok, output longint q);
        ok = 0;
        q  = 0;
        if (d > 0) begin
            q  = (1024 * n) / d;
            ok = (q >= -131072) && (q < 131072);
        end
    endfunction

    function automatic longint sign_extend(input longint value, input int bits);
        longint mask = (longint'(1) << bits) - 1;
        value = value & mask;
        if (value[bits-1])
            value = value - (longint'(1) << bits);
        return value;
    endfunction

    // Operands that reach the ends of the range and the edges of the quotient range
    function automatic void pick(output longint n, output longint d);
        int kind = $urandom_range(0, 9);
        longint target;
        case (kind)
            0: begin
                n = sign_extend({$urandom, $urandom}, 38);
                d = sign_extend({$urandom, $urandom}, 38);
            end
            1: begin
                n = sign_extend({$urandom, $urandom}, 38);
                d = {$urandom, $urandom} % (longint'(1) << 37);
            end
            2: begin
                d = 1 + ({$urandom, $urandom} % (longint'(1) << $urandom_range(1, 37)));
                target = int'($urandom_range(0, 262143)) - 131072;
                n = (target * d) / 1024 + (int'($urandom_range(0, 2)) - 1);
            end
            3: begin
                d = 1 + ({$urandom, $urandom} % (longint'(1) << $urandom_range(1, 37)));
                target = (($urandom_range(0, 1) != 0) ? 131072 : -131072) + (int'($urandom_range(0, 2)) - 1);
                n = (target * d) / 1024 + (int'($urandom_range(0, 2)) - 1);
            end
            4: begin
                d = 1 + ({$urandom, $urandom} % (longint'(1) << $urandom_range(1, 37)));
                target = (($urandom_range(0, 1) != 0) ? 262144 : -262144) + (int'($urandom_range(0, 2)) - 1);
                n = (target * d) / 1024 + (int'($urandom_range(0, 2)) - 1);
            end
            5: begin
                n = ($urandom_range(0, 1) != 0) ? -(longint'(1) << 37) : (longint'(1) << 37) - 1;
                d = (longint'(1) << 37) - 1 - $urandom_range(0, 1000);
            end
            6: begin
                n = sign_extend({$urandom, $urandom}, $urandom_range(1, 38));
                d = -longint'($urandom_range(0, 3));
            end
            7: begin
                n = sign_extend({$urandom, $urandom}, $urandom_range(1, 28));
                d = $urandom_range(1, 5);
            end
            8: begin
                n = sign_extend({$urandom, $urandom}, 38);
                d = (longint'(1) << 37) - $urandom_range(1, 1000);
            end
            default: begin
                n = sign_extend({$urandom, $urandom}, $urandom_range(8, 38));
                d = 1 + ({$urandom, $urandom} % (longint'(1) << $urandom_range(1, 37)));
            end
        endcase
        n = sign_extend(n, 38);
        d = sign_extend(d, 38);
    endfunction

    // Launches and results
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && launch_valid)
            pending.push_back('{cycle, numerator, denominator, launch_last});
        if (rst_n && result_valid) begin
            launch_t expected;
            bit      ok;
            longint  q;
            if (pending.size() == 0) begin
                $display("FAIL: result without launch at cycle %0d", cycle);
                errors++;
            end else begin
                expected = pending.pop_front();
                model(expected.numerator, expected.denominator, ok, q);
                checked++;
                if (ok)
                    in_range++;
                if (expected.denominator > 0 && (q == -131072 || q == -131073 || q == 131071 || q == 131072 ||
                                                 q == 262143 || q == 262144 || q == -262144 || q == -262145))
                    edges++;
                if (cycle - expected.cycle != LATENCY || result_last != expected.last || quotient_ok != ok ||
                    (ok && longint'(quotient) != q)) begin
                    if (errors < 10)
                        $display("FAIL: %0d / %0d gave %0d ok %0d last %0d after %0d cycles, expected %0d ok %0d last %0d",
                                 expected.numerator, expected.denominator, quotient, quotient_ok, result_last,
                                 cycle - expected.cycle, q, ok, expected.last);
                    errors++;
                end
            end
        end
    end

    initial begin
        longint n;
        longint d;
        void'($urandom(7));

        // Inputs change on the falling edge, clear of the gated clock.
        repeat (4) @(negedge clk);
        rst_n  = 1'b1;
        active = 1'b1;

        for (int count = 0; count < COUNT; count++) begin
            @(negedge clk);
            if ($urandom_range(0, 9) == 0) begin
                launch_valid = 1'b0;
                numerator    = 38'(sign_extend({$urandom, $urandom}, 38));
            end else begin
                pick(n, d);
                launch_valid = 1'b1;
                launch_last  = $urandom_range(0, 1);
                numerator    = 38'(n);
                denominator  = 38'(d);
            end
        end

        @(negedge clk);
        launch_valid = 1'b0;
        repeat (LATENCY + 4) @(negedge clk);

        if (pending.size() != 0) begin
            $display("FAIL: %0d launches without a result", pending.size());
            errors++;
        end
        $display("dpe_divider: %0d divisions checked, %0d in range, %0d at the range edges", checked, in_range, edges);
        if (edges < 1000) begin
            $display("FAIL: too few quotients at the range edges");
            errors++;
        end
        if (errors == 0)
            $display("TEST PASS dpe_divider");
        else
            $display("TEST FAIL dpe_divider, %0d errors", errors);
        $finish;
    end

endmodule
