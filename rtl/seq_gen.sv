// Gold sequence generators for the DMRS and for the data scrambling
//
// Both start from the state after the 1,600-step warm-up. The x1 state there is a constant,
// and the x2 state is the seed multiplied by the 1,600-step jump matrix, which the constant
// functions below derive from the x2 recursion at elaboration. The DMRS seed of each symbol
// is the candidate's product (14 n_s + l + 1)(2 N_ID + 1) mod 2^14, formed by shift and add
// when a candidate is taken, plus (2 N_ID + 1) per later symbol. The next symbol's warm state
// is prepared while the current symbol runs.
module seq_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cfg_scramble_id,
  input  logic [3:0]  cfg_first_symbol,
  input  logic [6:0]  slot,
  input  logic        cand_take,
  output logic        dmrs_ready,
  input  logic        dmrs_restart,
  input  logic        dmrs_load,
  input  logic        dmrs_step,
  output logic [1:0]  dmrs_bits,
  input  logic        scramble_restart,
  input  logic        scramble_step_two,
  input  logic        scramble_step_four,
  output logic [3:0]  scramble_bits
);

  localparam int WARM_UP = 1600;

  function automatic logic [30:0] x1_after_warm_up();
    logic [WARM_UP+30:0] sequence_bits;
    sequence_bits = '0;
    sequence_bits[0] = 1'b1;
    for (int n = 0; n < WARM_UP; n++) begin
      sequence_bits[n+31] = sequence_bits[n+3] ^ sequence_bits[n];
    end
    return sequence_bits[WARM_UP +: 31];
  endfunction

  // row i gives x2(1600 + i) as a sum of the seed bits
  function automatic logic [30:0][30:0] x2_jump_rows();
    logic [30:0] terms [WARM_UP+31];
    logic [30:0][30:0] rows;
    for (int n = 0; n < 31; n++) begin
      terms[n] = 31'(1) << n;
    end
    for (int n = 0; n < WARM_UP; n++) begin
      terms[n+31] = terms[n+3] ^ terms[n+2] ^ terms[n+1] ^ terms[n];
    end
    for (int i = 0; i < 31; i++) begin
      rows[i] = terms[WARM_UP+i];
    end
    return rows;
  endfunction

  localparam logic [30:0] X1_WARM = x1_after_warm_up();
  localparam logic [30:0][30:0] X2_JUMP = x2_jump_rows();

  function automatic logic [30:0] jump(input logic [30:0] seed);
    logic [30:0] state;
    for (int i = 0; i < 31; i++) begin
      state[i] = ^(X2_JUMP[i] & seed);
    end
    return state;
  endfunction

  function automatic logic [30:0] advance_x1(input logic [30:0] state, input int steps);
    logic [30:0] next_state;
    logic [34:0] extended;
    extended = {4'b0000, state};
    for (int m = 0; m < steps; m++) begin
      extended[31+m] = extended[3+m] ^ extended[m];
    end
    next_state = extended[steps +: 31];
    return next_state;
  endfunction

  function automatic logic [30:0] advance_x2(input logic [30:0] state, input int steps);
    logic [30:0] next_state;
    logic [34:0] extended;
    extended = {4'b0000, state};
    for (int m = 0; m < steps; m++) begin
      extended[31+m] = extended[3+m] ^ extended[2+m] ^ extended[1+m] ^ extended[m];
    end
    next_state = extended[steps +: 31];
    return next_state;
  endfunction

  logic [13:0] seed_increment;
  logic [10:0] symbol_factor;
  logic [13:0] product;
  logic [3:0]  product_steps;
  logic        product_ready;
  logic [13:0] symbol_seed;
  logic        restart_pending;
  logic [30:0] dmrs_warm;
  logic        dmrs_warm_valid;
  logic [30:0] scramble_warm;
  logic [30:0] dmrs_x1;
  logic [30:0] dmrs_x2;
  logic [30:0] scramble_x1;
  logic [30:0] scramble_x2;

  assign seed_increment = {cfg_scramble_id[12:0], 1'b1};

  // seed product, most significant factor bit first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_factor <= '0;
      product <= '0;
      product_steps <= '0;
      product_ready <= 1'b0;
    end else if (cand_take) begin
      symbol_factor <= {slot, 4'b0000} - {3'b000, slot, 1'b0} + {7'd0, cfg_first_symbol} + 11'd1;
      product <= '0;
      product_steps <= 4'd11;
      product_ready <= 1'b0;
    end else if (product_steps != 4'd0) begin
      symbol_factor <= {symbol_factor[9:0], 1'b0};
      product <= {product[12:0], 1'b0} + (symbol_factor[10] ? seed_increment : 14'd0);
      product_steps <= product_steps - 4'd1;
      product_ready <= product_steps == 4'd1;
    end
  end

  // warm states, a restart waits for the product
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_seed <= '0;
      restart_pending <= 1'b0;
      dmrs_warm_valid <= 1'b0;
    end else begin
      if (dmrs_restart) begin
        restart_pending <= 1'b1;
      end else if (restart_pending && product_ready) begin
        restart_pending <= 1'b0;
        symbol_seed <= product;
      end else if (dmrs_load) begin
        symbol_seed <= symbol_seed + seed_increment;
      end

      dmrs_warm_valid <= ~dmrs_restart & ~dmrs_load & ~restart_pending;
    end
  end

  always_ff @(posedge clk) begin
    dmrs_warm <= jump({symbol_seed, cfg_scramble_id, 1'b0});
    scramble_warm <= jump({15'd0, cfg_scramble_id});
  end

  assign dmrs_ready = dmrs_warm_valid & ~restart_pending;

  // DMRS generator, two bits per pilot
  always_ff @(posedge clk) begin
    if (dmrs_load) begin
      dmrs_x1 <= X1_WARM;
      dmrs_x2 <= dmrs_warm;
    end else if (dmrs_step) begin
      dmrs_x1 <= advance_x1(dmrs_x1, 2);
      dmrs_x2 <= advance_x2(dmrs_x2, 2);
    end
  end

  assign dmrs_bits = dmrs_x1[1:0] ^ dmrs_x2[1:0];

  // scrambling generator, two or four bits per RE word
  always_ff @(posedge clk) begin
    if (scramble_restart) begin
      scramble_x1 <= X1_WARM;
      scramble_x2 <= scramble_warm;
    end else if (scramble_step_four) begin
      scramble_x1 <= advance_x1(scramble_x1, 4);
      scramble_x2 <= advance_x2(scramble_x2, 4);
    end else if (scramble_step_two) begin
      scramble_x1 <= advance_x1(scramble_x1, 2);
      scramble_x2 <= advance_x2(scramble_x2, 2);
    end
  end

  assign scramble_bits = scramble_x1[3:0] ^ scramble_x2[3:0];

endmodule
