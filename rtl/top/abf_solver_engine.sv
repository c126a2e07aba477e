// Solve engine of one face at a time: Cholesky factor, forward and back solves, weights into the bank.
module abf_solver_engine (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             rst_storage_n,   // factor, vectors, column queue and slots
  input  logic             scan_en,

  input  logic             start,
  input  logic [5:0]       slot_base,
  input  logic [33:0]      load_product,    // trace times delta, two cycles after start
  input  logic             steering_valid,
  input  logic [3:0]       steering_word,   // beam 3:2, channel pair 1:0
  input  logic [63:0]      steering_data,
  output logic             steering_reload,
  output logic             done,
  output logic             fallback,
  output logic [3:0][7:0]  exponent,
  output logic [3:0]       zero_beam,
  output logic [31:0][3:0] shift,

  output logic             read_request,
  output logic [5:0]       read_address,
  input  logic             read_grant,
  input  logic [63:0]      read_data,
  output logic             write_request,
  output logic [5:0]       write_address,
  output logic [63:0]      write_data,
  output logic [63:0]      write_mask,

  output logic             rsqrt_request,
  output logic [29:0]      rsqrt_pivot,
  output logic [3:0]       rsqrt_half_width,
  input  logic             rsqrt_grant,
  input  logic             rsqrt_valid,
  input  logic [14:0]      rsqrt_result,

  output logic             recip_request,
  output logic [14:0]      recip_mantissa,
  output logic [1:0]       recip_beam_index,
  input  logic             recip_grant,
  input  logic             recip_valid,
  input  logic [14:0]      recip_result,
  input  logic [1:0]       recip_result_beam
);

  localparam logic [5:0]         VECTOR_BASE    = 6'd36;
  localparam logic signed [13:0] EXPONENT_FLOOR = -14'sd2048;

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_LOAD,
    PH_RUN,
    PH_FLUSH,
    PH_FINAL,
    PH_DONE
  } phase_t;

  // Kinds of sum
  typedef enum logic [2:0] {
    K_PIVOT,      // (A[j][j] + load) << 14 minus |l[j][k]|**2
    K_COLUMN,     // conj(A[j][i]) << 14 minus l[i][k] * conj(l[j][k])
    K_FORWARD,    // a << 16 minus l[i][k] * y[k]
    K_BACK,       // z << 16 minus conj(l[k][i]) * w[k]
    K_NORM,       // |y|**2, two elements a step
    K_PLAIN       // a << 16 alone, for the fallback weights
  } kind_t;

  typedef enum logic [1:0] {
    S_NONE,
    S_DIAGONAL,
    S_UPPER,
    S_VECTOR
  } start_t;

  typedef struct packed {
    logic               valid;
    logic               first;
    logic               last;
    kind_t              kind;
    logic [1:0]         beam;
    logic [2:0]         row;
    logic [2:0]         column;
    logic signed [13:0] exponent;
    logic signed [13:0] product_exponent;
    logic signed [13:0] own_exponent;
    logic [5:0]         shift_re;
    logic [5:0]         shift_im;
    start_t             start;
    logic [5:0]         start_shift;
  } tag_t;

  // CLOCK GATE
  logic   gated_clk;
  phase_t phase;
  logic   pipeline_empty;
  logic   flush_done;

  abf_clock_gate u_gate (
    .clk      (clk_core),
    .enable   (start || phase != PH_IDLE),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // HELPERS
  function automatic logic [5:0] entry_index(input logic [2:0] row, input logic [2:0] column);
    logic [5:0] first;
    case (row)
      3'd0:    first = 6'd0;
      3'd1:    first = 6'd8;
      3'd2:    first = 6'd15;
      3'd3:    first = 6'd21;
      3'd4:    first = 6'd26;
      3'd5:    first = 6'd30;
      3'd6:    first = 6'd33;
      default: first = 6'd35;
    endcase
    return first + 6'(column) - 6'(row);
  endfunction

  function automatic logic [4:0] factor_index(input logic [2:0] row, input logic [2:0] column);
    logic [4:0] first;
    case (row)
      3'd2:    first = 5'd1;
      3'd3:    first = 5'd3;
      3'd4:    first = 5'd6;
      3'd5:    first = 5'd10;
      3'd6:    first = 5'd15;
      3'd7:    first = 5'd21;
      default: first = 5'd0;
    endcase
    return first + 5'(column);
  endfunction

  // Bit length by halving, so that the depth grows with the log of the width
  function automatic logic [5:0] bit_length(input logic [63:0] value);
    logic [63:0] part;
    logic [5:0]  index;
    part  = value;
    index = '0;
    if (|part[63:32]) begin
      index[5]   = 1'b1;
      part[31:0] = part[63:32];
    end
    if (|part[31:16]) begin
      index[4]   = 1'b1;
      part[15:0] = part[31:16];
    end
    if (|part[15:8]) begin
      index[3]  = 1'b1;
      part[7:0] = part[15:8];
    end
    if (|part[7:4]) begin
      index[2]  = 1'b1;
      part[3:0] = part[7:4];
    end
    if (|part[3:2]) begin
      index[1]  = 1'b1;
      part[1:0] = part[3:2];
    end
    if (part[1]) begin
      index[0] = 1'b1;
    end
    return (value == '0) ? 6'd0 : index + 6'd1;
  endfunction

  // Signed width minus one of the wider part
  function automatic logic [5:0] magnitude_bits(input logic signed [35:0] re, input logic signed [35:0] im);
    logic [35:0] folded;
    folded = (re ^ {36{re[35]}}) | (im ^ {36{im[35]}});
    return bit_length(64'(folded));
  endfunction

  // rnd(c, q + 1) equals (floor(c / 2**q) + 1) >> 1, and a clamp to [-65537, 65535] before the
  // last step keeps the saturated result.
  function automatic logic [17:0] clamp18(input logic signed [35:0] value);
    if (value > 36'sd65535) begin
      return 18'sd65535;
    end else if (value < -36'sd65537) begin
      return -18'sd65537;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [15:0] round_half(input logic [17:0] value);
    logic signed [18:0] rounded;
    rounded = (19'($signed(value)) + 19'sd1) >>> 1;
    if (rounded > 19'sd32767) begin
      return 16'sd32767;
    end else if (rounded < -19'sd32768) begin
      return -16'sd32768;
    end
    return rounded[15:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'sd32767;
    end else if (value < -32'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic [5:0] clamp_shift(input logic signed [13:0] value);
    if (value < 0) begin
      return 6'd0;
    end else if (value > 14'sd63) begin
      return 6'd63;
    end
    return value[5:0];
  endfunction

  // FACTOR AND VECTORS
  logic [27:0][31:0]        factor;          // l[i][k] for i > k at i (i - 1) / 2 + k, parts 15:0 and 31:16
  logic [7:0][2:0]          column_count;    // entries of column k written, rows k+1 upward
  logic [7:0][14:0]         rho;
  logic [7:0]               rho_valid;
  logic [7:0][3:0]          half_width;      // q of each column
  logic [3:0][7:0][31:0]    vector;          // a, then y, z and w of each beam
  logic [3:0][7:0][11:0]    vector_exponent;
  logic [4:0]               steering_count;
  logic [3:0][3:0]          forward_done;    // y of rows 0 upward
  logic [3:0][3:0]          scaled_done;     // z of rows 7 downward
  logic [3:0][3:0]          back_done;       // w of rows 7 downward
  logic [3:0][11:0]         forward_max;
  logic [3:0][11:0]         forward_limit;   // max(-23, forward_max), the forward E + 7
  logic [3:0][11:0]         scaled_max;
  logic [3:0][11:0]         back_max;
  logic [3:0][14:0]         recip_beam;
  logic [3:0]               recip_ready;
  logic [3:0][12:0]         scale_offset;    // -29 minus the norm exponent
  logic [5:0]               stored;
  logic                     fallback_found;
  logic                     fallback_mode;
  logic [14:0]              load;
  logic [5:0]               base;
  logic                     load_wait;

  // SEQUENCERS
  logic       cholesky_finished;
  logic [2:0] cholesky_column;
  logic [2:0] cholesky_row;
  logic [2:0] cholesky_step;
  logic       forward_finished;
  logic [2:0] forward_row;
  logic [1:0] forward_beam;
  logic [2:0] forward_step;
  logic       norm_finished;
  logic [1:0] norm_beam;
  logic [1:0] norm_step;
  logic       back_finished;
  logic [2:0] back_row;
  logic [1:0] back_beam;
  logic [2:0] back_step;
  logic       scale_finished;
  logic [1:0] scale_beam;
  logic [2:0] scale_row;

  logic       running;

  assign running = (phase == PH_RUN);

  // MATRIX ENTRIES AHEAD OF THE CHOLESKY TASKS
  // The entry that starts each Cholesky sum is read in task order, up to four tasks ahead, so
  // that no bank grant enters the issue decision.
  logic [2:0]        ahead_column;
  logic [2:0]        ahead_row;
  logic              ahead_finished;
  logic [1:0]        ahead_flight;         // reads granted one and two cycles ago
  logic [1:0]        ahead_half;
  logic [3:0][31:0]  ahead_value;
  logic [1:0]        ahead_head;
  logic [1:0]        ahead_tail;
  logic [2:0]        ahead_count;
  logic              ahead_pop;
  logic [2:0]        ahead_committed;

  assign ahead_committed = ahead_count + 3'(ahead_flight[0]) + 3'(ahead_flight[1]);
  assign read_request    = (phase == PH_LOAD || running) && !fallback_found && !ahead_finished
                           && (ahead_committed != 3'd4);
  assign read_address    = base + 6'(entry_index(ahead_column, ahead_row) >> 1);

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ahead_column   <= '0;
      ahead_row      <= '0;
      ahead_finished <= 1'b1;
      ahead_flight   <= '0;
      ahead_half     <= '0;
      ahead_value    <= '0;
      ahead_head     <= '0;
      ahead_tail     <= '0;
      ahead_count    <= '0;
    end else if (phase == PH_IDLE) begin
      ahead_column   <= '0;
      ahead_row      <= '0;
      ahead_finished <= 1'b0;
      ahead_flight   <= '0;
      ahead_head     <= '0;
      ahead_tail     <= '0;
      ahead_count    <= '0;
    end else begin
      ahead_flight <= {ahead_flight[0], read_request && read_grant};
      ahead_half   <= {ahead_half[0], entry_index(ahead_column, ahead_row) % 2 == 1};
      if (read_request && read_grant) begin
        if (ahead_row != 3'd7) begin
          ahead_row <= ahead_row + 3'd1;
        end else if (ahead_column == 3'd7) begin
          ahead_finished <= 1'b1;
        end else begin
          ahead_column <= ahead_column + 3'd1;
          ahead_row    <= ahead_column + 3'd1;
        end
      end
      if (ahead_flight[1]) begin
        ahead_value[ahead_tail] <= ahead_half[1] ? read_data[63:32] : read_data[31:0];
        ahead_tail              <= ahead_tail + 2'd1;
      end
      if (ahead_pop) begin
        ahead_head <= ahead_head + 2'd1;
      end
      ahead_count <= ahead_count + 3'(ahead_flight[1]) - 3'(ahead_pop);
    end
  end

  // READINESS OF THE NEXT STEP OF EACH SEQUENCER
  // Columns are written in order, so the last column of a task decides, and a task once started
  // never waits in the middle.
  logic       cholesky_pivot;
  logic [2:0] cholesky_last_step;
  logic [2:0] forward_last_step;
  logic [2:0] back_last_step;
  logic       cholesky_ready;
  logic       forward_ready;
  logic       norm_ready;
  logic       back_ready;
  logic       task_open;
  logic [1:0] task_owner;

  always_comb begin
    cholesky_pivot = (cholesky_row == cholesky_column);
    if (cholesky_pivot) begin
      cholesky_last_step = (cholesky_column == 3'd0) ? 3'd0 : 3'((cholesky_column - 3'd1) >> 1);
    end else begin
      cholesky_last_step = (cholesky_column == 3'd0) ? 3'd0 : cholesky_column - 3'd1;
    end
    forward_last_step = (fallback_mode || forward_row == 3'd0) ? 3'd0 : forward_row - 3'd1;
    back_last_step    = (back_row == 3'd7) ? 3'd0 : 3'd6 - back_row;

    cholesky_ready = running && !fallback_mode && !cholesky_finished && (task_open || ahead_count != 3'd0);
    if (cholesky_column != 3'd0) begin
      cholesky_ready = cholesky_ready
                       && (column_count[cholesky_column - 3'd1] >= (cholesky_pivot ? 3'd1
                                                                     : cholesky_row - cholesky_column + 3'd1));
    end

    forward_ready = running && !forward_finished && steering_count[4]
                    && (fallback_mode || forward_done[forward_beam] >= 4'(forward_row));
    if (!fallback_mode && forward_row != 3'd0) begin
      forward_ready = forward_ready && (column_count[forward_row - 3'd1] != 3'd0);
    end

    norm_ready = running && !norm_finished && (forward_done[norm_beam] == 4'd8);

    back_ready = running && !back_finished
                 && (scaled_done[back_beam] >= 4'd8 - 4'(back_row))
                 && (back_done[back_beam] >= 4'd7 - 4'(back_row));
  end

  // DECISION
  // Tasks share one accumulator, so the sequencer that starts a task keeps the MAC until its last
  // step. Between tasks the Cholesky factor goes first, then the forward solve, the norms and the
  // back solve.
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    kind_t       kind;
    logic [1:0]  beam;
    logic [2:0]  row;
    logic [2:0]  column;
    logic [2:0]  step;
    logic [31:0] entry;       // matrix entry that starts a Cholesky sum
    logic [4:0]  first_index;
    logic [4:0]  second_index;
    logic [2:0]  product_element;
    logic [2:0]  own_element;
    logic        own_used;
  } op_t;

  logic issue_cholesky;
  logic issue_forward;
  logic issue_norm;
  logic issue_back;
  op_t  decision;
  op_t  op;

  always_comb begin
    if (task_open) begin
      issue_cholesky = (task_owner == 2'd0) && cholesky_ready;
      issue_forward  = (task_owner == 2'd1) && forward_ready;
      issue_norm     = (task_owner == 2'd2) && norm_ready;
      issue_back     = (task_owner == 2'd3) && back_ready;
    end else begin
      issue_cholesky = cholesky_ready;
      issue_back     = !cholesky_ready && back_ready;
      issue_norm     = !cholesky_ready && !back_ready && norm_ready;
      issue_forward  = !cholesky_ready && !back_ready && !norm_ready && forward_ready;
    end

    decision       = '0;
    decision.valid = issue_cholesky || issue_forward || issue_norm || issue_back;
    decision.entry = ahead_value[ahead_head];
    if (issue_cholesky) begin
      decision.first  = (cholesky_step == 3'd0);
      decision.last   = (cholesky_step == cholesky_last_step);
      decision.kind   = cholesky_pivot ? K_PIVOT : K_COLUMN;
      decision.row    = cholesky_row;
      decision.column = cholesky_column;
      decision.step   = cholesky_step;
    end
    if (issue_forward) begin
      decision.first = (forward_step == 3'd0);
      decision.last  = (forward_step == forward_last_step);
      decision.kind  = fallback_mode ? K_PLAIN : K_FORWARD;
      decision.beam  = forward_beam;
      decision.row   = forward_row;
      decision.step  = forward_step;
    end
    if (issue_norm) begin
      decision.first = (norm_step == 2'd0);
      decision.last  = (norm_step == 2'd3);
      decision.kind  = K_NORM;
      decision.beam  = norm_beam;
      decision.step  = 3'(norm_step);
    end
    if (issue_back) begin
      decision.first = (back_step == 3'd0);
      decision.last  = (back_step == back_last_step);
      decision.kind  = K_BACK;
      decision.beam  = back_beam;
      decision.row   = back_row;
      decision.step  = back_step;
    end

    // Read addresses of the fetch stage
    decision.first_index     = factor_index(decision.row, decision.step);
    decision.second_index    = factor_index(decision.column, decision.step);
    decision.product_element = decision.step;
    decision.own_element     = decision.row;
    case (decision.kind)
      K_PIVOT: begin
        decision.first_index  = factor_index(decision.column, {decision.step[1:0], 1'b0});
        decision.second_index = factor_index(decision.column, {decision.step[1:0], 1'b1});
      end
      K_BACK: begin
        decision.first_index     = factor_index(back_row + 3'd1 + back_step, back_row);
        decision.product_element = back_row + 3'd1 + back_step;
      end
      K_NORM: begin
        decision.product_element = {norm_step, 1'b0};
        decision.own_element     = {norm_step, 1'b1};
      end
      default: begin
      end
    endcase
    decision.own_used = decision.valid
                        && (issue_norm || decision.first && (issue_forward || issue_back));
  end

  assign ahead_pop = issue_cholesky && (cholesky_step == 3'd0);

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      op         <= '0;
      task_open  <= 1'b0;
      task_owner <= '0;
    end else if (phase == PH_LOAD || phase == PH_FLUSH) begin
      op        <= '0;
      task_open <= 1'b0;
    end else begin
      op <= decision;
      if (decision.valid) begin
        task_open <= !decision.last;
        if (issue_forward) begin
          task_owner <= 2'd1;
        end else if (issue_norm) begin
          task_owner <= 2'd2;
        end else if (issue_back) begin
          task_owner <= 2'd3;
        end else begin
          task_owner <= 2'd0;
        end
      end
    end
  end

  // SEQUENCER
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cholesky_finished <= 1'b1;
      cholesky_column   <= '0;
      cholesky_row      <= '0;
      cholesky_step     <= '0;
      forward_finished  <= 1'b1;
      forward_row       <= '0;
      forward_beam      <= '0;
      forward_step      <= '0;
      norm_finished     <= 1'b1;
      norm_beam         <= '0;
      norm_step         <= '0;
      back_finished     <= 1'b1;
      back_row          <= '0;
      back_beam         <= '0;
      back_step         <= '0;
    end else if (phase == PH_LOAD || phase == PH_FLUSH) begin
      cholesky_finished <= (phase == PH_FLUSH);
      cholesky_column   <= '0;
      cholesky_row      <= '0;
      cholesky_step     <= '0;
      forward_finished  <= 1'b0;
      forward_row       <= '0;
      forward_beam      <= '0;
      forward_step      <= '0;
      norm_finished     <= 1'b0;
      norm_beam         <= '0;
      norm_step         <= '0;
      back_finished     <= (phase == PH_FLUSH);
      back_row          <= 3'd7;
      back_beam         <= '0;
      back_step         <= '0;
    end else begin
      if (issue_cholesky) begin
        if (cholesky_step != cholesky_last_step) begin
          cholesky_step <= cholesky_step + 3'd1;
        end else begin
          cholesky_step <= '0;
          if (cholesky_row != 3'd7) begin
            cholesky_row <= cholesky_row + 3'd1;
          end else if (cholesky_column == 3'd7) begin
            cholesky_finished <= 1'b1;
          end else begin
            cholesky_column <= cholesky_column + 3'd1;
            cholesky_row    <= cholesky_column + 3'd1;
          end
        end
      end

      if (issue_forward) begin
        if (forward_step != forward_last_step) begin
          forward_step <= forward_step + 3'd1;
        end else begin
          forward_step <= '0;
          forward_beam <= forward_beam + 2'd1;
          if (forward_beam == 2'd3) begin
            forward_row <= forward_row + 3'd1;
            if (forward_row == 3'd7) begin
              forward_finished <= 1'b1;
            end
          end
        end
      end

      if (issue_norm) begin
        norm_step <= norm_step + 2'd1;
        if (norm_step == 2'd3) begin
          norm_beam <= norm_beam + 2'd1;
          if (norm_beam == 2'd3) begin
            norm_finished <= 1'b1;
          end
        end
      end

      if (issue_back) begin
        if (back_step != back_last_step) begin
          back_step <= back_step + 3'd1;
        end else begin
          back_step <= '0;
          back_beam <= back_beam + 2'd1;
          if (back_beam == 2'd3) begin
            back_row <= back_row - 3'd1;
            if (back_row == 3'd0) begin
              back_finished <= 1'b1;
            end
          end
        end
      end
    end
  end

  // FETCH: READ PORTS OF THE FACTOR AND THE VECTORS
  // The element port also serves the scaling by the reciprocal of the norm, in cycles when the
  // step in fetch does not use it.
  logic [1:0]  own_beam;
  logic [2:0]  own_element;
  logic        own_used;
  logic [31:0] first_entry;
  logic [31:0] second_entry;
  logic [31:0] product_value;
  logic [31:0] own_value;
  logic signed [13:0] product_exponent;
  logic signed [13:0] own_exponent;

  always_comb begin
    own_used    = op.own_used;
    own_beam    = op.beam;
    own_element = op.own_element;
    if (!own_used) begin
      own_beam    = scale_beam;
      own_element = scale_row;
    end
    first_entry      = factor[op.first_index];
    second_entry     = factor[op.second_index];
    product_value    = vector[op.beam][op.product_element];
    own_value        = vector[own_beam][own_element];
    product_exponent = 14'($signed(vector_exponent[op.beam][op.product_element]));
    own_exponent     = 14'($signed(vector_exponent[own_beam][own_element]));
  end

  // READ REGISTERS
  // The values read are registered before the operands are formed, so that the wide read
  // multiplexers and the way to the MAC each have a cycle of their own.
  op_t                read_op;
  logic [31:0]        read_first;
  logic [31:0]        read_second;
  logic [31:0]        read_product;
  logic [31:0]        read_own;
  logic signed [13:0] read_product_exponent;
  logic signed [13:0] read_own_exponent;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_op               <= '0;
      read_first            <= '0;
      read_second           <= '0;
      read_product          <= '0;
      read_own              <= '0;
      read_product_exponent <= '0;
      read_own_exponent     <= '0;
    end else begin
      read_op <= op;
      if (op.valid) begin
        read_first            <= first_entry;
        read_second           <= second_entry;
        read_product          <= product_value;
        read_own              <= own_value;
        read_product_exponent <= product_exponent;
        read_own_exponent     <= own_exponent;
      end
    end
  end

  // OPERANDS
  // Every sum subtracts its products. A negated product takes the inverted a operand, and the MAC
  // adds the correction.
  logic signed [15:0] first_re;
  logic signed [15:0] first_im;
  logic signed [15:0] second_re;
  logic signed [15:0] second_im;
  logic signed [15:0] product_re;
  logic signed [15:0] product_im;
  logic signed [15:0] own_re;
  logic signed [15:0] own_im;
  logic [3:0][15:0]   operand_a;
  logic [3:0][15:0]   operand_b;
  logic [3:0]         operand_negate;
  logic               operand_all;
  tag_t               fetch_tag;
  logic [31:0]        fetch_start;
  logic               products_on;

  assign first_re   = read_first[15:0];
  assign first_im   = read_first[31:16];
  assign second_re  = read_second[15:0];
  assign second_im  = read_second[31:16];
  assign product_re = read_product[15:0];
  assign product_im = read_product[31:16];
  assign own_re     = read_own[15:0];
  assign own_im     = read_own[31:16];

  always_comb begin
    operand_a                  = '0;
    operand_b                  = '0;
    operand_negate             = '0;
    operand_all                = 1'b0;
    fetch_tag                  = '0;
    fetch_tag.valid            = read_op.valid;
    fetch_tag.first            = read_op.first;
    fetch_tag.last             = read_op.last;
    fetch_tag.kind             = read_op.kind;
    fetch_tag.beam             = read_op.beam;
    fetch_tag.row              = read_op.row;
    fetch_tag.column           = read_op.column;
    fetch_tag.product_exponent = read_product_exponent;
    fetch_tag.own_exponent     = read_own_exponent;
    fetch_start                = read_op.entry;
    products_on                = 1'b1;

    case (read_op.kind)
      K_PIVOT: begin
        fetch_tag.start = S_DIAGONAL;
        products_on     = (read_op.column != 3'd0);
        operand_all     = 1'b1;
        operand_a       = {second_im, second_re, first_im, first_re};
        operand_b       = {second_im, second_re, first_im, first_re};
        operand_negate  = 4'b1111;
        if ({read_op.step[1:0], 1'b1} >= read_op.column) begin
          operand_a[2] = '0;
          operand_a[3] = '0;
          operand_b[2] = '0;
          operand_b[3] = '0;
        end
      end

      K_COLUMN: begin
        fetch_tag.start = S_UPPER;
        products_on     = (read_op.column != 3'd0);
        operand_a       = {first_im, first_re, first_im, first_re};
        operand_b       = {second_re, second_im, second_im, second_re};
        operand_negate  = 4'b1011;
      end

      K_FORWARD, K_PLAIN: begin
        fetch_tag.start = S_VECTOR;
        fetch_start     = read_own;
        products_on     = (read_op.kind == K_FORWARD) && (read_op.row != 3'd0);
        operand_a       = {first_im, first_re, first_im, first_re};
        operand_b       = {product_re, product_im, product_im, product_re};
        operand_negate  = 4'b1101;
      end

      K_NORM: begin
        fetch_tag.start = S_NONE;
        operand_a       = {own_im, own_re, product_im, product_re};
        operand_b       = {own_im, own_re, product_im, product_re};
      end

      default: begin
        fetch_tag.start = S_VECTOR;
        fetch_start     = read_own;
        products_on     = (read_op.row != 3'd7);
        operand_a       = {first_im, first_re, first_im, first_re};
        operand_b       = {product_re, product_im, product_im, product_re};
        operand_negate  = 4'b0111;
      end
    endcase

    if (!products_on) begin
      operand_a      = '0;
      operand_b      = '0;
      operand_negate = '0;
    end
    for (int index = 0; index < 4; index++) begin
      if (operand_negate[index]) begin
        operand_a[index] = ~operand_a[index];
      end
    end
    if (!read_op.first) begin
      fetch_tag.start = S_NONE;
    end
  end

  // EXPONENTS OF THE TERMS
  // The shifts are found while the MAC forms its partial products, in two steps: beside the
  // MAC's first stage the limits are read and the differences formed (tag1 to tag2), beside its
  // second stage the difference that applies is chosen and clamped (tag2 to tag3). The limits
  // are read in the same cycle as before, so the outcome does not change. Kinds without a
  // shift keep the zero amounts of the fetch stage, which a zero difference gives again.
  logic signed [13:0] task_exponent;
  logic signed [13:0] back_exponent;     // E of the back task in progress
  tag_t               shift_tag;
  tag_t               tag1;
  logic signed [13:0] start_difference;  // clamped into start_shift
  logic signed [13:0] own_difference;    // clamped into shift_re, or when own_chosen is low ...
  logic signed [13:0] back_difference;   // ... this one
  logic signed [13:0] im_difference;     // clamped into shift_im unless im_same
  logic               own_chosen;
  logic               im_same;

  always_comb begin
    logic signed [13:0] own_limit;
    logic signed [13:0] back_limit;
    logic               own_larger;

    shift_tag        = tag1;
    task_exponent    = '0;
    start_difference = '0;
    own_difference   = '0;
    back_difference  = '0;
    im_difference    = '0;
    own_chosen       = 1'b1;
    im_same          = 1'b1;
    back_limit       = tag1.first ? 14'($signed(back_max[tag1.beam])) : back_exponent;
    own_limit        = tag1.own_exponent - 14'sd9;
    own_larger       = tag1.first && (own_limit > back_limit);
    case (tag1.kind)
      K_FORWARD: begin
        // E = max(-30, y exponents - 7), kept as E + 7, and a << 16 sits at -30
        shift_tag.exponent = 14'($signed(forward_limit[tag1.beam])) - 14'sd7;
        start_difference   = 14'($signed(forward_limit[tag1.beam])) + 14'sd23;
        own_difference     = 14'($signed(forward_limit[tag1.beam])) - tag1.product_exponent;
      end

      K_PLAIN: begin
        shift_tag.exponent = -14'sd30;
      end

      K_NORM: begin
        shift_tag.exponent = 14'($signed(forward_max[tag1.beam])) <<< 1;
        own_difference     = (14'($signed(forward_max[tag1.beam])) - tag1.product_exponent) <<< 1;
        im_difference      = (14'($signed(forward_max[tag1.beam])) - tag1.own_exponent) <<< 1;
        im_same            = 1'b0;
      end

      K_BACK: begin
        // E = max(z exponent - 16, w exponents - 7), kept as E + 7, and z << 16 sits at its
        // exponent - 16. The first step finds E, and the others keep it.
        task_exponent      = own_larger ? own_limit : back_limit;
        shift_tag.exponent = task_exponent - 14'sd7;
        start_difference   = own_larger ? 14'sd0 : back_limit - own_limit;
        own_difference     = own_limit - tag1.product_exponent;
        back_difference    = back_limit - tag1.product_exponent;
        own_chosen         = own_larger;
      end

      default: begin
      end
    endcase
  end

  // The second step: choose and clamp.
  tag_t               tag2;
  tag_t               clamp_tag;
  logic signed [13:0] start_difference2;
  logic signed [13:0] own_difference2;
  logic signed [13:0] back_difference2;
  logic signed [13:0] im_difference2;
  logic               own_chosen2;
  logic               im_same2;

  always_comb begin
    clamp_tag             = tag2;
    clamp_tag.start_shift = clamp_shift(start_difference2);
    clamp_tag.shift_re    = clamp_shift(own_chosen2 ? own_difference2 : back_difference2);
    clamp_tag.shift_im    = im_same2 ? clamp_tag.shift_re : clamp_shift(im_difference2);
  end

  // MAC
  // The MAC takes three cycles, so the tag and the starting entry of each step wait three
  // cycles beside it.
  tag_t               tag3;
  tag_t               tag4;
  tag_t               tag5;
  logic [31:0]        start1;
  logic [31:0]        start2;
  logic [31:0]        start3;
  logic [31:0]        start4;
  logic signed [35:0] start5_re;
  logic signed [35:0] start5_im;
  logic [3:0][15:0]   mac_a;
  logic [3:0][15:0]   mac_b;
  logic [3:0]         mac_negate;
  logic               mac_all;
  logic signed [33:0] term_re;
  logic signed [33:0] term_im;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tag1              <= '0;
      tag2              <= '0;
      tag3              <= '0;
      start_difference2 <= '0;
      own_difference2   <= '0;
      back_difference2  <= '0;
      im_difference2    <= '0;
      own_chosen2       <= 1'b1;
      im_same2          <= 1'b1;
      tag4              <= '0;
      start1            <= '0;
      start2            <= '0;
      start3            <= '0;
      start4            <= '0;
      mac_a             <= '0;
      mac_b             <= '0;
      mac_negate        <= '0;
      mac_all           <= 1'b0;
      back_exponent     <= '0;
    end else begin
      tag1              <= fetch_tag;
      tag2              <= shift_tag;
      tag3              <= clamp_tag;
      start_difference2 <= start_difference;
      own_difference2   <= own_difference;
      back_difference2  <= back_difference;
      im_difference2    <= im_difference;
      own_chosen2       <= own_chosen;
      im_same2          <= im_same;
      tag4              <= tag3;
      start2            <= start1;
      start3            <= start2;
      start4            <= start3;
      mac_all           <= operand_all;
      if (read_op.valid) begin
        start1     <= fetch_start;
        mac_a      <= operand_a;
        mac_b      <= operand_b;
        mac_negate <= operand_negate;
      end
      if (tag1.valid && tag1.kind == K_BACK && tag1.first) begin
        back_exponent <= task_exponent;
      end
    end
  end

  abf_solver_mac u_mac (
    .clk    (gated_clk),
    .rst_n  (rst_core_n),
    .a      (mac_a),
    .b      (mac_b),
    .negate (mac_negate),
    .sum_all(mac_all),
    .term_re(term_re),
    .term_im(term_im)
  );

  // ALIGN THE TERM AND THE STARTING TERM
  logic signed [15:0] start_re;
  logic signed [15:0] start_im;
  logic signed [35:0] start_value_re;
  logic signed [35:0] start_value_im;
  logic signed [35:0] aligned_re;
  logic signed [35:0] aligned_im;

  always_comb begin
    start_re = start4[15:0];
    start_im = start4[31:16];
    case (tag4.start)
      S_DIAGONAL: begin
        start_value_re = (36'(start_re) + 36'(load)) <<< 14;
        start_value_im = '0;
      end
      S_UPPER: begin
        start_value_re = 36'(start_re) <<< 14;
        start_value_im = -(36'(start_im) <<< 14);
      end
      S_VECTOR: begin
        start_value_re = (36'(start_re) <<< 16) >>> tag4.start_shift;
        start_value_im = (36'(start_im) <<< 16) >>> tag4.start_shift;
      end
      default: begin
        start_value_re = '0;
        start_value_im = '0;
      end
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tag5       <= '0;
      start5_re  <= '0;
      start5_im  <= '0;
      aligned_re <= '0;
      aligned_im <= '0;
    end else begin
      tag5 <= tag4;
      if (tag4.valid) begin
        aligned_re <= 36'(term_re) >>> tag4.shift_re;
        aligned_im <= 36'(term_im) >>> tag4.shift_im;
      end
      if (tag4.valid && tag4.first) begin
        start5_re <= start_value_re;
        start5_im <= start_value_im;
      end
    end
  end

  // ACCUMULATE
  // The loop holds one adder, and the sum that starts a task is formed beside it.
  logic signed [35:0] acc_re;
  logic signed [35:0] acc_im;
  tag_t               sum_tag;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acc_re  <= '0;
      acc_im  <= '0;
      sum_tag <= '0;
    end else begin
      if (tag5.valid) begin
        acc_re <= tag5.first ? start5_re + aligned_re : acc_re + aligned_re;
        acc_im <= tag5.first ? start5_im + aligned_im : acc_im + aligned_im;
      end
      sum_tag <= (tag5.valid && tag5.last) ? tag5 : '0;
    end
  end

  // FINISH 1: PIVOT, WIDTH OF THE SUM, OR COLUMN ENTRY SHIFTED BY q
  tag_t               finish_tag;
  logic signed [35:0] finish_re;
  logic signed [35:0] finish_im;
  logic signed [6:0]  finish_shift;
  logic [5:0]         finish_right;    // finish_shift where it is positive
  logic [3:0]         finish_left;     // -finish_shift where it is negative
  logic [5:0]         sum_bits;
  logic [5:0]         pivot_bits;
  logic [3:0]         pivot_half_width;
  logic [3:0]         column_half_width;

  always_comb begin
    sum_bits          = magnitude_bits(acc_re, acc_im);
    pivot_bits        = bit_length(64'(acc_re[29:0]));
    pivot_half_width  = 4'((pivot_bits - 6'd1) >> 1);
    column_half_width = half_width[sum_tag.column];
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      finish_tag       <= '0;
      finish_re        <= '0;
      finish_im        <= '0;
      finish_shift     <= '0;
      finish_right     <= '0;
      finish_left      <= '0;
      half_width       <= '0;
      fallback_found   <= 1'b0;
      rsqrt_request    <= 1'b0;
      rsqrt_pivot      <= '0;
      rsqrt_half_width <= '0;
    end else begin
      finish_tag   <= sum_tag;
      finish_shift <= 7'(sum_bits) - 7'sd15;
      finish_right <= (sum_bits > 6'd15) ? sum_bits - 6'd15 : '0;
      finish_left  <= (sum_bits < 6'd15) ? 4'(6'd15 - sum_bits) : '0;
      case (sum_tag.kind)
        K_COLUMN: begin
          finish_re <= acc_re >>> column_half_width;
          finish_im <= acc_im >>> column_half_width;
        end
        default: begin
          finish_re <= acc_re;
          finish_im <= acc_im;
        end
      endcase

      if (rsqrt_grant) begin
        rsqrt_request <= 1'b0;
      end
      if (phase == PH_IDLE) begin
        fallback_found <= 1'b0;
      end
      if (sum_tag.valid && sum_tag.kind == K_PIVOT) begin
        if (acc_re > 36'sd0) begin
          half_width[sum_tag.column] <= pivot_half_width;
          rsqrt_request              <= 1'b1;
          rsqrt_pivot                <= acc_re[29:0];
          rsqrt_half_width           <= pivot_half_width;
        end else begin
          fallback_found <= 1'b1;
        end
      end
    end
  end

  // FINISH 2: NORMALIZE THE SUM, OR ROUND THE COLUMN ENTRY
  logic signed [35:0] normal_re;
  logic signed [35:0] normal_im;
  logic signed [13:0] normal_exponent;
  logic signed [15:0] column_re;
  logic signed [15:0] column_im;

  always_comb begin
    // Both directions come decoded from registers, so the shift amount drives
    // no sign test ahead of the shifters, which feed every vector entry.
    normal_re = (finish_re >>> finish_right) <<< finish_left;
    normal_im = (finish_im >>> finish_right) <<< finish_left;
    normal_exponent = finish_tag.exponent + 14'(finish_shift);
    column_re       = round_half(clamp18(finish_re));
    column_im       = round_half(clamp18(finish_im));
  end

  // Norm of a beam: the two halves added, the width, then the mantissa for the reciprocal
  logic               total_valid;
  logic [1:0]         total_beam;
  logic signed [13:0] total_exponent;
  logic signed [35:0] total;
  logic               norm_valid;
  logic [1:0]         norm_tag_beam;
  logic signed [13:0] norm_tag_exponent;
  logic signed [35:0] norm_sum;
  logic signed [6:0]  norm_shift;
  logic [5:0]         norm_bits;
  logic signed [35:0] norm_mantissa;

  assign norm_bits     = bit_length(64'(total));
  assign norm_mantissa = (norm_shift >= 0) ? norm_sum >>> norm_shift : norm_sum <<< (-norm_shift);

  // QUEUE OF COLUMN ENTRIES WAITING FOR THEIR PIVOT'S RECIPROCAL SQUARE ROOT
  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic [2:0]  row;
    logic [2:0]  column;
    logic [31:0] value;
  } entry_t;

  entry_t [QUEUE_DEPTH-1:0] queue;           // front entry at position 0
  logic [3:0]               queue_count;
  logic                     queue_push;
  logic                     queue_pop;
  entry_t                   queue_front;

  // One sum of each beam waits here for its row's reciprocal square root
  logic [3:0]              slot_valid;
  logic [3:0][31:0]        slot_value;
  logic [3:0][13:0]        slot_exponent;
  logic [3:0][2:0]         slot_row;
  logic [3:0]              slot_back;

  logic flushing;

  assign flushing    = (phase == PH_FLUSH) || fallback_found && !fallback_mode;
  assign queue_front = queue[0];
  assign queue_push  = finish_tag.valid && finish_tag.kind == K_COLUMN;

  // Results written straight into the vectors: fallback y
  logic               plain_write;

  assign plain_write = finish_tag.valid && finish_tag.kind == K_PLAIN;

  // SCALING
  typedef enum logic [1:0] {
    C_FACTOR,     // l[i][j] = sat16(rnd(c1 * rho, 14))
    C_SOLVE,      // y or w = norm(m1 * rho)
    C_SCALED      // z = norm(y * r)
  } scale_t;

  typedef struct packed {
    logic               valid;
    scale_t             kind;
    logic               back;
    logic [1:0]         beam;
    logic [2:0]         row;
    logic [2:0]         column;
    logic signed [13:0] exponent;
  } scale_tag_t;

  logic               choose_queue;
  logic               choose_slot;
  logic               choose_scaled;
  logic [1:0]         slot_choice;
  logic               slot_found;
  scale_tag_t         scale_issue;
  logic signed [15:0] scale_in_re;
  logic signed [15:0] scale_in_im;
  logic signed [15:0] scale_in_factor;
  logic [31:0]        scaled_source;
  logic signed [13:0] scaled_exponent;
  logic               scale_ready;

  assign scaled_source   = own_value;
  assign scaled_exponent = own_exponent;

  always_comb begin
    slot_found  = 1'b0;
    slot_choice = '0;
    for (int beam = 3; beam >= 0; beam--) begin
      if (slot_valid[beam] && rho_valid[slot_row[beam]]) begin
        slot_found  = 1'b1;
        slot_choice = 2'(beam);
      end
    end
    scale_ready = running && !scale_finished && recip_ready[scale_beam] && !own_used;
    if (fallback_mode) begin
      scale_ready = scale_ready && forward_finished && !plain_write;
    end
    choose_queue  = !flushing && (queue_count != 4'd0) && rho_valid[queue_front.column];
    choose_slot   = !flushing && !choose_queue && slot_found;
    choose_scaled = !flushing && !choose_queue && !choose_slot && scale_ready;

    scale_issue     = '0;
    scale_in_re     = queue_front.value[15:0];
    scale_in_im     = queue_front.value[31:16];
    scale_in_factor = 16'(rho[queue_front.column]);
    if (choose_queue) begin
      scale_issue.valid  = 1'b1;
      scale_issue.kind   = C_FACTOR;
      scale_issue.row    = queue_front.row;
      scale_issue.column = queue_front.column;
    end
    if (choose_slot) begin
      scale_issue.valid    = 1'b1;
      scale_issue.kind     = C_SOLVE;
      scale_issue.back     = slot_back[slot_choice];
      scale_issue.beam     = slot_choice;
      scale_issue.row      = slot_row[slot_choice];
      scale_issue.exponent = slot_exponent[slot_choice];
      scale_in_re          = slot_value[slot_choice][15:0];
      scale_in_im          = slot_value[slot_choice][31:16];
      scale_in_factor      = 16'(rho[slot_row[slot_choice]]);
    end
    if (choose_scaled) begin
      scale_issue.valid    = 1'b1;
      scale_issue.kind     = C_SCALED;
      scale_issue.beam     = scale_beam;
      scale_issue.row      = scale_row;
      scale_issue.exponent = scaled_exponent;
      scale_in_re          = scaled_source[15:0];
      scale_in_im          = scaled_source[31:16];
      scale_in_factor      = 16'(recip_beam[scale_beam]);
    end
  end

  assign queue_pop = choose_queue;

  // QUEUE, SLOTS AND NORM STAGES
  always_ff @(posedge gated_clk or negedge rst_storage_n) begin
    if (!rst_storage_n) begin
      queue             <= '0;
      queue_count       <= '0;
      slot_valid        <= '0;
      slot_value        <= '0;
      slot_exponent     <= '0;
      slot_row          <= '0;
      slot_back         <= '0;
      total_valid       <= 1'b0;
      total_beam        <= '0;
      total_exponent    <= '0;
      total             <= '0;
      norm_valid        <= 1'b0;
      norm_tag_beam     <= '0;
      norm_tag_exponent <= '0;
      norm_sum          <= '0;
      norm_shift        <= '0;
    end else begin
      if (flushing) begin
        queue_count <= '0;
        slot_valid  <= '0;
      end else begin
        // The entries move up on each pop, so the scaling choice reads the front without a
        // multiplexer.
        if (queue_pop) begin
          for (int position = 0; position < QUEUE_DEPTH - 1; position++) begin
            queue[position] <= queue[position + 1];
          end
        end
        for (int position = 0; position < QUEUE_DEPTH; position++) begin
          if (queue_push && 4'(position) == queue_count - 4'(queue_pop)) begin
            queue[position] <= {finish_tag.row, finish_tag.column, column_im, column_re};
          end
        end
        queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
        if (choose_slot) begin
          slot_valid[slot_choice] <= 1'b0;
        end
        if (finish_tag.valid && (finish_tag.kind == K_FORWARD || finish_tag.kind == K_BACK)) begin
          slot_valid[finish_tag.beam]    <= 1'b1;
          slot_value[finish_tag.beam]    <= {normal_im[15:0], normal_re[15:0]};
          slot_exponent[finish_tag.beam] <= normal_exponent - 14'sd8 - 14'(half_width[finish_tag.row]);
          slot_row[finish_tag.beam]      <= finish_tag.row;
          slot_back[finish_tag.beam]     <= (finish_tag.kind == K_BACK);
        end
      end

      total_valid       <= finish_tag.valid && finish_tag.kind == K_NORM;
      total_beam        <= finish_tag.beam;
      total_exponent    <= finish_tag.exponent;
      total             <= finish_re + finish_im;
      norm_valid        <= total_valid;
      norm_tag_beam     <= total_beam;
      norm_tag_exponent <= total_exponent;
      norm_sum          <= total;
      norm_shift        <= 7'(norm_bits) - 7'sd15;
    end
  end

  // RECIPROCAL OF THE NORM
  logic [2:0] rsqrt_column;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      recip_request    <= 1'b0;
      recip_mantissa   <= '0;
      recip_beam_index <= '0;
      recip_ready      <= '0;
      recip_beam       <= '0;
      scale_offset     <= '0;
      zero_beam        <= '0;
      rho_valid        <= '0;
      rho              <= '0;
    end else begin
      if (recip_grant) begin
        recip_request <= 1'b0;
      end
      if (phase == PH_LOAD || phase == PH_FLUSH) begin
        recip_ready <= '0;
        zero_beam   <= '0;
      end
      if (phase == PH_LOAD) begin
        rho_valid <= '0;
      end
      if (norm_valid) begin
        scale_offset[norm_tag_beam] <= 13'(-14'sd29 - norm_tag_exponent - 14'(norm_shift));
        if (norm_sum == '0) begin
          zero_beam[norm_tag_beam]   <= 1'b1;
          recip_ready[norm_tag_beam] <= 1'b1;
          recip_beam[norm_tag_beam]  <= '0;
        end else begin
          recip_request    <= 1'b1;
          recip_mantissa   <= norm_mantissa[14:0];
          recip_beam_index <= norm_tag_beam;
        end
      end
      if (recip_valid) begin
        recip_ready[recip_result_beam] <= 1'b1;
        recip_beam[recip_result_beam]  <= recip_result;
      end
      if (rsqrt_valid) begin
        rho_valid[rsqrt_column] <= 1'b1;
        rho[rsqrt_column]       <= rsqrt_result;
      end
    end
  end

  // The reciprocal square root returns in request order, one column at a time
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rsqrt_column <= '0;
    end else if (sum_tag.valid && sum_tag.kind == K_PIVOT) begin
      rsqrt_column <= sum_tag.column;
    end
  end

  // SCALING MULTIPLIERS
  scale_tag_t         scale1;
  scale_tag_t         scale2;
  scale_tag_t         scale3;
  scale_tag_t         scale4;
  logic signed [15:0] scale_re;
  logic signed [15:0] scale_im;
  logic signed [15:0] scale_factor_re;
  logic signed [15:0] scale_factor_im;
  logic signed [31:0] scaled_re;
  logic signed [31:0] scaled_im;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scale1       <= '0;
      scale2       <= '0;
      scale3       <= '0;
      scale_re     <= '0;
      scale_im     <= '0;
    end else begin
      scale1 <= scale_issue;
      scale2 <= scale1;
      scale3 <= scale2;
      // The norm's offset joins a scaled exponent here, off the choice path. It is written before
      // the beam's reciprocal is ready and holds for the rest of the solve.
      if (scale1.kind == C_SCALED) begin
        scale2.exponent <= scale1.exponent + 14'($signed(scale_offset[scale1.beam]));
      end
      if (scale_issue.valid) begin
        scale_re     <= scale_in_re;
        scale_im     <= scale_in_im;
      end
    end
  end

  // Each multiplier has its own factor register, kept apart by its module
  // boundary in synthesis, to halve the factor's fanout on the partial products.
  abf_solver_operand u_factor_re (
    .clk     (gated_clk),
    .rst_n   (rst_core_n),
    .load    (scale_issue.valid),
    .value_in(scale_in_factor),
    .value   (scale_factor_re)
  );

  abf_solver_operand u_factor_im (
    .clk     (gated_clk),
    .rst_n   (rst_core_n),
    .load    (scale_issue.valid),
    .value_in(scale_in_factor),
    .value   (scale_factor_im)
  );

  abf_solver_multiplier u_scale_re (
    .clk    (gated_clk),
    .rst_n  (rst_core_n),
    .a      (scale_re),
    .b      (scale_factor_re),
    .product(scaled_re)
  );

  abf_solver_multiplier u_scale_im (
    .clk    (gated_clk),
    .rst_n  (rst_core_n),
    .a      (scale_im),
    .b      (scale_factor_im),
    .product(scaled_im)
  );

  // ROUND THE FACTOR ENTRY, OR WIDTH OF THE PRODUCT
  logic signed [31:0] scale4_re;
  logic signed [31:0] scale4_im;
  logic signed [6:0]  scale4_shift;
  logic [5:0]         product_bits;

  assign product_bits = magnitude_bits(36'(scaled_re), 36'(scaled_im));

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scale4       <= '0;
      scale4_re    <= '0;
      scale4_im    <= '0;
      scale4_shift <= '0;
      column_count <= '0;
    end else begin
      scale4       <= (scale3.kind == C_FACTOR) ? '0 : scale3;
      scale4_re    <= scaled_re;
      scale4_im    <= scaled_im;
      scale4_shift <= 7'(product_bits) - 7'sd15;
      // An entry counts one cycle before it is written, since a step reads it one cycle after
      // its decision.
      if (phase == PH_LOAD) begin
        column_count <= '0;
      end else if (scale2.valid && scale2.kind == C_FACTOR) begin
        column_count[scale2.column] <= column_count[scale2.column] + 3'd1;
      end
    end
  end

  // Only the 28 entries below the diagonal are held
  always_ff @(posedge gated_clk or negedge rst_storage_n) begin
    if (!rst_storage_n) begin
      factor <= '0;
    end else if (scale3.valid && scale3.kind == C_FACTOR) begin
      factor[factor_index(scale3.row, scale3.column)] <= {saturate16((scaled_im + 32'sd8192) >>> 14),
                                                          saturate16((scaled_re + 32'sd8192) >>> 14)};
    end
  end

  // NORMALIZE THE PRODUCT AND WRITE THE VECTORS
  logic signed [31:0] result_re;
  logic signed [31:0] result_im;
  logic signed [13:0] result_exponent;
  logic               result_final;

  always_comb begin
    if (scale4_shift >= 0) begin
      result_re = scale4_re >>> scale4_shift;
      result_im = scale4_im >>> scale4_shift;
    end else begin
      result_re = scale4_re <<< (-scale4_shift);
      result_im = scale4_im <<< (-scale4_shift);
    end
    result_exponent = scale4.exponent + 14'(scale4_shift);
    result_final    = scale4.valid && (scale4.kind == C_SCALED ? fallback_mode : scale4.back);
  end

  // One write port for the results, from the scaling or, for the fallback, from the sum
  logic               element_write;
  logic [1:0]         element_beam;
  logic [2:0]         element_row;
  logic [31:0]        element_value;
  logic signed [13:0] element_exponent;

  always_comb begin
    element_write    = scale4.valid || plain_write;
    element_beam     = scale4.beam;
    element_row      = scale4.row;
    element_value    = {result_im[15:0], result_re[15:0]};
    element_exponent = result_exponent;
    if (!scale4.valid) begin
      element_beam     = finish_tag.beam;
      element_row      = finish_tag.row;
      element_value    = {normal_im[15:0], normal_re[15:0]};
      element_exponent = normal_exponent;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_storage_n) begin
    if (!rst_storage_n) begin
      vector          <= '0;
      vector_exponent <= '0;
      steering_count  <= '0;
      forward_done    <= '0;
      scaled_done     <= '0;
      back_done       <= '0;
      forward_max     <= '0;
      forward_limit   <= '0;
      scaled_max      <= '0;
      back_max        <= '0;
      scale_finished  <= 1'b1;
      scale_beam      <= '0;
      scale_row       <= '0;
      stored          <= '0;
    end else begin
      if (phase == PH_LOAD || flush_done) begin
        steering_count <= '0;
      end
      if (phase == PH_LOAD || phase == PH_FLUSH) begin
        forward_done   <= '0;
        scaled_done    <= '0;
        back_done      <= '0;
        forward_max    <= {4{12'(EXPONENT_FLOOR)}};
        forward_limit  <= {4{-12'sd23}};
        scaled_max     <= {4{12'(EXPONENT_FLOOR)}};
        back_max       <= {4{12'(EXPONENT_FLOOR)}};
        scale_finished <= 1'b0;
        scale_beam     <= '0;
        scale_row      <= 3'd7;
        stored         <= '0;
      end

      if (steering_valid) begin
        vector[steering_word[3:2]][{steering_word[1:0], 1'b0}] <= steering_data[31:0];
        vector[steering_word[3:2]][{steering_word[1:0], 1'b1}] <= steering_data[63:32];
        steering_count                                          <= steering_count + 5'd1;
      end

      if (choose_scaled) begin
        scale_row <= scale_row - 3'd1;
        if (scale_row == 3'd0) begin
          scale_beam <= scale_beam + 2'd1;
          if (scale_beam == 2'd3) begin
            scale_finished <= 1'b1;
          end
        end
      end

      if (element_write) begin
        vector[element_beam][element_row]          <= element_value;
        vector_exponent[element_beam][element_row] <= element_exponent[11:0];
      end

      if (plain_write) begin
        forward_done[finish_tag.beam] <= forward_done[finish_tag.beam] + 4'd1;
        if (normal_exponent > 14'($signed(forward_max[finish_tag.beam]))) begin
          forward_max[finish_tag.beam] <= normal_exponent[11:0];
        end
      end

      // A result counts one cycle before it is written, since a step reads it one cycle after
      // its decision.
      if (scale3.valid && scale3.kind != C_FACTOR) begin
        if (scale3.kind == C_SCALED) begin
          scaled_done[scale3.beam] <= scaled_done[scale3.beam] + 4'd1;
        end else if (scale3.back) begin
          back_done[scale3.beam] <= back_done[scale3.beam] + 4'd1;
        end else begin
          forward_done[scale3.beam] <= forward_done[scale3.beam] + 4'd1;
        end
      end

      if (scale4.valid) begin
        if (scale4.kind == C_SCALED) begin
          if (result_exponent > 14'($signed(scaled_max[scale4.beam]))) begin
            scaled_max[scale4.beam] <= result_exponent[11:0];
          end
        end else if (scale4.back) begin
          if (result_exponent > 14'($signed(back_max[scale4.beam]))) begin
            back_max[scale4.beam] <= result_exponent[11:0];
          end
        end else begin
          if (result_exponent > 14'($signed(forward_max[scale4.beam]))) begin
            forward_max[scale4.beam] <= result_exponent[11:0];
          end
          if (result_exponent > 14'($signed(forward_limit[scale4.beam]))) begin
            forward_limit[scale4.beam] <= result_exponent[11:0];
          end
        end
      end

      if (result_final) begin
        stored <= stored + 6'd1;
      end
    end
  end

  // WEIGHTS INTO THE BANK
  // Each final element is written as it comes, into its half of the beam's vector word.
  assign write_request = result_final;
  assign write_address = VECTOR_BASE + {2'b00, scale4.beam, 2'b00} + 6'(scale4.row[2:1]);
  assign write_data    = {result_im[15:0], result_re[15:0], result_im[15:0], result_re[15:0]};
  assign write_mask    = scale4.row[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // PHASES

  assign pipeline_empty = !(op.valid || read_op.valid || tag1.valid || tag2.valid || tag3.valid || tag4.valid
                            || tag5.valid || sum_tag.valid
                            || finish_tag.valid || ahead_flight != 2'b00
                            || total_valid || norm_valid || scale1.valid || scale2.valid || scale3.valid || scale4.valid
                            || rsqrt_request || recip_request);
  assign flush_done     = (phase == PH_FLUSH) && pipeline_empty && steering_count[4];

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase           <= PH_IDLE;
      base            <= '0;
      load            <= '0;
      load_wait       <= 1'b0;
      fallback_mode   <= 1'b0;
      steering_reload <= 1'b0;
    end else begin
      steering_reload <= 1'b0;
      case (phase)
        PH_IDLE: begin
          if (start) begin
            phase         <= PH_LOAD;
            base          <= slot_base;
            load_wait     <= 1'b0;
            fallback_mode <= 1'b0;
          end
        end

        PH_LOAD: begin
          load_wait <= 1'b1;
          if (load_wait) begin
            load  <= 15'(load_product >> 19);
            phase <= PH_RUN;
          end
        end

        PH_RUN: begin
          if (fallback_found && !fallback_mode) begin
            phase <= PH_FLUSH;
          end else if (stored == 6'd32) begin
            phase <= PH_FINAL;
          end
        end

        // The fallback starts again from the steering vectors once nothing is in flight, and once
        // the first copy has ended, so that no word of it arrives after the second one.
        PH_FLUSH: begin
          if (flush_done) begin
            phase           <= PH_RUN;
            fallback_mode   <= 1'b1;
            steering_reload <= 1'b1;
          end
        end

        PH_FINAL: begin
          phase <= PH_DONE;
        end

        default: begin
          phase <= PH_IDLE;
        end
      endcase
    end
  end

  // WEIGHT EXPONENTS
  logic [3:0][11:0] beam_max;

  assign beam_max = fallback_mode ? scaled_max : back_max;
  assign done     = (phase == PH_DONE);
  assign fallback = fallback_found;

  always_comb begin
    for (int beam_index = 0; beam_index < 4; beam_index++) begin
      if (zero_beam[beam_index] || $signed(beam_max[beam_index]) < -12'sd128) begin
        exponent[beam_index] = 8'h80;
      end else if ($signed(beam_max[beam_index]) > 12'sd127) begin
        exponent[beam_index] = 8'h7F;
      end else begin
        exponent[beam_index] = beam_max[beam_index][7:0];
      end
      for (int element = 0; element < 8; element++) begin
        logic signed [12:0] difference;
        difference = 13'($signed(beam_max[beam_index])) - 13'($signed(vector_exponent[beam_index][element]));
        shift[beam_index * 8 + element] = (difference > 13'sd15) ? 4'd15 : difference[3:0];
      end
    end
  end

endmodule
