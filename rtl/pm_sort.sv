// Path-metric sort of the list decoder. The 2 x LIST_SIZE candidates are keyed by (invalid, metric, index), and
// the LIST_SIZE smallest keys leave fully sorted, survivor k on output k. Each half is sorted by a Batcher
// odd-even merge network, one half against the other reversed keeps the smaller half as a bitonic sequence, and a
// bitonic merger sorts that ("Power Optimization of Image Filtering with FPGA", section on Batcher odd-even
// mergesort, and "Sorter", a bitonic network in Lava). The comparator levels are spread over four register stages.
module pm_sort #(
  parameter int LIST_SIZE = 8
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         in_valid,
  input  logic [2*LIST_SIZE-1:0]                       in_cand_valid,
  input  logic [2*LIST_SIZE*10-1:0]                    in_cand_metric,
  output logic                                         out_valid,
  output logic [LIST_SIZE-1:0]                         out_valid_path,
  output logic [LIST_SIZE*10-1:0]                      out_metric,
  output logic [LIST_SIZE*$clog2(2*LIST_SIZE)-1:0]     out_index
);

  localparam int CANDIDATES = 2 * LIST_SIZE;
  localparam int INDEX_WIDTH = $clog2(CANDIDATES);
  localparam int WIDTH = 2 ** INDEX_WIDTH;
  localparam int HALF = WIDTH / 2;
  localparam int HALF_LOG = INDEX_WIDTH - 1;
  localparam int SORT_LEVELS = HALF_LOG * (HALF_LOG + 1) / 2;
  localparam int LEVELS = SORT_LEVELS + 1 + HALF_LOG;
  localparam int STAGES = 4;

  // Key fields: pad, invalid, metric, index
  localparam int METRIC_LSB = INDEX_WIDTH;
  localparam int INVALID_BIT = INDEX_WIDTH + 10;
  localparam int KEY_WIDTH = INDEX_WIDTH + 12;

  typedef logic [KEY_WIDTH-1:0] key_t;
  typedef key_t [WIDTH-1:0] key_array_t;

  function automatic int stage_end(int stage);
    return (LEVELS * stage + STAGES - 1) / STAGES;
  endfunction

  function automatic key_array_t compare_exchange(key_array_t keys, int low, int high);
    key_array_t result;
    result = keys;
    if (keys[high] < keys[low]) begin
      result[low] = keys[high];
      result[high] = keys[low];
    end
    return result;
  endfunction

  // Odd-even merge sort of each half, level by level
  function automatic key_array_t sort_level(key_array_t keys, int level);
    key_array_t result;
    int count;
    result = keys;
    count = 0;
    for (int p = 1; p < HALF; p = 2 * p) begin
      for (int k = p; k >= 1; k = k / 2) begin
        count = count + 1;
        if (count == level) begin
          for (int j = k % p; j + k < HALF; j = j + 2 * k) begin
            for (int i = 0; i < k && i + j + k < HALF; i++) begin
              if ((i + j) / (2 * p) == (i + j + k) / (2 * p)) begin
                result = compare_exchange(result, i + j, i + j + k);
                result = compare_exchange(result, HALF + i + j, HALF + i + j + k);
              end
            end
          end
        end
      end
    end
    return result;
  endfunction

  // Smaller half of two sorted halves, bitonic
  function automatic key_array_t select_level(key_array_t keys);
    key_array_t result;
    result = keys;
    for (int i = 0; i < HALF; i++) begin
      if (keys[WIDTH-1-i] < keys[i]) begin
        result[i] = keys[WIDTH-1-i];
      end
    end
    return result;
  endfunction

  function automatic key_array_t merge_level(key_array_t keys, int distance);
    key_array_t result;
    result = keys;
    for (int i = 0; i < HALF; i++) begin
      if ((i & distance) == 0) begin
        result = compare_exchange(result, i, i + distance);
      end
    end
    return result;
  endfunction

  function automatic key_array_t network_level(key_array_t keys, int level);
    if (level <= SORT_LEVELS) begin
      return sort_level(keys, level);
    end
    if (level == SORT_LEVELS + 1) begin
      return select_level(keys);
    end
    return merge_level(keys, HALF >> (level - SORT_LEVELS - 1));
  endfunction

  function automatic key_array_t network_levels(key_array_t keys, int first, int last);
    key_array_t result;
    result = keys;
    for (int level = first; level <= last; level++) begin
      result = network_level(result, level);
    end
    return result;
  endfunction

  // Input keys
  // Pad keys fill the network to a power of two for LIST_SIZE = 6. Their pad bit makes them larger than any
  // real key, so every comparison with a pad key is constant and synthesis removes it.
  key_array_t input_keys;

  for (genvar c = 0; c < WIDTH; c++) begin : gen_input_key
    localparam logic [INDEX_WIDTH-1:0] INDEX = c;

    if (c < CANDIDATES) begin : gen_candidate
      assign input_keys[c] = {1'b0, ~in_cand_valid[c], in_cand_metric[10*c +: 10], INDEX};
    end else begin : gen_pad
      assign input_keys[c] = {2'b11, 10'h3ff, INDEX};
    end
  end

  // Pipeline
  key_array_t stage_keys [STAGES];
  key_array_t stage_next [STAGES];
  logic [STAGES-1:0] stage_valid;

  always_comb begin
    stage_next[0] = network_levels(input_keys, 1, stage_end(1));
    for (int s = 1; s < STAGES; s++) begin
      stage_next[s] = network_levels(stage_keys[s-1], stage_end(s) + 1, stage_end(s + 1));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      stage_keys[s] <= stage_next[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  // Outputs
  assign out_valid = stage_valid[STAGES-1];

  for (genvar k = 0; k < LIST_SIZE; k++) begin : gen_output
    assign out_valid_path[k] = ~stage_keys[STAGES-1][k][INVALID_BIT];
    assign out_metric[10*k +: 10] = stage_keys[STAGES-1][k][METRIC_LSB +: 10];
    assign out_index[INDEX_WIDTH*k +: INDEX_WIDTH] = stage_keys[STAGES-1][k][INDEX_WIDTH-1:0];
  end

endmodule
