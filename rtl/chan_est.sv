// Channel estimator: DMRS cover search, least-squares products, PRB sums and the estimate SRAM
//
// A walker reads the RE buffer PRB by PRB, six cycles a PRB in every mode, and the LS products
// of each word are summed per PRB and antenna without any multiplier. The cover search and the
// estimate share the sums, from which the three cover sums follow by a constant rotation of
// 887. The four components of a PRB are then taken one per cycle, through the cover metrics in
// the search, or scaled by 21845 with rounding and written as the six words of the PRB.
module chan_est (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   prb_count,
  input  logic [1:0]   symbol_count,
  input  logic [3:0]   exponent,
  input  logic         est_start,
  input  logic         est_first,
  output logic         est_done,
  output logic         read_enable,
  output logic [7:0]   read_address,
  output logic         dmrs_restart,
  input  logic         dmrs_ready,
  output logic         dmrs_load,
  output logic         dmrs_step,
  input  logic [1:0]   dmrs_bits,
  output logic         scramble_restart,
  output logic         scramble_step_two,
  output logic         scramble_step_four,
  output logic [1:0]   pilot_step,
  input  logic [3:0]   pilot_bits,
  input  logic [127:0] read_data,
  input  logic         est_read_enable,
  input  logic [7:0]   est_read_address,
  output logic [47:0]  est_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    RESTART,
    LOAD,
    RUN,
    DRAIN
  } state_t;

  typedef enum logic [1:0] {
    COVER_SEARCH,
    DMRS_ESTIMATE,
    FULL_ESTIMATE
  } mode_t;

  typedef struct packed {
    logic       valid;
    logic       read;
    logic [2:0] word;
    logic       prb_end;
    logic       last;
    logic [1:0] dmrs;
    logic [3:0] pilot;
  } tag_t;

  state_t      state;
  mode_t       mode;
  logic [1:0]  cover_choice;
  logic [1:0]  symbol;
  logic [3:0]  prb;
  logic [2:0]  word;
  logic [7:0]  address;
  logic        issue;
  logic        prb_end;
  logic        symbol_end;
  logic        last_word;
  logic        dmrs_word;
  logic        last_pilot;
  tag_t        issued;
  tag_t        tag [1:5];

  logic        cover_mode;
  logic        full_mode;

  assign cover_mode = mode == COVER_SEARCH;
  assign full_mode = mode == FULL_ESTIMATE;

  // walker
  assign issue = state == RUN;
  assign dmrs_word = ~word[0];
  assign prb_end = word == 3'd5;
  assign symbol_end = prb_end & (prb == prb_count - 4'd1);
  assign last_word = symbol_end & (symbol == symbol_count - 2'd1);
  assign last_pilot = (word == 3'd4) & (prb == prb_count - 4'd1);

  assign read_enable = issue & (full_mode | dmrs_word);
  assign read_address = address;
  assign dmrs_step = issue & dmrs_word & ~last_pilot;
  assign dmrs_load = (state == LOAD & dmrs_ready) | (issue & last_pilot);
  assign dmrs_restart = state == RESTART;
  assign scramble_restart = state == RESTART & full_mode;
  assign scramble_step_two = issue & full_mode & dmrs_word;
  assign scramble_step_four = issue & full_mode & ~dmrs_word;
  assign pilot_step = (issue & full_mode) ? (dmrs_word ? 2'd1 : 2'd2) : 2'd0;

  always_comb begin
    issued.valid = issue;
    issued.read = read_enable;
    issued.word = word;
    issued.prb_end = prb_end;
    issued.last = last_word;
    issued.dmrs = dmrs_bits;
    issued.pilot = pilot_bits;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag[1] <= '0;
      tag[2] <= '0;
      tag[3] <= '0;
      tag[4] <= '0;
      tag[5] <= '0;
    end else begin
      tag[1] <= issued;
      tag[2] <= tag[1];
      tag[3] <= tag[2];
      tag[4] <= tag[3];
      tag[5] <= tag[4];
    end
  end

  // LS products of both REs and antennas: q = conj(p) y
  function automatic logic [35:0] ls_product(input logic [31:0] sample, input logic [1:0] c);
    logic signed [17:0] y_i;
    logic signed [17:0] y_q;
    logic signed [17:0] q_i;
    logic signed [17:0] q_q;
    y_i = 18'(signed'(sample[15:0]));
    y_q = 18'(signed'(sample[31:16]));
    q_i = (c[0] ? -y_i : y_i) + (c[1] ? -y_q : y_q);
    q_q = (c[0] ? -y_q : y_q) - (c[1] ? -y_i : y_i);
    return {q_q, q_i};
  endfunction

  logic [1:0]         low_pilot;
  logic [1:0]         high_pilot;
  logic signed [17:0] low_product [4];
  logic signed [17:0] high_product [4];

  assign low_pilot = tag[3].pilot[1:0];
  assign high_pilot = tag[3].word[0] ? tag[3].pilot[3:2] : tag[3].dmrs;

  // component c is antenna c / 2, I for even c
  for (genvar a = 0; a < 2; a++) begin : g_product
    logic [35:0] low;
    logic [35:0] high;
    assign low = ls_product(read_data[32*a +: 32], low_pilot);
    assign high = ls_product(read_data[64+32*a +: 32], high_pilot);

    always_ff @(posedge clk) begin
      low_product[2*a] <= low[17:0];
      low_product[2*a+1] <= low[35:18];
      high_product[2*a] <= high[17:0];
      high_product[2*a+1] <= high[35:18];
    end
  end

  // PRB sums. With A = q1 + q2 and D = q1 - q2 over the DMRS positions k' = 1 and 2, the cover
  // sums are S0 = 1024 U, and S1, S2 = 512 (2 U - 3 A) + (887 DQ, -887 DI) or its negation,
  // where U sums q over every RE used. The data pilots add 1024 q to every cover's sum.
  logic signed [20:0] sum_all [4];
  logic signed [18:0] sum_cover [4];
  logic signed [18:0] difference_cover [4];
  logic               accumulate;
  logic               accumulate_clk;
  logic               restart_sum;
  logic               low_used;
  logic               high_dmrs;
  logic [1:0]         position;

  assign accumulate = tag[4].valid & tag[4].read;
  assign restart_sum = tag[4].word == 3'd0;
  assign low_used = full_mode;
  assign high_dmrs = ~tag[4].word[0];
  assign position = tag[4].word[2:1];

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_sum
    logic signed [20:0] base_all;
    logic signed [18:0] base_cover;
    logic signed [18:0] base_difference;
    logic signed [18:0] high_term;

    assign base_all = restart_sum ? 21'sd0 : sum_all[c];
    assign base_cover = restart_sum ? 19'sd0 : sum_cover[c];
    assign base_difference = restart_sum ? 19'sd0 : difference_cover[c];
    assign high_term = 19'(high_product[c]);

    always_ff @(posedge accumulate_clk) begin
      sum_all[c] <= base_all + (low_used ? 21'(low_product[c]) : 21'sd0) + 21'(high_product[c]);
      sum_cover[c] <= base_cover + ((high_dmrs && position != 2'd0) ? high_term : 19'sd0);
      difference_cover[c] <= base_difference + ((high_dmrs && position == 2'd1) ? high_term :
                                                (high_dmrs && position == 2'd2) ? -high_term : 19'sd0);
    end
  end

  // PRB sums held while the four components are scaled one per cycle
  logic signed [20:0] held_all [4];
  logic signed [18:0] held_cover [4];
  logic signed [18:0] held_difference [4];
  logic               hold;
  logic               hold_clk;
  logic [2:0]         scale_count;
  logic               held_last;

  assign hold = tag[5].valid & tag[5].prb_end;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_all <= sum_all;
    held_cover <= sum_cover;
    held_difference <= difference_cover;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_count <= 3'd4;
      held_last <= 1'b0;
    end else if (hold) begin
      scale_count <= 3'd0;
      held_last <= tag[5].last;
    end else if (scale_count != 3'd4) begin
      scale_count <= scale_count + 3'd1;
    end
  end

  // cover sums of one component, 887 d = 896 d - 9 d
  logic               sums_valid;
  logic [1:0]         sums_index;
  logic               sums_last;
  logic signed [20:0] sums_all;
  logic signed [21:0] sums_base;
  logic signed [27:0] sums_rotation;
  logic               covers_valid;
  logic [1:0]         covers_index;
  logic               covers_last;
  logic signed [20:0] covers_zero;
  logic signed [30:0] covers_one;
  logic signed [30:0] covers_two;
  logic               picked_valid;
  logic [1:0]         picked_index;
  logic               picked_last;
  logic signed [20:0] picked_all;
  logic signed [18:0] picked_cover;
  logic signed [18:0] picked_difference;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
      sums_valid <= 1'b0;
      covers_valid <= 1'b0;
    end else begin
      picked_valid <= scale_count != 3'd4;
      sums_valid <= picked_valid;
      covers_valid <= sums_valid;
    end
  end

  always_ff @(posedge clk) begin
    picked_index <= scale_count[1:0];
    picked_last <= held_last;
    picked_all <= held_all[scale_count[1:0]];
    picked_cover <= held_cover[scale_count[1:0]];
    picked_difference <= held_difference[scale_count[1:0] ^ 2'd1];
    sums_index <= picked_index;
    sums_last <= picked_last;
    sums_all <= picked_all;
    sums_base <= (22'(picked_all) <<< 1) - 22'(picked_cover) - (22'(picked_cover) <<< 1);
    sums_rotation <= ((28'(picked_difference) <<< 10) - (28'(picked_difference) <<< 7)) - ((28'(picked_difference) <<< 3) + 28'(picked_difference));
  end

  logic signed [30:0] rotation_plus;
  logic signed [30:0] rotation_minus;

  assign rotation_plus = (31'(sums_base) <<< 9) + 31'(sums_rotation);
  assign rotation_minus = (31'(sums_base) <<< 9) - 31'(sums_rotation);

  always_ff @(posedge clk) begin
    covers_index <= sums_index;
    covers_last <= sums_last;
    covers_zero <= sums_all;
    covers_one <= sums_index[0] ? rotation_minus : rotation_plus;
    covers_two <= sums_index[0] ? rotation_plus : rotation_minus;
  end

  // Cover metrics, cover 0 without its factor 1024. In the search every cover sum stays below
  // 2^18 for cover 0 and 2798 x 2^16 for the others, so 144 of them fit 25 and 35 bits. The
  // absolute value enters as the complement with a carry in, so each is a two-input sum.
  logic [24:0] metric_zero;
  logic [34:0] metric_one;
  logic [34:0] metric_two;
  logic [25:0] metric_zero_next;
  logic [35:0] metric_one_next;
  logic [35:0] metric_two_next;
  logic        metric_final;

  assign metric_zero_next = {metric_zero, 1'b1} + {25'(covers_zero ^ {21{covers_zero[20]}}), covers_zero[20]};
  assign metric_one_next = {metric_one, 1'b1} + {35'(covers_one ^ {31{covers_one[30]}}), covers_one[30]};
  assign metric_two_next = {metric_two, 1'b1} + {35'(covers_two ^ {31{covers_two[30]}}), covers_two[30]};

  always_ff @(posedge clk) begin
    if (state == RESTART) begin
      metric_zero <= '0;
      metric_one <= '0;
      metric_two <= '0;
    end else if (covers_valid && cover_mode) begin
      metric_zero <= metric_zero_next[25:1];
      metric_one <= metric_one_next[35:1];
      metric_two <= metric_two_next[35:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_final <= 1'b0;
    end else begin
      metric_final <= covers_valid & covers_last & (covers_index == 2'd3) & cover_mode;
    end
  end

  // estimate scaling, one component per cycle, 21845 = 5 x 17 x 257
  logic [4:0]         scale_shift;
  logic signed [30:0] chosen_sum;
  logic               stage1_valid;
  logic [1:0]         stage1_index;
  logic               stage1_last;
  logic signed [33:0] stage1_value;
  logic               stage2_valid;
  logic [1:0]         stage2_index;
  logic               stage2_last;
  logic signed [37:0] stage2_value;
  logic               stage3_valid;
  logic [1:0]         stage3_index;
  logic               stage3_last;
  logic signed [45:0] stage3_value;
  logic               stage4_valid;
  logic [1:0]         stage4_index;
  logic               stage4_last;
  logic               stage4_high;
  logic               stage4_low;
  logic [12:0]        stage4_value;
  logic signed [29:0] shifted;
  logic [11:0]        estimate [4];
  logic [12:0]        rounded;
  logic               estimate_ready;
  logic               estimate_last;

  assign chosen_sum = (cover_choice == 2'd0) ? 31'(covers_zero) <<< 10 : (cover_choice == 2'd1) ? covers_one : covers_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      estimate_ready <= 1'b0;
      estimate_last <= 1'b0;
    end else begin
      stage1_valid <= covers_valid & ~cover_mode;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      estimate_ready <= stage4_valid && stage4_index == 2'd3;
      estimate_last <= stage4_last;
    end
  end

  always_ff @(posedge clk) begin
    stage1_index <= covers_index;
    stage1_last <= covers_last;
    stage1_value <= 34'(chosen_sum) + (34'(chosen_sum) <<< 2);
    stage2_index <= stage1_index;
    stage2_last <= stage1_last;
    stage2_value <= 38'(stage1_value) + (38'(stage1_value) <<< 4);
    stage3_index <= stage2_index;
    stage3_last <= stage2_last;
    stage3_value <= 46'(stage2_value) + (46'(stage2_value) <<< 8);
    stage4_index <= stage3_index;
    stage4_last <= stage3_last;
    stage4_high <= shifted > 30'sd4094;
    stage4_low <= shifted < -30'sd4096;
    stage4_value <= shifted[12:0];
  end

  // rnd(x, k) = (floor(x / 2^(k-1)) + 1) / 2, and the low 16 bits of 2^(k-1) are always dropped
  assign shifted = signed'(stage3_value[45:16]) >>> scale_shift;
  assign rounded = stage4_value + 13'd1;

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      if (stage4_high) begin
        estimate[stage4_index] <= 12'h7FF;
      end else if (stage4_low) begin
        estimate[stage4_index] <= 12'h800;
      end else begin
        estimate[stage4_index] <= rounded[12:1];
      end
    end
  end

  // estimate writes, six words per PRB
  logic         est_ce;
  logic         est_we;
  logic [7:0]   est_address;
  logic [127:0] est_wdata;
  logic [127:0] est_rdata;
  logic [2:0]   write_remaining;
  logic [7:0]   write_address;
  logic         write_last;
  logic [47:0]  write_word;
  logic         writing;
  logic         write_load;
  logic         write_clk;

  assign writing = write_remaining != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_remaining <= '0;
      write_address <= '0;
      write_last <= 1'b0;
    end else begin
      if (state == RESTART) begin
        write_address <= '0;
      end else if (writing) begin
        write_address <= write_address + 8'd1;
      end

      if (estimate_ready) begin
        write_remaining <= 3'd6;
        write_last <= estimate_last;
      end else if (writing) begin
        write_remaining <= write_remaining - 3'd1;
      end
    end
  end

  // the estimates of the next PRB arrive only after the first write
  assign write_load = write_remaining == 3'd6;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= {estimate[3], estimate[2], estimate[1], estimate[0]};
  end

  assign est_wdata = {16'd0, write_word, 16'd0, write_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_ce <= 1'b0;
      est_we <= 1'b0;
      est_address <= '0;
    end else begin
      est_ce <= writing | est_read_enable;
      est_we <= writing;
      est_address <= writing ? write_address : est_read_address;
    end
  end

  always_ff @(posedge clk) begin
    est_read_data <= est_rdata[47:0];
  end

  ram_256x128 u_est (
    .clk   (clk),
    .ce    (est_ce),
    .we    (est_we),
    .addr  (est_address),
    .wdata (est_wdata),
    .rdata (est_rdata)
  );

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      mode <= COVER_SEARCH;
      cover_choice <= '0;
      symbol <= '0;
      prb <= '0;
      word <= '0;
      address <= '0;
      scale_shift <= '0;
      est_done <= 1'b0;
    end else begin
      est_done <= 1'b0;

      case (state)
        IDLE: begin
          if (est_start) begin
            mode <= est_first ? COVER_SEARCH : FULL_ESTIMATE;
            scale_shift <= {1'b0, exponent} + (est_first ? 5'd0 : 5'd2);
            state <= RESTART;
          end
        end
        RESTART: begin
          symbol <= '0;
          prb <= '0;
          word <= '0;
          address <= '0;
          state <= LOAD;
        end
        LOAD: begin
          if (dmrs_ready) begin
            state <= RUN;
          end
        end
        RUN: begin
          word <= prb_end ? 3'd0 : word + 3'd1;
          address <= address + 8'd1;
          if (prb_end) begin
            prb <= symbol_end ? 4'd0 : prb + 4'd1;
          end
          if (symbol_end) begin
            symbol <= symbol + 2'd1;
          end
          if (last_word) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (cover_mode && metric_final) begin
            if ({metric_zero, 10'd0} >= metric_one && {metric_zero, 10'd0} >= metric_two) begin
              cover_choice <= 2'd0;
            end else if (metric_one >= metric_two) begin
              cover_choice <= 2'd1;
            end else begin
              cover_choice <= 2'd2;
            end
            mode <= DMRS_ESTIMATE;
            state <= RESTART;
          end
          if (!cover_mode && writing && write_remaining == 3'd1 && write_last) begin
            est_done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The sums of one PRB must be scaled before the next PRB ends. Checked on the falling edge,
  // because until the first rising edge the registered reset still holds its power-up value.
  always_ff @(negedge clk) begin
    if (rst_n && estimate_ready) begin
      assert (!writing || write_remaining == 3'd1);
    end
  end

endmodule
