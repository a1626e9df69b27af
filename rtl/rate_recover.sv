// Rate recovery into the channel LLR SRAM by read-modify-write of half words
//
// LLR pairs arrive in order of k and are queued. Each pair's position n in the interleaved
// sequence gives its code bit J(n), and so its half word (16 code bits) and pair slot. Pairs
// of one half word are gathered in an update until a pair lands elsewhere or finds its slot
// taken, and each update is then read, combined with sat31 and written back. The words are
// zeroed first, and for shortening the positions from E to N - 1 follow the LLRs as pairs of
// +31. A pass over the SRAM takes four cycles per update.
module rate_recover (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   n_select,
  input  logic [9:0]   coded_bits,
  input  logic         puncturing,
  input  logic         shortening,
  input  logic         demap_start,
  input  logic         llr_valid,
  input  logic         llr_last,
  input  logic [11:0]  llr_values,
  output logic         credit_return,
  output logic         demap_done,
  output logic         chllr_en,
  output logic         chllr_we,
  output logic [5:0]   chllr_addr,
  output logic [191:0] chllr_wdata,
  input  logic [191:0] chllr_rdata
);

  localparam int QUEUE_DEPTH = 12;
  localparam logic [4:0] PATTERN [32] = '{
    5'd0, 5'd1, 5'd2, 5'd4, 5'd3, 5'd5, 5'd6, 5'd7, 5'd8, 5'd16, 5'd9, 5'd17, 5'd10, 5'd18, 5'd11, 5'd19,
    5'd12, 5'd20, 5'd13, 5'd21, 5'd14, 5'd22, 5'd15, 5'd23, 5'd24, 5'd25, 5'd26, 5'd28, 5'd27, 5'd29, 5'd30, 5'd31
  };

  typedef struct packed {
    logic        last;
    logic [11:0] values;
  } entry_t;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_INIT,
    ENGINE_READ,
    ENGINE_WAIT,
    ENGINE_MERGE
  } engine_t;

  logic [9:0] code_length;
  logic [4:0] word_mask;

  assign code_length = 10'd128 << n_select;
  assign word_mask = (5'd4 << n_select) - 5'd1;

  // half word and pair slot of position n
  function automatic logic [7:0] position_key(input logic [8:0] n, input logic [1:0] select);
    logic [4:0] block;
    logic [8:0] offset;
    logic [8:0] code_bit;
    block = 5'(n >> (3'(select) + 3'd2));
    offset = n & ((9'd4 << select) - 9'd1);
    code_bit = (9'(PATTERN[block]) << (3'(select) + 3'd2)) | offset;
    return {code_bit[8:4], code_bit[3:1]};
  endfunction

  function automatic logic [8:0] wrap(input logic [9:0] n, input logic [9:0] length);
    return (n >= length) ? 9'(n - length) : n[8:0];
  endfunction

  // queue
  entry_t     queue [QUEUE_DEPTH];
  logic [3:0] queue_write;
  logic [3:0] queue_read;
  logic [3:0] queue_count;
  logic       queue_pop;
  entry_t     queue_head;

  assign queue_head = queue[queue_read];

  always_ff @(posedge clk) begin
    if (llr_valid) begin
      queue[queue_write] <= '{last: llr_last, values: llr_values};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (llr_valid) begin
        queue_write <= (queue_write == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_read + 4'd1;
      end
      queue_count <= queue_count + 4'(llr_valid) - 4'(queue_pop);
    end
  end

  assign credit_return = queue_pop;

  // head: the next one or two pairs with their keys
  logic        active;
  logic        stream_end;
  logic [8:0]  fill_remaining;
  logic [8:0]  next_a;
  logic [8:0]  next_b;
  logic        head_valid;
  logic        head_double;
  logic        head_half;
  logic [11:0] head_values;
  logic [7:0]  head_key [2];
  logic        source_valid;
  logic        source_double;
  logic        source_last;
  logic [11:0] source_values;
  logic        head_free;
  logic        head_load;
  logic        head_take_first;
  logic        filling;
  logic        engine_free;

  assign filling = stream_end & (fill_remaining != 9'd0);
  assign source_valid = active & ((queue_count != 4'd0) | filling);
  assign source_double = filling & (fill_remaining != 9'd1);
  assign source_last = filling ? 1'b0 : queue_head.last;
  assign source_values = filling ? {2{6'd31}} : queue_head.values;
  assign head_load = source_valid & head_free;
  assign queue_pop = head_load & ~filling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      stream_end <= 1'b0;
      fill_remaining <= '0;
      next_a <= '0;
      next_b <= '0;
      head_valid <= 1'b0;
      head_double <= 1'b0;
      head_half <= 1'b0;
    end else begin
      if (demap_start) begin
        active <= 1'b1;
        stream_end <= 1'b0;
        fill_remaining <= shortening ? 9'((code_length - coded_bits) >> 1) : 9'd0;
        next_a <= puncturing ? 9'(code_length - coded_bits) : 9'd0;
        next_b <= puncturing ? 9'(code_length - coded_bits + 10'd2) : 9'd2;
      end else if (head_load) begin
        next_a <= source_double ? wrap(10'(next_b) + 10'd2, code_length) : next_b;
        next_b <= wrap(10'(next_b) + (source_double ? 10'd4 : 10'd2), code_length);
        if (source_last) begin
          stream_end <= 1'b1;
        end
        if (filling) begin
          fill_remaining <= fill_remaining - (source_double ? 9'd2 : 9'd1);
        end
      end else if (demap_done) begin
        active <= 1'b0;
      end

      if (head_load) begin
        head_valid <= 1'b1;
        head_double <= source_double;
        head_half <= 1'b0;
      end else if (head_free) begin
        head_valid <= 1'b0;
      end else if (head_take_first) begin
        head_half <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_values <= source_values;
      head_key[0] <= position_key(next_a, n_select);
      head_key[1] <= position_key(next_b, n_select);
    end
  end

  // update builder
  logic        update_open;
  logic [4:0]  update_half_word;
  logic [7:0]  update_taken;
  logic [5:0]  update_values [16];
  logic [7:0]  key_a;
  logic [7:0]  key_b;
  logic [11:0] pair_a;
  logic [11:0] pair_b;
  logic        has_b;
  logic        fits_a;
  logic        b_joins;
  logic        close;
  logic        take_a;
  logic        take_b;
  logic        start_new;
  logic        flush;

  // a head of two pairs only comes from the shortening fill, so both pairs are +31
  assign key_a = head_half ? head_key[1] : head_key[0];
  assign pair_a = head_values;
  assign key_b = head_key[1];
  assign pair_b = {2{6'd31}};
  assign has_b = head_double & ~head_half;
  assign fits_a = update_open && update_half_word == key_a[7:3] && !update_taken[key_a[2:0]];

  always_comb begin
    close = 1'b0;
    take_a = 1'b0;
    take_b = 1'b0;
    start_new = 1'b0;
    b_joins = 1'b0;
    if (head_valid) begin
      if (fits_a) begin
        take_a = 1'b1;
        b_joins = key_b[7:3] == key_a[7:3] && !update_taken[key_b[2:0]];
        if (has_b && b_joins) begin
          take_b = 1'b1;
        end else if (has_b && engine_free) begin
          close = 1'b1;
          start_new = 1'b1;
          take_b = 1'b1;
        end
      end else if (!update_open || engine_free) begin
        close = update_open;
        start_new = 1'b1;
        take_a = 1'b1;
        b_joins = key_b[7:3] == key_a[7:3];
        take_b = has_b & b_joins;
      end
    end
  end

  assign flush = active & stream_end & ~filling & ~head_valid & update_open & engine_free;
  assign head_free = ~head_valid | (take_a & (take_b | ~has_b));
  assign head_take_first = take_a & has_b & ~take_b;

  // update handed to the engine: the open update, with pair a when it fitted
  logic [7:0]  closing_taken;
  logic [5:0]  closing_values [16];

  always_comb begin
    closing_taken = update_taken;
    for (int s = 0; s < 16; s++) begin
      closing_values[s] = update_values[s];
    end
    if (fits_a) begin
      closing_taken[key_a[2:0]] = 1'b1;
      closing_values[2*key_a[2:0]] = pair_a[5:0];
      closing_values[2*key_a[2:0]+1] = pair_a[11:6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_open <= 1'b0;
      update_half_word <= '0;
      update_taken <= '0;
    end else begin
      if (start_new && fits_a) begin
        update_half_word <= key_b[7:3];
        update_taken <= 8'd1 << key_b[2:0];
      end else if (start_new) begin
        update_half_word <= key_a[7:3];
        update_taken <= (8'd1 << key_a[2:0]) | (take_b ? 8'd1 << key_b[2:0] : 8'd0);
      end else if (take_a) begin
        update_taken <= update_taken | (8'd1 << key_a[2:0]) | (take_b ? 8'd1 << key_b[2:0] : 8'd0);
      end

      if (start_new) begin
        update_open <= 1'b1;
      end else if (flush) begin
        update_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_a && !(start_new && fits_a)) begin
      update_values[2*key_a[2:0]] <= pair_a[5:0];
      update_values[2*key_a[2:0]+1] <= pair_a[11:6];
    end
    if (take_b) begin
      update_values[2*key_b[2:0]] <= pair_b[5:0];
      update_values[2*key_b[2:0]+1] <= pair_b[11:6];
    end
  end

  // read-modify-write engine
  engine_t     engine;
  logic [4:0]  engine_half_word;
  logic [7:0]  engine_taken;
  logic [5:0]  engine_values [16];
  logic [3:0]  init_address;
  logic [191:0] read_word;
  logic [95:0] old_half;
  logic [95:0] new_half;
  logic        engine_half;
  logic [3:0]  engine_word;

  assign engine_free = engine == ENGINE_IDLE & ~demap_start;
  assign engine_half = |(engine_half_word & (word_mask + 5'd1));
  assign engine_word = 4'(engine_half_word & word_mask);
  assign old_half = engine_half ? read_word[191:96] : read_word[95:0];

  for (genvar s = 0; s < 16; s++) begin : g_combine
    logic signed [6:0] total;
    assign total = 7'(signed'(old_half[6*s +: 6])) + 7'(signed'(engine_values[s]));
    assign new_half[6*s +: 6] = !engine_taken[s/2] ? old_half[6*s +: 6] :
                                (total > 7'sd31) ? 6'd31 :
                                (total < -7'sd31) ? 6'h21 : total[5:0];
  end

  always_ff @(posedge clk) begin
    read_word <= chllr_rdata;
    if ((close || flush) && engine_free) begin
      engine_half_word <= update_half_word;
      engine_taken <= closing_taken;
      for (int s = 0; s < 16; s++) begin
        engine_values[s] <= closing_values[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine <= ENGINE_IDLE;
      init_address <= '0;
      chllr_en <= 1'b0;
      chllr_we <= 1'b0;
      chllr_addr <= '0;
      chllr_wdata <= '0;
      demap_done <= 1'b0;
    end else begin
      chllr_en <= 1'b0;
      chllr_we <= 1'b0;
      demap_done <= 1'b0;
      case (engine)
        ENGINE_IDLE: begin
          if (demap_start) begin
            init_address <= '0;
            engine <= ENGINE_INIT;
          end else if (close || flush) begin
            chllr_en <= 1'b1;
            chllr_addr <= 6'(update_half_word & word_mask);
            engine <= ENGINE_READ;
          end else if (active && stream_end && !filling && !head_valid && !update_open && !demap_done) begin
            demap_done <= 1'b1;
          end
        end
        ENGINE_INIT: begin
          chllr_en <= 1'b1;
          chllr_we <= 1'b1;
          chllr_addr <= 6'(init_address);
          chllr_wdata <= '0;
          init_address <= init_address + 4'd1;
          if (5'(init_address) == word_mask) begin
            engine <= ENGINE_IDLE;
          end
        end
        ENGINE_READ: begin
          engine <= ENGINE_WAIT;
        end
        ENGINE_WAIT: begin
          engine <= ENGINE_MERGE;
        end
        default: begin
          chllr_en <= 1'b1;
          chllr_we <= 1'b1;
          chllr_addr <= 6'(engine_word);
          chllr_wdata <= engine_half ? {new_half, read_word[95:0]} : {read_word[191:96], new_half};
          engine <= ENGINE_IDLE;
        end
      endcase
    end
  end

endmodule
