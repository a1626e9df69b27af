// Upper-stage f and g units of the list decoder, eight per path. The read registers capture every bank word and
// the channel LLR word beside the units, and each path takes its copy of the parent stage through a one-hot
// crossbar. A bank word holds eight LLR pairs of a path, so one read gives eight child LLRs, and the two reads of
// an operation fill the two halves of the child word in the register file.
module scl_pe_array #(
  parameter int LIST_SIZE = 8
) (
  input  logic                                 clk,
  input  logic [LIST_SIZE/2*192-1:0]           bank_rdata,
  input  logic [191:0]                         chllr_rdata,
  input  logic [LIST_SIZE*(LIST_SIZE+1)-1:0]   xbar_select,
  input  logic                                 pe_g,
  input  logic                                 pe_half,
  input  logic                                 pe_channel_half,
  input  logic [LIST_SIZE*16-1:0]              partial_sums,
  output logic [LIST_SIZE*48-1:0]              pe_llr
);

  localparam int SOURCES = LIST_SIZE + 1;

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

  // Read registers
  logic [LIST_SIZE/2*192-1:0] bank_read_q;
  logic [191:0] channel_read_q;

  always_ff @(posedge clk) begin
    bank_read_q <= bank_rdata;
    channel_read_q <= chllr_rdata;
  end

  // Channel pairs of the selected half word
  logic [95:0] channel_pairs;

  assign channel_pairs = pe_channel_half ? {channel_read_q[191:144], channel_read_q[95:48]}
                                         : {channel_read_q[143:96], channel_read_q[47:0]};

  // Crossbar and units
  for (genvar l = 0; l < LIST_SIZE; l++) begin : g_path
    logic [95:0] pairs;
    logic [7:0] sums;

    always_comb begin
      pairs = {96{xbar_select[SOURCES*l+LIST_SIZE]}} & channel_pairs;
      for (int c = 0; c < LIST_SIZE; c++) begin
        pairs = pairs | ({96{xbar_select[SOURCES*l+c]}} & bank_read_q[96*c +: 96]);
      end
    end

    assign sums = pe_half ? partial_sums[16*l+8 +: 8] : partial_sums[16*l +: 8];

    for (genvar i = 0; i < 8; i++) begin : g_unit
      logic [5:0] a;
      logic [5:0] b;

      assign a = pairs[6*i +: 6];
      assign b = pairs[48+6*i +: 6];
      assign pe_llr[48*l+6*i +: 6] = pe_g ? g_op(a, b, sums[i]) : f_op(a, b);
    end
  end

endmodule
