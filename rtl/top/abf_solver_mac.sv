// Four real products in 8-bit slices, summed in pairs or all together.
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

  // PARTIAL PRODUCTS
  // The low slice of b is unsigned and the high slice carries its sign. A negated product is
  // formed as ~a * b + b, so the operand needs no incrementer, and b joins the sum.
  logic signed [3:0][23:0] partial_low;
  logic signed [3:0][23:0] partial_high;
  logic signed [3:0][15:0] correction;
  logic                    all_stage;

  for (genvar index = 0; index < 4; index++) begin : g_partial
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_low[index]  <= '0;
        partial_high[index] <= '0;
        correction[index]   <= '0;
      end else begin
        partial_low[index]  <= 24'($signed(a[index]) * $signed({1'b0, b[index][7:0]}));
        partial_high[index] <= 24'($signed(a[index]) * $signed(b[index][15:8]));
        correction[index]   <= negate[index] ? b[index] : '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_stage <= 1'b0;
    end else begin
      all_stage <= sum_all;
    end
  end

  // SUMS
  // With sum_all the second pair joins the first in one carry-save sum.
  logic signed [3:0][33:0] product;
  logic signed [33:0]      second [2];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      product[index] = 34'($signed(partial_low[index])) + (34'($signed(partial_high[index])) <<< 8)
                     + 34'($signed(correction[index]));
    end
    for (int index = 0; index < 2; index++) begin
      second[index] = all_stage ? product[2 + index] : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_re <= '0;
      term_im <= '0;
    end else begin
      term_re <= product[0] + product[1] + second[0] + second[1];
      term_im <= all_stage ? '0 : product[2] + product[3];
    end
  end

endmodule
