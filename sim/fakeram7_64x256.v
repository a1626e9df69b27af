// Simulation model of the fakeram7_64x256 macro
module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output [255:0] rd_out;
  input  [5:0]   addr_in;
  input          we_in;
  input  [255:0] wd_in;
  input          clk;
  input          ce_in;

  fakeram_array #(
    .WIDTH        (256),
    .ADDRESS_BITS (6)
  ) array (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
