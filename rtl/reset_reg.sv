// Reset input register
module reset_reg (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n
);

  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
  end

endmodule
