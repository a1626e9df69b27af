// Simulation model shared by the SRAM macros: whole-word writes, read data one cycle after ce_in
module fakeram_array #(
  parameter WIDTH = 128,
  parameter ADDRESS_BITS = 8
) (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [WIDTH-1:0]        rd_out;
  input      [ADDRESS_BITS-1:0] addr_in;
  input                         we_in;
  input      [WIDTH-1:0]        wd_in;
  input                         clk;
  input                         ce_in;

  reg [WIDTH-1:0] mem [0:(1 << ADDRESS_BITS) - 1];

  // a read during a write returns the old word, and rd_out holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
