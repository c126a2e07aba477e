// Four real products summed in pairs or all together, in carry-save form until the last stage.
module abf_solver_mac (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [3:0][15:0]        a,          // signed
  input  logic [3:0][15:0]        b,          // signed
  input  logic [3:0]              negate,
  input  logic                    sum_all,
  output logic signed [33:0]      term_re,    // +-a0 * b0 +- a1 * b1, plus the second pair with sum_all
  output logic signed [33:0]      term_im     // +-a2 * b2 +- a3 * b3, zero with sum_all
);

  // Every sum fits 34 bits, so the trees work modulo 2**34 and drop carries out of the top.
  localparam int WIDTH       = 34;
  localparam int DEPTH       = 20;
  localparam int DIGITS      = 8;
  localparam int ROW         = 18;            // digit times a, signed
  localparam int PAIR_LEVELS = 5;             // levels of a pair's tree ahead of the first register
  localparam int MOST_LEVELS = 6;

  typedef logic [WIDTH-1:0][DEPTH-1:0] columns_t;       // bit k of column c at [c][k]
  typedef logic [WIDTH-1:0][7:0]       heights_t;

  // The sign bit of each row is inverted in place, and this constant takes 2**17 off every row of
  // both products of a pair, so no row needs sign extension.
  localparam logic [WIDTH-1:0] SIGN_OFFSET = WIDTH'(-(64'sd21845 <<< 18));

  // TREE PLANS
  // Four Dadda trees: the real pair, the imaginary pair, then the sum of both pairs and the
  // imaginary pair alone. Each level brings every column down to the next height of 2, 3, 4, 6, 9,
  // 13, 19, with as few full and half adders as it can. The carries from the column below come
  // first in the next level, then the sums, then the bits left over.
  localparam int PAIR_RE = 0;
  localparam int PAIR_IM = 1;
  localparam int SUM_RE  = 2;
  localparam int SUM_IM  = 3;

  typedef logic [MOST_LEVELS:0][WIDTH-1:0][7:0] plan_t;
  typedef plan_t [3:0]                          plans_t;

  function automatic int goal(input int step);
    int height;
    height = 2;
    for (int index = 0; index < step; index++) begin
      height = height + height / 2;
    end
    return height;
  endfunction

  function automatic int levels_for(input heights_t height);
    int levels;
    levels = 0;
    for (int column = 0; column < WIDTH; column++) begin
      while (goal(levels) < int'(height[column])) begin
        levels++;
      end
    end
    return levels;
  endfunction

  // A pair's column holds the rows of both products that reach it, then their negation bits, then
  // its bit of the constant.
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
    return column % 2 == 0 && column / 2 < DIGITS;
  endfunction

  function automatic heights_t pair_heights();
    heights_t height;
    for (int column = 0; column < WIDTH; column++) begin
      height[column] = 8'(2 * rows_before(DIGITS, column) + 2 * int'(has_negation(column)) + int'(SIGN_OFFSET[column]));
    end
    return height;
  endfunction

  function automatic plan_t plan_from(input heights_t first, input int levels);
    plan_t plan;
    int    target;
    int    excess;
    int    carries;
    plan    = '0;
    plan[0] = first;
    for (int level = 0; level < levels; level++) begin
      target  = goal(levels_for(first) - 1 - level);
      carries = 0;
      for (int column = 0; column < WIDTH; column++) begin
        excess                  = int'(plan[level][column]) + carries - target;
        plan[level + 1][column] = 8'((excess > 0) ? target : int'(plan[level][column]) + carries);
        carries                 = (excess > 0) ? excess / 2 + excess % 2 : 0;
      end
    end
    return plan;
  endfunction

  function automatic plans_t make_plans();
    plans_t   plans;
    heights_t kept;
    heights_t both;
    plans[PAIR_RE] = plan_from(pair_heights(), PAIR_LEVELS);
    plans[PAIR_IM] = plans[PAIR_RE];
    kept           = plans[PAIR_RE][PAIR_LEVELS];
    for (int column = 0; column < WIDTH; column++) begin
      both[column] = 8'(2 * int'(kept[column]));
    end
    plans[SUM_RE] = plan_from(both, levels_for(both));
    plans[SUM_IM] = plan_from(kept, levels_for(kept));
    return plans;
  endfunction

  localparam plans_t PLANS = make_plans();

  typedef logic [3:0][7:0] counts_t;

  function automatic counts_t make_levels();
    counts_t levels;
    for (int tree = 0; tree < 4; tree++) begin
      levels[tree] = 8'((tree < SUM_RE) ? PAIR_LEVELS : levels_for(PLANS[tree][0]));
    end
    return levels;
  endfunction

  localparam counts_t TREE_LEVELS = make_levels();

  // Goal of each level, and the carries that each column takes from the one below
  typedef logic [3:0][MOST_LEVELS-1:0][7:0] goals_t;

  function automatic goals_t make_goals();
    goals_t goals;
    goals = '0;
    for (int tree = 0; tree < 4; tree++) begin
      for (int level = 0; level < int'(TREE_LEVELS[tree]); level++) begin
        goals[tree][level] = 8'(goal(levels_for(PLANS[tree][0]) - 1 - level));
      end
    end
    return goals;
  endfunction

  localparam goals_t GOALS = make_goals();

  function automatic plans_t make_carries();
    plans_t carries_in;
    int     excess;
    int     carries;
    carries_in = '0;
    for (int tree = 0; tree < 4; tree++) begin
      for (int level = 0; level < int'(TREE_LEVELS[tree]); level++) begin
        carries = 0;
        for (int column = 0; column < WIDTH; column++) begin
          carries_in[tree][level][column] = 8'(carries);
          excess  = int'(PLANS[tree][level][column]) + carries - int'(GOALS[tree][level]);
          carries = (excess > 0) ? excess / 2 + excess % 2 : 0;
        end
      end
    end
    return carries_in;
  endfunction

  localparam plans_t CARRIES_IN = make_carries();

  // The sums must end with two bits a column at most, and no adder may take more bits than its
  // column has.
  function automatic bit trees_close();
    int excess;
    for (int tree = 0; tree < 4; tree++) begin
      if (TREE_LEVELS[tree] > MOST_LEVELS) begin
        return 1'b0;
      end
      for (int level = 0; level < int'(TREE_LEVELS[tree]); level++) begin
        for (int column = 0; column < WIDTH; column++) begin
          excess = int'(PLANS[tree][level][column]) + int'(CARRIES_IN[tree][level][column]) - int'(GOALS[tree][level]);
          if (excess > 0 && 3 * (excess / 2) + 2 * (excess % 2) > int'(PLANS[tree][level][column])) begin
            return 1'b0;
          end
        end
      end
    end
    for (int column = 0; column < WIDTH; column++) begin
      if (PLANS[SUM_RE][TREE_LEVELS[SUM_RE]][column] > 2 || PLANS[SUM_IM][TREE_LEVELS[SUM_IM]][column] > 2) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  if (!trees_close()) begin : g_tree_check
    $error("abf_solver_mac: carry-save trees do not close");
  end

  // BOOTH ROWS
  // Radix-4 Booth digits of b select 0, a or 2a. A negative digit, or a negated product, inverts the
  // row and adds one at its lowest bit.
  logic [3:0][DIGITS-1:0][ROW-1:0] rows;
  logic [3:0][DIGITS-1:0]          negative;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic [16:0] multiplier;
      multiplier = {b[index], 1'b0};
      for (int digit = 0; digit < DIGITS; digit++) begin
        logic           one;
        logic           two;
        logic [ROW-1:0] magnitude;
        one       = multiplier[2 * digit + 1] ^ multiplier[2 * digit];
        two       = (multiplier[2 * digit + 2] & !multiplier[2 * digit + 1] & !multiplier[2 * digit])
                    | (!multiplier[2 * digit + 2] & multiplier[2 * digit + 1] & multiplier[2 * digit]);
        magnitude = one ? {{2{a[index][15]}}, a[index]} : two ? {a[index][15], a[index], 1'b0} : '0;
        negative[index][digit]    = multiplier[2 * digit + 2] ^ negate[index];
        rows[index][digit]        = negative[index][digit] ? ~magnitude : magnitude;
        rows[index][digit][ROW-1] = !rows[index][digit][ROW-1];
      end
    end
  end

  // TREES
  // Level n of a tree holds the bits ahead of its nth level of adders. The pairs' trees end at the
  // first register, and the sums' trees at the second.
  columns_t [1:0] pair;
  logic           all_product;

  for (genvar index = 0; index < 4; index++) begin : g_tree
    for (genvar level = 0; level <= TREE_LEVELS[index]; level++) begin : g_level
      wire columns_t bits;

      if (level == 0 && index < SUM_RE) begin : g_products
        for (genvar column = 0; column < WIDTH; column++) begin : g_column
          localparam int ROWS = rows_before(DIGITS, column);

          for (genvar half = 0; half < 2; half++) begin : g_product
            for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
              if (column >= 2 * digit && column < 2 * digit + ROW) begin : g_bit
                assign bits[column][half * ROWS + rows_before(digit, column)] = rows[2 * index + half][digit][column - 2 * digit];
              end
            end
            if (has_negation(column)) begin : g_negation
              assign bits[column][2 * ROWS + half] = negative[2 * index + half][column / 2];
            end
          end
          if (SIGN_OFFSET[column]) begin : g_constant
            assign bits[column][2 * ROWS + 2 * int'(has_negation(column))] = 1'b1;
          end
          for (genvar position = PLANS[index][0][column]; position < DEPTH; position++) begin : g_empty
            assign bits[column][position] = 1'b0;
          end
        end
      end else if (level == 0) begin : g_pairs
        // With sum_all the imaginary pair joins the real one.
        for (genvar column = 0; column < WIDTH; column++) begin : g_column
          localparam int KEPT = PLANS[PAIR_RE][PAIR_LEVELS][column];

          for (genvar position = 0; position < KEPT; position++) begin : g_bit
            if (index == SUM_RE) begin : g_both
              assign bits[column][position]        = pair[0][column][position];
              assign bits[column][KEPT + position] = pair[1][column][position] & all_product;
            end else begin : g_one
              assign bits[column][position] = pair[1][column][position];
            end
          end
          for (genvar position = (index == SUM_RE) ? 2 * KEPT : KEPT; position < DEPTH; position++) begin : g_empty
            assign bits[column][position] = 1'b0;
          end
        end
      end else begin : g_adders
        localparam int PREVIOUS = level - 1;
        localparam int TARGET   = GOALS[index][PREVIOUS];

        for (genvar column = 0; column < WIDTH; column++) begin : g_column
          localparam int HEIGHT  = PLANS[index][PREVIOUS][column];
          localparam int CARRIES = CARRIES_IN[index][PREVIOUS][column];
          localparam int EXCESS  = HEIGHT + CARRIES - TARGET;
          localparam int FULL    = (EXCESS > 0) ? EXCESS / 2 : 0;
          localparam int HALF    = (EXCESS > 0) ? EXCESS % 2 : 0;
          localparam int USED    = 3 * FULL + 2 * HALF;
          localparam int OUTPUT  = CARRIES + FULL + HALF + HEIGHT - USED;

          for (genvar group = 0; group < FULL; group++) begin : g_full
            wire x = g_level[PREVIOUS].bits[column][3 * group];
            wire y = g_level[PREVIOUS].bits[column][3 * group + 1];
            wire z = g_level[PREVIOUS].bits[column][3 * group + 2];
            assign bits[column][CARRIES + group] = x ^ y ^ z;
            if (column + 1 < WIDTH) begin : g_carry
              assign bits[column + 1][group] = (x & y) | (x & z) | (y & z);
            end
          end
          if (HALF > 0) begin : g_half
            wire x = g_level[PREVIOUS].bits[column][USED - 2];
            wire y = g_level[PREVIOUS].bits[column][USED - 1];
            assign bits[column][CARRIES + FULL] = x ^ y;
            if (column + 1 < WIDTH) begin : g_carry
              assign bits[column + 1][FULL] = x & y;
            end
          end
          for (genvar position = USED; position < HEIGHT; position++) begin : g_pass
            assign bits[column][CARRIES + FULL + HALF + position - USED] = g_level[PREVIOUS].bits[column][position];
          end
          for (genvar position = OUTPUT; position < DEPTH; position++) begin : g_empty
            assign bits[column][position] = 1'b0;
          end
        end
      end
    end
  end

  // PAIRS AND SUMS
  // The imaginary sum is cleared with sum_all.
  logic [1:0][WIDTH-1:0] sum_re;
  logic [1:0][WIDTH-1:0] sum_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair        <= '0;
      all_product <= 1'b0;
      sum_re      <= '0;
      sum_im      <= '0;
    end else begin
      pair[0]     <= g_tree[PAIR_RE].g_level[PAIR_LEVELS].bits;
      pair[1]     <= g_tree[PAIR_IM].g_level[PAIR_LEVELS].bits;
      all_product <= sum_all;
      for (int column = 0; column < WIDTH; column++) begin
        sum_re[0][column] <= g_tree[SUM_RE].g_level[TREE_LEVELS[SUM_RE]].bits[column][0];
        sum_re[1][column] <= g_tree[SUM_RE].g_level[TREE_LEVELS[SUM_RE]].bits[column][1];
        sum_im[0][column] <= g_tree[SUM_IM].g_level[TREE_LEVELS[SUM_IM]].bits[column][0] & !all_product;
        sum_im[1][column] <= g_tree[SUM_IM].g_level[TREE_LEVELS[SUM_IM]].bits[column][1] & !all_product;
      end
    end
  end

  // TERMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_re <= '0;
      term_im <= '0;
    end else begin
      term_re <= sum_re[0] + sum_re[1];
      term_im <= sum_im[0] + sum_im[1];
    end
  end

endmodule
