// Beam unit: weight memory and the four beam outputs of each pulse.
module abf_beam (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // WEIGHT RECORDS
  input  logic        weight_valid,
  output logic        weight_accept,
  input  logic [3:0]  weight_index,
  input  logic        weight_status,
  input  logic [63:0] weight_data,
  input  logic        cov_sent,
  input  logic        cov_sent_parity,
  input  logic [4:0]  cov_sent_exponent,
  output logic        weights_outstanding,

  // GATE QUEUE
  input  logic        gate_valid,
  input  logic [19:0] gate,             // slot, face and gate
  output logic        gate_done,

  // STORE READ
  output logic        read_request,
  output logic [8:0]  read_address,     // parity, slot, word
  input  logic        read_grant,
  input  logic [47:0] even_read_data,
  input  logic [47:0] odd_read_data,

  // BEAM SAMPLES
  input  logic        moment_free,
  output logic        gate_start,
  output logic        sample_valid,
  output logic [1:0]  sample_beam,
  output logic [3:0]  sample_pulse,
  output logic [15:0] sample_re,
  output logic [15:0] sample_im,
  output logic        sample_saturated,
  output logic [23:0] gate_summary,     // s, fallback flag, face and gate
  output logic [31:0] gate_exponents    // E[b] in bits 8b+7:8b
);

  // WEIGHT INTAKE
  // The weight record that arrives belongs to the covariance record sent last, so its set
  // is that gate's parity.
  logic        outstanding_parity;
  logic [4:0]  outstanding_exponent;
  logic [1:0]  set_loaded;
  logic [31:0] set_exponents [2];
  logic [1:0]  set_fallback;
  logic [4:0]  set_cov_exponent [2];
  logic        weight_fire;
  logic        weight_write;
  logic        active_parity;

  assign weight_accept = !set_loaded[outstanding_parity];
  assign weight_fire   = weight_valid && weight_accept;
  assign weight_write  = weight_fire && !weight_status;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      weights_outstanding  <= 1'b0;
      outstanding_parity   <= 1'b0;
      outstanding_exponent <= '0;
    end else if (cov_sent) begin
      weights_outstanding  <= 1'b1;
      outstanding_parity   <= cov_sent_parity;
      outstanding_exponent <= cov_sent_exponent;
    end else if (weight_fire && weight_status) begin
      weights_outstanding <= 1'b0;
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_set
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        set_loaded[set]       <= 1'b0;
        set_exponents[set]    <= '0;
        set_fallback[set]     <= 1'b0;
        set_cov_exponent[set] <= '0;
      end else if (weight_fire && weight_status && (outstanding_parity == set[0])) begin
        set_loaded[set]       <= 1'b1;
        set_exponents[set]    <= weight_data[63:32];
        set_fallback[set]     <= weight_data[18];
        set_cov_exponent[set] <= outstanding_exponent;
      end else if (gate_done && (active_parity == set[0])) begin
        set_loaded[set] <= 1'b0;
      end
    end
  end

  // SEQUENCER
  // For each pulse and beam, the four words of the pulse are read with the beam's weight
  // words, one pair every two cycles, and each pair gives two products.
  logic        running;
  logic        busy;
  logic        issue_wait;
  logic [1:0]  active_slot;
  logic [17:0] active_info;
  logic        active_fallback;
  logic [4:0]  active_cov_exponent;
  logic [31:0] active_exponents;
  logic [5:0]  active_shift [4];
  logic [3:0]  pulse;
  logic [1:0]  beam;
  logic [1:0]  pair;
  logic        issue;
  logic        weight_read;

  assign gate_start   = !busy && gate_valid && set_loaded[gate[0]] && moment_free;
  assign read_request = running && !issue_wait && !weight_write;
  assign read_address = {active_parity, active_slot, pulse, pair};
  assign issue        = read_request && read_grant;
  assign weight_read  = issue;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy                <= 1'b0;
      running             <= 1'b0;
      issue_wait          <= 1'b0;
      active_parity       <= 1'b0;
      active_slot         <= '0;
      active_info         <= '0;
      active_fallback     <= 1'b0;
      active_cov_exponent <= '0;
      active_exponents    <= '0;
      pulse               <= '0;
      beam                <= '0;
      pair                <= '0;
      for (int index = 0; index < 4; index++) begin
        active_shift[index] <= '0;
      end
    end else begin
      if (gate_start) begin
        busy                <= 1'b1;
        running             <= 1'b1;
        issue_wait          <= 1'b0;
        active_parity       <= gate[0];
        active_slot         <= gate[19:18];
        active_info         <= gate[17:0];
        active_fallback     <= set_fallback[gate[0]];
        active_cov_exponent <= set_cov_exponent[gate[0]];
        active_exponents    <= set_exponents[gate[0]];
        pulse               <= '0;
        beam                <= '0;
        pair                <= '0;
        for (int index = 0; index < 4; index++) begin
          active_shift[index] <= shift_amount(set_exponents[gate[0]][8 * index +: 8]);
        end
      end else begin
        if (gate_done) begin
          busy <= 1'b0;
        end
        if (issue) begin
          issue_wait <= 1'b1;
          pair       <= pair + 2'd1;
          if (pair == 2'd3) begin
            beam <= beam + 2'd1;
            if (beam == 2'd3) begin
              pulse <= pulse + 4'd1;
              if (pulse == 4'd15) begin
                running <= 1'b0;
              end
            end
          end
        end else begin
          issue_wait <= 1'b0;
        end
      end
    end
  end

  // Right shift of the rounding, -E[b] clamped to [-17, 33], plus 17
  function automatic logic [5:0] shift_amount(input logic [7:0] exponent);
    int shift;
    shift = -int'(signed'(exponent));
    if (shift < -17) begin
      shift = -17;
    end
    if (shift > 33) begin
      shift = 33;
    end
    return 6'(shift + 17);
  endfunction

  assign gate_summary   = {active_cov_exponent, active_fallback, active_info};
  assign gate_exponents = active_exponents;

  // WEIGHT MEMORY
  logic [63:0] weight_read_data;

  abf_sram_64x64 u_weights (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (weight_write || weight_read),
    .write     (weight_write),
    .address   (weight_write ? {1'b0, outstanding_parity, weight_index} : {1'b0, active_parity, beam, pair}),
    .write_data(weight_data),
    .write_mask({64{1'b1}}),
    .read_data (weight_read_data)
  );

  // READ TAGS
  logic [8:0] read_tag [2];     // valid, beam, pair, pulse

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_tag[0] <= '0;
      read_tag[1] <= '0;
    end else begin
      read_tag[0] <= {issue, beam, pair, pulse};
      read_tag[1] <= read_tag[0];
    end
  end

  logic        arrive_valid;
  logic [1:0]  arrive_beam;
  logic [1:0]  arrive_pair;
  logic [3:0]  arrive_pulse;
  logic [47:0] arrive_word;

  assign {arrive_valid, arrive_beam, arrive_pair, arrive_pulse} = read_tag[1];
  assign arrive_word = active_parity ? odd_read_data : even_read_data;

  // PIPELINE TAGS
  // The second product of a pair takes the upper halves, held since the words arrived.
  logic [7:0] held_tag;         // valid, beam, last, pulse
  logic [8:0] op_tag;           // valid, beam, first, last, pulse
  logic [8:0] product_tag;
  logic [6:0] round_tag;        // valid, beam, pulse
  logic [6:0] finish_re_tag;
  logic [6:0] finish_im_tag;
  logic       product_valid;
  logic [1:0] product_beam;
  logic       product_first;
  logic       product_last;
  logic [3:0] product_pulse;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      held_tag     <= '0;
      op_tag       <= '0;
      product_tag  <= '0;
      round_tag     <= '0;
      finish_re_tag <= '0;
      finish_im_tag <= '0;
      sample_valid  <= 1'b0;
      sample_beam  <= '0;
      sample_pulse <= '0;
    end else begin
      held_tag     <= {arrive_valid, arrive_beam, arrive_pair == 2'd3, arrive_pulse};
      if (arrive_valid) begin
        op_tag <= {1'b1, arrive_beam, arrive_pair == 2'd0, 1'b0, arrive_pulse};
      end else begin
        op_tag <= {held_tag[7:5], 1'b0, held_tag[4:0]};
      end
      product_tag  <= op_tag;
      round_tag     <= {product_valid && product_last, product_beam, product_pulse};
      finish_re_tag <= round_tag;
      finish_im_tag <= finish_re_tag;
      sample_valid  <= finish_im_tag[6];
      sample_beam   <= finish_im_tag[5:4];
      sample_pulse  <= finish_im_tag[3:0];
    end
  end

  assign {product_valid, product_beam, product_first, product_last, product_pulse} = product_tag;

  assign gate_done = sample_valid && (sample_beam == 2'd3) && (sample_pulse == 4'd15);

  // UNIT CLOCK GATE
  logic clk_datapath;

  abf_clock_gate u_clock_gate (
    .clk      (clk_core),
    .enable   (busy),
    .scan_en  (scan_en),
    .gated_clk(clk_datapath)
  );

  // OPERANDS
  logic [31:0] held_weight;
  logic [23:0] held_sample;
  logic [31:0] op_weight;
  logic [23:0] op_sample;

  always_ff @(posedge clk_datapath or negedge rst_core_n) begin
    if (!rst_core_n) begin
      held_weight <= '0;
      held_sample <= '0;
      op_weight   <= '0;
      op_sample   <= '0;
    end else if (arrive_valid) begin
      held_weight <= weight_read_data[63:32];
      held_sample <= arrive_word[47:24];
      op_weight   <= weight_read_data[31:0];
      op_sample   <= arrive_word[23:0];
    end else if (held_tag[7]) begin
      op_weight <= held_weight;
      op_sample <= held_sample;
    end
  end

  // PRODUCTS
  // conj(w) * x, with each product registered as two partial products on the upper and
  // lower six bits of the sample, because a whole 16x12 product does not fit one cycle
  logic signed [15:0] weight_part [4];
  logic signed [11:0] sample_part [4];
  logic signed [21:0] partial_high [4];
  logic signed [21:0] partial_low [4];

  assign weight_part[0] = op_weight[15:0];
  assign sample_part[0] = op_sample[11:0];
  assign weight_part[1] = op_weight[31:16];
  assign sample_part[1] = op_sample[23:12];
  assign weight_part[2] = op_weight[15:0];
  assign sample_part[2] = op_sample[23:12];
  assign weight_part[3] = op_weight[31:16];
  assign sample_part[3] = op_sample[11:0];

  for (genvar index = 0; index < 4; index++) begin : g_product
    logic signed [5:0] sample_high;
    logic signed [6:0] sample_low;

    assign sample_high = sample_part[index][11:6];
    assign sample_low  = {1'b0, sample_part[index][5:0]};

    always_ff @(posedge clk_datapath or negedge rst_core_n) begin
      if (!rst_core_n) begin
        partial_high[index] <= '0;
        partial_low[index]  <= '0;
      end else if (op_tag[8]) begin
        partial_high[index] <= weight_part[index] * sample_high;
        partial_low[index]  <= weight_part[index] * sample_low;
      end
    end
  end

  // ACCUMULATOR
  // One sum of the running value and the partial products, so that synthesis builds a
  // single adder tree. The subtracted product enters inverted, with its carries as 2.
  logic signed [31:0] accumulator_re;
  logic signed [31:0] accumulator_im;
  logic signed [31:0] term_high [4];
  logic signed [31:0] term_low [4];
  logic signed [31:0] base_re;
  logic signed [31:0] base_im;
  logic signed [31:0] next_re;
  logic signed [31:0] next_im;

  for (genvar index = 0; index < 4; index++) begin : g_term
    if (index == 3) begin : g_subtracted
      assign term_high[index] = ~(32'(partial_high[index]) <<< 6);
      assign term_low[index]  = ~32'(partial_low[index]);
    end else begin : g_added
      assign term_high[index] = 32'(partial_high[index]) <<< 6;
      assign term_low[index]  = 32'(partial_low[index]);
    end
  end

  assign base_re = product_first ? 32'sd0 : accumulator_re;
  assign base_im = product_first ? 32'sd0 : accumulator_im;
  assign next_re = base_re + term_high[0] + term_low[0] + term_high[1] + term_low[1];
  assign next_im = base_im + term_high[2] + term_low[2] + term_high[3] + term_low[3] + 32'sd2;

  always_ff @(posedge clk_datapath or negedge rst_core_n) begin
    if (!rst_core_n) begin
      accumulator_re <= '0;
      accumulator_im <= '0;
    end else if (product_valid) begin
      accumulator_re <= next_re;
      accumulator_im <= next_im;
    end
  end

  // ROUNDING AND SATURATION
  // rnd(acc, n) for every n in one form: u = floor(acc * 2**(1 - n)), then (u + 1) / 2
  // floored. One shifter and one rounding stage serve both parts in turn, with the
  // shifted value registered between them.
  logic signed [31:0] imaginary_hold;
  logic signed [31:0] shift_value;
  logic        [5:0]  shift_amount_now;
  logic signed [50:0] shifted;
  logic signed [15:0] rounded;
  logic               clamped;
  logic               clamped_re;

  assign shift_value      = round_tag[6] ? accumulator_re : imaginary_hold;
  assign shift_amount_now = round_tag[6] ? active_shift[round_tag[5:4]] : active_shift[finish_re_tag[5:4]];

  always_ff @(posedge clk_datapath or negedge rst_core_n) begin
    if (!rst_core_n) begin
      imaginary_hold <= '0;
      shifted        <= '0;
    end else if (round_tag[6] || finish_re_tag[6]) begin
      if (round_tag[6]) begin
        imaginary_hold <= accumulator_im;
      end
      shifted <= signed'({shift_value[31], shift_value, 18'd0}) >>> shift_amount_now;
    end
  end

  abf_beam_round u_round (
    .shifted(shifted),
    .result (rounded),
    .clamped(clamped)
  );

  always_ff @(posedge clk_datapath or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_re        <= '0;
      sample_im        <= '0;
      clamped_re       <= 1'b0;
      sample_saturated <= 1'b0;
    end else begin
      if (finish_re_tag[6]) begin
        sample_re  <= rounded;
        clamped_re <= clamped;
      end
      if (finish_im_tag[6]) begin
        sample_im        <= rounded;
        sample_saturated <= clamped_re || clamped;
      end
    end
  end

endmodule
