// Standard-cell register file of the list decoder: LLR stages of 16 LLRs and below, partial sums, path metrics
// and the per-path, per-level pointers of the lazy copy. Every path writes its own copy and reads through a
// one-hot crossbar whose select is registered a cycle ahead from the pointers' next state, so a split only
// permutes pointers. The 16-LLR stage also holds the child word that the bank write takes.
// Level k holds nodes of 2^k LLRs: levels 5 to 8 sit in the banks, levels 1 to 4 here.
module scl_regfile #(
  parameter int LIST_SIZE = 8,
  localparam int PW = $clog2(LIST_SIZE),
  localparam int IW = $clog2(2 * LIST_SIZE)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               clear,

  // 16-LLR stage, written by the upper units
  input  logic                               stage16_write,
  input  logic                               stage16_half,
  input  logic [LIST_SIZE*48-1:0]            pe_llr,
  output logic [LIST_SIZE*96-1:0]            stage16_llr,

  // levels whose LLRs are being rewritten, so every path points at its own copy
  input  logic [8:1]                         llr_level_own,

  // upper crossbar select for the next cycle
  input  logic                               xbar_pre_valid,
  input  logic                               xbar_pre_channel,
  input  logic [3:0]                         xbar_pre_level,
  output logic [LIST_SIZE*LIST_SIZE-1:0]     xbar_select,

  // lower operation: select a cycle ahead, then the operation
  input  logic                               low_pre_valid,
  input  logic [1:0]                         low_pre_level,
  input  logic                               low_pre_half,
  input  logic                               low_valid,
  input  logic [1:0]                         low_level,
  input  logic                               low_half,
  input  logic                               low_pair,
  input  logic                               low_leaf,
  input  logic                               low_info,
  input  logic [3:0]                         low_leaf_index,
  input  logic                               low_level4_own,
  output logic [LIST_SIZE*24-1:0]            low_a,
  output logic [LIST_SIZE*24-1:0]            low_b,
  output logic [LIST_SIZE*4-1:0]             low_u,
  input  logic [LIST_SIZE*24-1:0]            low_result,

  // path metrics
  input  logic                               metric_write,
  input  logic [LIST_SIZE*10-1:0]            metric_write_data,
  output logic [LIST_SIZE*10-1:0]            path_metric,
  output logic [LIST_SIZE-1:0]               path_valid,

  // survivors of an information leaf
  input  logic                               split,
  input  logic [3:0]                         split_leaf_index,
  input  logic                               split_level4_own,
  input  logic [LIST_SIZE-1:0]               sort_valid_path,
  input  logic [LIST_SIZE*10-1:0]            sort_metric,
  input  logic [LIST_SIZE*IW-1:0]            sort_index,

  // upper partial sums: one half word, read a cycle after the request
  input  logic                               sums_pre_valid,
  input  logic                               sums_pre_half,
  input  logic [3:0]                         sums_pre_level,
  input  logic [4:0]                         sums_pre_word,
  output logic [LIST_SIZE*8-1:0]             sums_rdata,

  // partial-sum combination of a finished left node, on the cycle after a read
  input  logic                               combine_valid,
  input  logic                               combine_start,
  input  logic                               combine_low_half,
  input  logic                               combine_last,
  input  logic [4:0]                         combine_word,
  input  logic [8:4]                         sums_level_own
);

  localparam int SUM_WORDS = 31;

  function automatic logic [LIST_SIZE-1:0] one_hot(input logic [PW-1:0] value);
    logic [LIST_SIZE-1:0] result;
    result = '0;
    for (int c = 0; c < LIST_SIZE; c++) begin
      result[c] = (value == PW'(c));
    end
    return result;
  endfunction

  // Partial sums of levels 0 to 3 after leaf j decides u: bit 0 is level 0, bits 2:1 level 1, 6:3 level 2 and
  // 14:7 level 3. The trailing ones of j give the highest finished node, whose sums replace that level; a
  // finished 16-LLR node returns its 16 sums in the upper bits instead.
  function automatic logic [30:0] combine_low(input logic [14:0] sums, input logic u, input logic [3:0] j);
    logic [1:0] level1;
    logic [3:0] level2;
    logic [7:0] level3;
    logic [15:0] level4;
    logic [14:0] result;
    level1 = {u, sums[0] ^ u};
    level2 = {level1, sums[2:1] ^ level1};
    level3 = {level2, sums[6:3] ^ level2};
    level4 = {level3, sums[14:7] ^ level3};
    result = sums;
    if (!j[0]) begin
      result[0] = u;
    end else if (!j[1]) begin
      result[2:1] = level1;
    end else if (!j[2]) begin
      result[6:3] = level2;
    end else if (!j[3]) begin
      result[14:7] = level3;
    end
    return {level4, result};
  endfunction

  // Survivor parents
  logic [LIST_SIZE-1:0][PW-1:0] parent;
  logic [LIST_SIZE-1:0] decided_bit;

  always_comb begin
    for (int k = 0; k < LIST_SIZE; k++) begin
      parent[k] = sort_index[IW*k+1 +: PW];
      decided_bit[k] = sort_index[IW*k];
    end
  end

  // LLR pointers
  logic [8:1][LIST_SIZE-1:0][PW-1:0] llr_pointer;
  logic [8:1][LIST_SIZE-1:0][PW-1:0] llr_pointer_next;

  always_comb begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      for (int k = 1; k <= 8; k++) begin
        if (clear || llr_level_own[k]) begin
          llr_pointer_next[k][l] = PW'(l);
        end else if (split) begin
          llr_pointer_next[k][l] = llr_pointer[k][parent[l]];
        end else begin
          llr_pointer_next[k][l] = llr_pointer[k][l];
        end
      end
    end
  end

  for (genvar k = 1; k <= 8; k++) begin : g_llr_pointer
    logic enable;
    logic gated_clk;
    logic [LIST_SIZE-1:0][PW-1:0] value;

    assign enable = clear | split | llr_level_own[k];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= llr_pointer_next[k];
    end

    assign llr_pointer[k] = value;
  end

  // Partial-sum pointers of levels 4 to 8
  logic [8:4][LIST_SIZE-1:0][PW-1:0] sums_pointer;
  logic [8:4][LIST_SIZE-1:0][PW-1:0] sums_pointer_next;
  logic level4_write;

  always_comb begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      for (int k = 4; k <= 8; k++) begin
        if (clear || sums_level_own[k] || (k == 4 && level4_write)) begin
          sums_pointer_next[k][l] = PW'(l);
        end else if (split) begin
          sums_pointer_next[k][l] = sums_pointer[k][parent[l]];
        end else begin
          sums_pointer_next[k][l] = sums_pointer[k][l];
        end
      end
    end
  end

  for (genvar k = 4; k <= 8; k++) begin : g_sums_pointer
    logic enable;
    logic gated_clk;
    logic [LIST_SIZE-1:0][PW-1:0] value;

    assign enable = (k == 4) ? (clear | split | sums_level_own[k] | level4_write)
                             : (clear | split | sums_level_own[k]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= sums_pointer_next[k];
    end

    assign sums_pointer[k] = value;
  end

  // 16-LLR stage
  logic [1:0][LIST_SIZE-1:0][47:0] stage16_half_llr;
  logic [LIST_SIZE-1:0][95:0] stage16;

  for (genvar h = 0; h < 2; h++) begin : g_stage16
    logic enable;
    logic gated_clk;
    logic [LIST_SIZE-1:0][47:0] value;

    assign enable = stage16_write & (stage16_half == h[0]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= pe_llr;
    end

    assign stage16_half_llr[h] = value;
  end

  always_comb begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      stage16[l] = {stage16_half_llr[1][l], stage16_half_llr[0][l]};
    end
  end

  assign stage16_llr = stage16;

  // 8-, 4- and 2-LLR stages
  logic [1:0][LIST_SIZE-1:0][23:0] stage8_half_llr;
  logic [LIST_SIZE-1:0][47:0] stage8;
  logic [LIST_SIZE-1:0][23:0] stage4;
  logic [LIST_SIZE-1:0][11:0] stage2;
  logic low_write;

  assign low_write = low_valid & ~low_leaf;

  for (genvar h = 0; h < 2; h++) begin : g_stage8
    logic enable;
    logic gated_clk;
    logic [LIST_SIZE-1:0][23:0] value;

    assign enable = low_write & (low_level == 2'd3) & (low_half == h[0]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= low_result;
    end

    assign stage8_half_llr[h] = value;
  end

  always_comb begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      stage8[l] = {stage8_half_llr[1][l], stage8_half_llr[0][l]};
    end
  end

  logic stage4_enable;
  logic stage4_clk;
  logic stage2_enable;
  logic stage2_clk;

  assign stage4_enable = low_write & (low_level == 2'd2);
  assign stage2_enable = low_write & (low_level == 2'd1);

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage4_enable),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_enable),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage4_clk) begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      stage4[l] <= low_result[24*l +: 24];
    end
  end

  always_ff @(posedge stage2_clk) begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      stage2[l] <= low_result[24*l +: 12];
    end
  end

  // Lower read: each copy's pairs for the operation, then the crossbar
  // Pair i of an operation on level z takes LLRs i and i + 2^z of the parent; a leaf takes the 2-LLR stage. The
  // source select is decoded a cycle ahead and kept once per copy, because it fans out to every copy's bits.
  typedef enum logic [2:0] {
    SOURCE_16_LOW,
    SOURCE_16_HIGH,
    SOURCE_8,
    SOURCE_4,
    SOURCE_2
  } low_source_t;

  localparam int LOW_SOURCES = 5;

  logic [LOW_SOURCES-1:0] low_source_next;
  logic [LIST_SIZE-1:0][LOW_SOURCES-1:0] low_source;
  logic [LIST_SIZE-1:0][23:0] copy_a;
  logic [LIST_SIZE-1:0][23:0] copy_b;

  always_comb begin
    low_source_next = '0;
    case (low_pre_level)
      2'd3: low_source_next[low_pre_half ? SOURCE_16_HIGH : SOURCE_16_LOW] = 1'b1;
      2'd2: low_source_next[SOURCE_8] = 1'b1;
      2'd1: low_source_next[SOURCE_4] = 1'b1;
      default: low_source_next[SOURCE_2] = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < LIST_SIZE; c++) begin
      low_source[c] <= low_source_next;
    end
  end

  always_comb begin
    for (int c = 0; c < LIST_SIZE; c++) begin
      copy_a[c] = ({24{low_source[c][SOURCE_16_LOW]}} & stage16[c][23:0])
                | ({24{low_source[c][SOURCE_16_HIGH]}} & stage16[c][47:24])
                | ({24{low_source[c][SOURCE_8]}} & stage8[c][23:0])
                | ({24{low_source[c][SOURCE_4]}} & {12'd0, stage4[c][11:0]})
                | ({24{low_source[c][SOURCE_2]}} & {12'd0, {2{stage2[c][5:0]}}});
      copy_b[c] = ({24{low_source[c][SOURCE_16_LOW]}} & stage16[c][71:48])
                | ({24{low_source[c][SOURCE_16_HIGH]}} & stage16[c][95:72])
                | ({24{low_source[c][SOURCE_8]}} & stage8[c][47:24])
                | ({24{low_source[c][SOURCE_4]}} & {12'd0, stage4[c][23:12]})
                | ({24{low_source[c][SOURCE_2]}} & {12'd0, {2{stage2[c][11:6]}}});
    end
  end

  logic [LIST_SIZE-1:0][LIST_SIZE-1:0] low_select;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      low_select[l] <= low_pre_valid ? one_hot(llr_pointer_next[{2'd0, low_pre_level} + 4'd1][l]) : '0;
    end
  end

  always_comb begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      logic [23:0] a;
      logic [23:0] b;
      a = '0;
      b = '0;
      for (int c = 0; c < LIST_SIZE; c++) begin
        a = a | ({24{low_select[l][c]}} & copy_a[c]);
        b = b | ({24{low_select[l][c]}} & copy_b[c]);
      end
      low_a[24*l +: 24] = a;
      low_b[24*l +: 24] = b;
    end
  end

  // Lower partial sums, copied from the parent at a split
  logic [LIST_SIZE-1:0][14:0] sums_low;
  logic [LIST_SIZE-1:0][14:0] sums_low_next;
  logic [LIST_SIZE-1:0][15:0] beta16;
  logic frozen_update;
  logic [3:0] update_index;
  logic level16_done;

  assign frozen_update = low_valid & low_leaf & ~low_info;
  assign update_index = split ? split_leaf_index : (low_pair ? (low_leaf_index | 4'd1) : low_leaf_index);
  assign level16_done = (split | frozen_update) & (update_index == 4'd15);
  assign level4_write = level16_done & (split ? split_level4_own : low_level4_own);

  always_comb begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      logic [14:0] source;
      logic [30:0] combined;
      source = split ? sums_low[parent[l]] : sums_low[l];
      if (!split && low_pair) begin
        source[0] = 1'b0;
      end
      combined = combine_low(source, split & decided_bit[l], update_index);
      sums_low_next[l] = clear ? 15'd0 : combined[14:0];
      beta16[l] = combined[30:15];
    end
  end

  logic sums_low_enable;
  logic sums_low_clk;

  assign sums_low_enable = clear | split | frozen_update;

  clock_gate u_sums_low_gate (
    .clk         (clk),
    .enable      (sums_low_enable),
    .test_enable (scan_en),
    .gated_clk   (sums_low_clk)
  );

  always_ff @(posedge sums_low_clk) begin
    sums_low <= sums_low_next;
  end

  always_comb begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      low_u[4*l +: 4] = ({4{low_source[l][SOURCE_16_LOW]}} & sums_low[l][10:7])
                      | ({4{low_source[l][SOURCE_16_HIGH]}} & sums_low[l][14:11])
                      | ({4{low_source[l][SOURCE_8]}} & sums_low[l][6:3])
                      | ({4{low_source[l][SOURCE_4]}} & {2'd0, sums_low[l][2:1]})
                      | ({4{low_source[l][SOURCE_2]}} & {3'd0, sums_low[l][0]});
    end
  end

  // Sums of the last finished 16-LLR node
  logic [LIST_SIZE-1:0][15:0] beta16_q;
  logic beta16_clk;

  clock_gate u_beta16_gate (
    .clk         (clk),
    .enable      (level16_done),
    .test_enable (scan_en),
    .gated_clk   (beta16_clk)
  );

  always_ff @(posedge beta16_clk) begin
    beta16_q <= beta16;
  end

  // Upper partial sums, word f of level k at f = 2^(k-4) - 1 + w
  // Word w of level k holds sums 8w to 8w + 7 in bits 7:0 and 2^(k-1) + 8w onwards in bits 15:8, the layout of
  // the LLR words, and a read returns the half that a g operation or a combination step takes.
  logic [LIST_SIZE-1:0][7:0] sums_rdata_q;
  logic [LIST_SIZE-1:0][7:0] accumulator;
  logic [LIST_SIZE-1:0][7:0] accumulator_start;
  logic [LIST_SIZE-1:0][15:0] combine_data;
  logic [SUM_WORDS-1:0][LIST_SIZE-1:0][15:0] sums_word;

  always_comb begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      accumulator_start[l] = combine_start ? (combine_low_half ? beta16_q[l][15:8] : beta16_q[l][7:0])
                                           : accumulator[l];
      combine_data[l] = {accumulator_start[l], accumulator_start[l] ^ sums_rdata_q[l]};
    end
  end

  for (genvar f = 0; f < SUM_WORDS; f++) begin : g_sums_word
    logic enable;
    logic gated_clk;
    logic [LIST_SIZE-1:0][15:0] value;

    if (f == 0) begin : g_level4
      assign enable = level4_write | (combine_valid & combine_last & (combine_word == 5'(f)));
    end else begin : g_upper
      assign enable = combine_valid & combine_last & (combine_word == 5'(f));
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (f == 0) begin : g_level4_data
      always_ff @(posedge gated_clk) begin
        value <= level4_write ? beta16 : combine_data;
      end
    end else begin : g_upper_data
      always_ff @(posedge gated_clk) begin
        value <= combine_data;
      end
    end

    assign sums_word[f] = value;
  end

  logic accumulator_enable;
  logic accumulator_clk;

  assign accumulator_enable = combine_valid & ~combine_last;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      accumulator[l] <= combine_data[l][7:0];
    end
  end

  // Upper partial-sum read
  logic sums_read_valid;
  logic [4:0] sums_read_word;
  logic sums_read_half;
  logic [LIST_SIZE-1:0][LIST_SIZE-1:0] sums_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_read_valid <= 1'b0;
    end else begin
      sums_read_valid <= sums_pre_valid;
    end
  end

  always_ff @(posedge clk) begin
    sums_read_word <= sums_pre_word;
    sums_read_half <= sums_pre_half;
    for (int l = 0; l < LIST_SIZE; l++) begin
      sums_select[l] <= sums_pre_valid ? one_hot(sums_pointer_next[sums_pre_level][l]) : '0;
    end
  end

  logic sums_rdata_clk;

  clock_gate u_sums_rdata_gate (
    .clk         (clk),
    .enable      (sums_read_valid),
    .test_enable (scan_en),
    .gated_clk   (sums_rdata_clk)
  );

  always_ff @(posedge sums_rdata_clk) begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      logic [15:0] selected;
      selected = '0;
      for (int c = 0; c < LIST_SIZE; c++) begin
        selected = selected | ({16{sums_select[l][c]}} & sums_word[sums_read_word][c]);
      end
      sums_rdata_q[l] <= sums_read_half ? selected[15:8] : selected[7:0];
    end
  end

  always_comb begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      sums_rdata[8*l +: 8] = sums_rdata_q[l];
    end
  end

  // Upper crossbar select
  // The channel LLR pairs of a root operation sit in the read register of copy 0.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      if (!xbar_pre_valid) begin
        xbar_select[LIST_SIZE*l +: LIST_SIZE] <= '0;
      end else if (xbar_pre_channel) begin
        xbar_select[LIST_SIZE*l +: LIST_SIZE] <= LIST_SIZE'(1);
      end else begin
        xbar_select[LIST_SIZE*l +: LIST_SIZE] <= one_hot(llr_pointer_next[xbar_pre_level][l]);
      end
    end
  end

  // Path metrics and validity
  logic [LIST_SIZE-1:0][9:0] metric;
  logic [LIST_SIZE-1:0] valid;
  logic metric_enable;
  logic metric_clk;

  assign metric_enable = clear | split | metric_write;

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (metric_enable),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      logic [9:0] survivor;
      logic [9:0] best;
      survivor = sort_metric[10*l +: 10];
      best = sort_metric[9:0];
      if (clear) begin
        metric[l] <= 10'd0;
        valid[l] <= (l == 0);
      end else if (split) begin
        metric[l] <= (survivor > best) ? survivor - best : 10'd0;
        valid[l] <= sort_valid_path[l];
      end else begin
        metric[l] <= metric_write_data[10*l +: 10];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LIST_SIZE; l++) begin
      path_metric[10*l +: 10] = metric[l];
      path_valid[l] = valid[l];
    end
  end

endmodule
