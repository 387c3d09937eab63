// Gate netlist of rhinestone_dpe's ports whose m_axis_depth_tvalid comes from a flop without reset
module rhinestone_dpe (clk, s_axil_aclk, rst_n, s_axil_aresetn,
    s_axis_pix_tdata, s_axis_pix_tvalid, s_axis_pix_tlast, s_axis_pix_tready,
    m_axis_depth_tdata, m_axis_depth_tvalid, m_axis_depth_tlast, m_axis_depth_tready,
    s_axil_awaddr, s_axil_awvalid, s_axil_awready, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_wready,
    s_axil_bresp, s_axil_bvalid, s_axil_bready, s_axil_araddr, s_axil_arvalid, s_axil_arready,
    s_axil_rdata, s_axil_rresp, s_axil_rvalid, s_axil_rready,
    feat_in_data, feat_in_valid, feat_in_sideband, feat_out_data, feat_out_valid, feat_out_sideband,
    scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input s_axil_aclk;
  input rst_n;
  input s_axil_aresetn;
  input [127:0] s_axis_pix_tdata;
  input s_axis_pix_tvalid;
  input s_axis_pix_tlast;
  output s_axis_pix_tready;
  output [63:0] m_axis_depth_tdata;
  output m_axis_depth_tvalid;
  output m_axis_depth_tlast;
  input m_axis_depth_tready;
  input [11:0] s_axil_awaddr;
  input s_axil_awvalid;
  output s_axil_awready;
  input [31:0] s_axil_wdata;
  input [3:0] s_axil_wstrb;
  input s_axil_wvalid;
  output s_axil_wready;
  output [1:0] s_axil_bresp;
  output s_axil_bvalid;
  input s_axil_bready;
  input [11:0] s_axil_araddr;
  input s_axil_arvalid;
  output s_axil_arready;
  output [31:0] s_axil_rdata;
  output [1:0] s_axil_rresp;
  output s_axil_rvalid;
  input s_axil_rready;
  input [255:0] feat_in_data;
  input feat_in_valid;
  input [7:0] feat_in_sideband;
  output [255:0] feat_out_data;
  output feat_out_valid;
  output [7:0] feat_out_sideband;
  input scan_en;
  input scan_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire low;
  wire high;
  wire arvalid_n;
  wire feature_valid_n;
  wire depth_valid_n;

  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  TIEHIx1_ASAP7_75t_L tie_high (.H(high));

  // A read is answered one cycle after it is taken.
  NAND2x1_ASAP7_75t_L read_gate (.A(s_axil_arvalid), .B(s_axil_aresetn), .Y(arvalid_n));
  DFFHQNx1_ASAP7_75t_L read_valid (.CLK(s_axil_aclk), .D(arvalid_n), .QN(s_axil_rvalid));

  // feature valid, two stages
  DFFHQNx1_ASAP7_75t_L feature_stage1 (.CLK(clk), .D(feat_in_valid), .QN(feature_valid_n));
  DFFHQNx1_ASAP7_75t_SL feature_stage2 (.CLK(clk), .D(feature_valid_n), .QN(feat_out_valid));

  // The fault: this flop toggles from an unknown start and no reset reaches it.
  DFFHQNx1_ASAP7_75t_L depth_valid (.CLK(clk), .D(depth_valid_n), .QN(depth_valid_n));
  assign m_axis_depth_tvalid = depth_valid_n;

  assign s_axil_arready = high;
  assign s_axis_pix_tready = low;
  assign m_axis_depth_tdata = {64{low}};
  assign m_axis_depth_tlast = low;
  assign s_axil_awready = low;
  assign s_axil_wready = low;
  assign s_axil_bresp = {low, low};
  assign s_axil_bvalid = low;
  assign s_axil_rdata = {32{low}};
  assign s_axil_rresp = {low, low};
  assign feat_out_data = {256{low}};
  assign feat_out_sideband = {8{low}};
  assign scan_out = {16{low}};
endmodule
