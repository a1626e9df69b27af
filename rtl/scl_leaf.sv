// Lower stages of the list decoder, from 16 LLRs down to the leaf, with four f and g units per path. A lower
// operation reads its parent stage through the register file's crossbar and returns up to four child LLRs in the
// same cycle. A leaf read captures the leaf LLR (and, for a pair of frozen leaves, the second leaf's LLR), and the
// next cycle either adds the frozen penalties to the path metrics or forms the candidate metrics for the sort.
module scl_leaf #(
  parameter int LIST_SIZE = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // lower operation, from the register file's registered command
  input  logic                        low_valid,
  input  logic                        low_g,
  input  logic                        low_pair,
  input  logic                        low_leaf,
  input  logic                        low_info,
  input  logic [LIST_SIZE*24-1:0]     low_a,
  input  logic [LIST_SIZE*24-1:0]     low_b,
  input  logic [LIST_SIZE*4-1:0]      low_u,
  output logic [LIST_SIZE*24-1:0]     low_result,

  // path metrics
  input  logic [LIST_SIZE*10-1:0]     path_metric,
  input  logic [LIST_SIZE-1:0]        path_valid,
  output logic                        metric_write,
  output logic [LIST_SIZE*10-1:0]     metric_write_data,

  // sort input
  output logic                        sort_in_valid,
  output logic [2*LIST_SIZE-1:0]      sort_cand_valid,
  output logic [2*LIST_SIZE*10-1:0]   sort_cand_metric
);

  function automatic logic [5:0] f_op(input logic [5:0] a, input logic [5:0] b);
    logic [4:0] magnitude_a;
    logic [4:0] magnitude_b;
    logic [4:0] smaller;
    magnitude_a = a[5] ? 5'(~a[4:0] + 5'd1) : a[4:0];
    magnitude_b = b[5] ? 5'(~b[4:0] + 5'd1) : b[4:0];
    smaller = (magnitude_a < magnitude_b) ? magnitude_a : magnitude_b;
    return (a[5] ^ b[5]) ? 6'(-{1'b0, smaller}) : {1'b0, smaller};
  endfunction

  function automatic logic [5:0] g_op(input logic [5:0] a, input logic [5:0] b, input logic u);
    logic [6:0] sum;
    sum = u ? 7'({b[5], b} - {a[5], a}) : 7'({b[5], b} + {a[5], a});
    if (!sum[6] && sum[5]) begin
      return 6'd31;
    end
    if (sum[6] && (!sum[5] || sum[4:0] == 5'd0)) begin
      return 6'b100001;
    end
    return sum[5:0];
  endfunction

  // Saturating sum of a metric and a penalty of up to 63
  function automatic logic [9:0] add_penalty(input logic [9:0] metric, input logic [5:0] penalty);
    logic [10:0] sum;
    sum = {1'b0, metric} + {5'd0, penalty};
    return sum[10] ? 10'd1023 : sum[9:0];
  endfunction

  // Units
  // Unit 1 of a leaf pair takes the odd leaf's g with the even leaf decided 0.
  for (genvar l = 0; l < LIST_SIZE; l++) begin : g_unit_path
    for (genvar i = 0; i < 4; i++) begin : g_unit
      logic [5:0] a;
      logic [5:0] b;
      logic use_g;

      assign a = low_a[24*l+6*i +: 6];
      assign b = low_b[24*l+6*i +: 6];
      assign use_g = (i == 1) ? (low_g | low_pair) : low_g;
      assign low_result[24*l+6*i +: 6] = use_g ? g_op(a, b, low_u[4*l+i]) : f_op(a, b);
    end
  end

  // Leaf LLRs
  logic [LIST_SIZE*6-1:0] loop_leaf_llr;
  logic [LIST_SIZE*6-1:0] pair_leaf_llr;
  logic leaf_frozen_q;
  logic leaf_pair_q;
  logic leaf_info_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      loop_leaf_llr[6*l +: 6] <= low_result[24*l +: 6];
      pair_leaf_llr[6*l +: 6] <= low_result[24*l+6 +: 6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_frozen_q <= 1'b0;
      leaf_pair_q <= 1'b0;
      leaf_info_q <= 1'b0;
    end else begin
      leaf_frozen_q <= low_valid & low_leaf & ~low_info & ~low_pair;
      leaf_pair_q <= low_valid & low_leaf & low_pair;
      leaf_info_q <= low_valid & low_leaf & low_info;
    end
  end

  // Frozen penalties
  // A single frozen leaf updates the metrics in the cycle after its read, because an information leaf may read
  // the next cycle. A frozen pair takes one more cycle to sum its two penalties first, since the next read after
  // a pair is never a leaf.
  logic [LIST_SIZE*6-1:0] pair_penalty;
  logic pair_penalty_valid;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      logic [5:0] first;
      logic [5:0] second;
      first = loop_leaf_llr[6*l+5] ? 6'(-loop_leaf_llr[6*l +: 6]) : 6'd0;
      second = pair_leaf_llr[6*l+5] ? 6'(-pair_leaf_llr[6*l +: 6]) : 6'd0;
      pair_penalty[6*l +: 6] <= first + second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_penalty_valid <= 1'b0;
    end else begin
      pair_penalty_valid <= leaf_pair_q;
    end
  end

  assign metric_write = leaf_frozen_q | pair_penalty_valid;

  always_comb begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      logic [5:0] llr;
      logic [5:0] penalty;
      llr = loop_leaf_llr[6*l +: 6];
      penalty = llr[5] ? 6'(-llr) : 6'd0;
      if (pair_penalty_valid) begin
        penalty = pair_penalty[6*l +: 6];
      end
      metric_write_data[10*l +: 10] = add_penalty(path_metric[10*l +: 10], penalty);
    end
  end

  // Candidate metrics
  // Candidate 2p decides 0 and 2p + 1 decides 1, and only the one against the hard decision pays |LLR|.
  logic loop_cand_enable;
  logic loop_cand_clk;
  logic [2*LIST_SIZE*10-1:0] loop_cand_metric;
  logic [2*LIST_SIZE-1:0] loop_cand_valid;
  logic loop_cand_strobe;

  assign loop_cand_enable = leaf_info_q;

  clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (loop_cand_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_cand_clk)
  );

  always_ff @(posedge loop_cand_clk) begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      logic [5:0] llr;
      logic [9:0] metric;
      llr = loop_leaf_llr[6*l +: 6];
      metric = path_metric[10*l +: 10];
      loop_cand_metric[20*l +: 10] <= llr[5] ? add_penalty(metric, 6'(-llr)) : metric;
      loop_cand_metric[20*l+10 +: 10] <= llr[5] ? metric : add_penalty(metric, llr);
      loop_cand_valid[2*l] <= path_valid[l];
      loop_cand_valid[2*l+1] <= path_valid[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_cand_strobe <= 1'b0;
    end else begin
      loop_cand_strobe <= leaf_info_q;
    end
  end

  assign sort_in_valid = loop_cand_strobe;
  assign sort_cand_valid = loop_cand_valid;
  assign sort_cand_metric = loop_cand_metric;

endmodule
