// Upper-stage f and g units of the list decoder, eight per path. The read registers capture every bank word beside
// the units, and each path takes its copy of the parent stage through a one-hot crossbar. A root operation reads
// no bank, so its channel LLR pairs take the read register of copy 0. One read gives eight child LLRs, and the two
// reads of an operation fill the two halves of the child word in the register file.
module scl_pe_array #(
  parameter int LIST_SIZE = 8
) (
  input  logic                                 clk,
  input  logic [LIST_SIZE/2*192-1:0]           bank_rdata,
  input  logic [191:0]                         chllr_rdata,
  input  logic                                 read_channel,
  input  logic                                 read_channel_half,
  input  logic [LIST_SIZE*LIST_SIZE-1:0]       xbar_select,
  input  logic                                 pe_g,
  input  logic [LIST_SIZE*8-1:0]               partial_sums,
  output logic [LIST_SIZE*48-1:0]              pe_llr
);

  // f and g on one adder
  // g adds a to b or subtracts it as u says. f subtracts a when the signs agree and adds it when they differ, so
  // the sign of the sum tells which operand has the smaller magnitude. Both signed candidates are formed beside
  // the adder, so only the final select waits for the sum.
  function automatic logic [5:0] unit_op(input logic [5:0] a, input logic [5:0] b, input logic g, input logic u);
    logic opposite;
    logic subtract;
    logic [7:0] carry_sum;
    logic [6:0] sum;
    logic [5:0] a_signed;
    logic [5:0] b_signed;
    opposite = a[5] ^ b[5];
    subtract = g ? u : ~opposite;
    carry_sum = {b[5], b, 1'b1} + {{a[5], a} ^ {7{subtract}}, subtract};
    sum = carry_sum[7:1];
    a_signed = b[5] ? 6'(-a) : a;
    b_signed = a[5] ? 6'(-b) : b;
    if (!g) begin
      return (sum[6] ^ b[5]) ? b_signed : a_signed;
    end
    if (!sum[6] && sum[5]) begin
      return 6'd31;
    end
    if (sum[6] && (!sum[5] || sum[4:0] == 5'd0)) begin
      return 6'b100001;
    end
    return sum[5:0];
  endfunction

  // Read registers
  logic [95:0] channel_pairs;
  logic [LIST_SIZE/2*192-1:0] bank_read_q;

  assign channel_pairs = read_channel_half ? {chllr_rdata[191:144], chllr_rdata[95:48]}
                                           : {chllr_rdata[143:96], chllr_rdata[47:0]};

  always_ff @(posedge clk) begin
    bank_read_q[95:0] <= read_channel ? channel_pairs : bank_rdata[95:0];
    bank_read_q[LIST_SIZE/2*192-1:96] <= bank_rdata[LIST_SIZE/2*192-1:96];
  end

  // Crossbar and units
  for (genvar l = 0; l < LIST_SIZE; l++) begin : g_path
    logic [95:0] pairs;
    logic [7:0] sums;

    always_comb begin
      pairs = '0;
      for (int c = 0; c < LIST_SIZE; c++) begin
        pairs = pairs | ({96{xbar_select[LIST_SIZE*l+c]}} & bank_read_q[96*c +: 96]);
      end
    end

    assign sums = partial_sums[8*l +: 8];

    for (genvar i = 0; i < 8; i++) begin : g_unit
      logic [5:0] a;
      logic [5:0] b;

      assign a = pairs[6*i +: 6];
      assign b = pairs[48+6*i +: 6];
      assign pe_llr[48*l+6*i +: 6] = unit_op(a, b, pe_g, sums[i]);
    end
  end

endmodule
