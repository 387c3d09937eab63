// Rhinestone-DPE plane-sweep depth engine, top level
module rhinestone_dpe #(
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         s_axil_aclk,
    input  wire         rst_n,
    input  wire         s_axil_aresetn,

    input  wire [127:0] s_axis_pix_tdata,
    input  wire         s_axis_pix_tvalid,
    input  wire         s_axis_pix_tlast,
    output wire         s_axis_pix_tready,

    output wire [63:0]  m_axis_depth_tdata,
    output wire         m_axis_depth_tvalid,
    output wire         m_axis_depth_tlast,
    input  wire         m_axis_depth_tready,

    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [11:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,

    input  wire [255:0] feat_in_data,
    input  wire         feat_in_valid,
    input  wire [7:0]   feat_in_sideband,
    output wire [255:0] feat_out_data,
    output wire         feat_out_valid,
    output wire [7:0]   feat_out_sideband,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam GROUP_BITS = (LANES == 16) ? 1 : (LANES == 8) ? 2 : 3;

    // Chains are stitched after synthesis, which connects scan_in and drives scan_out.
    assign scan_out = 16'd0;

    // resets
    wire core_rst_n;
    wire axil_rst_n;

    dpe_reset_sync u_core_reset (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (core_rst_n)
    );

    dpe_reset_sync u_axil_reset (
        .clk         (s_axil_aclk),
        .reset_n_in  (s_axil_aresetn),
        .scan_mode   (scan_mode),
        .reset_n_out (axil_rst_n)
    );

    // feature bus pass-through
    dpe_feature_pipe u_feature (
        .clk               (clk),
        .scan_en           (scan_en),
        .feat_in_data      (feat_in_data),
        .feat_in_valid     (feat_in_valid),
        .feat_in_sideband  (feat_in_sideband),
        .feat_out_data     (feat_out_data),
        .feat_out_valid    (feat_out_valid),
        .feat_out_sideband (feat_out_sideband)
    );

    // registers
    wire [7:0]    pend_planes_m1;
    wire [1151:0] pend_h0;
    wire [1151:0] pend_delta;
    wire          commit_pending;
    wire          frame_error_clear;
    wire          param_copy;
    wire          tile_active;
    wire          frame_error;

    dpe_axil_regs #(
        .LANES (LANES)
    ) u_regs (
        .s_axil_aclk       (s_axil_aclk),
        .axil_rst_n        (axil_rst_n),
        .scan_en           (scan_en),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .core_rst_n        (core_rst_n),
        .param_copy        (param_copy),
        .tile_active       (tile_active),
        .frame_error       (frame_error),
        .pend_planes_m1    (pend_planes_m1),
        .pend_h0           (pend_h0),
        .pend_delta        (pend_delta),
        .commit_pending    (commit_pending),
        .frame_error_clear (frame_error_clear)
    );

    // pixel stream
    wire          tile_start;
    wire          buffer_release;
    wire          fill_grant;
    wire          ref_wr_ready;
    wire          window_ready;
    wire          fill_request;
    wire          fill_buffer;
    wire [1:0]    fill_view;
    wire [4:0]    fill_pair;
    wire [1023:0] fill_data;
    wire          ref_wr_valid;
    wire [7:0]    ref_wr_addr;
    wire [63:0]   ref_wr_data;

    dpe_ingest u_ingest (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .s_axis_pix_tdata  (s_axis_pix_tdata),
        .s_axis_pix_tvalid (s_axis_pix_tvalid),
        .s_axis_pix_tlast  (s_axis_pix_tlast),
        .s_axis_pix_tready (s_axis_pix_tready),
        .tile_start        (tile_start),
        .buffer_release    (buffer_release),
        .fill_grant        (fill_grant),
        .ref_wr_ready      (ref_wr_ready),
        .frame_error_clear (frame_error_clear),
        .window_ready      (window_ready),
        .fill_request      (fill_request),
        .fill_buffer       (fill_buffer),
        .fill_view         (fill_view),
        .fill_pair         (fill_pair),
        .fill_data         (fill_data),
        .ref_wr_valid      (ref_wr_valid),
        .ref_wr_addr       (ref_wr_addr),
        .ref_wr_data       (ref_wr_data),
        .frame_error       (frame_error)
    );

    // plane stepper
    wire                  start;
    wire                  lc_ready;
    wire                  stepper_busy;
    wire                  lc_valid;
    wire [7:0]            lc_plane;
    wire                  lc_first_plane;
    wire                  lc_last_plane;
    wire [4:0]            lc_row;
    wire [GROUP_BITS-1:0] lc_group;
    wire [1:0]            lc_view;
    wire                  lc_tile_last;
    wire [LANES*6-1:0]    lc_x_int;
    wire [LANES*4-1:0]    lc_x_frac;
    wire [LANES*6-1:0]    lc_y_int;
    wire [LANES*4-1:0]    lc_y_frac;
    wire [LANES-1:0]      lc_inside;

    dpe_plane_stepper #(
        .LANES (LANES),
        .GB    (GROUP_BITS)
    ) u_stepper (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .start          (start),
        .pend_planes_m1 (pend_planes_m1),
        .pend_h0        (pend_h0),
        .pend_delta     (pend_delta),
        .lc_ready       (lc_ready),
        .param_copy     (param_copy),
        .busy           (stepper_busy),
        .lc_valid       (lc_valid),
        .lc_plane       (lc_plane),
        .lc_first_plane (lc_first_plane),
        .lc_last_plane  (lc_last_plane),
        .lc_row         (lc_row),
        .lc_group       (lc_group),
        .lc_view        (lc_view),
        .lc_tile_last   (lc_tile_last),
        .lc_x_int       (lc_x_int),
        .lc_x_frac      (lc_x_frac),
        .lc_y_int       (lc_y_int),
        .lc_y_frac      (lc_y_frac),
        .lc_inside      (lc_inside)
    );

    // sequencer
    wire [5:0]            drain_row;
    wire                  dr_valid;
    wire [63:0]           dr_data;
    wire                  dr_last;
    wire                  issue_valid;
    wire                  issue_last;
    wire [5:0]            issue_line;
    wire [LANES-1:0]      issue_mask;
    wire                  issue_buffer;
    wire [1:0]            issue_view;
    wire [4:0]            issue_row;
    wire [GROUP_BITS-1:0] issue_group;
    wire [7:0]            issue_plane;
    wire                  issue_first_plane;
    wire                  issue_last_plane;

    dpe_sequencer #(
        .LANES      (LANES),
        .GROUP_BITS (GROUP_BITS)
    ) u_seq (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .lc_valid          (lc_valid),
        .lc_row            (lc_row),
        .lc_group          (lc_group),
        .lc_view           (lc_view),
        .lc_plane          (lc_plane),
        .lc_first_plane    (lc_first_plane),
        .lc_last_plane     (lc_last_plane),
        .lc_tile_last      (lc_tile_last),
        .lc_y_int          (lc_y_int),
        .lc_inside         (lc_inside),
        .stepper_busy      (stepper_busy),
        .window_ready      (window_ready),
        .commit_pending    (commit_pending),
        .fill_request      (fill_request),
        .drain_row         (drain_row),
        .dr_valid          (dr_valid),
        .dr_last           (dr_last),
        .start             (start),
        .tile_start        (tile_start),
        .buffer_release    (buffer_release),
        .lc_ready          (lc_ready),
        .fill_grant        (fill_grant),
        .issue_valid       (issue_valid),
        .issue_last        (issue_last),
        .issue_line        (issue_line),
        .issue_mask        (issue_mask),
        .issue_buffer      (issue_buffer),
        .issue_view        (issue_view),
        .issue_row         (issue_row),
        .issue_group       (issue_group),
        .issue_plane       (issue_plane),
        .issue_first_plane (issue_first_plane),
        .issue_last_plane  (issue_last_plane),
        .tile_active       (tile_active)
    );

    // window cache
    wire [1023:0] rd_data;

    dpe_window_cache u_cache (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .issue_valid  (issue_valid),
        .issue_buffer (issue_buffer),
        .issue_view   (issue_view),
        .issue_line   (issue_line),
        .fill_grant   (fill_grant),
        .fill_buffer  (fill_buffer),
        .fill_view    (fill_view),
        .fill_pair    (fill_pair),
        .fill_data    (fill_data),
        .rd_data      (rd_data)
    );

    // fetch network and lanes
    wire                  px_valid;
    wire                  px_last;
    wire [LANES-1:0]      px_mask;
    wire [LANES-1:0]      px_inside;
    wire [LANES*8-1:0]    px_pixel;
    wire                  px_buffer;
    wire [1:0]            px_view;
    wire [4:0]            px_row;
    wire [GROUP_BITS-1:0] px_group;
    wire [7:0]            px_plane;
    wire                  px_first_plane;
    wire                  px_last_plane;

    dpe_fetch #(
        .LANES      (LANES),
        .GROUP_BITS (GROUP_BITS)
    ) u_fetch (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .issue_valid       (issue_valid),
        .issue_last        (issue_last),
        .issue_line_odd    (issue_line[0]),
        .issue_mask        (issue_mask),
        .issue_buffer      (issue_buffer),
        .issue_view        (issue_view),
        .issue_row         (issue_row),
        .issue_group       (issue_group),
        .issue_plane       (issue_plane),
        .issue_first_plane (issue_first_plane),
        .issue_last_plane  (issue_last_plane),
        .lc_x_int          (lc_x_int),
        .lc_x_frac         (lc_x_frac),
        .lc_y_frac         (lc_y_frac),
        .lc_inside         (lc_inside),
        .rd_data           (rd_data),
        .px_valid          (px_valid),
        .px_last           (px_last),
        .px_mask           (px_mask),
        .px_inside         (px_inside),
        .px_pixel          (px_pixel),
        .px_buffer         (px_buffer),
        .px_view           (px_view),
        .px_row            (px_row),
        .px_group          (px_group),
        .px_plane          (px_plane),
        .px_first_plane    (px_first_plane),
        .px_last_plane     (px_last_plane)
    );

    // cost
    wire                 cs_valid;
    wire [4:0]           cs_row;
    wire [1:0]           cs_group;
    wire [7:0]           cs_plane;
    wire                 cs_first_plane;
    wire                 cs_last_plane;
    wire [LANES*14-1:0]  cs_cost;

    dpe_cost #(
        .LANES (LANES)
    ) u_cost (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .px_valid       (px_valid),
        .px_last        (px_last),
        .px_mask        (px_mask),
        .px_inside      (px_inside),
        .px_pixel       (px_pixel),
        .px_buffer      (px_buffer),
        .px_view        (px_view),
        .px_row         (px_row),
        .px_group       (px_group),
        .px_plane       (px_plane),
        .px_first_plane (px_first_plane),
        .px_last_plane  (px_last_plane),
        .ref_wr_valid   (ref_wr_valid),
        .ref_wr_addr    (ref_wr_addr),
        .ref_wr_data    (ref_wr_data),
        .ref_wr_ready   (ref_wr_ready),
        .cs_valid       (cs_valid),
        .cs_row         (cs_row),
        .cs_group       (cs_group),
        .cs_plane       (cs_plane),
        .cs_first_plane (cs_first_plane),
        .cs_last_plane  (cs_last_plane),
        .cs_cost        (cs_cost)
    );

    // sweep and output
    wire dr_credit_return;

    dpe_sweep #(
        .LANES (LANES)
    ) u_sweep (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .cs_valid         (cs_valid),
        .cs_row           (cs_row),
        .cs_group         (cs_group),
        .cs_plane         (cs_plane),
        .cs_first_plane   (cs_first_plane),
        .cs_last_plane    (cs_last_plane),
        .cs_cost          (cs_cost),
        .dr_credit_return (dr_credit_return),
        .drain_row        (drain_row),
        .dr_valid         (dr_valid),
        .dr_data          (dr_data),
        .dr_last          (dr_last)
    );

    dpe_depth_out u_out (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .dr_valid            (dr_valid),
        .dr_data             (dr_data),
        .dr_last             (dr_last),
        .dr_credit_return    (dr_credit_return),
        .m_axis_depth_tdata  (m_axis_depth_tdata),
        .m_axis_depth_tvalid (m_axis_depth_tvalid),
        .m_axis_depth_tlast  (m_axis_depth_tlast),
        .m_axis_depth_tready (m_axis_depth_tready)
    );

endmodule
