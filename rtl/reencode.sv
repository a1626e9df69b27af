// Re-encoder of the chosen path into scrambled pilot bits for the next estimate
//
// The information bits are placed on the first 88 mask ones below N and shifted into the top
// N bits of a 512-bit register, eight positions a cycle, with zeros below. Nine passes of the
// constant-geometry polar stage then leave x = u G_N repeated 512 / N times. The estimator
// reads the interleaved sequence from the first selected position through a window of two
// aligned groups of four, each fetched through the sub-block interleaver, and the scrambling
// bits are added on the way out.
module reencode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   n_select,
  input  logic [9:0]   coded_bits,
  input  logic         puncturing,
  input  logic [511:0] cfg_frozen_mask,
  input  logic         reenc_start,
  input  logic [87:0]  reenc_bits,
  output logic         reenc_done,
  input  logic [1:0]   pilot_step,
  input  logic [3:0]   scramble_bits,
  output logic [3:0]   pilot_bits
);

  localparam logic [4:0] PATTERN [32] = '{
    5'd0, 5'd1, 5'd2, 5'd4, 5'd3, 5'd5, 5'd6, 5'd7, 5'd8, 5'd16, 5'd9, 5'd17, 5'd10, 5'd18, 5'd11, 5'd19,
    5'd12, 5'd20, 5'd13, 5'd21, 5'd14, 5'd22, 5'd15, 5'd23, 5'd24, 5'd25, 5'd26, 5'd28, 5'd27, 5'd29, 5'd30, 5'd31
  };

  // source of interleaved group of four for code length 128 << select, blocks of 1, 2 or 4 groups
  function automatic logic [6:0] group_source(input logic [6:0] index, input logic [1:0] select);
    case (select)
      2'd0: return 7'(PATTERN[index[4:0]]);
      2'd1: return 7'({PATTERN[index[5:1]], index[0]});
      default: return {PATTERN[index[6:2]], index[1:0]};
    endcase
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    TRANSFORM,
    WINDOW_FIRST,
    WINDOW_SECOND
  } state_t;

  state_t       state;
  logic [5:0]   group;
  logic [3:0]   layer;
  logic [5:0]   mask_group;
  logic [7:0]   mask_bits;
  logic         mask_live;
  logic [87:0]  remaining_bits;
  logic [7:0]   group_bits;
  logic [3:0]   group_ones;
  logic [511:0] codeword;
  logic [511:0] codeword_next;
  logic         codeword_enable;
  logic         gated_clk;

  // mask groups below 64 - N / 8 stay zero, the rest take positions 8 (group - 64 + N / 8)
  logic [6:0]   zero_groups;

  assign zero_groups = 7'd64 - (7'd16 << n_select);

  always_comb begin
    group_ones = '0;
    for (int t = 0; t < 8; t++) begin
      group_bits[t] = mask_live & mask_bits[t] & remaining_bits[7'(group_ones)];
      group_ones = group_ones + 4'(mask_live & mask_bits[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= '0;
      layer <= '0;
      mask_live <= 1'b0;
      reenc_done <= 1'b0;
    end else begin
      reenc_done <= 1'b0;
      case (state)
        IDLE: begin
          if (reenc_start) begin
            group <= '0;
            mask_live <= zero_groups == 7'd0;
            state <= LOAD;
          end
        end
        LOAD: begin
          group <= group + 6'd1;
          mask_live <= 7'(group) + 7'd1 >= zero_groups;
          if (group == 6'd63) begin
            layer <= '0;
            state <= TRANSFORM;
          end
        end
        TRANSFORM: begin
          layer <= layer + 4'd1;
          if (layer == 4'd8) begin
            state <= WINDOW_FIRST;
          end
        end
        WINDOW_FIRST: begin
          state <= WINDOW_SECOND;
        end
        default: begin
          reenc_done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // mask fetch one group ahead, information bits consumed from the bottom
  assign mask_group = 6'(group - 6'(zero_groups) + 6'((state == LOAD) ? 1 : 0));

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      mask_bits <= cfg_frozen_mask[8*(6'(7'd0 - zero_groups)) +: 8];
    end else begin
      mask_bits <= cfg_frozen_mask[8*mask_group +: 8];
    end

    if (reenc_start && state == IDLE) begin
      remaining_bits <= reenc_bits;
    end else if (state == LOAD) begin
      remaining_bits <= remaining_bits >> group_ones;
    end
  end

  // polar transform register
  assign codeword_enable = state == LOAD || state == TRANSFORM;

  clock_gate u_codeword_gate (
    .clk         (clk),
    .enable      (codeword_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  for (genvar f = 0; f < 512; f++) begin : g_codeword
    logic shifted;
    logic combined;

    if (f < 504) begin : g_shift
      assign shifted = codeword[f+8];
    end else begin : g_enter
      assign shifted = group_bits[f-504];
    end

    if (f % 2 == 0) begin : g_even
      assign combined = codeword[f/2] ^ codeword[f/2+256];
    end else begin : g_odd
      assign combined = codeword[f/2+256];
    end

    assign codeword_next[f] = (state == LOAD) ? shifted : combined;
  end

  always_ff @(posedge gated_clk) begin
    codeword <= codeword_next;
  end

  // pilot window of two groups of four interleaved bits, read from an even offset
  logic [8:0] start;
  logic [6:0] group_mask;
  logic [6:0] fetch_group;
  logic [6:0] fetch_next;
  logic [6:0] fetch_source;
  logic [3:0] fetched;
  logic [3:0] window_low;
  logic [3:0] window_high;
  logic       offset;
  logic [1:0] advance;
  logic       shift_window;
  logic [3:0] selected;

  assign start = puncturing ? 9'((10'd128 << n_select) - coded_bits) : 9'd0;
  assign group_mask = 7'((10'd32 << n_select) - 10'd1);
  assign fetch_next = (fetch_group + 7'd1) & group_mask;
  assign fetched = codeword[4*fetch_source +: 4];
  assign advance = 2'(offset) + pilot_step;
  assign shift_window = state == WINDOW_FIRST || state == WINDOW_SECOND || (state == IDLE && advance[1]);
  assign selected = offset ? {window_high[1:0], window_low[3:2]} : window_low;
  assign pilot_bits = selected ^ scramble_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 1'b0;
      fetch_group <= '0;
      fetch_source <= '0;
    end else if (state == TRANSFORM) begin
      offset <= start[1];
      fetch_group <= start[8:2];
      fetch_source <= group_source(start[8:2], n_select);
    end else begin
      if (state == IDLE) begin
        offset <= advance[0];
      end
      if (shift_window) begin
        fetch_group <= fetch_next;
        fetch_source <= group_source(fetch_next, n_select);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_window) begin
      window_low <= window_high;
      window_high <= fetched;
    end
  end

endmodule
