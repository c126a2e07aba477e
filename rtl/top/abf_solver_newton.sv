// Reciprocal square root of a pivot and reciprocal of a norm, seed tables and one shared Newton step.
module abf_solver_newton #(
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 request,
  input  logic                 request_recip,   // reciprocal of a norm, else square root of a pivot
  input  logic [29:0]          value,           // pivot D below 2**30, or norm mantissa in 14:0
  input  logic [3:0]           half_width,      // q of the pivot
  input  logic [TAG_WIDTH-1:0] request_tag,
  output logic                 result_valid,
  output logic                 result_recip,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [14:0]          result
);

  localparam int LATENCY = 8;

  // Tables are flat vectors, entry n at bits 15n + 14 .. 15n (17n for squares)
  typedef logic [128*15-1:0] seed_table_t;
  typedef logic [128*17-1:0] square_table_t;

  function automatic logic [17:0] integer_sqrt(input logic [35:0] number);
    logic [17:0] root;
    root = '0;
    for (int bit_index = 17; bit_index >= 0; bit_index--) begin
      logic [17:0] trial;
      trial = root | (18'd1 << bit_index);
      if (36'(trial) * 36'(trial) <= number) begin
        root = trial;
      end
    end
    return root;
  endfunction

  // y0 = isqrt(2**36 // (2 idx + 1)) for idx 32 to 127
  function automatic seed_table_t make_root_seeds();
    seed_table_t table_out;
    for (int index = 0; index < 128; index++) begin
      table_out[index*15 +: 15] = (index < 32) ? '0 : 15'(integer_sqrt(36'((64'd1 << 36) / 64'(2 * index + 1))));
    end
    return table_out;
  endfunction

  // (y0 * y0) >> 14 of the same seeds, so that the step needs no squaring multiplier
  function automatic square_table_t make_root_squares();
    square_table_t table_out;
    seed_table_t   seeds;
    seeds = make_root_seeds();
    for (int index = 0; index < 128; index++) begin
      table_out[index*17 +: 17] = 17'((32'(seeds[index*15 +: 15]) * 32'(seeds[index*15 +: 15])) >> 14);
    end
    return table_out;
  endfunction

  // r0 = 2**22 // (2 idx + 1) for idx 64 to 127
  function automatic seed_table_t make_recip_seeds();
    seed_table_t table_out;
    for (int index = 0; index < 128; index++) begin
      table_out[index*15 +: 15] = (index < 64) ? '0 : 15'((32'd1 << 22) / 32'(2 * index + 1));
    end
    return table_out;
  endfunction

  localparam seed_table_t   ROOT_SEEDS   = make_root_seeds();
  localparam square_table_t ROOT_SQUARES = make_root_squares();
  localparam seed_table_t   RECIP_SEEDS  = make_recip_seeds();

  // VALID, KIND AND TAG PIPELINE
  logic [LATENCY-1:0]                valid_pipe;
  logic [LATENCY-1:0]                recip_pipe;
  logic [LATENCY-1:0][TAG_WIDTH-1:0] tag_pipe;
  logic                              gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      recip_pipe <= '0;
      tag_pipe   <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], request};
      recip_pipe <= {recip_pipe[LATENCY-2:0], request_recip};
      tag_pipe   <= {tag_pipe[LATENCY-2:0], request_tag};
    end
  end

  assign result_valid = valid_pipe[LATENCY-1];
  assign result_recip = recip_pipe[LATENCY-1];
  assign result_tag   = tag_pipe[LATENCY-1];

  abf_clock_gate u_gate (
    .clk      (clk),
    .enable   (request || (|valid_pipe)),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // SEED
  // Square root: m = D << (28 - 2q) in [2**28, 2**30), t = (m >> 14) * ((y0 * y0) >> 14),
  // u = 3 * 2**30 - t, y1 = (y0 * u) >> 31. Reciprocal: t = n * r0, u = 2**30 - t, r1 = (r0 * u) >> 29.
  // The kind of each stage is read from the valid pipeline, recip_pipe[n] being n + 1 cycles late.
  // The step multiplies the seed by d = u - 2**31 and adds the seed back after the shift, which is
  // exact. For the reciprocal d = 4 * (u - 2**29), so that both kinds shift by 31. Over every
  // mantissa d lies within 25 bits signed (-16,451,580 to 16,711,680), so the second multiplier
  // is 15 by 25 bits, and the result never reaches the clamp.
  logic [29:0]        mantissa;
  logic [14:0]        seed;
  logic [15:0]        first_a;
  logic [16:0]        first_b;
  logic [32:0]        first_product;
  logic [1:0][14:0]   seed_delay;
  logic [24:0]        correction;
  logic [14:0]        seed_hold;
  logic [1:0][14:0]   seed_late;
  logic signed [39:0] refined;
  logic signed [16:0] stepped;

  assign stepped = 17'(seed_late[1]) + 17'(refined >>> 31);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa   <= '0;
      seed       <= '0;
      first_a    <= '0;
      first_b    <= '0;
      seed_delay <= '0;
      correction <= '0;
      seed_hold  <= '0;
      seed_late  <= '0;
      result     <= '0;
    end else begin
      mantissa <= request_recip ? 30'(value[14:0]) : value << (5'd28 - {half_width, 1'b0});

      if (recip_pipe[0]) begin
        seed    <= RECIP_SEEDS[mantissa[14:8]*15 +: 15];
        first_a <= 16'(mantissa[14:0]);
        first_b <= 17'(RECIP_SEEDS[mantissa[14:8]*15 +: 15]);
      end else begin
        seed    <= ROOT_SEEDS[mantissa[29:23]*15 +: 15];
        first_a <= mantissa[29:14];
        first_b <= ROOT_SQUARES[mantissa[29:23]*17 +: 17];
      end

      seed_delay <= {seed_delay[0], seed};

      if (recip_pipe[3]) begin
        correction <= 25'(((33'd1 << 29) - first_product) << 2);
      end else begin
        correction <= 25'((33'd1 << 30) - first_product);
      end
      seed_hold <= seed_delay[1];
      seed_late <= {seed_late[0], seed_hold};

      result <= (stepped > 17'sd32767) ? 15'd32767 : stepped[14:0];
    end
  end

  abf_solver_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (17),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0)
  ) u_first (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .a      (first_a),
    .b      (first_b),
    .product(first_product)
  );

  abf_solver_multiplier #(
    .A_WIDTH (15),
    .B_WIDTH (25),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b1)
  ) u_refine (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .a      (seed_hold),
    .b      (correction),
    .product(refined)
  );

endmodule
