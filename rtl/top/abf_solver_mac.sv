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

  localparam int WIDTH = 34;
  localparam int ROWS  = 10;

  // Rows reduced to a sum and a carry row by levels of 3:2 compressors. Carries out of the top
  // bit are dropped, because every result fits the width.
  function automatic logic [1:0][WIDTH-1:0] carry_save(input logic [ROWS-1:0][WIDTH-1:0] rows_in,
                                                       input int count_in);
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int                         count;
    int                         groups;
    rows  = rows_in;
    count = count_in;
    for (int level = 0; level < 5; level++) begin
      next   = '0;
      groups = count / 3;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < groups) begin
          next[2 * group]     = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
          next[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1]) | (rows[3 * group] & rows[3 * group + 2])
                                 | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (rest < count % 3) begin
          next[2 * groups + rest] = rows[3 * groups + rest];
        end
      end
      rows  = next;
      count = 2 * groups + count % 3;
    end
    return rows[1:0];
  endfunction

  // PRODUCTS
  // Radix-4 Booth digits of b select 0, a or 2a. A negative digit, or a negated product, inverts the
  // row and adds one at its lowest bit. The sign of each 18-bit row is inverted in place, and the
  // constant row takes 2**17 off every row, so no row needs sign extension.
  localparam logic [WIDTH-1:0] SIGN_OFFSET = WIDTH'(-(64'sd21845 <<< 17));

  logic [3:0][1:0][WIDTH-1:0] product;
  logic                       all_product;

  for (genvar index = 0; index < 4; index++) begin : g_product
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [16:0]                extended;

    assign extended = {a[index][15], a[index]};

    always_comb begin
      logic [7:0] negative;
      rows = '0;
      for (int digit = 0; digit < 8; digit++) begin
        logic        low;
        logic        one;
        logic        two;
        logic [17:0] magnitude;
        logic [17:0] row;
        low       = (digit == 0) ? 1'b0 : b[index][2 * digit - 1];
        one       = b[index][2 * digit] ^ low;
        two       = (b[index][2 * digit + 1] & !b[index][2 * digit] & !low)
                    | (!b[index][2 * digit + 1] & b[index][2 * digit] & low);
        magnitude = one ? {extended[16], extended} : two ? {extended, 1'b0} : 18'd0;
        negative[digit] = b[index][2 * digit + 1] ^ negate[index];
        row       = negative[digit] ? ~magnitude : magnitude;
        rows[digit] = WIDTH'({!row[17], row[16:0]}) << (2 * digit);
      end
      for (int digit = 0; digit < 8; digit++) begin
        rows[8][2 * digit] = negative[digit];
      end
      rows[9] = SIGN_OFFSET;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product[index] <= '0;
      end else begin
        product[index] <= carry_save(rows, ROWS);
      end
    end
  end

  // PAIRS
  // With sum_all the second pair joins the first.
  logic [1:0][WIDTH-1:0]      pair_re;
  logic [1:0][WIDTH-1:0]      pair_im;
  logic [ROWS-1:0][WIDTH-1:0] rows_re;
  logic [ROWS-1:0][WIDTH-1:0] rows_im;

  always_comb begin
    rows_re = '0;
    rows_im = '0;
    rows_re[3:0] = {product[1], product[0]};
    if (all_product) begin
      rows_re[7:4] = {product[3], product[2]};
    end else begin
      rows_im[3:0] = {product[3], product[2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_product <= 1'b0;
      pair_re     <= '0;
      pair_im     <= '0;
    end else begin
      all_product <= sum_all;
      pair_re     <= carry_save(rows_re, 8);
      pair_im     <= carry_save(rows_im, 4);
    end
  end

  // TERMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_re <= '0;
      term_im <= '0;
    end else begin
      term_re <= pair_re[0] + pair_re[1];
      term_im <= pair_im[0] + pair_im[1];
    end
  end

endmodule
