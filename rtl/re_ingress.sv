// RE stream slave with the two RE buffers, taken in turn and handed on in arrival order
//
// A beat is written into the data register half chosen by its count, and every second beat
// writes the pair into the buffer being filled. The beat count, the OR of the sample
// magnitudes and the slot are kept per candidate, and the exponent and frame check are
// stored with the buffer two cycles after TLAST, when the candidate is offered. Reads come
// from the estimator and the demapper for the buffer being decoded.
module re_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  re_tdata,
  input  logic [6:0]   re_tuser,
  input  logic         re_tvalid,
  input  logic         re_tlast,
  output logic         re_tready_int,
  input  logic         cfg_enable,
  input  logic [8:0]   beats_expected,
  output logic         cand_pending,
  output logic         cand_frame_error,
  input  logic         cand_take,
  input  logic         cand_release,
  output logic         ingress_idle,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,
  output logic [3:0]   exponent,
  output logic [6:0]   slot
);

  logic         receiving;
  logic [1:0]   occupied;
  logic [1:0]   complete;
  logic [1:0]   frame_error;
  logic [3:0]   buffer_exponent [2];
  logic [6:0]   buffer_slot [2];
  logic         fill_select;
  logic         read_select;
  logic         decoding;
  logic [8:0]   beat_count;
  logic         accept;
  logic         first_beat;
  logic         in_range;

  logic         write_now;
  logic [127:0] write_data;

  logic         ce_a;
  logic         we_a;
  logic [7:0]   address_a;
  logic         ce_b;
  logic         we_b;
  logic [7:0]   address_b;
  logic [127:0] rdata_a;
  logic [127:0] rdata_b;

  logic         magnitude_valid;
  logic         magnitude_first;
  logic         magnitude_high;
  logic [14:0]  magnitude_or;
  logic [14:0]  beat_magnitude;
  logic [63:0]  magnitude_beat;
  logic         finish;
  logic         finish_delayed;
  logic         finish_select;
  logic         finish_error;
  logic         finish_select_delayed;
  logic         finish_error_delayed;
  logic [3:0]   leading_one;

  assign re_tready_int = receiving | (cfg_enable & ~occupied[fill_select]);
  assign accept = re_tvalid & re_tready_int;
  assign first_beat = accept & ~receiving;
  assign in_range = beat_count < beats_expected;
  assign write_now = accept & in_range & beat_count[0];

  // framing and buffer ownership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      occupied <= '0;
      complete <= '0;
      fill_select <= 1'b0;
      read_select <= 1'b0;
      decoding <= 1'b0;
      beat_count <= '0;
    end else begin
      if (accept) begin
        receiving <= ~re_tlast;
      end

      if (accept && re_tlast) begin
        fill_select <= ~fill_select;
        beat_count <= '0;
      end else if (accept && beat_count != 9'h1FF) begin
        beat_count <= beat_count + 9'd1;
      end

      if (cand_take) begin
        decoding <= 1'b1;
      end

      if (cand_release) begin
        decoding <= 1'b0;
        read_select <= ~read_select;
      end

      for (int b = 0; b < 2; b++) begin
        if (first_beat && fill_select == b[0]) begin
          occupied[b] <= 1'b1;
        end else if (cand_release && read_select == b[0]) begin
          occupied[b] <= 1'b0;
        end

        if (finish_delayed && finish_select_delayed == b[0]) begin
          complete[b] <= 1'b1;
        end else if (cand_release && read_select == b[0]) begin
          complete[b] <= 1'b0;
        end
      end
    end
  end

  assign ingress_idle = ~receiving & ~occupied[0] & ~occupied[1];
  assign cand_pending = complete[read_select] & ~decoding;
  assign cand_frame_error = frame_error[read_select];
  assign exponent = buffer_exponent[read_select];
  assign slot = buffer_slot[read_select];

  // beat capture
  always_ff @(posedge clk) begin
    if (accept && in_range && !beat_count[0]) begin
      write_data[63:0] <= re_tdata;
    end

    if (accept && in_range && beat_count[0]) begin
      write_data[127:64] <= re_tdata;
    end

    if (first_beat) begin
      buffer_slot[fill_select] <= re_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_first <= 1'b0;
      magnitude_high <= 1'b0;
      finish <= 1'b0;
      finish_select <= 1'b0;
      finish_error <= 1'b0;
    end else begin
      magnitude_valid <= accept & in_range;
      magnitude_first <= first_beat;
      magnitude_high <= beat_count[0];
      finish <= accept & re_tlast;
      finish_select <= fill_select;
      finish_error <= beat_count != beats_expected - 9'd1;
    end
  end

  // candidate exponent
  assign magnitude_beat = magnitude_high ? write_data[127:64] : write_data[63:0];

  always_comb begin
    beat_magnitude = '0;
    for (int c = 0; c < 4; c++) begin
      beat_magnitude = beat_magnitude | (magnitude_beat[16*c +: 15] ^ {15{magnitude_beat[16*c+15]}});
    end
  end

  always_comb begin
    leading_one = '0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (magnitude_or[bit_index]) begin
        leading_one = 4'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_or <= '0;
      finish_delayed <= 1'b0;
      finish_select_delayed <= 1'b0;
      finish_error_delayed <= 1'b0;
      frame_error <= '0;
      buffer_exponent[0] <= '0;
      buffer_exponent[1] <= '0;
    end else begin
      if (magnitude_valid) begin
        magnitude_or <= (magnitude_first ? 15'd0 : magnitude_or) | beat_magnitude;
      end

      finish_delayed <= finish;
      finish_select_delayed <= finish_select;
      finish_error_delayed <= finish_error;

      if (finish_delayed) begin
        buffer_exponent[finish_select_delayed] <= leading_one;
        frame_error[finish_select_delayed] <= finish_error_delayed;
      end
    end
  end

  // buffer ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_a <= 1'b0;
      we_a <= 1'b0;
      address_a <= '0;
      ce_b <= 1'b0;
      we_b <= 1'b0;
      address_b <= '0;
    end else begin
      ce_a <= (write_now & ~fill_select) | (read_enable & ~read_select);
      we_a <= write_now & ~fill_select;
      address_a <= (write_now & ~fill_select) ? beat_count[8:1] : read_address;
      ce_b <= (write_now & fill_select) | (read_enable & read_select);
      we_b <= write_now & fill_select;
      address_b <= (write_now & fill_select) ? beat_count[8:1] : read_address;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= read_select ? rdata_b : rdata_a;
  end

  ram_256x128 u_rebuf_a (
    .clk   (clk),
    .ce    (ce_a),
    .we    (we_a),
    .addr  (address_a),
    .wdata (write_data),
    .rdata (rdata_a)
  );

  ram_256x128 u_rebuf_b (
    .clk   (clk),
    .ce    (ce_b),
    .we    (we_b),
    .addr  (address_b),
    .wdata (write_data),
    .rdata (rdata_b)
  );

endmodule
