// Two complex multiply lanes, each giving conj(h) y for a 16-bit sample and a 12-bit weight
//
// Lane a takes one RE on antenna a. The weights are Booth recoded ahead of the
// input register, the partial products are reduced to two rows in the next stage and added in
// the third, so a result leaves three cycles after its operands.
module cmac_array (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] sample [2],
  input  logic [23:0] weight [2],
  output logic        out_valid,
  output logic [29:0] out_i [2],
  output logic [29:0] out_q [2]
);

  logic [2:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [11:0] weight_i;
    logic [11:0] weight_q;
    logic [5:0]  neg_i;
    logic [5:0]  one_i;
    logic [5:0]  two_i;
    logic [5:0]  neg_q;
    logic [5:0]  negated_q;
    logic [5:0]  one_q;
    logic [5:0]  two_q;
    logic [31:0] sample_q;
    logic [5:0]  neg_i_q;
    logic [5:0]  one_i_q;
    logic [5:0]  two_i_q;
    logic [5:0]  neg_q_q;
    logic [5:0]  negated_q_q;
    logic [5:0]  one_q_q;
    logic [5:0]  two_q_q;
    logic [29:0] sum_i;
    logic [29:0] carry_i;
    logic [29:0] sum_q;
    logic [29:0] carry_q;
    logic [29:0] sum_i_q;
    logic [29:0] carry_i_q;
    logic [29:0] sum_q_q;
    logic [29:0] carry_q_q;

    assign weight_i = weight[lane][11:0];
    assign weight_q = weight[lane][23:12];

    // Booth recoding
    for (genvar j = 0; j < 6; j++) begin : g_recode
      logic low_i;
      logic low_q;
      assign low_i = (j == 0) ? 1'b0 : weight_i[(j == 0) ? 0 : 2*j-1];
      assign low_q = (j == 0) ? 1'b0 : weight_q[(j == 0) ? 0 : 2*j-1];
      assign one_i[j] = weight_i[2*j] ^ low_i;
      assign two_i[j] = (weight_i[2*j+1] & ~weight_i[2*j] & ~low_i) | (~weight_i[2*j+1] & weight_i[2*j] & low_i);
      assign neg_i[j] = weight_i[2*j+1] & ~(weight_i[2*j] & low_i);
      assign one_q[j] = weight_q[2*j] ^ low_q;
      assign two_q[j] = (weight_q[2*j+1] & ~weight_q[2*j] & ~low_q) | (~weight_q[2*j+1] & weight_q[2*j] & low_q);
      assign neg_q[j] = weight_q[2*j+1] & ~(weight_q[2*j] & low_q);
      assign negated_q[j] = ~weight_q[2*j+1] & (weight_q[2*j] | low_q);
    end

    // operand register
    always_ff @(posedge clk) begin
      sample_q <= sample[lane];
      neg_i_q <= neg_i;
      one_i_q <= one_i;
      two_i_q <= two_i;
      neg_q_q <= neg_q;
      negated_q_q <= negated_q;
      one_q_q <= one_q;
      two_q_q <= two_q;
    end

    // hI yI + hQ yQ
    fe_booth_tree u_tree_i (
      .mcand_a   (sample_q[15:0]),
      .neg_a     (neg_i_q),
      .one_a     (one_i_q),
      .two_a     (two_i_q),
      .mcand_b   (sample_q[31:16]),
      .neg_b     (neg_q_q),
      .one_b     (one_q_q),
      .two_b     (two_q_q),
      .sum_row   (sum_i),
      .carry_row (carry_i)
    );

    // hI yQ - hQ yI
    fe_booth_tree u_tree_q (
      .mcand_a   (sample_q[31:16]),
      .neg_a     (neg_i_q),
      .one_a     (one_i_q),
      .two_a     (two_i_q),
      .mcand_b   (sample_q[15:0]),
      .neg_b     (negated_q_q),
      .one_b     (one_q_q),
      .two_b     (two_q_q),
      .sum_row   (sum_q),
      .carry_row (carry_q)
    );

    // row register and final addition
    always_ff @(posedge clk) begin
      sum_i_q <= sum_i;
      carry_i_q <= carry_i;
      sum_q_q <= sum_q;
      carry_q_q <= carry_q;
      out_i[lane] <= sum_i_q + carry_i_q;
      out_q[lane] <= sum_q_q + carry_q_q;
    end
  end

endmodule
