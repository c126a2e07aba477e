// Two-stage multiplier: partial products of 8-bit slices of b, then their sum.
module abf_solver_multiplier #(
  parameter int A_WIDTH  = 16,
  parameter int B_WIDTH  = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int SLICE         = 8;
  localparam int SLICES        = (B_WIDTH + SLICE - 1) / SLICE;
  localparam int PARTIAL_WIDTH = A_WIDTH + SLICE + 2;
  localparam int SUM_WIDTH     = A_WIDTH + B_WIDTH + 2;

  logic signed [A_WIDTH:0]                         a_value;
  logic signed [SLICES*SLICE:0]                    b_value;
  logic signed [SLICES-1:0][PARTIAL_WIDTH-1:0]     partial;
  logic signed [SUM_WIDTH-1:0]                     sum;

  assign a_value = {A_SIGNED && a[A_WIDTH-1], a};
  assign b_value = (SLICES * SLICE + 1)'($signed({B_SIGNED && b[B_WIDTH-1], b}));

  // The top slice carries the sign of b, the others are unsigned
  always_comb begin
    sum = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      sum = sum + (SUM_WIDTH'($signed(partial[slice])) <<< (SLICE * slice));
    end
  end

  // PARTIAL PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        logic signed [SLICE+1:0] digit;
        if (slice == SLICES - 1) begin
          digit = (SLICE + 2)'($signed(b_value[SLICE*slice +: SLICE+1]));
        end else begin
          digit = {2'b00, b_value[SLICE*slice +: SLICE]};
        end
        partial[slice] <= PARTIAL_WIDTH'(a_value * digit);
      end
    end
  end

  // SUM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= sum[A_WIDTH+B_WIDTH-1:0];
    end
  end

endmodule
