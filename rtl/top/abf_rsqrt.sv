// Pipelined reciprocal square root of a pivot, seed table and one Newton step.
module abf_rsqrt #(
  parameter int TAG_WIDTH = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [29:0] pivot,          // D, below 2**30
  input  logic [3:0]  half_width,     // q
  input  logic [TAG_WIDTH-1:0] request_tag,
  output logic        result_valid,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [14:0] result
);

  localparam int LATENCY = 10;

  typedef logic [14:0] seed_table_t [0:127];

  function automatic logic [17:0] integer_sqrt(input logic [35:0] value);
    logic [17:0] root;
    root = '0;
    for (int bit_index = 17; bit_index >= 0; bit_index--) begin
      logic [17:0] trial;
      trial = root | (18'd1 << bit_index);
      if (36'(trial) * 36'(trial) <= value) begin
        root = trial;
      end
    end
    return root;
  endfunction

  function automatic seed_table_t make_seeds();
    seed_table_t table_out;
    for (int index = 0; index < 128; index++) begin
      if (index < 32) begin
        table_out[index] = '0;
      end else begin
        table_out[index] = 15'(integer_sqrt(36'((64'd1 << 36) / 64'(2 * index + 1))));
      end
    end
    return table_out;
  endfunction

  localparam seed_table_t SEEDS = make_seeds();

  // VALID AND TAG PIPELINE
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0][TAG_WIDTH-1:0] tag_pipe;
  logic               active;
  logic               gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      tag_pipe   <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], request};
      tag_pipe   <= {tag_pipe[LATENCY-2:0], request_tag};
    end
  end

  assign active       = request || (|valid_pipe);
  assign result_valid = valid_pipe[LATENCY-1];
  assign result_tag   = tag_pipe[LATENCY-1];

  abf_clock_gate u_gate (
    .clk      (clk),
    .enable   (active),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // DATA PIPELINE
  logic [29:0] mantissa;          // m in [2**28, 2**30)
  logic [14:0] seed;
  logic [15:0] mantissa_high;
  logic [29:0] seed_square;
  logic [1:0][14:0] seed_delay;
  logic [1:0][15:0] mantissa_delay;
  logic [32:0] product;
  logic [1:0][14:0] seed_delay2;
  logic [31:0] correction;
  logic [14:0] seed_hold;
  logic [46:0] refined;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa       <= '0;
      seed           <= '0;
      mantissa_high  <= '0;
      seed_delay     <= '0;
      mantissa_delay <= '0;
      seed_delay2    <= '0;
      correction     <= '0;
      seed_hold      <= '0;
      result         <= '0;
    end else begin
      mantissa <= pivot << (5'd28 - {half_width, 1'b0});

      seed          <= SEEDS[mantissa[29:23]];
      mantissa_high <= mantissa[29:14];

      seed_delay     <= {seed_delay[0], seed};
      mantissa_delay <= {mantissa_delay[0], mantissa_high};

      seed_delay2 <= {seed_delay2[0], seed_delay[1]};

      correction <= 32'((33'd3 << 30) - product);
      seed_hold  <= seed_delay2[1];

      if (refined[46:31] > 16'd32767) begin
        result <= 15'd32767;
      end else begin
        result <= refined[45:31];
      end
    end
  end

  abf_solver_multiplier #(
    .A_WIDTH (15),
    .B_WIDTH (15),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0)
  ) u_square (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .a      (seed),
    .b      (seed),
    .product(seed_square)
  );

  abf_solver_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (17),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0)
  ) u_product (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .a      (mantissa_delay[1]),
    .b      (17'(seed_square >> 14)),
    .product(product)
  );

  abf_solver_multiplier #(
    .A_WIDTH (15),
    .B_WIDTH (32),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0)
  ) u_refine (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .a      (seed_hold),
    .b      (correction),
    .product(refined)
  );

endmodule
