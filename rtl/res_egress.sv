// Result register and valid/ready handshake
module res_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        load_ready,
  input  logic        load,
  input  logic [63:0] load_payload,
  input  logic        load_crc_ok,
  input  logic [1:0]  load_passes,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_payload,
  output logic        res_crc_ok,
  output logic [1:0]  res_passes
);

  logic result_valid;
  logic result_clk;

  // a result can be loaded at the edge that takes the one before
  assign load_ready = !result_valid || res_ready;

  assign res_valid = result_valid && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (load) begin
      result_valid <= 1'b1;
    end else if (res_ready) begin
      result_valid <= 1'b0;
    end
  end

  // result fields
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      res_payload <= '0;
      res_crc_ok <= 1'b0;
      res_passes <= '0;
    end else begin
      res_payload <= load_payload;
      res_crc_ok <= load_crc_ok;
      res_passes <= load_passes;
    end
  end

endmodule
