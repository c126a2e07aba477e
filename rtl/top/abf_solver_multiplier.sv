// Two-stage multiplier: radix-4 Booth digits of b, a carry-save tree by bit column, then one adder.
module abf_solver_multiplier #(
  parameter int A_WIDTH      = 16,
  parameter int B_WIDTH      = 16,
  parameter bit A_SIGNED     = 1'b1,
  parameter bit B_SIGNED     = 1'b1,
  parameter int FIRST_LEVELS = 8        // compressor levels ahead of the first register
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  // An unsigned operand gets a zero sign bit, and b is extended to an even width for the digits.
  // The product fits its width, so the tree works modulo 2**WIDTH and drops carries out of the top.
  localparam int A_BITS = A_WIDTH + (A_SIGNED ? 0 : 1);
  localparam int B_BITS = B_WIDTH + (B_SIGNED ? 0 : 1);
  localparam int DIGITS = (B_BITS + 1) / 2;
  localparam int ROW    = A_BITS + 1;                  // digit times a, signed
  localparam int WIDTH  = A_WIDTH + B_WIDTH;
  localparam int DEPTH  = DIGITS + 2;

  typedef logic [WIDTH-1:0][DEPTH-1:0] columns_t;      // bit k of column c at [c][k]
  typedef logic [WIDTH-1:0][7:0]       heights_t;

  // A digit whose top bit is a zero extension is never negative
  function automatic bit may_be_negative(input int digit);
    return B_SIGNED || (2 * digit + 1 < B_WIDTH);
  endfunction

  // Each row's sign bit is inverted in place, and this constant takes 2**(ROW-1) off every row, so
  // no row needs sign extension.
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] offset;
    offset = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      offset = offset - (WIDTH'(1) << (ROW - 1 + 2 * digit));
    end
    return offset;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_OFFSET = sign_offset();

  // COLUMN HEIGHTS
  // A column holds the rows that reach it, then its negation bit, then its bit of the constant.
  function automatic int rows_before(input int digit, input int column);
    int count;
    count = 0;
    for (int earlier = 0; earlier < digit; earlier++) begin
      if (column >= 2 * earlier && column < 2 * earlier + ROW) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit has_negation(input int column);
    return column % 2 == 0 && column / 2 < DIGITS && may_be_negative(column / 2);
  endfunction

  function automatic heights_t first_heights();
    heights_t height;
    for (int column = 0; column < WIDTH; column++) begin
      height[column] = 8'(rows_before(DIGITS, column) + int'(has_negation(column)) + int'(SIGN_OFFSET[column]));
    end
    return height;
  endfunction

  // Dadda tree: each level brings every column down to the next height of 2, 3, 4, 6, 9, 13, 19,
  // with as few full and half adders as it can. The carries from the column below come first in
  // the next level, then the sums, then the bits left over.
  function automatic int goal(input int step);
    int height;
    height = 2;
    for (int index = 0; index < step; index++) begin
      height = height + height / 2;
    end
    return height;
  endfunction

  function automatic int tree_levels();
    heights_t height;
    int       levels;
    height = first_heights();
    levels = 0;
    for (int column = 0; column < WIDTH; column++) begin
      while (goal(levels) < int'(height[column])) begin
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam int KEPT   = (FIRST_LEVELS < LEVELS) ? FIRST_LEVELS : LEVELS;

  typedef logic [LEVELS:0][WIDTH-1:0][7:0] plan_t;

  function automatic plan_t make_plan();
    plan_t plan;
    int    target;
    int    excess;
    int    carries;
    plan[0] = first_heights();
    for (int level = 0; level < LEVELS; level++) begin
      target  = goal(LEVELS - 1 - level);
      carries = 0;
      for (int column = 0; column < WIDTH; column++) begin
        excess                 = int'(plan[level][column]) + carries - target;
        plan[level + 1][column] = 8'((excess > 0) ? target : int'(plan[level][column]) + carries);
        carries                = (excess > 0) ? excess / 2 + excess % 2 : 0;
      end
    end
    return plan;
  endfunction

  localparam plan_t PLAN = make_plan();

  // Carries that each column takes from the one below, by level
  function automatic plan_t make_carries();
    plan_t carries_in;
    int    excess;
    int    carries;
    carries_in = '0;
    for (int level = 0; level < LEVELS; level++) begin
      carries = 0;
      for (int column = 0; column < WIDTH; column++) begin
        carries_in[level][column] = 8'(carries);
        excess  = int'(PLAN[level][column]) + carries - goal(LEVELS - 1 - level);
        carries = (excess > 0) ? excess / 2 + excess % 2 : 0;
      end
    end
    return carries_in;
  endfunction

  localparam plan_t CARRIES_IN = make_carries();

  // Every column must end with two bits at most, and no adder may take more bits than its column has
  function automatic bit tree_closes();
    int excess;
    for (int level = 0; level < LEVELS; level++) begin
      for (int column = 0; column < WIDTH; column++) begin
        excess = int'(PLAN[level][column]) + int'(CARRIES_IN[level][column]) - goal(LEVELS - 1 - level);
        if (excess > 0 && 3 * (excess / 2) + 2 * (excess % 2) > int'(PLAN[level][column])) begin
          return 1'b0;
        end
      end
    end
    for (int column = 0; column < WIDTH; column++) begin
      if (PLAN[LEVELS][column] > 2) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  if (!tree_closes()) begin : g_tree_check
    $error("abf_solver_multiplier: carry-save tree does not close");
  end

  // BOOTH ROWS
  // A negative digit inverts its row and adds one at the row's lowest bit.
  logic [A_BITS-1:0]          a_value;
  logic [2*DIGITS:0]          b_value;                 // b with a zero below bit 0
  logic [DIGITS-1:0][ROW-1:0] rows;
  logic [DIGITS-1:0]          negative;
  columns_t                   partial;

  assign a_value = A_BITS'({A_SIGNED && a[A_WIDTH-1], a});
  assign b_value = {(2 * DIGITS)'($signed({B_SIGNED && b[B_WIDTH-1], b})), 1'b0};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic           low;
      logic           middle;
      logic           high;
      logic           one;
      logic           two;
      logic [ROW-1:0] magnitude;
      low                = b_value[2 * digit];
      middle             = b_value[2 * digit + 1];
      high               = may_be_negative(digit) ? b_value[2 * digit + 2] : 1'b0;
      one                = middle ^ low;
      two                = (high & !middle & !low) | (!high & middle & low);
      magnitude          = one ? {a_value[A_BITS-1], a_value} : two ? {a_value, 1'b0} : '0;
      rows[digit]        = high ? ~magnitude : magnitude;
      rows[digit][ROW-1] = !rows[digit][ROW-1];
      negative[digit]    = high;
    end
  end

  // TREE
  // Level n holds the bits ahead of the nth level of adders. The first register sits after KEPT
  // levels.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    wire columns_t bits;

    if (level == 0) begin : g_rows
      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        localparam int ROWS = rows_before(DIGITS, column);

        for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
          if (column >= 2 * digit && column < 2 * digit + ROW) begin : g_bit
            assign bits[column][rows_before(digit, column)] = rows[digit][column - 2 * digit];
          end
        end
        if (has_negation(column)) begin : g_negation
          assign bits[column][ROWS] = negative[column / 2];
        end
        if (SIGN_OFFSET[column]) begin : g_constant
          assign bits[column][ROWS + int'(has_negation(column))] = 1'b1;
        end
        for (genvar position = PLAN[0][column]; position < DEPTH; position++) begin : g_empty
          assign bits[column][position] = 1'b0;
        end
      end
    end else begin : g_adders
      localparam int PREVIOUS = level - 1;
      localparam int TARGET   = goal(LEVELS - level);
      wire columns_t source;

      if (PREVIOUS == KEPT) begin : g_registered
        assign source = partial;
      end else begin : g_wired
        assign source = g_level[PREVIOUS].bits;
      end

      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        localparam int HEIGHT  = PLAN[PREVIOUS][column];
        localparam int CARRIES = CARRIES_IN[PREVIOUS][column];
        localparam int EXCESS  = HEIGHT + CARRIES - TARGET;
        localparam int FULL    = (EXCESS > 0) ? EXCESS / 2 : 0;
        localparam int HALF    = (EXCESS > 0) ? EXCESS % 2 : 0;
        localparam int USED    = 3 * FULL + 2 * HALF;
        localparam int OUTPUT  = CARRIES + FULL + HALF + HEIGHT - USED;

        for (genvar group = 0; group < FULL; group++) begin : g_full
          wire x = source[column][3 * group];
          wire y = source[column][3 * group + 1];
          wire z = source[column][3 * group + 2];
          assign bits[column][CARRIES + group] = x ^ y ^ z;
          if (column + 1 < WIDTH) begin : g_carry
            assign bits[column + 1][group] = (x & y) | (x & z) | (y & z);
          end
        end
        if (HALF > 0) begin : g_half
          wire x = source[column][USED - 2];
          wire y = source[column][USED - 1];
          assign bits[column][CARRIES + FULL] = x ^ y;
          if (column + 1 < WIDTH) begin : g_carry
            assign bits[column + 1][FULL] = x & y;
          end
        end
        for (genvar position = USED; position < HEIGHT; position++) begin : g_pass
          assign bits[column][CARRIES + FULL + HALF + position - USED] = source[column][position];
        end
        for (genvar position = OUTPUT; position < DEPTH; position++) begin : g_empty
          assign bits[column][position] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else begin
      partial <= g_level[KEPT].bits;
    end
  end

  // SUM
  columns_t         last;
  logic [WIDTH-1:0] sum_bits;
  logic [WIDTH-1:0] carry_bits;

  assign last = (KEPT == LEVELS) ? partial : g_level[LEVELS].bits;

  always_comb begin
    for (int column = 0; column < WIDTH; column++) begin
      sum_bits[column]   = last[column][0];
      carry_bits[column] = last[column][1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= sum_bits + carry_bits;
    end
  end

endmodule
