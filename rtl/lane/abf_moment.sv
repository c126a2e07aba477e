// Moment unit: lag-0 power and lag-1 autocorrelation of each beam, and the record buffer.
module abf_moment (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // BEAM SAMPLES
  input  logic        gate_start,
  output logic        moment_free,
  input  logic        sample_valid,
  input  logic [1:0]  sample_beam,
  input  logic [3:0]  sample_pulse,
  input  logic [15:0] sample_re,
  input  logic [15:0] sample_im,
  input  logic        sample_saturated,
  input  logic [23:0] gate_summary,     // s, fallback flag, face and gate
  input  logic [31:0] gate_exponents,

  // MOMENT RECORD
  output logic        record_valid,
  input  logic [2:0]  record_word_index,
  output logic [63:0] record_word,
  input  logic        record_release
);

  localparam logic [1:0] KindPower = 2'd0;
  localparam logic [1:0] KindLagRe = 2'd1;
  localparam logic [1:0] KindLagIm = 2'd2;

  // SEQUENCE
  // Each sample takes six products on one multiplier: the power, then the real and
  // imaginary parts of conj(previous) * sample, two products each.
  logic [2:0] step;
  logic [1:0] current_beam;
  logic [3:0] current_pulse;
  logic       accumulation_done;
  logic       copy;

  assign copy = accumulation_done && !record_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step          <= '0;
      current_beam  <= '0;
      current_pulse <= '0;
      moment_free   <= 1'b1;
      record_valid  <= 1'b0;
    end else begin
      if (sample_valid) begin
        step          <= 3'd1;
        current_beam  <= sample_beam;
        current_pulse <= sample_pulse;
      end else if (step == 3'd6) begin
        step <= 3'd0;
      end else if (step != 3'd0) begin
        step <= step + 3'd1;
      end

      if (gate_start) begin
        moment_free <= 1'b0;
      end else if (copy) begin
        moment_free <= 1'b1;
      end

      if (copy) begin
        record_valid <= 1'b1;
      end else if (record_release) begin
        record_valid <= 1'b0;
      end
    end
  end

  // PIPELINE TAGS
  logic [1:0] step_kind;
  logic       step_valid;
  logic       step_first;
  logic       step_end;
  logic       step_rotate;
  logic [5:0] factor_tag;       // valid, kind, first, rotate, end
  logic [5:0] partial_tag;
  logic [5:0] product_tag;
  logic       product_valid;
  logic [1:0] product_kind;
  logic       product_first;
  logic       product_rotate;
  logic       product_end;

  always_comb begin
    case (step)
      3'd1, 3'd2: step_kind = KindPower;
      3'd3, 3'd4: step_kind = KindLagRe;
      default:    step_kind = KindLagIm;
    endcase
  end

  // Pulse 0 has no lag product: its R1 steps start the sum, and pulse 1 starts it again.
  assign step_valid  = (step != 3'd0);
  assign step_first  = step[0] && ((step_kind == KindPower) ? (current_pulse == 4'd0) : (current_pulse <= 4'd1));
  assign step_rotate = (step == 3'd6);
  assign step_end    = step_rotate && (current_beam == 2'd3) && (current_pulse == 4'd15);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      factor_tag        <= '0;
      partial_tag       <= '0;
      product_tag       <= '0;
      accumulation_done <= 1'b0;
    end else begin
      factor_tag  <= {step_valid, step_kind, step_first, step_rotate, step_end};
      partial_tag <= factor_tag;
      product_tag <= partial_tag;
      if (product_valid && product_end) begin
        accumulation_done <= 1'b1;
      end else if (copy) begin
        accumulation_done <= 1'b0;
      end
    end
  end

  assign {product_valid, product_kind, product_first, product_rotate, product_end} = product_tag;

  // UNIT CLOCK GATE
  logic clk_datapath;

  abf_clock_gate u_clock_gate (
    .clk      (clk_core),
    .enable   (!moment_free),
    .scan_en  (scan_en),
    .gated_clk(clk_datapath)
  );

  // SAMPLES
  logic signed [15:0] current_re;
  logic signed [15:0] current_im;
  logic signed [15:0] previous_re;
  logic signed [15:0] previous_im;
  logic        [31:0] previous [4];
  logic        [4:0]  saturated_count [4];

  always_ff @(posedge clk_datapath or negedge rst_core_n) begin
    if (!rst_core_n) begin
      current_re  <= '0;
      current_im  <= '0;
      previous_re <= '0;
      previous_im <= '0;
      for (int index = 0; index < 4; index++) begin
        previous[index]        <= '0;
        saturated_count[index] <= '0;
      end
    end else if (sample_valid) begin
      current_re             <= sample_re;
      current_im             <= sample_im;
      previous_re            <= previous[sample_beam][15:0];
      previous_im            <= previous[sample_beam][31:16];
      previous[sample_beam]  <= {sample_im, sample_re};
      if (sample_pulse == 4'd0) begin
        saturated_count[sample_beam] <= {4'd0, sample_saturated};
      end else begin
        saturated_count[sample_beam] <= saturated_count[sample_beam] + {4'd0, sample_saturated};
      end
    end
  end

  // PRODUCTS
  // The factors are registered, then four 8x8 partial products, then their sum, because
  // a whole 16x16 product does not fit one cycle. The subtracted product takes the
  // negated factor, 17 bits wide so that -32768 can be negated.
  logic signed [16:0] factor_a;
  logic signed [15:0] factor_b;
  logic signed [16:0] partial_high;    // upper by upper
  logic signed [17:0] partial_cross_a; // upper of a by lower of b
  logic signed [16:0] partial_cross_b; // lower of a by upper of b
  logic        [15:0] partial_low;     // lower by lower
  logic signed [31:0] product;

  always_ff @(posedge clk_datapath or negedge rst_core_n) begin
    if (!rst_core_n) begin
      factor_a <= '0;
      factor_b <= '0;
    end else if (step_valid) begin
      case (step)
        3'd1: begin
          factor_a <= 17'(current_re);
          factor_b <= current_re;
        end
        3'd2: begin
          factor_a <= 17'(current_im);
          factor_b <= current_im;
        end
        3'd3: begin
          factor_a <= 17'(previous_re);
          factor_b <= current_re;
        end
        3'd4: begin
          factor_a <= 17'(previous_im);
          factor_b <= current_im;
        end
        3'd5: begin
          factor_a <= 17'(previous_re);
          factor_b <= current_im;
        end
        default: begin
          factor_a <= -17'(previous_im);
          factor_b <= current_re;
        end
      endcase
    end
  end

  always_ff @(posedge clk_datapath or negedge rst_core_n) begin
    if (!rst_core_n) begin
      partial_high    <= '0;
      partial_cross_a <= '0;
      partial_cross_b <= '0;
      partial_low     <= '0;
    end else if (factor_tag[5]) begin
      partial_high    <= signed'(factor_a[16:8]) * signed'(factor_b[15:8]);
      partial_cross_a <= signed'(factor_a[16:8]) * signed'({1'b0, factor_b[7:0]});
      partial_cross_b <= signed'({1'b0, factor_a[7:0]}) * signed'(factor_b[15:8]);
      partial_low     <= factor_a[7:0] * factor_b[7:0];
    end
  end

  always_ff @(posedge clk_datapath or negedge rst_core_n) begin
    if (!rst_core_n) begin
      product <= '0;
    end else if (partial_tag[5]) begin
      product <= (32'(partial_high) <<< 16)
               + (32'(partial_cross_a) <<< 8)
               + (32'(partial_cross_b) <<< 8)
               + 32'(signed'({1'b0, partial_low}));
    end
  end

  // ACCUMULATORS
  // P0 and R1 parts for each beam, 36 bits, enough for 16 pulses at full scale. Samples
  // come in beam order, so the accumulators rotate after each sample and the current
  // beam's are always in place 0, with no read multiplexer ahead of the adder.
  logic signed [35:0] accumulator [4][3];
  logic signed [35:0] base;
  logic signed [35:0] sum;

  assign base = product_first ? 36'sd0 : accumulator[0][product_kind];
  assign sum  = base + 36'(product);

  always_ff @(posedge clk_datapath or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int beam = 0; beam < 4; beam++) begin
        for (int kind = 0; kind < 3; kind++) begin
          accumulator[beam][kind] <= '0;
        end
      end
    end else if (product_valid && product_rotate) begin
      for (int beam = 0; beam < 3; beam++) begin
        for (int kind = 0; kind < 3; kind++) begin
          accumulator[beam][kind] <= accumulator[beam + 1][kind];
        end
      end
      accumulator[3][KindPower] <= accumulator[0][KindPower];
      accumulator[3][KindLagRe] <= accumulator[0][KindLagRe];
      accumulator[3][KindLagIm] <= sum;
    end else if (product_valid) begin
      accumulator[0][product_kind] <= sum;
    end
  end

  // RECORD BUFFER
  logic [23:0] buffer_summary;
  logic [31:0] buffer_exponents;
  logic [4:0]  buffer_count [4];
  logic [31:0] buffer_power [4];
  logic [63:0] buffer_lag [4];

  always_ff @(posedge clk_datapath or negedge rst_core_n) begin
    if (!rst_core_n) begin
      buffer_summary   <= '0;
      buffer_exponents <= '0;
      for (int beam = 0; beam < 4; beam++) begin
        buffer_count[beam] <= '0;
        buffer_power[beam] <= '0;
        buffer_lag[beam]   <= '0;
      end
    end else if (copy) begin
      buffer_summary   <= gate_summary;
      buffer_exponents <= gate_exponents;
      for (int beam = 0; beam < 4; beam++) begin
        buffer_count[beam] <= saturated_count[beam];
        buffer_power[beam] <= 32'(accumulator[beam][KindPower] >>> 4);
        buffer_lag[beam]   <= {32'(accumulator[beam][KindLagIm] >>> 4), 32'(accumulator[beam][KindLagRe] >>> 4)};
      end
    end
  end

  always_comb begin
    case (record_word_index)
      3'd0:    record_word = {40'd0, buffer_summary};
      3'd1:    record_word = {buffer_exponents,
                              3'd0, buffer_count[3], 3'd0, buffer_count[2],
                              3'd0, buffer_count[1], 3'd0, buffer_count[0]};
      3'd2:    record_word = {buffer_power[1], buffer_power[0]};
      3'd3:    record_word = {buffer_power[3], buffer_power[2]};
      3'd4:    record_word = buffer_lag[0];
      3'd5:    record_word = buffer_lag[1];
      3'd6:    record_word = buffer_lag[2];
      default: record_word = buffer_lag[3];
    endcase
  end

endmodule
