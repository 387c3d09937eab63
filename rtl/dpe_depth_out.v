// Depth stream output FIFO, eight entries with the head driving the port
module dpe_depth_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        dr_valid,
    input  wire [63:0] dr_data,
    input  wire        dr_last,
    output reg         dr_credit_return,

    output wire [63:0] m_axis_depth_tdata,
    output wire        m_axis_depth_tvalid,
    output wire        m_axis_depth_tlast,
    input  wire        m_axis_depth_tready
);

    localparam ENTRIES = 8;
    localparam WIDTH   = 65;

    genvar entry;

    reg  [ENTRIES-1:0]       occupied;
    wire [ENTRIES*WIDTH-1:0] contents;
    wire [ENTRIES*WIDTH-1:0] following = {{WIDTH{1'b0}}, contents[ENTRIES*WIDTH-1:WIDTH]};
    wire [ENTRIES-1:0]       behind    = {1'b0, occupied[ENTRIES-1:1]};

    // The sweep sends a beat only against a credit, so a push never finds
    // the FIFO full.
    wire               pop     = m_axis_depth_tvalid & m_axis_depth_tready;
    wire [ENTRIES-1:0] shifted = pop ? behind : occupied;
    wire [ENTRIES-1:0] target  = {ENTRIES{dr_valid}} & ~shifted & {shifted[ENTRIES-2:0], 1'b1};

    always @(posedge clk) begin
        if (!rst_n) begin
            occupied         <= {ENTRIES{1'b0}};
            dr_credit_return <= 1'b0;
        end else begin
            occupied         <= shifted | target;
            dr_credit_return <= pop;
        end
    end

    // Entries move toward the head on every pop. The slot clock gates are
    // enabled from registered state and dr_valid alone: a gate's enable is
    // latched while the clock is low, ahead of the slot registers' own clock,
    // so a port input with its full budget cannot reach it. A slot is enabled
    // whenever it could take a beat, whatever the pop, and the pop picks its
    // data, or its own value, at the registers' D pins.
    wire [ENTRIES-1:0] free_if_held   = ~occupied & {occupied[ENTRIES-2:0], 1'b1};
    wire [ENTRIES-1:0] free_if_popped = ~behind & {behind[ENTRIES-2:0], 1'b1};
    wire [ENTRIES-1:0] may_load       = ({ENTRIES{dr_valid}} & (free_if_held | free_if_popped)) | behind;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : slot
            reg  [WIDTH-1:0] beat;
            wire             slot_clk;
            wire             advance = pop & behind[entry];

            dpe_clock_gate u_gate (
                .clk         (clk),
                .enable      (may_load[entry]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                if (target[entry])
                    beat <= {dr_last, dr_data};
                else if (advance)
                    beat <= following[entry*WIDTH +: WIDTH];
            end

            assign contents[entry*WIDTH +: WIDTH] = beat;
        end
    endgenerate

    // Valid is also masked by the reset level, so no beat is offered in the
    // cycle a reset arrives. Last is masked by the head's flag, because the
    // entries themselves are never reset.
    assign m_axis_depth_tvalid = occupied[0] & rst_n;
    assign m_axis_depth_tdata  = contents[63:0];
    assign m_axis_depth_tlast  = contents[64] & occupied[0];

endmodule
