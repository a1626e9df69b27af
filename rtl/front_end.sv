// RE ingress, channel estimation, equalization and demapping, rate recovery and re-encoding
module front_end (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [63:0]  re_tdata,
  input  logic [6:0]   re_tuser,
  input  logic         re_tvalid,
  input  logic         re_tlast,
  output logic         re_tready_int,
  input  logic         cfg_enable,
  input  logic [3:0]   cfg_prb_count,
  input  logic [1:0]   cfg_symbol_count,
  input  logic [3:0]   cfg_first_symbol,
  input  logic [1:0]   cfg_n_select,
  input  logic [3:0]   cfg_llr_offset,
  input  logic [15:0]  cfg_scramble_id,
  input  logic [511:0] cfg_frozen_mask,
  output logic         cand_pending,
  output logic         cand_frame_error,
  input  logic         cand_take,
  input  logic         cand_release,
  output logic         ingress_idle,
  input  logic         est_start,
  input  logic         est_first,
  output logic         est_done,
  input  logic         demap_start,
  output logic         demap_done,
  input  logic         reenc_start,
  input  logic [87:0]  reenc_bits,
  output logic         reenc_done,
  output logic         chllr_en,
  output logic         chllr_we,
  output logic [5:0]   chllr_addr,
  output logic [191:0] chllr_wdata,
  input  logic [191:0] chllr_rdata
);

  // sizes derived from the settings, which stay still while the core is busy
  // These registers have no reset. The settings survive rst_n, and a beat taken in the first cycle after it
  // must already see the real beat count.
  logic [5:0]   prb_symbols;
  logic [8:0]   beats_expected;
  logic [7:0]   word_count;
  logic [9:0]   coded_bits;
  logic         puncturing;
  logic         shortening;

  always_ff @(posedge clk) begin
    prb_symbols <= (cfg_symbol_count[0] ? 6'(cfg_prb_count) : 6'd0) + (cfg_symbol_count[1] ? 6'(cfg_prb_count) << 1 : 6'd0);
    beats_expected <= 9'(prb_symbols) * 9'd12;
    word_count <= 8'(prb_symbols) * 8'd6;
    coded_bits <= 10'(prb_symbols) * 10'd18;
    puncturing <= coded_bits < (10'd128 << cfg_n_select) && coded_bits >= 10'd202;
    shortening <= coded_bits < (10'd128 << cfg_n_select) && coded_bits < 10'd202;
  end

  // ingress
  logic         rebuf_read_enable;
  logic [7:0]   rebuf_read_address;
  logic [127:0] rebuf_data;
  logic [3:0]   exponent;
  logic [6:0]   slot;

  re_ingress u_re_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .re_tdata         (re_tdata),
    .re_tuser         (re_tuser),
    .re_tvalid        (re_tvalid),
    .re_tlast         (re_tlast),
    .re_tready_int    (re_tready_int),
    .cfg_enable       (cfg_enable),
    .beats_expected   (beats_expected),
    .cand_pending     (cand_pending),
    .cand_frame_error (cand_frame_error),
    .cand_take        (cand_take),
    .cand_release     (cand_release),
    .ingress_idle     (ingress_idle),
    .read_enable      (rebuf_read_enable),
    .read_address     (rebuf_read_address),
    .read_data        (rebuf_data),
    .exponent         (exponent),
    .slot             (slot)
  );

  // sequences
  logic         dmrs_ready;
  logic         dmrs_restart;
  logic         dmrs_load;
  logic         dmrs_step;
  logic [1:0]   dmrs_bits;
  logic         est_scramble_restart;
  logic         est_scramble_two;
  logic         est_scramble_four;
  logic         demap_scramble_restart;
  logic         demap_scramble_two;
  logic         demap_scramble_four;
  logic [3:0]   scramble_bits;

  seq_gen u_seq_gen (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_scramble_id    (cfg_scramble_id),
    .cfg_first_symbol   (cfg_first_symbol),
    .slot               (slot),
    .cand_take          (cand_take),
    .dmrs_ready         (dmrs_ready),
    .dmrs_restart       (dmrs_restart),
    .dmrs_load          (dmrs_load),
    .dmrs_step          (dmrs_step),
    .dmrs_bits          (dmrs_bits),
    .scramble_restart   (est_scramble_restart | demap_scramble_restart),
    .scramble_step_two  (est_scramble_two | demap_scramble_two),
    .scramble_step_four (est_scramble_four | demap_scramble_four),
    .scramble_bits      (scramble_bits)
  );

  // CMAC lanes of the demapper
  logic         demap_lane_valid;
  logic [23:0]  demap_lane_weight [2];
  logic [31:0]  lane_sample [2];
  logic [29:0]  lane_i [2];
  logic [29:0]  lane_q [2];

  cmac_array u_cmac_array (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (demap_lane_valid),
    .sample    (lane_sample),
    .weight    (demap_lane_weight),
    .out_valid (),
    .out_i     (lane_i),
    .out_q     (lane_q)
  );

  // estimation
  logic         est_rebuf_enable;
  logic [7:0]   est_rebuf_address;
  logic         demap_rebuf_enable;
  logic [7:0]   demap_rebuf_address;
  logic         est_read_enable;
  logic [7:0]   est_read_address;
  logic [47:0]  est_read_data;
  logic [1:0]   pilot_step;
  logic [3:0]   pilot_bits;

  assign rebuf_read_enable = est_rebuf_enable | demap_rebuf_enable;
  assign rebuf_read_address = est_rebuf_enable ? est_rebuf_address : demap_rebuf_address;

  chan_est u_chan_est (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .prb_count          (cfg_prb_count),
    .symbol_count       (cfg_symbol_count),
    .exponent           (exponent),
    .est_start          (est_start),
    .est_first          (est_first),
    .est_done           (est_done),
    .read_enable        (est_rebuf_enable),
    .read_address       (est_rebuf_address),
    .dmrs_restart       (dmrs_restart),
    .dmrs_ready         (dmrs_ready),
    .dmrs_load          (dmrs_load),
    .dmrs_step          (dmrs_step),
    .dmrs_bits          (dmrs_bits),
    .scramble_restart   (est_scramble_restart),
    .scramble_step_two  (est_scramble_two),
    .scramble_step_four (est_scramble_four),
    .pilot_step         (pilot_step),
    .pilot_bits         (pilot_bits),
    .read_data          (rebuf_data),
    .est_read_enable    (est_read_enable),
    .est_read_address   (est_read_address),
    .est_read_data      (est_read_data)
  );

  // equalization, demapping and rate recovery
  logic         credit_return;
  logic         llr_valid;
  logic         llr_last;
  logic [11:0]  llr_values;

  eq_demap u_eq_demap (
    .clk                (clk),
    .rst_n              (rst_n),
    .word_count         (word_count),
    .exponent           (exponent),
    .cfg_llr_offset     (cfg_llr_offset),
    .demap_start        (demap_start),
    .read_enable        (demap_rebuf_enable),
    .read_address       (demap_rebuf_address),
    .est_read_enable    (est_read_enable),
    .est_read_address   (est_read_address),
    .est_read_data      (est_read_data),
    .read_data          (rebuf_data),
    .scramble_restart   (demap_scramble_restart),
    .scramble_step_two  (demap_scramble_two),
    .scramble_step_four (demap_scramble_four),
    .scramble_bits      (scramble_bits),
    .lane_valid         (demap_lane_valid),
    .lane_sample        (lane_sample),
    .lane_weight        (demap_lane_weight),
    .lane_i             (lane_i),
    .lane_q             (lane_q),
    .credit_return      (credit_return),
    .llr_valid          (llr_valid),
    .llr_last           (llr_last),
    .llr_values         (llr_values)
  );

  rate_recover u_rate_recover (
    .clk           (clk),
    .rst_n         (rst_n),
    .n_select      (cfg_n_select),
    .coded_bits    (coded_bits),
    .puncturing    (puncturing),
    .shortening    (shortening),
    .demap_start   (demap_start),
    .llr_valid     (llr_valid),
    .llr_last      (llr_last),
    .llr_values    (llr_values),
    .credit_return (credit_return),
    .demap_done    (demap_done),
    .chllr_en      (chllr_en),
    .chllr_we      (chllr_we),
    .chllr_addr    (chllr_addr),
    .chllr_wdata   (chllr_wdata),
    .chllr_rdata   (chllr_rdata)
  );

  // re-encoding
  reencode u_reencode (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .n_select        (cfg_n_select),
    .coded_bits      (coded_bits),
    .puncturing      (puncturing),
    .cfg_frozen_mask (cfg_frozen_mask),
    .reenc_start     (reenc_start),
    .reenc_bits      (reenc_bits),
    .reenc_done      (reenc_done),
    .pilot_step      (pilot_step),
    .scramble_bits   (scramble_bits),
    .pilot_bits      (pilot_bits)
  );

endmodule
