// Equalizer and QPSK demapper with descrambling
//
// One data RE is taken a cycle: its RE buffer word is read together with the estimate word,
// and the two CMAC lanes give conj(h) y for both antennas. The DMRS RE of an even word is
// skipped, and an odd word is read twice. The antenna sum is scaled by 2^-k with half-up
// rounding, saturated to +-31 and descrambled, and leaves as one LLR pair for the rate
// recovery. REs are issued only against free places in the rate recovery's queue.
module eq_demap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   word_count,
  input  logic [3:0]   exponent,
  input  logic [3:0]   cfg_llr_offset,
  input  logic         demap_start,
  output logic         read_enable,
  output logic [7:0]   read_address,
  output logic         est_read_enable,
  output logic [7:0]   est_read_address,
  input  logic [47:0]  est_read_data,
  input  logic [127:0] read_data,
  output logic         scramble_restart,
  output logic         scramble_step_two,
  output logic         scramble_step_four,
  input  logic [3:0]   scramble_bits,
  output logic         lane_valid,
  output logic [31:0]  lane_sample [2],
  output logic [23:0]  lane_weight [2],
  input  logic [29:0]  lane_i [2],
  input  logic [29:0]  lane_q [2],
  input  logic         credit_return,
  output logic         llr_valid,
  output logic         llr_last,
  output logic [11:0]  llr_values
);

  localparam int QUEUE_DEPTH = 12;

  typedef enum logic [1:0] {
    IDLE,
    START,
    RUN
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       high;
    logic       last;
    logic [1:0] scramble;
  } tag_t;

  state_t      state;
  logic [7:0]  address;
  logic        high;
  logic [3:0]  credits;
  logic        issue;
  logic        last_word;
  logic [4:0]  shift;
  tag_t        issued;
  tag_t        tag [1:8];

  assign issue = state == RUN && credits != 4'd0;
  assign last_word = address == word_count - 8'd1 && high;

  assign read_enable = issue;
  assign read_address = address;
  assign est_read_enable = issue;
  assign est_read_address = address;
  assign scramble_restart = state == START;
  assign scramble_step_two = issue;
  assign scramble_step_four = 1'b0;

  always_comb begin
    issued.valid = issue;
    issued.high = high;
    issued.last = last_word;
    issued.scramble = scramble_bits[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      address <= '0;
      high <= 1'b0;
      credits <= '0;
      shift <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (demap_start) begin
            state <= START;
          end
        end
        START: begin
          address <= '0;
          high <= 1'b0;
          shift <= 5'(exponent) + 5'd7 - 5'(signed'(cfg_llr_offset));
          state <= RUN;
        end
        default: begin
          if (issue) begin
            high <= address[0] & ~high;
            if (!address[0] || high) begin
              address <= address + 8'd1;
            end
            if (last_word) begin
              state <= IDLE;
            end
          end
        end
      endcase

      if (state == START) begin
        credits <= 4'(QUEUE_DEPTH);
      end else if (issue && !credit_return) begin
        credits <= credits - 4'd1;
      end else if (!issue && credit_return) begin
        credits <= credits + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 8; s++) begin
        tag[s] <= '0;
      end
    end else begin
      tag[1] <= issued;
      for (int s = 2; s <= 8; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  // samples and estimates into the lanes
  assign lane_valid = tag[3].valid;
  assign lane_sample[0] = tag[3].high ? read_data[95:64] : read_data[31:0];
  assign lane_sample[1] = tag[3].high ? read_data[127:96] : read_data[63:32];
  assign lane_weight[0] = est_read_data[23:0];
  assign lane_weight[1] = est_read_data[47:24];

  // antenna sums, scaling, rounding, saturation and descrambling
  logic signed [30:0] combined [2];
  logic               above [2];
  logic               below [2];
  logic [6:0]         low_bits [2];
  logic [5:0]         llr [2];

  // c = 0 for I, 1 for Q
  for (genvar c = 0; c < 2; c++) begin : g_llr
    logic signed [32:0] scaled;
    logic [6:0]         rounded;
    logic [5:0]         magnitude;

    always_ff @(posedge clk) begin
      if (c == 0) begin
        combined[c] <= 31'(signed'(lane_i[0])) + 31'(signed'(lane_i[1]));
      end else begin
        combined[c] <= 31'(signed'(lane_q[0])) + 31'(signed'(lane_q[1]));
      end
    end

    // 4 z >>> (k + 1) is floor(z / 2^(k-1)), and 2 z or 4 z for k = 0 or -1
    assign scaled = signed'({combined[c], 2'b00}) >>> shift;

    always_ff @(posedge clk) begin
      above[c] <= scaled > 33'sd62;
      below[c] <= scaled < -33'sd63;
      low_bits[c] <= scaled[6:0];
    end

    assign rounded = low_bits[c] + 7'd1;
    assign magnitude = above[c] ? 6'd31 : below[c] ? 6'h21 : rounded[6:1];

    always_ff @(posedge clk) begin
      llr[c] <= tag[8].scramble[c] ? 6'(-magnitude) : magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_last <= 1'b0;
    end else begin
      llr_valid <= tag[8].valid;
      llr_last <= tag[8].last;
    end
  end

  assign llr_values = {llr[1], llr[0]};

endmodule
