// Four real products summed in pairs or all together, in carry-save form until the last stage.
module abf_solver_mac (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [3:0][15:0]        a,          // signed, inverted where negate is set
  input  logic [3:0][15:0]        b,          // signed
  input  logic [3:0]              negate,
  input  logic                    sum_all,
  output logic signed [33:0]      term_re,    // +-a0 * b0 +- a1 * b1, plus the second pair with sum_all
  output logic signed [33:0]      term_im     // +-a2 * b2 +- a3 * b3, zero with sum_all
);

  localparam int WIDTH = 34;
  localparam int ROWS  = 17;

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
    for (int level = 0; level < 6; level++) begin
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
  // Row k is a shifted by k where bit k of b is set. Bit 15 of b weighs -2**15, so its row is
  // ~a shifted, and the missing 2**15 goes into the last row. A negated product is formed as
  // ~a * b + b, so the operand needs no incrementer, and b joins the last row too. Together
  // they need no adder: b + 2**15 is b[14:0] when bit 15 is set.
  logic [3:0][1:0][WIDTH-1:0] product;
  logic                       all_product;

  for (genvar index = 0; index < 4; index++) begin : g_product
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]           extended;

    assign extended = WIDTH'($signed(a[index]));

    always_comb begin
      for (int bit_index = 0; bit_index < 15; bit_index++) begin
        rows[bit_index] = b[index][bit_index] ? extended << bit_index : '0;
      end
      rows[15] = b[index][15] ? ~extended << 15 : '0;
      rows[16] = {18'd0, !negate[index] && b[index][15], negate[index] ? b[index][14:0] : 15'd0};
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
  logic [1:0][WIDTH-1:0] pair_re;
  logic [1:0][WIDTH-1:0] pair_im;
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
