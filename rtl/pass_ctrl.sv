// Pass sequencing of the candidate being decoded. We take the oldest complete candidate from the front end
// and run channel estimate, demapping and list decoding, with a re-encode of the chosen path between passes,
// until the CRC passes or MAX_PASSES is reached. A candidate with a framing error is not decoded and gives a
// zero result with a frame error event. The result is loaded into the egress register once that is free,
// and the candidate's buffer is released after the load.
module pass_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  cfg_max_passes,

  input  logic        cand_pending,
  input  logic        cand_frame_error,
  output logic        cand_take,
  output logic        cand_release,

  output logic        est_start,
  output logic        est_first,
  input  logic        est_done,
  output logic        demap_start,
  input  logic        demap_done,
  output logic        reenc_start,
  input  logic        reenc_done,

  output logic        scl_start,
  input  logic        scl_done,
  input  logic        scl_crc_ok,
  input  logic [63:0] scl_payload,

  input  logic        result_ready,
  output logic        result_load,
  output logic [63:0] result_payload,
  output logic        result_crc_ok,
  output logic [1:0]  result_passes,
  output logic        frame_error_event,
  output logic        idle
);

  typedef enum logic [2:0] {
    IDLE,
    TAKEN,
    ESTIMATE,
    DEMAP,
    DECODE,
    REENCODE,
    RESULT,
    RELEASE
  } state_t;

  state_t     state;
  logic       frame_error;
  logic [1:0] pass_count;
  logic       last_pass;

  assign last_pass = scl_crc_ok || pass_count >= cfg_max_passes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      frame_error <= 1'b0;
      pass_count <= '0;
      cand_take <= 1'b0;
      cand_release <= 1'b0;
      est_start <= 1'b0;
      demap_start <= 1'b0;
      reenc_start <= 1'b0;
      scl_start <= 1'b0;
    end else begin
      cand_take <= 1'b0;
      cand_release <= 1'b0;
      est_start <= 1'b0;
      demap_start <= 1'b0;
      reenc_start <= 1'b0;
      scl_start <= 1'b0;

      case (state)
        IDLE: begin
          if (cand_pending) begin
            cand_take <= 1'b1;
            frame_error <= cand_frame_error;
            pass_count <= '0;
            state <= TAKEN;
          end
        end

        TAKEN: begin
          if (frame_error) begin
            state <= RESULT;
          end else begin
            est_start <= 1'b1;
            pass_count <= 2'd1;
            state <= ESTIMATE;
          end
        end

        ESTIMATE: begin
          if (est_done) begin
            demap_start <= 1'b1;
            state <= DEMAP;
          end
        end

        DEMAP: begin
          if (demap_done) begin
            scl_start <= 1'b1;
            state <= DECODE;
          end
        end

        DECODE: begin
          if (scl_done) begin
            if (last_pass) begin
              state <= RESULT;
            end else begin
              reenc_start <= 1'b1;
              state <= REENCODE;
            end
          end
        end

        REENCODE: begin
          if (reenc_done) begin
            est_start <= 1'b1;
            pass_count <= pass_count + 2'd1;
            state <= ESTIMATE;
          end
        end

        RESULT: begin
          if (result_ready) begin
            cand_release <= 1'b1;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign est_first = pass_count == 2'd1;

  assign idle = state == IDLE;

  // result of the candidate, zero when it was not decoded
  assign result_load = state == RESULT && result_ready && rst_n;
  assign result_payload = frame_error ? '0 : scl_payload;
  assign result_crc_ok = scl_crc_ok && !frame_error;
  assign result_passes = pass_count;
  assign frame_error_event = result_load && frame_error;

endmodule
