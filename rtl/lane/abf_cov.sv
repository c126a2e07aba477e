// Covariance unit: upper triangle of the sample covariance in block floating point.
module abf_cov (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // GATE QUEUE
  input  logic        gate_valid,
  input  logic [19:0] gate,             // slot, face and gate
  output logic        gate_take,

  // STORE READ
  output logic        read_request,
  output logic [8:0]  read_address,     // parity, slot, word
  input  logic        read_grant,
  input  logic [47:0] even_read_data,
  input  logic [47:0] odd_read_data,

  // COVARIANCE RECORD
  output logic        record_valid,
  output logic [22:0] record_header,    // s, face and gate
  input  logic [4:0]  record_beat,
  output logic [63:0] record_data,
  input  logic        record_release
);

  localparam logic [2:0] PhaseIdle  = 3'd0;
  localparam logic [2:0] PhaseDiag  = 3'd1;
  localparam logic [2:0] PhaseHold  = 3'd2;
  localparam logic [2:0] PhasePair  = 3'd3;
  localparam logic [2:0] PhaseCross = 3'd4;
  localparam logic [2:0] PhaseTail  = 3'd5;

  localparam logic [1:0] ReadDiag   = 2'd0;
  localparam logic [1:0] ReadPair   = 2'd1;
  localparam logic [1:0] ReadCrossJ = 2'd2;
  localparam logic [1:0] ReadCrossI = 2'd3;

  // Entry (row, column), row < column, in the order of the record without the diagonal
  function automatic logic [4:0] off_index(input logic [2:0] row, input logic [2:0] column);
    int r;
    int c;
    r = int'(row);
    c = int'(column);
    return 5'(7 * r - (r * (r - 1)) / 2 + c - r - 1);
  endfunction

  // Channel pairs of each off-diagonal block
  function automatic logic [3:0] block_pairs(input logic [2:0] block);
    case (block)
      3'd0:    return {2'd0, 2'd1};
      3'd1:    return {2'd0, 2'd2};
      3'd2:    return {2'd0, 2'd3};
      3'd3:    return {2'd1, 2'd2};
      3'd4:    return {2'd1, 2'd3};
      default: return {2'd2, 2'd3};
    endcase
  endfunction

  // SEQUENCER
  logic [2:0]  phase;
  logic [5:0]  word;
  logic [2:0]  block;
  logic [3:0]  pulse;
  logic [1:0]  step;
  logic        gate_parity;
  logic [1:0]  gate_slot;
  logic [17:0] gate_info;
  logic        gate_end;
  logic [1:0]  pair_i;
  logic [1:0]  pair_j;
  logic [1:0]  issue_kind;

  assign gate_take = (phase == PhaseIdle) && gate_valid;
  assign {pair_i, pair_j} = block_pairs(block);

  always_comb begin
    read_request = 1'b0;
    read_address = {gate_parity, gate_slot, word};
    issue_kind   = ReadDiag;
    case (phase)
      PhaseDiag: begin
        read_request = 1'b1;
      end
      PhasePair: begin
        read_request = 1'b1;
        issue_kind   = ReadPair;
      end
      PhaseCross: begin
        read_request = (step == 2'd0) || (step == 2'd1);
        if (step == 2'd0) begin
          read_address = {gate_parity, gate_slot, pulse, pair_j};
          issue_kind   = ReadCrossJ;
        end else begin
          read_address = {gate_parity, gate_slot, pulse, pair_i};
          issue_kind   = ReadCrossI;
        end
      end
      default: begin
        read_request = 1'b0;
      end
    endcase
  end

  // The J word of the next pulse is read three cycles after the I word, so that the held
  // words are not overwritten before the four products of this pulse have used them.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase       <= PhaseIdle;
      word        <= '0;
      block       <= '0;
      pulse       <= '0;
      step        <= '0;
      gate_parity <= 1'b0;
      gate_slot   <= '0;
      gate_info   <= '0;
    end else begin
      case (phase)
        PhaseIdle: begin
          if (gate_valid) begin
            phase       <= PhaseDiag;
            word        <= '0;
            gate_parity <= gate[0];
            gate_slot   <= gate[19:18];
            gate_info   <= gate[17:0];
          end
        end
        PhaseDiag: begin
          if (read_grant) begin
            word <= word + 6'd1;
            if (word == 6'd63) begin
              phase <= PhaseHold;
            end
          end
        end
        PhaseHold: begin
          if (!record_valid) begin
            phase <= PhasePair;
          end
        end
        PhasePair: begin
          if (read_grant) begin
            word <= word + 6'd1;
            if (word == 6'd63) begin
              phase <= PhaseCross;
              block <= '0;
              pulse <= '0;
              step  <= '0;
            end
          end
        end
        PhaseCross: begin
          if (step == 2'd0) begin
            if (read_grant) begin
              step <= 2'd1;
            end
          end else if (step == 2'd1) begin
            if (read_grant) begin
              step  <= 2'd2;
              pulse <= pulse + 4'd1;
              if (pulse == 4'd15) begin
                block <= block + 3'd1;
                if (block == 3'd5) begin
                  phase <= PhaseTail;
                end
              end
            end
          end else begin
            step <= step + 2'd1;
          end
        end
        PhaseTail: begin
          if (gate_end) begin
            phase <= PhaseIdle;
          end
        end
        default: begin
          phase <= PhaseIdle;
        end
      endcase
    end
  end

  // READ TAGS
  // Read data comes back two cycles after the grant.
  logic [11:0] read_tag [2];    // valid, kind, pair, pulse, block

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_tag[0] <= '0;
      read_tag[1] <= '0;
    end else begin
      read_tag[0] <= {read_request && read_grant, issue_kind, read_address[1:0], read_address[5:2], block};
      read_tag[1] <= read_tag[0];
    end
  end

  logic        arrive_valid;
  logic [1:0]  arrive_kind;
  logic [1:0]  arrive_pair;
  logic [3:0]  arrive_pulse;
  logic [2:0]  arrive_block;
  logic [47:0] arrive_word;

  assign {arrive_valid, arrive_kind, arrive_pair, arrive_pulse, arrive_block} = read_tag[1];
  assign arrive_word = gate_parity ? odd_read_data : even_read_data;

  // OPERAND SELECTION
  // An I word starts a group of four products with the held J word: (i0, j0) at once,
  // then (i0, j1), (i1, j0) and (i1, j1) from the held words.
  logic [1:0]  group_step;
  logic [3:0]  group_pulse;
  logic [2:0]  group_block;
  logic [1:0]  group_i;
  logic [1:0]  group_j;
  logic [1:0]  arrive_i;
  logic [1:0]  arrive_j;

  logic        op_load;
  logic        op_square;
  logic [1:0]  op_accumulator;
  logic        op_first;
  logic        op_last;
  logic [4:0]  op_index;
  logic        op_end;
  logic [1:0]  op_select;       // 0 arriving word, 1 arriving i0 with j0, 2 held words
  logic [2:0]  op_row;
  logic [2:0]  op_column;

  assign {group_i, group_j}   = block_pairs(group_block);
  assign {arrive_i, arrive_j} = block_pairs(arrive_block);

  always_comb begin
    op_load        = 1'b0;
    op_square      = 1'b0;
    op_accumulator = arrive_pair;
    op_first       = (arrive_pulse == 4'd0);
    op_last        = (arrive_pulse == 4'd15);
    op_select      = 2'd0;
    op_row         = {arrive_pair, 1'b0};
    op_column      = {arrive_pair, 1'b1};
    op_end         = 1'b0;
    if (arrive_valid && (arrive_kind == ReadDiag)) begin
      op_load   = 1'b1;
      op_square = 1'b1;
    end else if (arrive_valid && (arrive_kind == ReadPair)) begin
      op_load = 1'b1;
    end else if (arrive_valid && (arrive_kind == ReadCrossI)) begin
      op_load        = 1'b1;
      op_select      = 2'd1;
      op_accumulator = 2'd0;
      op_row         = {arrive_i, 1'b0};
      op_column      = {arrive_j, 1'b0};
    end else if (group_step != 2'd0) begin
      op_load        = 1'b1;
      op_select      = 2'd2;
      op_accumulator = group_step;
      op_first       = (group_pulse == 4'd0);
      op_last        = (group_pulse == 4'd15);
      op_row         = {group_i, group_step[1]};
      op_column      = {group_j, group_step[0]};
      op_end         = (group_step == 2'd3) && (group_block == 3'd5) && (group_pulse == 4'd15);
    end
    op_index = off_index(op_row, op_column);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      group_step  <= '0;
      group_pulse <= '0;
      group_block <= '0;
    end else if (arrive_valid && (arrive_kind == ReadCrossI)) begin
      group_step  <= 2'd1;
      group_pulse <= arrive_pulse;
      group_block <= arrive_block;
    end else if (group_step != 2'd0) begin
      group_step <= group_step + 2'd1;
    end
  end

  // PIPELINE TAGS
  logic [11:0] op_tag;          // valid, square, accumulator, first, last, index, end
  logic [11:0] product_tag;
  logic        product_valid;
  logic        product_square;
  logic [1:0]  product_accumulator;
  logic        product_first;
  logic        product_last;
  logic [4:0]  product_index;
  logic        product_end;
  logic        drain_valid;
  logic [1:0]  drain_accumulator;
  logic [4:0]  drain_index;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      op_tag            <= '0;
      product_tag       <= '0;
      drain_valid       <= 1'b0;
      drain_accumulator <= '0;
      drain_index       <= '0;
      gate_end          <= 1'b0;
    end else begin
      op_tag            <= {op_load, op_square, op_accumulator, op_first, op_last, op_index, op_end};
      product_tag       <= op_tag;
      drain_valid       <= product_valid && product_last && !product_square;
      drain_accumulator <= product_accumulator;
      drain_index       <= product_index;
      gate_end          <= product_valid && product_end;
    end
  end

  assign {product_valid, product_square, product_accumulator, product_first, product_last,
          product_index, product_end} = product_tag;

  // UNIT CLOCK GATE
  logic clk_datapath;

  abf_clock_gate u_clock_gate (
    .clk      (clk_core),
    .enable   (phase != PhaseIdle),
    .scan_en  (scan_en),
    .gated_clk(clk_datapath)
  );

  // HELD WORDS AND OPERANDS
  logic [47:0] held_i;
  logic [47:0] held_j;
  logic [23:0] op_x;
  logic [23:0] op_y;

  always_ff @(posedge clk_datapath or negedge rst_core_n) begin
    if (!rst_core_n) begin
      held_i <= '0;
      held_j <= '0;
      op_x   <= '0;
      op_y   <= '0;
    end else begin
      if (arrive_valid && (arrive_kind == ReadCrossJ)) begin
        held_j <= arrive_word;
      end
      if (arrive_valid && (arrive_kind == ReadCrossI)) begin
        held_i <= arrive_word;
      end
      if (op_load) begin
        case (op_select)
          2'd0: begin
            op_x <= arrive_word[23:0];
            op_y <= arrive_word[47:24];
          end
          2'd1: begin
            op_x <= arrive_word[23:0];
            op_y <= held_j[23:0];
          end
          default: begin
            op_x <= group_step[1] ? held_i[47:24] : held_i[23:0];
            op_y <= group_step[0] ? held_j[47:24] : held_j[23:0];
          end
        endcase
      end
    end
  end

  // PRODUCTS
  // The four multipliers give x * conj(y), or the squares of both samples of a word.
  // Each product is registered as two partial products, on the upper and lower six bits
  // of its second factor, because a whole 12x12 product does not fit one cycle.
  logic               square;
  logic signed [11:0] x_re;
  logic signed [11:0] x_im;
  logic signed [11:0] y_re;
  logic signed [11:0] y_im;
  logic signed [11:0] factor_a [4];
  logic signed [11:0] factor_b [4];
  logic signed [17:0] partial_high [4];
  logic signed [17:0] partial_low [4];

  assign square = op_tag[10];
  assign x_re   = op_x[11:0];
  assign x_im   = op_x[23:12];
  assign y_re   = op_y[11:0];
  assign y_im   = op_y[23:12];

  assign factor_a[0] = x_re;
  assign factor_b[0] = square ? x_re : y_re;
  assign factor_a[1] = x_im;
  assign factor_b[1] = square ? x_im : y_im;
  assign factor_a[2] = square ? y_re : x_im;
  assign factor_b[2] = y_re;
  assign factor_a[3] = square ? y_im : x_re;
  assign factor_b[3] = y_im;

  for (genvar index = 0; index < 4; index++) begin : g_product
    logic signed [5:0] factor_high;
    logic signed [6:0] factor_low;

    assign factor_high = factor_b[index][11:6];
    assign factor_low  = {1'b0, factor_b[index][5:0]};

    always_ff @(posedge clk_datapath or negedge rst_core_n) begin
      if (!rst_core_n) begin
        partial_high[index] <= '0;
        partial_low[index]  <= '0;
      end else if (op_tag[11]) begin
        partial_high[index] <= factor_a[index] * factor_high;
        partial_low[index]  <= factor_a[index] * factor_low;
      end
    end
  end

  // ACCUMULATORS
  // Each new value is one sum of the running value and the partial products, so that
  // synthesis builds a single adder tree. The subtracted product enters inverted, and
  // its two carries are added as the constant 2.
  logic        [27:0] diagonal [8];
  logic signed [28:0] accumulator_re [4];
  logic signed [28:0] accumulator_im [4];
  logic               diagonal_done;
  logic signed [28:0] term_high [4];
  logic signed [28:0] term_low [4];
  logic signed [28:0] base_re;
  logic signed [28:0] base_im;
  logic signed [28:0] next_re;
  logic signed [28:0] next_im;

  for (genvar index = 0; index < 4; index++) begin : g_term
    if (index == 3) begin : g_subtracted
      assign term_high[index] = product_square ? (29'(partial_high[index]) <<< 6) : ~(29'(partial_high[index]) <<< 6);
      assign term_low[index]  = product_square ? 29'(partial_low[index]) : ~29'(partial_low[index]);
    end else begin : g_added
      assign term_high[index] = 29'(partial_high[index]) <<< 6;
      assign term_low[index]  = 29'(partial_low[index]);
    end
  end

  always_comb begin
    if (product_first) begin
      base_re = '0;
      base_im = '0;
    end else if (product_square) begin
      base_re = signed'({1'b0, diagonal[{product_accumulator, 1'b0}]});
      base_im = signed'({1'b0, diagonal[{product_accumulator, 1'b1}]});
    end else begin
      base_re = accumulator_re[product_accumulator];
      base_im = accumulator_im[product_accumulator];
    end
  end

  assign next_re = base_re + term_high[0] + term_low[0] + term_high[1] + term_low[1];
  assign next_im = base_im + term_high[2] + term_low[2] + term_high[3] + term_low[3]
                 + (product_square ? 29'sd0 : 29'sd2);

  always_ff @(posedge clk_datapath or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int index = 0; index < 8; index++) begin
        diagonal[index] <= '0;
      end
      for (int index = 0; index < 4; index++) begin
        accumulator_re[index] <= '0;
        accumulator_im[index] <= '0;
      end
    end else if (product_valid) begin
      if (product_square) begin
        diagonal[{product_accumulator, 1'b0}] <= next_re[27:0];
        diagonal[{product_accumulator, 1'b1}] <= next_im[27:0];
      end else begin
        accumulator_re[product_accumulator] <= next_re;
        accumulator_im[product_accumulator] <= next_im;
      end
    end
  end

  // BLOCK EXPONENT AND DIAGONAL
  // The diagonal is scaled once the buffer is free, which the sequencer has made sure of
  // before the pair phase.
  logic [3:0]  finish_step;
  logic        buffer_claimed;
  logic [27:0] diagonal_any;
  logic [4:0]  diagonal_width;
  logic [4:0]  exponent;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      diagonal_done  <= 1'b0;
      buffer_claimed <= 1'b0;
      finish_step    <= '0;
    end else begin
      if (product_valid && product_square && product_last && (product_accumulator == 2'd3)) begin
        diagonal_done <= 1'b1;
      end else if (diagonal_done && buffer_claimed && (finish_step == 4'd0)) begin
        diagonal_done <= 1'b0;
      end

      if ((phase == PhaseHold) && !record_valid) begin
        buffer_claimed <= 1'b1;
      end else if (gate_end) begin
        buffer_claimed <= 1'b0;
      end

      if (diagonal_done && buffer_claimed && (finish_step == 4'd0)) begin
        finish_step <= 4'd1;
      end else if (finish_step == 4'd9) begin
        finish_step <= 4'd0;
      end else if (finish_step != 4'd0) begin
        finish_step <= finish_step + 4'd1;
      end
    end
  end

  always_comb begin
    diagonal_any = '0;
    for (int index = 0; index < 8; index++) begin
      diagonal_any = diagonal_any | diagonal[index];
    end
    diagonal_width = '0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (diagonal_any[bit_index]) begin
        diagonal_width = 5'(bit_index + 1);
      end
    end
  end

  // COVARIANCE BUFFER
  logic [15:0] diagonal_buffer [8];
  logic [31:0] off_buffer [28];
  logic [17:0] record_info;
  logic [2:0]  finish_entry;
  logic [15:0] drain_re;
  logic [15:0] drain_im;
  logic [15:0] finish_value;

  assign finish_entry = 3'(finish_step - 4'd2);
  assign drain_re     = 16'(accumulator_re[drain_accumulator] >>> exponent);
  assign drain_im     = 16'(accumulator_im[drain_accumulator] >>> exponent);
  assign finish_value = 16'(diagonal[finish_entry] >> exponent);

  always_ff @(posedge clk_datapath or negedge rst_core_n) begin
    if (!rst_core_n) begin
      exponent    <= '0;
      record_info <= '0;
      for (int index = 0; index < 8; index++) begin
        diagonal_buffer[index] <= '0;
      end
      for (int index = 0; index < 28; index++) begin
        off_buffer[index] <= '0;
      end
    end else begin
      if ((phase == PhaseHold) && !record_valid) begin
        record_info <= gate_info;
      end
      if (finish_step == 4'd1) begin
        exponent <= (diagonal_width > 5'd14) ? diagonal_width - 5'd14 : 5'd0;
      end
      if (finish_step >= 4'd2) begin
        diagonal_buffer[finish_entry] <= finish_value;
      end
      if (drain_valid) begin
        off_buffer[drain_index] <= {drain_im, drain_re};
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      record_valid <= 1'b0;
    end else if (gate_end) begin
      record_valid <= 1'b1;
    end else if (record_release) begin
      record_valid <= 1'b0;
    end
  end

  assign record_header = {exponent, record_info};

  // RECORD BEATS
  logic [31:0] record_entry [36];

  for (genvar row = 0; row < 8; row++) begin : g_row
    for (genvar column = row; column < 8; column++) begin : g_column
      localparam int Entry = 8 * row - (row * (row - 1)) / 2 + column - row;
      if (row == column) begin : g_diagonal
        assign record_entry[Entry] = {16'd0, diagonal_buffer[row]};
      end else begin : g_off
        assign record_entry[Entry] = off_buffer[7 * row - (row * (row - 1)) / 2 + column - row - 1];
      end
    end
  end

  always_comb begin
    record_data = '0;
    for (int beat = 0; beat < 18; beat++) begin
      if (record_beat == 5'(beat)) begin
        record_data = {record_entry[2 * beat + 1], record_entry[2 * beat]};
      end
    end
  end

endmodule
