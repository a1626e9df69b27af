// Tree schedule of the list decoder. The code tree is walked in groups of 16 leaves: upper operations bring the
// group's 16 LLRs down from the channel and bank levels, lower operations and leaves run in the register file,
// and a finished left node of 32 or more leaves has its partial sums combined word by word. Every command leaves
// this module from a register one cycle before the cycle it acts in, or is delayed along its pipeline here.
// Level k holds nodes of 2^k LLRs, and the root is level 7, 8 or 9.
module scl_ctrl (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1:0]    cfg_n_select,
  input  logic [511:0]  cfg_frozen_mask,
  input  logic          scl_start,
  output logic          scl_done,
  output logic          scl_busy,
  output logic          decoding,

  // macros
  output logic          chllr_ce,
  output logic [5:0]    chllr_addr,
  output logic          bank_ce,
  output logic          bank_we,
  output logic [5:0]    bank_addr,

  // upper units
  output logic          stage16_write,
  output logic          stage16_half,
  output logic          pe_g,
  output logic          xbar_pre_valid,
  output logic          xbar_pre_channel,
  output logic          xbar_pre_channel_half,
  output logic [3:0]    xbar_pre_level,
  output logic [8:1]    llr_level_own,

  // lower operations and leaves
  output logic          low_pre_valid,
  output logic [1:0]    low_pre_level,
  output logic          low_pre_half,
  output logic          low_valid,
  output logic [1:0]    low_level,
  output logic          low_half,
  output logic          low_g,
  output logic          low_pair,
  output logic          low_leaf,
  output logic          low_info,
  output logic [3:0]    low_leaf_index,
  output logic          low_level4_own,

  // survivors
  input  logic          sort_in_valid,
  input  logic          sort_out_valid,
  output logic          split,
  output logic [3:0]    split_leaf_index,
  output logic          split_level4_own,

  // upper partial sums
  output logic          sums_pre_valid,
  output logic          sums_pre_half,
  output logic [3:0]    sums_pre_level,
  output logic [4:0]    sums_pre_word,
  output logic          combine_valid,
  output logic          combine_start,
  output logic          combine_low_half,
  output logic          combine_last,
  output logic [4:0]    combine_word,
  output logic [8:4]    sums_level_own,

  // path state
  output logic          clear,
  output logic          check_start,
  input  logic          check_done
);

  localparam int INFO_BITS = 88;

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    GROUP_START,
    UPPER,
    UPPER_DRAIN,
    UPPER_WRITE,
    DESCEND,
    LEAF,
    LOOP_WAIT,
    COMBINE,
    COMBINE_DRAIN,
    FINISH,
    CHECK
  } state_t;

  typedef enum logic [1:0] {
    SLOT_A,
    SLOT_B,
    SLOT_W
  } slot_t;

  function automatic logic [5:0] bank_base(input logic [3:0] level);
    case (level)
      4'd8: return 6'd0;
      4'd7: return 6'd16;
      4'd6: return 6'd24;
      default: return 6'd28;
    endcase
  endfunction

  function automatic logic [4:0] word_base(input logic [3:0] level);
    return 5'((5'd1 << (level - 4'd4)) - 5'd1);
  endfunction

  function automatic logic [2:0] trailing_zeros(input logic [4:0] value);
    for (int i = 0; i < 5; i++) begin
      if (value[i]) begin
        return 3'(i);
      end
    end
    return 3'd5;
  endfunction

  // Next read level of a combination: level m is read when it is the last level or bit m - 3 of the word is 0
  function automatic logic [3:0] combine_level(input logic [3:0] first, input logic [3:0] last,
                                               input logic [3:0] word);
    for (int m = 4; m <= 7; m++) begin
      if (4'(m) >= first && 4'(m) <= last && (4'(m) == last || !word[m-3])) begin
        return 4'(m);
      end
    end
    return last;
  endfunction

  state_t state;
  slot_t slot;
  logic [3:0] root_level;
  logic [4:0] group;
  logic [4:0] group_last;
  logic [15:0] group_mask;
  logic [6:0] info_count;
  logic [3:0] op_level;
  logic op_g;
  logic [3:0] op_word;
  logic [3:0] leaf;
  logic [1:0] descend_level;
  logic descend_half;
  logic descend_g;
  logic [2:0] wait_count;
  logic [3:0] combine_top;
  logic [3:0] combine_word_index;
  logic [3:0] combine_read_level;
  logic combine_first_read;

  // Registered commands
  logic chllr_ce_next;
  logic [5:0] chllr_addr_next;
  logic bank_ce_next;
  logic bank_we_next;
  logic [5:0] bank_addr_next;
  logic [8:1] upper_own_next;
  logic pe_next_valid;
  logic pe_next_half;
  logic pe_next_g;
  logic pe_next_channel;
  logic pe_next_channel_half;
  logic [3:0] pe_next_level;
  logic low_next_valid;
  logic [1:0] low_next_level;
  logic low_next_half;
  logic low_next_g;
  logic low_next_pair;
  logic low_next_leaf;
  logic low_next_info;
  logic [3:0] low_next_leaf_index;
  logic sums_next_valid;
  logic sums_next_half;
  logic [3:0] sums_next_level;
  logic [4:0] sums_next_word;
  logic combine_next_valid;
  logic combine_next_start;
  logic combine_next_low_half;
  logic combine_next_last;
  logic [4:0] combine_next_word;
  logic [8:4] sums_own_next;
  logic clear_next;
  logic check_next;
  logic done_next;

  // Next state
  state_t state_next;
  slot_t slot_next;
  logic [3:0] root_level_next;
  logic [4:0] group_next;
  logic [15:0] group_mask_next;
  logic [6:0] info_count_next;
  logic [3:0] op_level_next;
  logic op_g_next;
  logic [3:0] op_word_next;
  logic [3:0] leaf_next;
  logic [1:0] descend_level_next;
  logic descend_half_next;
  logic descend_g_next;
  logic [2:0] wait_count_next;
  logic [3:0] combine_top_next;
  logic [3:0] combine_word_index_next;
  logic [3:0] combine_read_level_next;
  logic combine_first_read_next;
  logic busy_next;

  logic info_here;
  logic info_after;
  logic [3:0] words;
  logic root_op;
  logic [3:0] after_leaf;
  logic leaf_done_next_group;

  assign group_last = 5'((6'd1 << (root_level - 4'd4)) - 6'd1);
  assign words = 4'((5'd1 << (op_level - 4'd4)) - 5'd1);
  assign root_op = (op_level == root_level - 4'd1);
  assign info_here = group_mask[leaf] && (info_count < 7'(INFO_BITS));
  assign info_after = group_mask[leaf | 4'd1] && (info_count < 7'(INFO_BITS));

  always_comb begin
    state_next = state;
    slot_next = slot;
    root_level_next = root_level;
    group_next = group;
    group_mask_next = group_mask;
    info_count_next = info_count;
    op_level_next = op_level;
    op_g_next = op_g;
    op_word_next = op_word;
    leaf_next = leaf;
    descend_level_next = descend_level;
    descend_half_next = descend_half;
    descend_g_next = descend_g;
    wait_count_next = wait_count;
    combine_top_next = combine_top;
    combine_word_index_next = combine_word_index;
    combine_read_level_next = combine_read_level;
    combine_first_read_next = combine_first_read;
    busy_next = scl_busy;

    chllr_ce_next = 1'b0;
    chllr_addr_next = chllr_addr;
    bank_ce_next = 1'b0;
    bank_we_next = 1'b0;
    bank_addr_next = bank_addr;
    upper_own_next = '0;
    pe_next_valid = 1'b0;
    pe_next_half = 1'b0;
    pe_next_g = op_g;
    pe_next_channel = root_op;
    pe_next_channel_half = op_word[0];
    pe_next_level = op_level + 4'd1;
    low_next_valid = 1'b0;
    low_next_level = descend_level;
    low_next_half = descend_half;
    low_next_g = descend_g;
    low_next_pair = 1'b0;
    low_next_leaf = 1'b0;
    low_next_info = 1'b0;
    low_next_leaf_index = leaf;
    sums_next_valid = 1'b0;
    sums_next_half = 1'b0;
    sums_next_level = op_level;
    sums_next_word = word_base(op_level) + 5'(op_word);
    combine_next_valid = 1'b0;
    combine_next_start = combine_first_read;
    combine_next_low_half = combine_word_index[0];
    combine_next_last = (combine_read_level == combine_top - 4'd1);
    combine_next_word = word_base(combine_top) + 5'(combine_word_index);
    sums_own_next = '0;
    clear_next = 1'b0;
    check_next = 1'b0;
    done_next = 1'b0;

    // leaf after the current leaf command, and whether it ends the group
    after_leaf = leaf + 4'd1;
    leaf_done_next_group = (leaf == 4'd15);

    case (state)
      IDLE: begin
        if (scl_start) begin
          busy_next = 1'b1;
          root_level_next = 4'd7 + 4'(cfg_n_select);
          state_next = CLEAR;
        end
      end

      CLEAR: begin
        clear_next = 1'b1;
        group_next = '0;
        info_count_next = '0;
        state_next = GROUP_START;
      end

      GROUP_START: begin
        group_mask_next = cfg_frozen_mask[16*group +: 16];
        leaf_next = '0;
        op_word_next = '0;
        slot_next = SLOT_A;
        if (group == 5'd0) begin
          op_level_next = root_level - 4'd1;
          op_g_next = 1'b0;
        end else begin
          op_level_next = 4'd4 + 4'(trailing_zeros(group));
          op_g_next = 1'b1;
        end
        state_next = UPPER;
      end

      // Word k of an operation: read A, read B, write word k - 1
      UPPER: begin
        case (slot)
          SLOT_A: begin
            if (op_word == 4'd0) begin
              upper_own_next[op_level] = 1'b1;
            end
            if (root_op) begin
              chllr_ce_next = 1'b1;
              chllr_addr_next = 6'(op_word >> 1);
            end else begin
              bank_ce_next = 1'b1;
              bank_addr_next = bank_base(op_level + 4'd1) + 6'(op_word);
            end
            pe_next_valid = 1'b1;
            pe_next_half = 1'b0;
            sums_next_valid = op_g;
            slot_next = SLOT_B;
          end
          SLOT_B: begin
            if (root_op) begin
              chllr_ce_next = 1'b1;
              chllr_addr_next = 6'(op_word >> 1) + 6'(6'd1 << (root_level - 4'd6));
            end else begin
              bank_ce_next = 1'b1;
              bank_addr_next = bank_base(op_level + 4'd1) + 6'(op_word) + 6'(words) + 6'd1;
            end
            pe_next_valid = 1'b1;
            pe_next_half = 1'b1;
            sums_next_valid = op_g;
            sums_next_half = 1'b1;
            slot_next = SLOT_W;
          end
          default: begin
            if (op_word != 4'd0 && op_level != 4'd4) begin
              bank_ce_next = 1'b1;
              bank_we_next = 1'b1;
              bank_addr_next = bank_base(op_level) + 6'(op_word) - 6'd1;
            end
            slot_next = SLOT_A;
            if (op_word != words) begin
              op_word_next = op_word + 4'd1;
            end else if (op_level == 4'd4) begin
              descend_level_next = 2'd3;
              descend_half_next = 1'b0;
              descend_g_next = 1'b0;
              state_next = DESCEND;
            end else begin
              state_next = UPPER_DRAIN;
            end
          end
        endcase
      end

      UPPER_DRAIN: begin
        state_next = UPPER_WRITE;
      end

      UPPER_WRITE: begin
        bank_ce_next = 1'b1;
        bank_we_next = 1'b1;
        bank_addr_next = bank_base(op_level) + 6'(words);
        op_level_next = op_level - 4'd1;
        op_g_next = 1'b0;
        op_word_next = '0;
        slot_next = SLOT_A;
        state_next = UPPER;
      end

      // Lower operations down to the 2-LLR stage of the next leaf
      DESCEND: begin
        low_next_valid = 1'b1;
        if (descend_level == 2'd3 && !descend_half) begin
          descend_half_next = 1'b1;
        end else if (descend_level == 2'd1) begin
          state_next = LEAF;
        end else begin
          descend_level_next = descend_level - 2'd1;
          descend_half_next = 1'b0;
          descend_g_next = 1'b0;
        end
      end

      // Leaf read: a frozen pair, a single frozen leaf or an information leaf
      LEAF: begin
        low_next_valid = 1'b1;
        low_next_level = 2'd0;
        low_next_half = 1'b0;
        low_next_leaf = 1'b1;
        low_next_g = leaf[0];
        if (!leaf[0] && !info_here && !info_after) begin
          low_next_pair = 1'b1;
          after_leaf = leaf + 4'd2;
          leaf_done_next_group = (leaf == 4'd14);
        end else if (info_here) begin
          low_next_info = 1'b1;
          info_count_next = info_count + 7'd1;
        end
        leaf_next = after_leaf;
        if (info_here) begin
          wait_count_next = 3'd5;
          state_next = LOOP_WAIT;
        end else if (leaf_done_next_group) begin
          state_next = COMBINE;
        end else if (after_leaf[0]) begin
          state_next = LEAF;
        end else begin
          descend_level_next = 2'(trailing_zeros({1'b0, after_leaf}));
          descend_half_next = 1'b0;
          descend_g_next = 1'b1;
          state_next = DESCEND;
        end
        if (leaf_done_next_group) begin
          combine_top_next = 4'd4 + 4'(trailing_zeros(~group));
          combine_word_index_next = '0;
          combine_first_read_next = 1'b1;
          combine_read_level_next = combine_level(4'd4, 4'd3 + 4'(trailing_zeros(~group)), 4'd0);
        end
      end

      LOOP_WAIT: begin
        wait_count_next = wait_count - 3'd1;
        if (wait_count == 3'd0) begin
          if (leaf == 4'd0) begin
            state_next = COMBINE;
          end else if (leaf[0]) begin
            state_next = LEAF;
          end else begin
            descend_level_next = 2'(trailing_zeros({1'b0, leaf}));
            descend_half_next = 1'b0;
            descend_g_next = 1'b1;
            state_next = DESCEND;
          end
        end
      end

      // Partial sums of a finished left node of 2^t leaves, t >= 5, one read a cycle
      COMBINE: begin
        if (group == group_last) begin
          state_next = FINISH;
          wait_count_next = 3'd7;
        end else if (combine_top == 4'd4) begin
          group_next = group + 5'd1;
          state_next = GROUP_START;
        end else begin
          if (combine_word_index == 4'd0 && combine_first_read) begin
            sums_own_next[combine_top] = 1'b1;
          end
          sums_next_valid = 1'b1;
          sums_next_half = combine_word_index[2'(combine_read_level - 4'd4)];
          sums_next_level = combine_read_level;
          sums_next_word = word_base(combine_read_level)
                         + 5'(combine_word_index & 4'((5'd1 << (combine_read_level - 4'd4)) - 5'd1));
          combine_next_valid = 1'b1;
          if (combine_read_level != combine_top - 4'd1) begin
            combine_first_read_next = 1'b0;
            combine_read_level_next = combine_level(combine_read_level + 4'd1, combine_top - 4'd1,
                                                    combine_word_index);
          end else if (combine_word_index != 4'((5'd1 << (combine_top - 4'd4)) - 5'd1)) begin
            combine_first_read_next = 1'b1;
            combine_word_index_next = combine_word_index + 4'd1;
            combine_read_level_next = combine_level(4'd4, combine_top - 4'd1, combine_word_index + 4'd1);
          end else begin
            state_next = COMBINE_DRAIN;
          end
        end
      end

      COMBINE_DRAIN: begin
        group_next = group + 5'd1;
        state_next = GROUP_START;
      end

      FINISH: begin
        wait_count_next = wait_count - 3'd1;
        if (wait_count == 3'd0) begin
          check_next = 1'b1;
          state_next = CHECK;
        end
      end

      default: begin
        if (check_done) begin
          done_next = 1'b1;
          busy_next = 1'b0;
          state_next = IDLE;
        end
      end
    endcase
  end

  // State
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= SLOT_A;
      scl_busy <= 1'b0;
    end else begin
      state <= state_next;
      slot <= slot_next;
      scl_busy <= busy_next;
    end
  end

  always_ff @(posedge clk) begin
    root_level <= root_level_next;
    group <= group_next;
    group_mask <= group_mask_next;
    info_count <= info_count_next;
    op_level <= op_level_next;
    op_g <= op_g_next;
    op_word <= op_word_next;
    leaf <= leaf_next;
    descend_level <= descend_level_next;
    descend_half <= descend_half_next;
    descend_g <= descend_g_next;
    wait_count <= wait_count_next;
    combine_top <= combine_top_next;
    combine_word_index <= combine_word_index_next;
    combine_read_level <= combine_read_level_next;
    combine_first_read <= combine_first_read_next;
  end

  // Leaf of the survivors in flight, taken at its read
  always_ff @(posedge clk) begin
    if (low_valid && low_leaf && low_info) begin
      split_leaf_index <= low_leaf_index;
      split_level4_own <= low_level4_own;
    end
  end

  // Macro commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chllr_ce <= 1'b0;
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
      decoding <= 1'b0;
    end else begin
      chllr_ce <= chllr_ce_next;
      bank_ce <= bank_ce_next;
      bank_we <= bank_we_next;
      decoding <= busy_next;
    end
  end

  always_ff @(posedge clk) begin
    chllr_addr <= chllr_addr_next;
    bank_addr <= bank_addr_next;
  end

  // Upper unit pipeline: read, crossbar select, unit
  logic pe_read_valid;
  logic pe_read_half;
  logic pe_read_g;
  logic pe_read_channel;
  logic pe_read_channel_half;
  logic [3:0] pe_read_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_read_valid <= 1'b0;
      xbar_pre_valid <= 1'b0;
      stage16_write <= 1'b0;
      llr_level_own <= '0;
    end else begin
      pe_read_valid <= pe_next_valid;
      xbar_pre_valid <= pe_read_valid;
      stage16_write <= xbar_pre_valid;
      llr_level_own <= upper_own_next;
      if (low_next_valid && !low_next_leaf) begin
        llr_level_own[4'(low_next_level)] <= 1'b1;
      end
    end
  end

  logic xbar_pre_half;
  logic xbar_pre_g;

  always_ff @(posedge clk) begin
    pe_read_half <= pe_next_half;
    pe_read_g <= pe_next_g;
    pe_read_channel <= pe_next_channel;
    pe_read_channel_half <= pe_next_channel_half;
    pe_read_level <= pe_next_level;
    xbar_pre_half <= pe_read_half;
    xbar_pre_g <= pe_read_g;
    xbar_pre_channel <= pe_read_channel;
    xbar_pre_channel_half <= pe_read_channel_half;
    xbar_pre_level <= pe_read_level;
    stage16_half <= xbar_pre_half;
    pe_g <= xbar_pre_g;
  end

  // Lower pipeline: crossbar select, operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_pre_valid <= 1'b0;
      low_valid <= 1'b0;
    end else begin
      low_pre_valid <= low_next_valid;
      low_valid <= low_pre_valid;
    end
  end

  logic low_pre_g;
  logic low_pre_pair;
  logic low_pre_leaf;
  logic low_pre_info;
  logic [3:0] low_pre_leaf_index;
  logic low_pre_level4_own;

  always_ff @(posedge clk) begin
    low_pre_level <= low_next_level;
    low_pre_half <= low_next_half;
    low_pre_g <= low_next_g;
    low_pre_pair <= low_next_pair;
    low_pre_leaf <= low_next_leaf;
    low_pre_info <= low_next_info;
    low_pre_leaf_index <= low_next_leaf_index;
    low_pre_level4_own <= !group[0];
    low_level <= low_pre_level;
    low_half <= low_pre_half;
    low_g <= low_pre_g;
    low_pair <= low_pre_pair;
    low_leaf <= low_pre_leaf;
    low_info <= low_pre_info;
    low_leaf_index <= low_pre_leaf_index;
    low_level4_own <= low_pre_level4_own;
  end

  // Partial-sum pipeline: request, read, combination
  logic combine_pre_valid;
  logic combine_read_valid;
  logic combine_pre_start;
  logic combine_pre_low_half;
  logic combine_pre_last;
  logic [4:0] combine_pre_word;
  logic combine_read_start;
  logic combine_read_low_half;
  logic combine_read_last;
  logic [4:0] combine_read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_pre_valid <= 1'b0;
      combine_pre_valid <= 1'b0;
      combine_read_valid <= 1'b0;
      combine_valid <= 1'b0;
      sums_level_own <= '0;
      clear <= 1'b0;
      check_start <= 1'b0;
      scl_done <= 1'b0;
    end else begin
      sums_pre_valid <= sums_next_valid;
      combine_pre_valid <= combine_next_valid;
      combine_read_valid <= combine_pre_valid;
      combine_valid <= combine_read_valid;
      sums_level_own <= sums_own_next;
      clear <= clear_next;
      check_start <= check_next;
      scl_done <= done_next;
    end
  end

  always_ff @(posedge clk) begin
    sums_pre_half <= sums_next_half;
    sums_pre_level <= sums_next_level;
    sums_pre_word <= sums_next_word;
    combine_pre_start <= combine_next_start;
    combine_pre_low_half <= combine_next_low_half;
    combine_pre_last <= combine_next_last;
    combine_pre_word <= combine_next_word;
    combine_read_start <= combine_pre_start;
    combine_read_low_half <= combine_pre_low_half;
    combine_read_last <= combine_pre_last;
    combine_read_word <= combine_pre_word;
    combine_start <= combine_read_start;
    combine_low_half <= combine_read_low_half;
    combine_last <= combine_read_last;
    combine_word <= combine_read_word;
  end

  assign split = sort_out_valid;

  // Survivor loop checks
  // The leaf read of an information bit must see its survivors written within 7 cycles, so the next leaf reads
  // them on the 8th, and two adjacent information leaves start their sorts at most 8 cycles apart.
  logic [3:0] loop_age;
  logic loop_open;
  logic [3:0] sort_interval;
  logic previous_leaf_info;
  logic adjacent_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_open <= 1'b0;
      loop_age <= '0;
      sort_interval <= '0;
      previous_leaf_info <= 1'b0;
      adjacent_info <= 1'b0;
    end else begin
      if (low_valid && low_leaf && low_info) begin
        loop_open <= 1'b1;
        loop_age <= 4'd1;
      end else if (sort_out_valid) begin
        loop_open <= 1'b0;
      end else if (loop_open && loop_age != 4'd15) begin
        loop_age <= loop_age + 4'd1;
      end
      if (sort_in_valid) begin
        sort_interval <= 4'd1;
      end else if (sort_interval != 4'd15) begin
        sort_interval <= sort_interval + 4'd1;
      end
      if (low_valid) begin
        previous_leaf_info <= low_leaf & low_info;
      end
      if (low_valid && low_leaf && low_info) begin
        adjacent_info <= previous_leaf_info;
      end
    end
  end

  // Checked on the falling edge, because until the first rising edge the registered reset still
  // holds its power-up value.
  always_ff @(negedge clk) begin
    if (rst_n && sort_out_valid) begin
      survivor_loop_length: assert (loop_open && loop_age <= 4'd7);
    end
    if (rst_n && sort_in_valid && adjacent_info) begin
      survivor_loop_interval: assert (sort_interval <= 4'd8);
    end
  end

endmodule
