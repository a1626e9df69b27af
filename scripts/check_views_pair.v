// Two decoders side by side, one per sidelink carrier, as the SoC places them

module pscch_dec_pair (
  clk,
  cfg_clk,
  rst_n,
  cfg_rst_n,
  scan_en,
  carrier0_re_tdata,
  carrier0_re_tuser,
  carrier0_re_tvalid,
  carrier0_re_tlast,
  carrier0_re_tready,
  carrier0_res_valid,
  carrier0_res_ready,
  carrier0_res_payload,
  carrier0_res_crc_ok,
  carrier0_res_passes,
  carrier0_axil_awaddr,
  carrier0_axil_awvalid,
  carrier0_axil_awready,
  carrier0_axil_wdata,
  carrier0_axil_wstrb,
  carrier0_axil_wvalid,
  carrier0_axil_wready,
  carrier0_axil_bresp,
  carrier0_axil_bvalid,
  carrier0_axil_bready,
  carrier0_axil_araddr,
  carrier0_axil_arvalid,
  carrier0_axil_arready,
  carrier0_axil_rdata,
  carrier0_axil_rresp,
  carrier0_axil_rvalid,
  carrier0_axil_rready,
  carrier0_irq,
  carrier0_scan_in,
  carrier0_scan_out,
  carrier1_re_tdata,
  carrier1_re_tuser,
  carrier1_re_tvalid,
  carrier1_re_tlast,
  carrier1_re_tready,
  carrier1_res_valid,
  carrier1_res_ready,
  carrier1_res_payload,
  carrier1_res_crc_ok,
  carrier1_res_passes,
  carrier1_axil_awaddr,
  carrier1_axil_awvalid,
  carrier1_axil_awready,
  carrier1_axil_wdata,
  carrier1_axil_wstrb,
  carrier1_axil_wvalid,
  carrier1_axil_wready,
  carrier1_axil_bresp,
  carrier1_axil_bvalid,
  carrier1_axil_bready,
  carrier1_axil_araddr,
  carrier1_axil_arvalid,
  carrier1_axil_arready,
  carrier1_axil_rdata,
  carrier1_axil_rresp,
  carrier1_axil_rvalid,
  carrier1_axil_rready,
  carrier1_irq,
  carrier1_scan_in,
  carrier1_scan_out
);
  input clk;
  input cfg_clk;
  input rst_n;
  input cfg_rst_n;
  input scan_en;
  input [63:0] carrier0_re_tdata;
  input [6:0] carrier0_re_tuser;
  input carrier0_re_tvalid;
  input carrier0_re_tlast;
  output carrier0_re_tready;
  output carrier0_res_valid;
  input carrier0_res_ready;
  output [63:0] carrier0_res_payload;
  output carrier0_res_crc_ok;
  output [1:0] carrier0_res_passes;
  input [11:0] carrier0_axil_awaddr;
  input carrier0_axil_awvalid;
  output carrier0_axil_awready;
  input [31:0] carrier0_axil_wdata;
  input [3:0] carrier0_axil_wstrb;
  input carrier0_axil_wvalid;
  output carrier0_axil_wready;
  output [1:0] carrier0_axil_bresp;
  output carrier0_axil_bvalid;
  input carrier0_axil_bready;
  input [11:0] carrier0_axil_araddr;
  input carrier0_axil_arvalid;
  output carrier0_axil_arready;
  output [31:0] carrier0_axil_rdata;
  output [1:0] carrier0_axil_rresp;
  output carrier0_axil_rvalid;
  input carrier0_axil_rready;
  output carrier0_irq;
  input [7:0] carrier0_scan_in;
  output [7:0] carrier0_scan_out;
  input [63:0] carrier1_re_tdata;
  input [6:0] carrier1_re_tuser;
  input carrier1_re_tvalid;
  input carrier1_re_tlast;
  output carrier1_re_tready;
  output carrier1_res_valid;
  input carrier1_res_ready;
  output [63:0] carrier1_res_payload;
  output carrier1_res_crc_ok;
  output [1:0] carrier1_res_passes;
  input [11:0] carrier1_axil_awaddr;
  input carrier1_axil_awvalid;
  output carrier1_axil_awready;
  input [31:0] carrier1_axil_wdata;
  input [3:0] carrier1_axil_wstrb;
  input carrier1_axil_wvalid;
  output carrier1_axil_wready;
  output [1:0] carrier1_axil_bresp;
  output carrier1_axil_bvalid;
  input carrier1_axil_bready;
  input [11:0] carrier1_axil_araddr;
  input carrier1_axil_arvalid;
  output carrier1_axil_arready;
  output [31:0] carrier1_axil_rdata;
  output [1:0] carrier1_axil_rresp;
  output carrier1_axil_rvalid;
  input carrier1_axil_rready;
  output carrier1_irq;
  input [7:0] carrier1_scan_in;
  output [7:0] carrier1_scan_out;

  pscch_dec u_carrier0 (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .re_tdata(carrier0_re_tdata),
    .re_tuser(carrier0_re_tuser),
    .re_tvalid(carrier0_re_tvalid),
    .re_tlast(carrier0_re_tlast),
    .re_tready(carrier0_re_tready),
    .res_valid(carrier0_res_valid),
    .res_ready(carrier0_res_ready),
    .res_payload(carrier0_res_payload),
    .res_crc_ok(carrier0_res_crc_ok),
    .res_passes(carrier0_res_passes),
    .axil_awaddr(carrier0_axil_awaddr),
    .axil_awvalid(carrier0_axil_awvalid),
    .axil_awready(carrier0_axil_awready),
    .axil_wdata(carrier0_axil_wdata),
    .axil_wstrb(carrier0_axil_wstrb),
    .axil_wvalid(carrier0_axil_wvalid),
    .axil_wready(carrier0_axil_wready),
    .axil_bresp(carrier0_axil_bresp),
    .axil_bvalid(carrier0_axil_bvalid),
    .axil_bready(carrier0_axil_bready),
    .axil_araddr(carrier0_axil_araddr),
    .axil_arvalid(carrier0_axil_arvalid),
    .axil_arready(carrier0_axil_arready),
    .axil_rdata(carrier0_axil_rdata),
    .axil_rresp(carrier0_axil_rresp),
    .axil_rvalid(carrier0_axil_rvalid),
    .axil_rready(carrier0_axil_rready),
    .irq(carrier0_irq),
    .scan_en(scan_en),
    .scan_in(carrier0_scan_in),
    .scan_out(carrier0_scan_out)
  );

  pscch_dec u_carrier1 (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .re_tdata(carrier1_re_tdata),
    .re_tuser(carrier1_re_tuser),
    .re_tvalid(carrier1_re_tvalid),
    .re_tlast(carrier1_re_tlast),
    .re_tready(carrier1_re_tready),
    .res_valid(carrier1_res_valid),
    .res_ready(carrier1_res_ready),
    .res_payload(carrier1_res_payload),
    .res_crc_ok(carrier1_res_crc_ok),
    .res_passes(carrier1_res_passes),
    .axil_awaddr(carrier1_axil_awaddr),
    .axil_awvalid(carrier1_axil_awvalid),
    .axil_awready(carrier1_axil_awready),
    .axil_wdata(carrier1_axil_wdata),
    .axil_wstrb(carrier1_axil_wstrb),
    .axil_wvalid(carrier1_axil_wvalid),
    .axil_wready(carrier1_axil_wready),
    .axil_bresp(carrier1_axil_bresp),
    .axil_bvalid(carrier1_axil_bvalid),
    .axil_bready(carrier1_axil_bready),
    .axil_araddr(carrier1_axil_araddr),
    .axil_arvalid(carrier1_axil_arvalid),
    .axil_arready(carrier1_axil_arready),
    .axil_rdata(carrier1_axil_rdata),
    .axil_rresp(carrier1_axil_rresp),
    .axil_rvalid(carrier1_axil_rvalid),
    .axil_rready(carrier1_axil_rready),
    .irq(carrier1_irq),
    .scan_en(scan_en),
    .scan_in(carrier1_scan_in),
    .scan_out(carrier1_scan_out)
  );

endmodule
