// Radix-4 Booth partial products of two 16 x 12 products, reduced to two rows
//
// Each product contributes six rows, complemented rather than sign extended, and one
// shared row carries the sign-extension constant and the last negation bits. A carry-save
// tree takes the thirteen rows to two in five full-adder levels.
module fe_booth_tree (
  input  logic [15:0] mcand_a,
  input  logic [5:0]  neg_a,
  input  logic [5:0]  one_a,
  input  logic [5:0]  two_a,
  input  logic [15:0] mcand_b,
  input  logic [5:0]  neg_b,
  input  logic [5:0]  one_b,
  input  logic [5:0]  two_b,
  output logic [29:0] sum_row,
  output logic [29:0] carry_row
);

  localparam int WIDTH = 30;
  localparam int LEVELS = 5;
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(-(1365 * (1 << 18)));

  function automatic int rows_after(input int level);
    int count;
    count = 13;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [WIDTH-1:0] level_rows [LEVELS+1][13];

  // partial products
  for (genvar j = 0; j < 6; j++) begin : g_digit
    logic [17:0] extended_a;
    logic [17:0] extended_b;
    logic [17:0] product_a;
    logic [17:0] product_b;
    logic [WIDTH-1:0] row_a;
    logic [WIDTH-1:0] row_b;
    logic             carry_in_a;
    logic             carry_in_b;

    // the negation bit of the digit below sits in the two free positions under this row
    if (j > 0) begin : g_carry_in
      assign carry_in_a = neg_a[j-1];
      assign carry_in_b = neg_b[j-1];
    end else begin : g_no_carry_in
      assign carry_in_a = 1'b0;
      assign carry_in_b = 1'b0;
    end

    assign extended_a = {{2{mcand_a[15]}}, mcand_a};
    assign extended_b = {{2{mcand_b[15]}}, mcand_b};
    assign product_a = ((extended_a & {18{one_a[j]}}) | ({extended_a[16:0], 1'b0} & {18{two_a[j]}})) ^ {18{neg_a[j]}};
    assign product_b = ((extended_b & {18{one_b[j]}}) | ({extended_b[16:0], 1'b0} & {18{two_b[j]}})) ^ {18{neg_b[j]}};

    always_comb begin
      row_a = WIDTH'(carry_in_a) << ((j > 0) ? 2*j-2 : 0);
      row_b = WIDTH'(carry_in_b) << ((j > 0) ? 2*j-2 : 0);
      row_a[2*j +: 18] = {~product_a[17], product_a[16:0]};
      row_b[2*j +: 18] = {~product_b[17], product_b[16:0]};
    end

    assign level_rows[0][j] = row_a;
    assign level_rows[0][6+j] = row_b;
  end

  // constant row with the last negation bits
  logic [WIDTH-1:0] constant_row;

  always_comb begin
    constant_row = SIGN_CONSTANT;
    constant_row[10] = neg_a[5] ^ neg_b[5];
    constant_row[11] = neg_a[5] & neg_b[5];
  end

  assign level_rows[0][12] = constant_row;

  // carry-save reduction
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN_ROWS = rows_after(l);
    localparam int GROUPS = IN_ROWS / 3;
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;
      assign x = level_rows[l][3*g];
      assign y = level_rows[l][3*g+1];
      assign z = level_rows[l][3*g+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign level_rows[l+1][2*g] = x ^ y ^ z;
      assign level_rows[l+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end
    for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
      assign level_rows[l+1][2*GROUPS+r-3*GROUPS] = level_rows[l][r];
    end
  end

  assign sum_row = level_rows[LEVELS][0];
  assign carry_row = level_rows[LEVELS][1];

endmodule
