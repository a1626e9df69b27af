// PSCCH list polar decoder. The front end receives, estimates and demaps each candidate, the list decoder
// decodes it, the pass controller runs up to MAX_PASSES passes per candidate, and the egress register offers
// the result. Settings come from the AXI4-Lite registers on cfg_clk, which is synchronous to clk.
module pscch_dec #(
  parameter int LIST_SIZE = 4
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic [63:0] re_tdata,
  input  logic [6:0]  re_tuser,
  input  logic        re_tvalid,
  input  logic        re_tlast,
  output logic        re_tready,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_payload,
  output logic        res_crc_ok,
  output logic [1:0]  res_passes,

  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         rst_n_reg;
  logic         cfg_rst_n_reg;
  logic         core_rst_n;

  logic         cfg_enable;
  logic [3:0]   cfg_prb_count;
  logic [1:0]   cfg_symbol_count;
  logic [3:0]   cfg_first_symbol;
  logic [1:0]   cfg_n_select;
  logic [1:0]   cfg_max_passes;
  logic [3:0]   cfg_llr_offset;
  logic [15:0]  cfg_scramble_id;
  logic [511:0] cfg_frozen_mask;

  logic         re_tready_int;
  logic         cand_pending;
  logic         cand_frame_error;
  logic         cand_take;
  logic         cand_release;
  logic         ingress_idle;
  logic         est_start;
  logic         est_first;
  logic         est_done;
  logic         demap_start;
  logic         demap_done;
  logic         reenc_start;
  logic         reenc_done;

  logic         chllr_en;
  logic         chllr_we;
  logic [5:0]   chllr_addr;
  logic [191:0] chllr_wdata;
  logic [191:0] chllr_rdata;

  logic         scl_start;
  logic         scl_done;
  logic         scl_crc_ok;
  logic [87:0]  scl_best_bits;
  logic [63:0]  scl_payload;
  logic         scl_busy;

  logic         pass_idle;
  logic         result_ready;
  logic         result_load;
  logic [63:0]  result_payload;
  logic         result_crc_ok;
  logic [1:0]   result_passes;
  logic         frame_error_event;

  // resets
  reset_reg u_rst_reg (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_n    (rst_n_reg)
  );

  reset_reg u_cfg_rst_reg (
    .clk        (cfg_clk),
    .reset_in_n (cfg_rst_n),
    .reset_n    (cfg_rst_n_reg)
  );

  assign core_rst_n = rst_n_reg && cfg_rst_n_reg;

  assign re_tready = re_tready_int && core_rst_n;

  assign scan_out = '0;

  // units
  front_end u_front_end (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .re_tdata         (re_tdata),
    .re_tuser         (re_tuser),
    .re_tvalid        (re_tvalid),
    .re_tlast         (re_tlast),
    .re_tready_int    (re_tready_int),
    .cfg_enable       (cfg_enable),
    .cfg_prb_count    (cfg_prb_count),
    .cfg_symbol_count (cfg_symbol_count),
    .cfg_first_symbol (cfg_first_symbol),
    .cfg_n_select     (cfg_n_select),
    .cfg_llr_offset   (cfg_llr_offset),
    .cfg_scramble_id  (cfg_scramble_id),
    .cfg_frozen_mask  (cfg_frozen_mask),
    .cand_pending     (cand_pending),
    .cand_frame_error (cand_frame_error),
    .cand_take        (cand_take),
    .cand_release     (cand_release),
    .ingress_idle     (ingress_idle),
    .est_start        (est_start),
    .est_first        (est_first),
    .est_done         (est_done),
    .demap_start      (demap_start),
    .demap_done       (demap_done),
    .reenc_start      (reenc_start),
    .reenc_bits       (scl_best_bits),
    .reenc_done       (reenc_done),
    .chllr_en         (chllr_en),
    .chllr_we         (chllr_we),
    .chllr_addr       (chllr_addr),
    .chllr_wdata      (chllr_wdata),
    .chllr_rdata      (chllr_rdata)
  );

  scl_decoder #(
    .LIST_SIZE (LIST_SIZE)
  ) u_scl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_n_select    (cfg_n_select),
    .cfg_frozen_mask (cfg_frozen_mask),
    .scl_start       (scl_start),
    .scl_done        (scl_done),
    .scl_crc_ok      (scl_crc_ok),
    .scl_best_bits   (scl_best_bits),
    .scl_payload     (scl_payload),
    .scl_busy        (scl_busy),
    .chllr_en        (chllr_en),
    .chllr_we        (chllr_we),
    .chllr_addr      (chllr_addr),
    .chllr_wdata     (chllr_wdata),
    .chllr_rdata     (chllr_rdata)
  );

  pass_ctrl u_pass_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_max_passes    (cfg_max_passes),
    .cand_pending      (cand_pending),
    .cand_frame_error  (cand_frame_error),
    .cand_take         (cand_take),
    .cand_release      (cand_release),
    .est_start         (est_start),
    .est_first         (est_first),
    .est_done          (est_done),
    .demap_start       (demap_start),
    .demap_done        (demap_done),
    .reenc_start       (reenc_start),
    .reenc_done        (reenc_done),
    .scl_start         (scl_start),
    .scl_done          (scl_done),
    .scl_crc_ok        (scl_crc_ok),
    .scl_payload       (scl_payload),
    .result_ready      (result_ready),
    .result_load       (result_load),
    .result_payload    (result_payload),
    .result_crc_ok     (result_crc_ok),
    .result_passes     (result_passes),
    .frame_error_event (frame_error_event),
    .idle              (pass_idle)
  );

  res_egress u_res_egress (
    .clk          (clk),
    .rst_n        (rst_n_reg),
    .scan_en      (scan_en),
    .load_ready   (result_ready),
    .load         (result_load),
    .load_payload (result_payload),
    .load_crc_ok  (result_crc_ok),
    .load_passes  (result_passes),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_payload  (res_payload),
    .res_crc_ok   (res_crc_ok),
    .res_passes   (res_passes)
  );

  // core status towards cfg_clk
  // A level read on cfg_clk is held for two clk cycles, because cfg_clk samples every second clk edge. Busy
  // holds that long by the two-cycle AND, and an accepted beat counts as busy in its own cycle, so a beat
  // taken at the cfg_clk edge where ENABLE falls blocks a pool write at the next cfg_clk edge.
  logic beat_accepted;
  logic core_idle_now;
  logic core_idle_last;
  logic core_idle;

  assign beat_accepted = re_tvalid && re_tready;
  assign core_idle_now = ingress_idle && pass_idle && !scl_busy && !beat_accepted;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_idle_last <= 1'b1;
      core_idle <= 1'b1;
    end else begin
      core_idle_last <= core_idle_now;
      core_idle <= core_idle_now && core_idle_last;
    end
  end

  beat_blocks_pool_write: assert property (
    @(posedge clk) disable iff (!core_rst_n) !($past(beat_accepted) || $past(beat_accepted, 2)) || !core_idle
  );

  // The result status changes only to a value that res_valid has shown for two cycles, so it too is held for
  // two clk cycles. A result taken in its first cycle does not show.
  logic result_last;
  logic core_result;

  always_ff @(posedge clk) begin
    if (!rst_n_reg) begin
      result_last <= 1'b0;
      core_result <= 1'b0;
    end else begin
      result_last <= res_valid;
      if (res_valid == result_last) begin
        core_result <= res_valid;
      end
    end
  end

  // The frame error event is stretched to two clk cycles, so cfg_clk sees it once. Only cfg_rst_n clears the
  // stretch, because the sticky status keeps an event that rst_n follows.
  logic frame_error_stretch;
  logic frame_error_pulse;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n_reg) begin
      frame_error_stretch <= 1'b0;
      frame_error_pulse <= 1'b0;
    end else begin
      frame_error_stretch <= frame_error_event;
      frame_error_pulse <= frame_error_event || frame_error_stretch;
    end
  end

  cfg_regs u_cfg_regs (
    .clk               (cfg_clk),
    .rst_n             (cfg_rst_n_reg),
    .scan_en           (scan_en),
    .axil_awaddr       (axil_awaddr),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_bresp        (axil_bresp),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_araddr       (axil_araddr),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .irq               (irq),
    .core_idle         (core_idle),
    .core_result       (core_result),
    .frame_error_pulse (frame_error_pulse),
    .cfg_enable        (cfg_enable),
    .cfg_prb_count     (cfg_prb_count),
    .cfg_symbol_count  (cfg_symbol_count),
    .cfg_first_symbol  (cfg_first_symbol),
    .cfg_n_select      (cfg_n_select),
    .cfg_max_passes    (cfg_max_passes),
    .cfg_llr_offset    (cfg_llr_offset),
    .cfg_scramble_id   (cfg_scramble_id),
    .cfg_frozen_mask   (cfg_frozen_mask)
  );

endmodule
