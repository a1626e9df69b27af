// Successive-cancellation list decoder with its channel LLR macro and LIST_SIZE / 2 upper-stage LLR banks. The
// channel LLR macro belongs to the external port while no decode runs. A decode walks the tree once, sorts the
// candidates of every information leaf, and ends with the CRC check and selection of the path state.
module scl_decoder #(
  parameter int LIST_SIZE = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [1:0]    cfg_n_select,
  input  logic [511:0]  cfg_frozen_mask,
  input  logic          scl_start,
  output logic          scl_done,
  output logic          scl_crc_ok,
  output logic [87:0]   scl_best_bits,
  output logic [63:0]   scl_payload,
  output logic          scl_busy,
  input  logic          chllr_en,
  input  logic          chllr_we,
  input  logic [5:0]    chllr_addr,
  input  logic [191:0]  chllr_wdata,
  output logic [191:0]  chllr_rdata
);

  localparam int IW = $clog2(2 * LIST_SIZE);
  localparam int BANKS = LIST_SIZE / 2;

  logic decoding;
  logic own_chllr_ce;
  logic [5:0] own_chllr_addr;
  logic bank_ce;
  logic bank_we;
  logic [5:0] bank_addr;
  logic stage16_write;
  logic stage16_half;
  logic pe_g;
  logic xbar_pre_valid;
  logic xbar_pre_channel;
  logic xbar_pre_channel_half;
  logic [3:0] xbar_pre_level;
  logic [8:1] llr_level_own;
  logic low_pre_valid;
  logic [1:0] low_pre_level;
  logic low_pre_half;
  logic low_valid;
  logic [1:0] low_level;
  logic low_half;
  logic low_g;
  logic low_pair;
  logic low_leaf;
  logic low_info;
  logic [3:0] low_leaf_index;
  logic low_level4_own;
  logic split;
  logic [3:0] split_leaf_index;
  logic split_level4_own;
  logic sums_pre_valid;
  logic sums_pre_half;
  logic [3:0] sums_pre_level;
  logic [4:0] sums_pre_word;
  logic combine_valid;
  logic combine_start;
  logic combine_low_half;
  logic combine_last;
  logic [4:0] combine_word;
  logic [8:4] sums_level_own;
  logic clear;
  logic check_start;
  logic check_done;
  logic crc_ok;

  logic [LIST_SIZE*LIST_SIZE-1:0] xbar_select;
  logic [LIST_SIZE*48-1:0] pe_llr;
  logic [LIST_SIZE*96-1:0] stage16_llr;
  logic [LIST_SIZE*8-1:0] sums_rdata;
  logic [LIST_SIZE*24-1:0] low_a;
  logic [LIST_SIZE*24-1:0] low_b;
  logic [LIST_SIZE*4-1:0] low_u;
  logic [LIST_SIZE*24-1:0] low_result;
  logic [LIST_SIZE*10-1:0] path_metric;
  logic [LIST_SIZE-1:0] path_valid;
  logic metric_write;
  logic [LIST_SIZE*10-1:0] metric_write_data;
  logic sort_in_valid;
  logic [2*LIST_SIZE-1:0] sort_cand_valid;
  logic [2*LIST_SIZE*10-1:0] sort_cand_metric;
  logic sort_out_valid;
  logic [LIST_SIZE-1:0] sort_valid_path;
  logic [LIST_SIZE*10-1:0] sort_metric;
  logic [LIST_SIZE*IW-1:0] sort_index;

  // Channel LLR macro
  // The external port and the decoder's own read registers are both registers, so the macro pins see only this
  // select, whose control is registered too.
  logic [255:0] chllr_word;

  ram_64x256 u_chllr (
    .clk   (clk),
    .ce    (decoding ? own_chllr_ce : chllr_en),
    .we    (decoding ? 1'b0 : chllr_we),
    .addr  (decoding ? own_chllr_addr : chllr_addr),
    .wdata ({64'd0, chllr_wdata}),
    .rdata (chllr_word)
  );

  assign chllr_rdata = chllr_word[191:0];

  // Upper-stage banks, paths 2b and 2b + 1 in bank b
  logic [BANKS*192-1:0] bank_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [255:0] rdata;

    ram_64x256 u_bank (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata ({64'd0, stage16_llr[192*b +: 192]}),
      .rdata (rdata)
    );

    assign bank_rdata[192*b +: 192] = rdata[191:0];
  end

  scl_ctrl u_ctrl (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_n_select          (cfg_n_select),
    .cfg_frozen_mask       (cfg_frozen_mask),
    .scl_start             (scl_start),
    .scl_done              (scl_done),
    .scl_busy              (scl_busy),
    .decoding              (decoding),
    .chllr_ce              (own_chllr_ce),
    .chllr_addr            (own_chllr_addr),
    .bank_ce               (bank_ce),
    .bank_we               (bank_we),
    .bank_addr             (bank_addr),
    .stage16_write         (stage16_write),
    .stage16_half          (stage16_half),
    .pe_g                  (pe_g),
    .xbar_pre_valid        (xbar_pre_valid),
    .xbar_pre_channel      (xbar_pre_channel),
    .xbar_pre_channel_half (xbar_pre_channel_half),
    .xbar_pre_level        (xbar_pre_level),
    .llr_level_own         (llr_level_own),
    .low_pre_valid         (low_pre_valid),
    .low_pre_level         (low_pre_level),
    .low_pre_half          (low_pre_half),
    .low_valid             (low_valid),
    .low_level             (low_level),
    .low_half              (low_half),
    .low_g                 (low_g),
    .low_pair              (low_pair),
    .low_leaf              (low_leaf),
    .low_info              (low_info),
    .low_leaf_index        (low_leaf_index),
    .low_level4_own        (low_level4_own),
    .sort_in_valid         (sort_in_valid),
    .sort_out_valid        (sort_out_valid),
    .split                 (split),
    .split_leaf_index      (split_leaf_index),
    .split_level4_own      (split_level4_own),
    .sums_pre_valid        (sums_pre_valid),
    .sums_pre_half         (sums_pre_half),
    .sums_pre_level        (sums_pre_level),
    .sums_pre_word         (sums_pre_word),
    .combine_valid         (combine_valid),
    .combine_start         (combine_start),
    .combine_low_half      (combine_low_half),
    .combine_last          (combine_last),
    .combine_word          (combine_word),
    .sums_level_own        (sums_level_own),
    .clear                 (clear),
    .check_start           (check_start),
    .check_done            (check_done)
  );

  scl_pe_array #(
    .LIST_SIZE (LIST_SIZE)
  ) u_pe_array (
    .clk             (clk),
    .bank_rdata      (bank_rdata),
    .chllr_rdata       (chllr_word[191:0]),
    .read_channel      (xbar_pre_channel),
    .read_channel_half (xbar_pre_channel_half),
    .xbar_select       (xbar_select),
    .pe_g              (pe_g),
    .partial_sums    (sums_rdata),
    .pe_llr          (pe_llr)
  );

  scl_regfile #(
    .LIST_SIZE (LIST_SIZE)
  ) u_regfile (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (clear),
    .stage16_write     (stage16_write),
    .stage16_half      (stage16_half),
    .pe_llr            (pe_llr),
    .stage16_llr       (stage16_llr),
    .llr_level_own     (llr_level_own),
    .xbar_pre_valid    (xbar_pre_valid),
    .xbar_pre_channel  (xbar_pre_channel),
    .xbar_pre_level    (xbar_pre_level),
    .xbar_select       (xbar_select),
    .low_pre_valid     (low_pre_valid),
    .low_pre_level     (low_pre_level),
    .low_pre_half      (low_pre_half),
    .low_valid         (low_valid),
    .low_level         (low_level),
    .low_half          (low_half),
    .low_pair          (low_pair),
    .low_leaf          (low_leaf),
    .low_info          (low_info),
    .low_leaf_index    (low_leaf_index),
    .low_level4_own    (low_level4_own),
    .low_a             (low_a),
    .low_b             (low_b),
    .low_u             (low_u),
    .low_result        (low_result),
    .metric_write      (metric_write),
    .metric_write_data (metric_write_data),
    .path_metric       (path_metric),
    .path_valid        (path_valid),
    .split             (split),
    .split_leaf_index  (split_leaf_index),
    .split_level4_own  (split_level4_own),
    .sort_valid_path   (sort_valid_path),
    .sort_metric       (sort_metric),
    .sort_index        (sort_index),
    .sums_pre_valid    (sums_pre_valid),
    .sums_pre_half     (sums_pre_half),
    .sums_pre_level    (sums_pre_level),
    .sums_pre_word     (sums_pre_word),
    .sums_rdata        (sums_rdata),
    .combine_valid     (combine_valid),
    .combine_start     (combine_start),
    .combine_low_half  (combine_low_half),
    .combine_last      (combine_last),
    .combine_word      (combine_word),
    .sums_level_own    (sums_level_own)
  );

  scl_leaf #(
    .LIST_SIZE (LIST_SIZE)
  ) u_leaf (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .low_valid         (low_valid),
    .low_g             (low_g),
    .low_pair          (low_pair),
    .low_leaf          (low_leaf),
    .low_info          (low_info),
    .low_a             (low_a),
    .low_b             (low_b),
    .low_u             (low_u),
    .low_result        (low_result),
    .path_metric       (path_metric),
    .path_valid        (path_valid),
    .metric_write      (metric_write),
    .metric_write_data (metric_write_data),
    .sort_in_valid     (sort_in_valid),
    .sort_cand_valid   (sort_cand_valid),
    .sort_cand_metric  (sort_cand_metric)
  );

  pm_sort #(
    .LIST_SIZE (LIST_SIZE)
  ) u_sort (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (sort_in_valid),
    .in_cand_valid  (sort_cand_valid),
    .in_cand_metric (sort_cand_metric),
    .out_valid      (sort_out_valid),
    .out_valid_path (sort_valid_path),
    .out_metric     (sort_metric),
    .out_index      (sort_index)
  );

  path_state #(
    .LIST_SIZE (LIST_SIZE)
  ) u_path_state (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .push        (split),
    .push_index  (sort_index),
    .check_start (check_start),
    .path_valid  (path_valid),
    .path_metric (path_metric),
    .check_done  (check_done),
    .crc_ok      (crc_ok),
    .best_bits   (scl_best_bits),
    .payload     (scl_payload)
  );

  // CRC status, held until the next decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scl_crc_ok <= 1'b0;
    end else if (check_done) begin
      scl_crc_ok <= crc_ok;
    end
  end

endmodule
