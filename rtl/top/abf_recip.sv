// Pipelined reciprocal of a normalized mantissa, seed table and one Newton step.
module abf_recip #(
  parameter int TAG_WIDTH = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [14:0] mantissa,       // n in [2**14, 2**15)
  input  logic [TAG_WIDTH-1:0] request_tag,
  output logic        result_valid,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [14:0] result
);

  localparam int LATENCY = 8;

  typedef logic [14:0] seed_table_t [0:127];

  function automatic seed_table_t make_seeds();
    seed_table_t table_out;
    for (int index = 0; index < 128; index++) begin
      if (index < 64) begin
        table_out[index] = '0;
      end else begin
        table_out[index] = 15'((32'd1 << 22) / 32'(2 * index + 1));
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
  logic [14:0]      value;
  logic [14:0]      seed;
  logic [14:0]      value_hold;
  logic [29:0]      product;
  logic [1:0][14:0] seed_delay;
  logic [30:0]      correction;
  logic [14:0]      seed_hold;
  logic [45:0]      refined;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value      <= '0;
      seed       <= '0;
      value_hold <= '0;
      seed_delay <= '0;
      correction <= '0;
      seed_hold  <= '0;
      result     <= '0;
    end else begin
      value <= mantissa;

      seed       <= SEEDS[value[14:8]];
      value_hold <= value;

      seed_delay <= {seed_delay[0], seed};

      correction <= 31'((31'd1 << 30) - 31'(product));
      seed_hold  <= seed_delay[1];

      if (refined[45:29] > 17'd32767) begin
        result <= 15'd32767;
      end else begin
        result <= refined[43:29];
      end
    end
  end

  abf_solver_multiplier #(
    .A_WIDTH (15),
    .B_WIDTH (15),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0)
  ) u_product (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .a      (value_hold),
    .b      (seed),
    .product(product)
  );

  abf_solver_multiplier #(
    .A_WIDTH (15),
    .B_WIDTH (31),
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
