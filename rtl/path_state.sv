// Decided bits of every path, their CRC-24 check and the choice of the result path. Only the group of 16
// positions being filled is copied bit by bit at a split. A completed group is written once into a row per slot,
// and from then on a split copies only the row pointer of each completed group. After the last leaf one shared
// syndrome network checks the paths one a cycle in slot order, while each path's rank is compared with the best
// so far.
module path_state #(
  parameter int LIST_SIZE = 8
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      clear,
  input  logic                                      push,
  input  logic [LIST_SIZE*$clog2(2*LIST_SIZE)-1:0]  push_index,
  input  logic                                      check_start,
  input  logic [LIST_SIZE-1:0]                      path_valid,
  input  logic [LIST_SIZE*10-1:0]                   path_metric,
  output logic                                      check_done,
  output logic                                      crc_ok,
  output logic [87:0]                               best_bits,
  output logic [63:0]                               payload
);

  localparam int INDEX_WIDTH = $clog2(2 * LIST_SIZE);
  localparam int SLOT_WIDTH = INDEX_WIDTH - 1;
  localparam int BITS = 88;
  localparam int PAYLOAD_BITS = 64;
  localparam int CRC_BITS = 24;
  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = (BITS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam logic [CRC_BITS-1:0] CRC_POLYNOMIAL = 24'hb2b117;

  // TS 38.212, Table 5.3.1.1-1
  localparam logic [164*8-1:0] INTERLEAVER_TABLE = {
    8'd0, 8'd2, 8'd4, 8'd7, 8'd9, 8'd14, 8'd19, 8'd20, 8'd24, 8'd25, 8'd26, 8'd28, 8'd31, 8'd34, 8'd42, 8'd45,
    8'd49, 8'd50, 8'd51, 8'd53, 8'd54, 8'd56, 8'd58, 8'd59, 8'd61, 8'd62, 8'd65, 8'd66, 8'd67, 8'd69, 8'd70, 8'd71,
    8'd72, 8'd76, 8'd77, 8'd81, 8'd82, 8'd83, 8'd87, 8'd88, 8'd89, 8'd91, 8'd93, 8'd95, 8'd98, 8'd101, 8'd104,
    8'd106, 8'd108, 8'd110, 8'd111, 8'd113, 8'd115, 8'd118, 8'd119, 8'd120, 8'd122, 8'd123, 8'd126, 8'd127,
    8'd129, 8'd132, 8'd134, 8'd138, 8'd139, 8'd140, 8'd1, 8'd3, 8'd5, 8'd8, 8'd10, 8'd15, 8'd21, 8'd27, 8'd29,
    8'd32, 8'd35, 8'd43, 8'd46, 8'd52, 8'd55, 8'd57, 8'd60, 8'd63, 8'd68, 8'd73, 8'd78, 8'd84, 8'd90, 8'd92,
    8'd94, 8'd96, 8'd99, 8'd102, 8'd105, 8'd107, 8'd109, 8'd112, 8'd114, 8'd116, 8'd121, 8'd124, 8'd128, 8'd130,
    8'd133, 8'd135, 8'd141, 8'd6, 8'd11, 8'd16, 8'd22, 8'd30, 8'd33, 8'd36, 8'd44, 8'd47, 8'd64, 8'd74, 8'd79,
    8'd85, 8'd97, 8'd100, 8'd103, 8'd117, 8'd125, 8'd131, 8'd136, 8'd142, 8'd12, 8'd17, 8'd23, 8'd37, 8'd48,
    8'd75, 8'd80, 8'd86, 8'd137, 8'd143, 8'd13, 8'd18, 8'd38, 8'd144, 8'd39, 8'd145, 8'd40, 8'd146, 8'd41,
    8'd147, 8'd148, 8'd149, 8'd150, 8'd151, 8'd152, 8'd153, 8'd154, 8'd155, 8'd156, 8'd157, 8'd158, 8'd159,
    8'd160, 8'd161, 8'd162, 8'd163
  };

  // Code bit position Pi(k) of decided bit k, for K = 88
  function automatic int interleaver(int k);
    int found;
    int entry;
    found = 0;
    for (int m = 0; m < 164; m++) begin
      entry = int'(INTERLEAVER_TABLE[8*(163-m) +: 8]);
      if (entry >= 164 - BITS) begin
        if (found == k) begin
          return entry - (164 - BITS);
        end
        found = found + 1;
      end
    end
    return 0;
  endfunction

  // D^n mod g(D), bit b the coefficient of D^b
  function automatic logic [CRC_BITS-1:0] crc_power(int n);
    logic [CRC_BITS-1:0] remainder;
    remainder = 1;
    for (int i = 0; i < n; i++) begin
      if (remainder[CRC_BITS-1]) begin
        remainder = (remainder << 1) ^ CRC_POLYNOMIAL;
      end else begin
        remainder = remainder << 1;
      end
    end
    return remainder;
  endfunction

  // Syndrome of decided bit k: payload bit a(i) weighs D^(87 - i) after the 24 ones, parity bit c(64 + j)
  // stands for the coefficient of D^(23 - j)
  function automatic logic [BITS*CRC_BITS-1:0] syndrome_columns();
    logic [BITS*CRC_BITS-1:0] columns;
    int position;
    for (int k = 0; k < BITS; k++) begin
      position = interleaver(k);
      if (position < PAYLOAD_BITS) begin
        columns[CRC_BITS*k +: CRC_BITS] = crc_power(BITS - 1 - position);
      end else begin
        columns[CRC_BITS*k +: CRC_BITS] = 24'h800000 >> (position - PAYLOAD_BITS);
      end
    end
    return columns;
  endfunction

  // Remainder of the 24 leading ones, which a passing word's syndrome equals
  function automatic logic [CRC_BITS-1:0] syndrome_target();
    logic [CRC_BITS-1:0] target;
    target = '0;
    for (int j = 0; j < CRC_BITS; j++) begin
      target = target ^ crc_power(BITS + CRC_BITS - 1 - j);
    end
    return target;
  endfunction

  localparam logic [BITS*CRC_BITS-1:0] SYNDROME_COLUMNS = syndrome_columns();
  localparam logic [CRC_BITS-1:0] SYNDROME_TARGET = syndrome_target();

  // Bit count
  logic [6:0] count;
  logic [3:0] offset;
  logic [GROUP_SIZE-1:0] offset_select;
  logic group_started;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (push) begin
      count <= count + 7'd1;
    end
  end

  assign offset = count[3:0];
  assign group_started = offset != '0;

  always_comb begin
    for (int position = 0; position < GROUP_SIZE; position++) begin
      offset_select[position] = (offset == 4'(position));
    end
  end

  // Split selects
  // A clear selects nothing, so the rows it enables load 0. The check start selects every path's own group, so
  // a group left unfinished by a mask with fewer than 88 information bits is written with 0 above the count.
  logic [LIST_SIZE-1:0] copy_select [LIST_SIZE];
  logic [LIST_SIZE-1:0] new_bit;

  always_comb begin
    for (int path = 0; path < LIST_SIZE; path++) begin
      new_bit[path] = push & push_index[INDEX_WIDTH*path];
      for (int source = 0; source < LIST_SIZE; source++) begin
        if (check_start) begin
          copy_select[path][source] = (path == source);
        end else begin
          copy_select[path][source] = ~clear & (push_index[INDEX_WIDTH*path+1 +: SLOT_WIDTH] == SLOT_WIDTH'(source));
        end
      end
    end
  end

  // Group being filled
  // The first bit of a group copies nothing, so positions above the count are always 0 and the new bit is ORed in.
  logic active_clk;
  logic [GROUP_SIZE-1:0] active [LIST_SIZE];
  logic [GROUP_SIZE-1:0] active_next [LIST_SIZE];
  logic [LIST_SIZE-1:0] active_select [LIST_SIZE];

  always_comb begin
    for (int path = 0; path < LIST_SIZE; path++) begin
      active_select[path] = copy_select[path] & {LIST_SIZE{group_started}};
      active_next[path] = offset_select & {GROUP_SIZE{new_bit[path]}};
      for (int source = 0; source < LIST_SIZE; source++) begin
        active_next[path] = active_next[path] | (active[source] & {GROUP_SIZE{active_select[path][source]}});
      end
    end
  end

  clock_gate active_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int path = 0; path < LIST_SIZE; path++) begin
      active[path] <= active_next[path];
    end
  end

  // Completed groups
  // Row k of a group holds what slot k had when the group was completed. The group's pointers are the identity
  // until then, and every later split copies them from the source path.
  logic [SLOT_WIDTH-1:0] row_pointer [GROUPS][LIST_SIZE];
  logic [SLOT_WIDTH-1:0] read_rows [GROUPS];
  logic [BITS-1:0] read_bits;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int FIRST = GROUP_SIZE * g;
    localparam int WIDTH = (BITS - FIRST < GROUP_SIZE) ? BITS - FIRST : GROUP_SIZE;

    logic row_enable;
    logic row_clk;
    logic [WIDTH-1:0] rows [LIST_SIZE];

    assign row_enable = clear | (push & (count == 7'(FIRST + WIDTH - 1))) | (check_start & (count[6:4] == 3'(g)));

    clock_gate row_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int path = 0; path < LIST_SIZE; path++) begin
        rows[path] <= active_next[path][WIDTH-1:0];
      end
    end

    logic [WIDTH-1:0] group_read;

    always_comb begin
      group_read = '0;
      for (int row = 0; row < LIST_SIZE; row++) begin
        group_read = group_read | (rows[row] & {WIDTH{read_rows[g] == SLOT_WIDTH'(row)}});
      end
    end

    assign read_bits[FIRST +: WIDTH] = group_read;

    // The last group is completed by the last leaf, so its pointers stay the identity.
    if (g == GROUPS - 1) begin : gen_last_pointers
      for (genvar path = 0; path < LIST_SIZE; path++) begin : gen_path
        assign row_pointer[g][path] = SLOT_WIDTH'(path);
      end
    end else begin : gen_pointers
      logic pointer_enable;
      logic pointer_clk;
      logic [SLOT_WIDTH-1:0] pointers [LIST_SIZE];
      logic [SLOT_WIDTH-1:0] pointers_next [LIST_SIZE];

      assign pointer_enable = clear | (push & (count[6:4] > 3'(g)));

      always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
          pointers_next[path] = SLOT_WIDTH'(path) & {SLOT_WIDTH{clear}};
          for (int source = 0; source < LIST_SIZE; source++) begin
            pointers_next[path] = pointers_next[path] | (pointers[source] & {SLOT_WIDTH{copy_select[path][source]}});
          end
        end
      end

      clock_gate pointer_gate (
        .clk         (clk),
        .enable      (pointer_enable),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
      );

      always_ff @(posedge pointer_clk) begin
        for (int path = 0; path < LIST_SIZE; path++) begin
          pointers[path] <= pointers_next[path];
        end
      end

      for (genvar path = 0; path < LIST_SIZE; path++) begin : gen_path
        assign row_pointer[g][path] = pointers[path];
      end
    end
  end

  // Rank inputs
  logic capture_clk;
  logic [LIST_SIZE-1:0] captured_valid;
  logic [9:0] captured_metric [LIST_SIZE];

  clock_gate capture_gate (
    .clk         (clk),
    .enable      (check_start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_valid <= path_valid;
    for (int path = 0; path < LIST_SIZE; path++) begin
      captured_metric[path] <= path_metric[10*path +: 10];
    end
  end

  // Path read
  // The read slot walks the paths during the check and then holds the chosen one. Its row pointers are
  // registered, and the same rows drive the syndrome network and the result bits.
  logic scanning;
  logic reading;
  logic [SLOT_WIDTH-1:0] read_slot;
  logic [SLOT_WIDTH-1:0] reading_slot;
  logic [CRC_BITS-1:0] read_syndrome;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      read_rows[g] <= row_pointer[g][read_slot];
    end
    reading_slot <= read_slot;
  end

  always_comb begin
    read_syndrome = '0;
    for (int k = 0; k < BITS; k++) begin
      read_syndrome = read_syndrome ^ (SYNDROME_COLUMNS[CRC_BITS*k +: CRC_BITS] & {CRC_BITS{read_bits[k]}});
    end
  end

  // Syndrome stage
  logic syndrome_valid;
  logic [SLOT_WIDTH-1:0] syndrome_slot;
  logic [CRC_BITS-1:0] syndrome;
  logic syndrome_path_valid;
  logic [9:0] syndrome_metric;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      syndrome_valid <= 1'b0;
    end else begin
      reading <= scanning;
      syndrome_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    syndrome_slot <= reading_slot;
    syndrome <= read_syndrome;
    syndrome_path_valid <= captured_valid[reading_slot];
    syndrome_metric <= captured_metric[reading_slot];
  end

  // Rank compare
  // Slots arrive in increasing order and only a strictly better rank replaces the best, so a tie keeps the
  // lower slot.
  logic last_slot;
  logic path_passes;
  logic take_pass;
  logic take_first;
  logic pass_found;
  logic [9:0] pass_metric;
  logic [SLOT_WIDTH-1:0] pass_slot;
  logic [10:0] first_rank;
  logic [SLOT_WIDTH-1:0] first_slot;
  logic [SLOT_WIDTH-1:0] chosen_slot;

  assign last_slot = syndrome_slot == SLOT_WIDTH'(LIST_SIZE - 1);
  assign path_passes = syndrome == SYNDROME_TARGET;
  assign take_pass = syndrome_path_valid & path_passes & (~pass_found | (syndrome_metric < pass_metric));
  assign take_first = (syndrome_slot == '0) | ({~syndrome_path_valid, syndrome_metric} < first_rank);

  always_comb begin
    if (take_pass) begin
      chosen_slot = syndrome_slot;
    end else if (pass_found) begin
      chosen_slot = pass_slot;
    end else if (take_first) begin
      chosen_slot = syndrome_slot;
    end else begin
      chosen_slot = first_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || check_start) begin
      pass_found <= 1'b0;
    end else if (syndrome_valid && take_pass) begin
      pass_found <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_valid && take_pass) begin
      pass_metric <= syndrome_metric;
      pass_slot <= syndrome_slot;
    end
    if (syndrome_valid && take_first) begin
      first_rank <= {~syndrome_path_valid, syndrome_metric};
      first_slot <= syndrome_slot;
    end
  end

  // Check sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      read_slot <= '0;
    end else if (check_start) begin
      scanning <= 1'b1;
      read_slot <= '0;
    end else if (scanning) begin
      scanning <= read_slot != SLOT_WIDTH'(LIST_SIZE - 1);
      read_slot <= read_slot + 1'b1;
    end else if (syndrome_valid && last_slot) begin
      read_slot <= chosen_slot;
    end
  end

  // The chosen path's rows are registered one cycle after its slot, so the done pulse waits a cycle.
  logic choosing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choosing <= 1'b0;
      check_done <= 1'b0;
      crc_ok <= 1'b0;
    end else begin
      choosing <= syndrome_valid && last_slot;
      check_done <= choosing;
      if (syndrome_valid && last_slot) begin
        crc_ok <= pass_found | take_pass;
      end
    end
  end

  // Results
  assign best_bits = read_bits;

  for (genvar k = 0; k < BITS; k++) begin : gen_payload
    localparam int POSITION = interleaver(k);

    if (POSITION < PAYLOAD_BITS) begin : gen_payload_bit
      assign payload[PAYLOAD_BITS - 1 - POSITION] = read_bits[k];
    end
  end

endmodule
