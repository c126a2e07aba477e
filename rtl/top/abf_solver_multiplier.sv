// Two-stage multiplier: radix-4 Booth rows of b reduced in carry-save form, then their sum.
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
  localparam int A_BITS  = A_WIDTH + (A_SIGNED ? 0 : 1);
  localparam int B_BITS  = B_WIDTH + (B_SIGNED ? 0 : 1);
  localparam int DIGITS  = (B_BITS + 1) / 2;
  localparam int ROW     = A_BITS + 1;                 // digit times a, signed
  localparam int WIDTH   = A_WIDTH + B_WIDTH + 2;
  localparam int ROWS    = DIGITS + 2;
  localparam int LEVELS  = 8;

  // Rows left after some levels of 3:2 compressors
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  localparam int KEPT = rows_after(FIRST_LEVELS);

  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] offset;
    offset = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      offset = offset - (WIDTH'(1) << (ROW - 1 + 2 * digit));
    end
    return offset;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_OFFSET = sign_offset();

  // Levels of 3:2 compressors over the first count rows. Carries out of the top bit are dropped,
  // because the product fits the width.
  function automatic logic [ROWS-1:0][WIDTH-1:0] carry_save(input logic [ROWS-1:0][WIDTH-1:0] rows_in,
                                                            input int count_in, input int levels);
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int                         count;
    int                         groups;
    rows  = rows_in;
    count = count_in;
    for (int level = 0; level < levels; level++) begin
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
    return rows;
  endfunction

  // BOOTH ROWS
  // A negative digit inverts its row and adds one at the row's lowest bit. The row's sign bit is
  // inverted in place, and the constant row takes 2**(ROW-1) off every row, so no row needs sign
  // extension.
  logic [A_BITS-1:0]          a_value;
  logic [2*DIGITS:0]          b_value;                 // b with a zero below bit 0
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [ROWS-1:0][WIDTH-1:0] first;
  logic [KEPT-1:0][WIDTH-1:0] partial;
  logic [ROWS-1:0][WIDTH-1:0] second;
  logic [WIDTH-1:0]           sum;

  assign a_value = A_BITS'({A_SIGNED && a[A_WIDTH-1], a});
  assign b_value = {(2 * DIGITS)'($signed({B_SIGNED && b[B_WIDTH-1], b})), 1'b0};

  always_comb begin
    rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic           low;
      logic           middle;
      logic           high;
      logic           one;
      logic           two;
      logic [ROW-1:0] magnitude;
      logic [ROW-1:0] row;
      low       = b_value[2 * digit];
      middle    = b_value[2 * digit + 1];
      high      = b_value[2 * digit + 2];
      one       = middle ^ low;
      two       = (high & !middle & !low) | (!high & middle & low);
      magnitude = one ? {a_value[A_BITS-1], a_value} : two ? {a_value, 1'b0} : '0;
      row       = high ? ~magnitude : magnitude;
      rows[digit]             = WIDTH'({!row[ROW-1], row[ROW-2:0]}) << (2 * digit);
      rows[DIGITS][2 * digit] = high;
    end
    rows[DIGITS + 1] = SIGN_OFFSET;
    first = carry_save(rows, ROWS, FIRST_LEVELS);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else begin
      partial <= first[KEPT-1:0];
    end
  end

  // SUM
  always_comb begin
    second            = '0;
    second[KEPT-1:0]  = partial;
    second            = carry_save(second, KEPT, LEVELS);
    sum               = second[0] + second[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= sum[A_WIDTH+B_WIDTH-1:0];
    end
  end

endmodule
