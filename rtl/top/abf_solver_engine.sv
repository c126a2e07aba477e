// Solve engine of one face at a time, with the factor formed in place in its slot of the bank.
module abf_solver_engine (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             rst_storage_n,   // vectors and row registers
  input  logic             scan_en,

  input  logic             start,
  input  logic             slot_high,       // slot at word 32 of the bank
  input  logic [32:0]      load_product,    // trace times delta, two cycles after start
  input  logic             steering_valid,
  input  logic [3:0]       steering_word,   // beam 3:2, pair 1:0
  input  logic [63:0]      steering_data,
  output logic             steering_reload,
  output logic             steering_hold,   // a result reaches the vectors two cycles on
  output logic             done,
  output logic             fallback,
  output logic [3:0][7:0]  exponent,

  output logic             read_request,
  output logic [5:0]       read_address,
  input  logic             read_grant,
  input  logic [63:0]      read_data,
  output logic             write_request,   // always taken
  input  logic             bank_yield,      // another requester has waited its limit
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

  localparam logic signed [11:0] EXPONENT_FLOOR = -12'sd2048;

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_LOAD,
    PH_RUN,
    PH_DRAIN,
    PH_DONE
  } phase_t;

  // Kinds of MAC task
  typedef enum logic [2:0] {
    K_PIVOT,      // (A[j][j] + load) << 14 minus |l[j][k]|**2
    K_COLUMN,     // conj(A[j][i]) << 14 minus l[i][k] * conj(l[j][k])
    K_FORWARD,    // a << 16 minus l[i][k] * y[k]
    K_BACK,       // z << 16 minus conj(l[k][i]) * w[k]
    K_NORM,       // |y|**2, one pair a step
    K_PLAIN       // a << 16 alone, for the fallback weights
  } kind_t;

  // Kinds of scaling
  typedef enum logic [1:0] {
    C_FACTOR,     // l[i][j] = sat16(rnd(c1 * rho, 14))
    C_SOLVE,      // y or w = norm(m1 * rho)
    C_SCALED      // z = norm(y * r)
  } scale_t;

  typedef enum logic [1:0] {
    S_NONE,
    S_DIAGONAL,
    S_UPPER,
    S_VECTOR
  } start_t;

  // CLOCK GATE
  phase_t phase;
  logic   gated_clk;

  abf_clock_gate u_gate (
    .clk      (clk_core),
    .enable   (start || phase != PH_IDLE),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // HELPERS
  function automatic logic [4:0] row_base(input logic [2:0] row);
    case (row)
      3'd0:    return 5'd0;
      3'd1:    return 5'd1;
      3'd2:    return 5'd2;
      3'd3:    return 5'd4;
      3'd4:    return 5'd6;
      3'd5:    return 5'd9;
      3'd6:    return 5'd12;
      default: return 5'd16;
    endcase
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
  // last step keeps the saturated result. The clamps test the upper bits only, so that no carry
  // chain is built for a constant bound.
  function automatic logic [17:0] clamp18(input logic signed [35:0] value);
    if (!value[35] && |value[34:16]) begin
      return 18'sd65535;
    end else if (value[35] && !(&value[34:17] && (value[16] || &value[15:0]))) begin
      return -18'sd65537;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [15:0] round_half(input logic [17:0] value);
    logic signed [18:0] rounded;
    rounded = (19'($signed(value)) + 19'sd1) >>> 1;
    if (!rounded[18] && |rounded[17:15]) begin
      return 16'sd32767;
    end else if (rounded[18] && !(&rounded[17:15])) begin
      return -16'sd32768;
    end
    return rounded[15:0];
  endfunction

  function automatic logic [5:0] clamp_shift(input logic signed [13:0] value);
    if (value[13]) begin
      return 6'd0;
    end else if (|value[12:6]) begin
      return 6'd63;
    end
    return value[5:0];
  endfunction

  function automatic logic [4:0] clamp_start_shift(input logic signed [13:0] value);
    if (value[13]) begin
      return 5'd0;
    end else if (|value[12:5]) begin
      return 5'd31;
    end
    return value[4:0];
  endfunction

  function automatic logic signed [13:0] widen(input logic [11:0] value);
    return 14'($signed(value));
  endfunction

  // VECTOR REGISTERS
  // Element pairs (2k and 2k+1 of one beam), each element with its own exponent.
  logic [3:0][3:0][63:0]      vector;
  logic [3:0][7:0][11:0]      vector_exponent;

  // ROW REGISTERS
  // Two registers take turns: pivot rows 0 to 7, then factor columns 6 to 0 for the back solve.
  logic [1:0][3:0][63:0]      row_value;

  // SOLVE STATE
  logic [7:0][14:0]           rho;
  logic [7:0]                 rho_valid;
  logic [7:0][3:0]            half_width;     // q of each column
  logic [3:0][14:0]           recip_beam;
  logic [3:0]                 recip_ready;
  logic [3:0][12:0]           scale_offset;   // -29 minus the norm exponent
  logic [3:0]                 zero_beam;      // norm of zero, so weights of zero
  logic [3:0][11:0]           forward_max;
  logic [3:0][11:0]           result_max;     // w, or z for the fallback
  logic [3:0][3:0]            forward_done;   // y final, rows 0 upward
  logic [3:0][3:0]            scaled_done;    // z final, rows 7 downward
  logic [3:0][3:0]            back_done;      // w final, rows 7 downward
  logic [7:0][2:0]            columns_written; // factor entries of each row in the bank
  logic [4:0]                 steering_count;
  logic [14:0]                load;
  logic                       slot;
  logic                       fallback_found;
  logic                       fallback_mode;
  logic                       load_wait;
  logic                       running;
  logic                       stopped;        // a pivot failed, the pipeline drains
  logic                       issuing;
  logic                       restart;

  assign running = (phase == PH_RUN);
  assign stopped = fallback_found && !fallback_mode;
  assign issuing = running && !stopped && !restart;

  function automatic logic [5:0] slot_address(input logic slot_bit, input logic [4:0] word);
    return {slot_bit, word};
  endfunction

  // FORWARD LIMIT
  // E + 7 of a forward row is max(-23, the largest y exponent so far)
  function automatic logic signed [13:0] forward_limit(input logic [11:0] largest);
    return ($signed(largest) > -12'sd23) ? widen(largest) : -14'sd23;
  endfunction

  // SEQUENCERS
  // Cholesky list: the pivot of column j (row == column), then the column sums of rows j+1 to 7.
  logic       cholesky_finished;
  logic [2:0] cholesky_column;
  logic [2:0] cholesky_row;
  logic [2:0] cholesky_step;

  // Solve list: forward rows 0 to 7 (or the fallback's plain rows), the norms, back rows 7 to 0.
  typedef enum logic [1:0] {
    L_FORWARD,
    L_NORM,
    L_BACK,
    L_END
  } list_t;

  list_t      solve_list;
  logic [2:0] solve_row;
  logic [1:0] solve_beam;
  logic [2:0] solve_step;

  logic       task_open;
  logic       task_solve;                     // the open task is the solve list's
  logic [2:0] popped;                         // stream words of the open task already taken

  // Own-term register
  logic        own_valid;
  logic        own_pending;                    // read from the port this cycle
  logic        own_back;
  logic [1:0]  own_beam;
  logic [2:0]  own_row;
  logic [31:0] own_value;
  logic [11:0] own_exponent;

  // Stream words
  localparam int STREAM_DEPTH = 3;
  logic [STREAM_DEPTH-1:0][63:0] stream_word;    // circular, from stream_head
  logic [1:0]                    stream_head;
  logic [1:0]                    stream_count;

  function automatic logic [1:0] stream_slot(input logic [1:0] head, input logic [1:0] offset);
    logic [2:0] sum;
    sum = 3'(head) + 3'(offset);
    return (sum >= 3'(STREAM_DEPTH)) ? 2'(sum - 3'(STREAM_DEPTH)) : 2'(sum);
  endfunction

  // Row register allocation
  logic [3:0]       load_index;              // next load: rows 0 to 7, then columns 6 to 0 as 8 to 14
  logic [1:0][3:0]  register_content;
  logic [1:0]       register_ready;
  logic [1:0]       register_bypassed;

  function automatic logic register_of_row(input logic [2:0] row);
    return row[0];
  endfunction

  function automatic logic register_of_column(input logic [2:0] column);
    return column[0];
  endfunction

  // Readiness of the next step of each list
  logic       cholesky_pivot;
  logic [2:0] cholesky_last_step;
  logic [2:0] solve_last_step;
  logic       cholesky_ready;
  logic       solve_ready;
  logic       solve_new_pair;
  logic [2:0] solve_element;                  // product element of the step
  logic       solve_own_in_pair;
  logic       solve_own_needed;
  logic [1:0] word_needed;                    // stream word of the step, from the head
  logic       start_word_needed;

  always_comb begin
    logic [2:0] product_element;
    cholesky_pivot = (cholesky_row == cholesky_column);
    if (cholesky_pivot) begin
      cholesky_last_step = (cholesky_column == 3'd0) ? 3'd0 : (cholesky_column - 3'd1) >> 1;
    end else begin
      cholesky_last_step = (cholesky_column == 3'd0) ? 3'd0 : cholesky_column - 3'd1;
    end

    // Column stream: product word k / 2, and the starting entry's word j / 2 at the last step
    word_needed       = 2'((cholesky_step >> 1) - popped);
    start_word_needed = !cholesky_pivot && (cholesky_step == cholesky_last_step);

    cholesky_ready = issuing && !cholesky_finished
                     && register_ready[register_of_row(cholesky_column)]
                     && register_content[register_of_row(cholesky_column)] == {1'b0, cholesky_column};
    if (!cholesky_pivot) begin
      if (start_word_needed) begin
        cholesky_ready = cholesky_ready && (2'((cholesky_column >> 1) - popped) < stream_count);
      end
      if (cholesky_column != 3'd0) begin
        cholesky_ready = cholesky_ready && (word_needed < stream_count);
      end
    end

    // Solve list
    solve_last_step   = '0;
    product_element   = '0;
    solve_new_pair    = 1'b1;
    solve_own_in_pair = 1'b1;
    case (solve_list)
      L_FORWARD: begin
        if (!fallback_mode && solve_row != 3'd0) begin
          solve_last_step   = solve_row - 3'd1;
          product_element   = solve_row - 3'd1 - solve_step;
          solve_new_pair    = (solve_step == 3'd0) || product_element[0];
          solve_own_in_pair = solve_row[0];
        end
      end
      L_NORM: begin
        solve_last_step = 3'd3;
      end
      L_BACK: begin
        if (solve_row != 3'd7) begin
          solve_last_step   = 3'd6 - solve_row;
          product_element   = solve_row + 3'd1 + solve_step;
          solve_new_pair    = (solve_step == 3'd0) || !product_element[0];
          solve_own_in_pair = !solve_row[0];
        end
      end
      default: begin
      end
    endcase
    solve_element    = product_element;
    solve_own_needed = !solve_own_in_pair && (solve_step == 3'd0);

    solve_ready = issuing && (solve_list != L_END);
    case (solve_list)
      L_FORWARD: begin
        solve_ready = solve_ready && (steering_count > 5'({solve_row[2:1], solve_beam}));
        if (!fallback_mode) begin
          solve_ready = solve_ready && forward_done[solve_beam] >= 4'(solve_row)
                        && register_ready[register_of_row(solve_row)]
                        && register_content[register_of_row(solve_row)] == {1'b0, solve_row};
        end
      end
      L_NORM: begin
        solve_ready = solve_ready && (forward_done[solve_beam] == 4'd8);
      end
      L_BACK: begin
        solve_ready = solve_ready && (scaled_done[solve_beam] >= 4'd8 - 4'(solve_row))
                      && (back_done[solve_beam] >= 4'd7 - 4'(solve_row));
        if (solve_row != 3'd7) begin
          solve_ready = solve_ready && register_ready[register_of_column(solve_row)]
                        && register_content[register_of_column(solve_row)] == 4'd14 - 4'(solve_row);
        end
      end
      default: begin
      end
    endcase
    if (solve_own_needed) begin
      solve_ready = solve_ready && (own_valid || own_pending) && own_beam == solve_beam && own_row == solve_row
                    && own_back == (solve_list == L_BACK);
    end
  end

  // DECISION
  // A task keeps the MAC to its last step. Between tasks the Cholesky list goes first.
  logic issue_cholesky;
  logic issue_solve;
  logic issue_last;
  logic mac_port;                             // the MAC reads a pair this cycle

  always_comb begin
    if (task_open) begin
      issue_cholesky = !task_solve && cholesky_ready;
      issue_solve    = task_solve && solve_ready;
    end else begin
      issue_cholesky = cholesky_ready;
      issue_solve    = !cholesky_ready && solve_ready;
    end
    issue_last = issue_cholesky ? (cholesky_step == cholesky_last_step) : (solve_step == solve_last_step);
    mac_port   = issue_solve && solve_new_pair;
  end

  // VECTOR READ PORT
  // One pair a cycle: the MAC first, then the scaler, the own-term register and the block form.
  // The pair is chosen with the decision and read in the next cycle, from registered selects.
  logic [1:0]       port_beam;
  logic [1:0]       port_pair;
  logic [1:0]       other_beam;
  logic [1:0]       other_pair;
  logic [63:0]      port_value;
  logic [1:0][11:0] port_exponent;
  logic             scale_port;
  logic             scale_wanted;      // scale_port without the MAC's claim
  logic [1:0]       scale_port_beam;
  logic [1:0]       scale_port_pair;
  logic             own_port;
  logic             own_wanted;        // own_port without the scaler's claim
  logic [1:0]       own_target_beam;
  logic [2:0]       own_target_row;
  logic             own_target_back;

  logic             final_port;
  logic [1:0]       final_beam;
  logic [1:0]       final_pair;

  // The other users' pair is chosen as if the MAC left the port free. A pair that no user takes is
  // never looked at, so the MAC's decision only picks between two decoded selects at the end.
  always_comb begin
    port_beam = solve_beam;
    port_pair = 2'(solve_element >> 1);
    if (solve_list == L_NORM) begin
      port_pair = 2'(solve_step);
    end else if (solve_list == L_FORWARD && (fallback_mode || solve_row == 3'd0)) begin
      port_pair = solve_row[2:1];
    end else if (solve_list == L_BACK && solve_row == 3'd7) begin
      port_pair = 2'd3;
    end
    other_beam = final_beam;
    other_pair = final_pair;
    if (scale_wanted) begin
      other_beam = scale_port_beam;
      other_pair = scale_port_pair;
    end else if (own_wanted) begin
      other_beam = own_target_beam;
      other_pair = own_target_row[2:1];
    end
  end

  logic [15:0] read_select;
  logic [15:0] mac_select;
  logic [15:0] other_select;

  assign mac_select   = 16'b1 << {port_beam, port_pair};
  assign other_select = 16'b1 << {other_beam, other_pair};

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_select <= 16'd1;
    end else begin
      read_select <= mac_port ? mac_select : other_select;
    end
  end

  always_comb begin
    port_value    = '0;
    port_exponent = '0;
    for (int index = 0; index < 16; index++) begin
      port_value    = port_value | (vector[index / 4][index % 4] & {64{read_select[index]}});
      port_exponent = port_exponent | ({vector_exponent[index / 4][2 * (index % 4) + 1],
                                        vector_exponent[index / 4][2 * (index % 4)]} & {24{read_select[index]}});
    end
  end

  // OPERANDS CAPTURED AT THE DECISION
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    kind_t       kind;
    logic [1:0]  beam;
    logic [2:0]  row;
    logic [2:0]  column;
    logic [2:0]  step;
    logic        products;
    logic        start_here;
    logic [2:0]  element;     // product element, within its pair by bit 0
    logic        new_pair;    // the step reads a pair from the port
    logic        start_port;  // the starting value is in that pair, high half when start_high
    logic        start_high;
  } op_t;

  op_t              op;
  logic [31:0]      held_element;       // partner of the element just read, for the next step
  logic [11:0]      held_exponent;
  logic [31:0]      op_stream;          // factor entry of the column stream
  logic [31:0]      op_start;
  logic [11:0]      op_own_exponent;
  op_t              decision;
  logic [7:0]       row_select;         // one-hot pair of the row registers for the operand stage
  logic [63:0]      stream_product;
  logic [31:0]      stream_start;
  logic [15:0]      diagonal_entry;     // real part of A[j][j] in the pivot row

  always_comb begin
    logic [1:0]  start_index;
    logic [1:0]  product_slot;
    logic [1:0]  start_slot;
    logic [63:0] start_word;
    start_index    = 2'((cholesky_column >> 1) - popped);
    product_slot   = stream_slot(stream_head, word_needed);
    start_slot     = stream_slot(stream_head, start_index);
    stream_product = '0;
    start_word     = '0;
    for (int index = 0; index < STREAM_DEPTH; index++) begin
      stream_product = stream_product | (stream_word[index] & {64{product_slot == 2'(index)}});
      start_word     = start_word | (stream_word[index] & {64{start_slot == 2'(index)}});
    end
    stream_start = cholesky_column[0] ? start_word[63:32] : start_word[31:0];

    diagonal_entry = '0;
    for (int column = 0; column < 8; column++) begin
      diagonal_entry = diagonal_entry | (row_value[column % 2][column / 2][32 * (column % 2) +: 16]
                                         & {16{cholesky_column == 3'(column)}});
    end

    decision            = '0;
    decision.valid      = issue_cholesky || issue_solve;
    decision.last       = issue_last;
    if (issue_cholesky) begin
      decision.first      = (cholesky_step == 3'd0);
      decision.kind       = cholesky_pivot ? K_PIVOT : K_COLUMN;
      decision.row        = cholesky_row;
      decision.column     = cholesky_column;
      decision.step       = cholesky_step;
      decision.products   = (cholesky_column != 3'd0);
      decision.start_here = cholesky_pivot ? (cholesky_step == 3'd0) : (cholesky_step == cholesky_last_step);
      decision.element    = cholesky_pivot ? {cholesky_step[1:0], 1'b0} : cholesky_step;
    end else begin
      decision.first      = (solve_step == 3'd0);
      decision.beam       = solve_beam;
      decision.row        = solve_row;
      decision.step       = solve_step;
      decision.start_here = (solve_step == 3'd0) && (solve_list != L_NORM);
      decision.element    = solve_element;
      decision.new_pair   = solve_new_pair;
      decision.start_port = (solve_step == 3'd0) && (solve_list != L_NORM) && !solve_own_needed;
      if (solve_list == L_FORWARD) begin
        decision.start_high = (!fallback_mode && solve_row != 3'd0) || solve_row[0];
      end else begin
        decision.start_high = (solve_row == 3'd7);
      end
      case (solve_list)
        L_FORWARD: begin
          decision.kind     = fallback_mode ? K_PLAIN : K_FORWARD;
          decision.products = !fallback_mode && (solve_row != 3'd0);
        end
        L_NORM: begin
          decision.kind     = K_NORM;
          decision.products = 1'b1;
          decision.element  = {solve_step[1:0], 1'b0};
        end
        default: begin
          decision.kind     = K_BACK;
          decision.products = (solve_row != 3'd7);
        end
      endcase
    end
  end

  // The pair of a step is read in the operand stage. Steps run through a pair from one element to
  // its partner and tasks never interleave, so only the partner is kept for the next step.
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      op               <= '0;
      row_select       <= 8'd1;
      held_element     <= '0;
      held_exponent    <= '0;
      op_stream        <= '0;
      op_start         <= '0;
      op_own_exponent  <= '0;
    end else begin
      op <= decision;
      row_select <= 8'b1 << {(decision.kind == K_BACK || decision.kind == K_FORWARD) ? decision.row[0]
                                                                                    : decision.column[0],
                             decision.element[2:1]};
      if (op.valid && op.new_pair) begin
        held_element  <= op.element[0] ? port_value[31:0] : port_value[63:32];
        held_exponent <= op.element[0] ? port_exponent[0] : port_exponent[1];
      end
      if (issue_cholesky && !cholesky_pivot) begin
        op_stream <= cholesky_step[0] ? stream_product[63:32] : stream_product[31:0];
        if (start_word_needed) begin
          op_start <= stream_start;
        end
      end
      if (issue_cholesky && cholesky_pivot && cholesky_step == 3'd0) begin
        op_start <= {16'd0, diagonal_entry};
      end
      // An own term read in the previous cycle is still on the port
      if (issue_solve && solve_step == 3'd0 && solve_own_needed) begin
        op_start        <= !own_pending ? own_value : own_row[0] ? port_value[63:32] : port_value[31:0];
        op_own_exponent <= !own_pending ? own_exponent : own_row[0] ? port_exponent[1] : port_exponent[0];
      end
    end
  end

  // SEQUENCER STATE
  logic pipeline_empty;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cholesky_finished <= 1'b1;
      cholesky_column   <= '0;
      cholesky_row      <= '0;
      cholesky_step     <= '0;
      solve_list        <= L_END;
      solve_row         <= '0;
      solve_beam        <= '0;
      solve_step        <= '0;
      task_open         <= 1'b0;
      task_solve        <= 1'b0;
      popped            <= '0;
    end else if (phase == PH_LOAD || restart) begin
      cholesky_finished <= restart;
      cholesky_column   <= '0;
      cholesky_row      <= '0;
      cholesky_step     <= '0;
      solve_list        <= L_FORWARD;
      solve_row         <= '0;
      solve_beam        <= '0;
      solve_step        <= '0;
      task_open         <= 1'b0;
      popped            <= '0;
    end else begin
      if (issue_cholesky || issue_solve) begin
        task_open  <= !issue_last;
        task_solve <= issue_solve;
      end

      if (issue_cholesky) begin
        if (!cholesky_pivot && !issue_last && cholesky_step[0]) begin
          popped <= popped + 3'd1;
        end
        if (!issue_last) begin
          cholesky_step <= cholesky_step + 3'd1;
        end else begin
          cholesky_step <= '0;
          popped        <= '0;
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

      if (issue_solve) begin
        if (!issue_last) begin
          solve_step <= solve_step + 3'd1;
        end else begin
          solve_step <= '0;
          solve_beam <= solve_beam + 2'd1;
          if (solve_beam == 2'd3) begin
            case (solve_list)
              L_FORWARD: begin
                solve_row <= solve_row + 3'd1;
                if (solve_row == 3'd7) begin
                  solve_list <= L_NORM;
                end
              end
              L_NORM: begin
                solve_list <= fallback_mode ? L_END : L_BACK;
                solve_row  <= 3'd7;
              end
              default: begin
                solve_row <= solve_row - 3'd1;
                if (solve_row == 3'd0) begin
                  solve_list <= L_END;
                end
              end
            endcase
          end
        end
      end
    end
  end

  // OPERANDS, SHIFTS AND THE MAC
  typedef struct packed {
    logic               valid;
    logic               first;
    logic               last;
    kind_t              kind;
    logic [1:0]         beam;
    logic [2:0]         row;
    logic [2:0]         column;
    logic signed [13:0] exponent;    // E of the sum
    logic [5:0]         shift_re;
    logic [5:0]         shift_im;
    start_t             start;
    logic [4:0]         start_shift;   // a 16-bit start is all sign bits from 31 on
  } tag_t;

  logic signed [13:0] task_limit;       // E + 7 of the back task in progress
  logic signed [13:0] raw_product;      // exponents read with the operands, for the next stage
  logic signed [13:0] raw_other;
  logic signed [13:0] raw_own;
  logic [3:0][15:0]   operand_a;
  logic [3:0][15:0]   operand_b;
  logic [3:0]         operand_negate;
  logic               operand_all;
  tag_t               operand_tag;

  always_comb begin
    logic [31:0]        row_first;
    logic [31:0]        row_second;
    logic [63:0]        row_pair;
    logic [31:0]        factor_entry;
    logic [31:0]        product;
    logic [31:0]        multiplier;

    row_pair = '0;
    for (int index = 0; index < 8; index++) begin
      row_pair = row_pair | (row_value[index / 4][index % 4] & {64{row_select[index]}});
    end
    row_first    = op.element[0] ? row_pair[63:32] : row_pair[31:0];
    row_second   = row_pair[63:32];
    factor_entry = (op.kind == K_COLUMN) ? op_stream : row_first;

    if (!op.new_pair) begin
      product     = held_element;
      raw_product = widen(held_exponent);
    end else begin
      product     = op.element[0] ? port_value[63:32] : port_value[31:0];
      raw_product = widen(op.element[0] ? port_exponent[1] : port_exponent[0]);
    end
    raw_other = widen(port_exponent[1]);
    raw_own   = widen(op.start_port ? port_exponent[op.start_high] : op_own_exponent);

    operand_tag        = '0;
    operand_tag.valid  = op.valid;
    operand_tag.first  = op.first;
    operand_tag.last   = op.last;
    operand_tag.kind   = op.kind;
    operand_tag.beam   = op.beam;
    operand_tag.row    = op.row;
    operand_tag.column = op.column;
    operand_tag.start  = S_NONE;
    if (op.start_here) begin
      case (op.kind)
        K_PIVOT:  operand_tag.start = S_DIAGONAL;
        K_COLUMN: operand_tag.start = S_UPPER;
        K_NORM:   operand_tag.start = S_NONE;
        default:  operand_tag.start = S_VECTOR;
      endcase
    end

    // A pivot squares entries 2s and 2s + 1 of its row and a norm both elements of its pair. The
    // other kinds take the factor entry and the conjugate pattern of l[j][k] or the vector element.
    multiplier = (op.kind == K_COLUMN) ? row_first : product;
    if (op.kind == K_PIVOT) begin
      operand_a = {row_second, row_first};
      if ({op.step[1:0], 1'b1} >= op.column) begin
        operand_a[3:2] = '0;
      end
      operand_b = operand_a;
    end else if (op.kind == K_NORM) begin
      operand_a = port_value;
      operand_b = port_value;
    end else begin
      operand_a = {factor_entry, factor_entry};
      operand_b = {multiplier[15:0], multiplier[31:16], multiplier[31:16], multiplier[15:0]};
    end

    case (op.kind)
      K_PIVOT:            operand_negate = 4'b1111;
      K_COLUMN:           operand_negate = 4'b1011;
      K_FORWARD, K_PLAIN: operand_negate = 4'b1101;
      K_NORM:             operand_negate = 4'b0000;
      default:            operand_negate = 4'b0111;
    endcase
    operand_all = (op.kind == K_PIVOT);

    if (!op.products) begin
      operand_a      = '0;
      operand_b      = '0;
      operand_negate = '0;
    end
  end

  // EXPONENTS OF THE TERMS
  // The shifts are only needed by the alignment, so they are found beside the MAC: the limit and
  // the differences beside its first stage, the clamps beside its second.
  typedef struct packed {
    logic signed [13:0] re;
    logic signed [13:0] im;
    logic signed [13:0] start;
  } difference_t;

  logic [2:0][13:0]   raw1;               // product, other and own exponent of the step in stage 1
  difference_t        stage_difference;
  difference_t        difference;
  tag_t               tag1;
  tag_t               tag2;
  tag_t               exponent_tag;
  tag_t               clamp_tag;
  logic signed [13:0] back_limit;

  always_comb begin
    logic signed [13:0] product_exponent;
    logic signed [13:0] other_exponent;
    logic signed [13:0] own_limit;
    logic signed [13:0] largest;
    logic signed [13:0] limit;
    logic signed [13:0] to_product;
    logic signed [13:0] to_other;
    product_exponent = $signed(raw1[2]);
    other_exponent   = $signed(raw1[1]);
    own_limit        = $signed(raw1[0]) - 14'sd9;
    back_limit       = (own_limit > widen(result_max[tag1.beam])) ? own_limit : widen(result_max[tag1.beam]);
    largest          = widen(forward_max[tag1.beam]);

    // E + 7 of a row, or the largest y exponent for a norm. The back row's is max(z exponent - 9,
    // largest w exponent so far), found at its first step.
    if (tag1.kind == K_BACK) begin
      limit = tag1.first ? back_limit : task_limit;
    end else if (tag1.kind == K_NORM) begin
      limit = largest;
    end else begin
      limit = forward_limit(forward_max[tag1.beam]);
    end
    to_product = limit - product_exponent;
    to_other   = limit - other_exponent;

    exponent_tag     = tag1;
    stage_difference = '0;
    case (tag1.kind)
      K_FORWARD, K_BACK: begin
        exponent_tag.exponent  = limit - 14'sd7;
        stage_difference.re    = to_product;
        stage_difference.im    = to_product;
        stage_difference.start = limit - ((tag1.kind == K_BACK) ? own_limit : -14'sd23);
      end
      K_PLAIN: begin
        exponent_tag.exponent = -14'sd30;
      end
      K_NORM: begin
        exponent_tag.exponent = largest <<< 1;
        stage_difference.re   = to_product <<< 1;
        stage_difference.im   = to_other <<< 1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    clamp_tag             = tag2;
    clamp_tag.shift_re    = clamp_shift(difference.re);
    clamp_tag.shift_im    = clamp_shift(difference.im);
    clamp_tag.start_shift = clamp_start_shift(difference.start);
  end

  // MAC STAGES
  // The tag and the starting value wait beside the MAC's three stages until its term is out.
  tag_t               tag3;
  tag_t               tag4;
  tag_t               tag5;
  logic [31:0]        start1;
  logic [31:0]        start2;
  logic [31:0]        start3;
  logic [31:0]        start4;
  logic [3:0][15:0]   mac_a;
  logic [3:0][15:0]   mac_b;
  logic [3:0]         mac_negate;
  logic               mac_all;
  logic signed [33:0] term_re;
  logic signed [33:0] term_im;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tag1       <= '0;
      tag2       <= '0;
      tag3       <= '0;
      tag4       <= '0;
      start1     <= '0;
      start2     <= '0;
      start3     <= '0;
      start4     <= '0;
      mac_a      <= '0;
      mac_b      <= '0;
      mac_negate <= '0;
      mac_all    <= 1'b0;
      task_limit <= '0;
      raw1       <= '0;
      difference <= '0;
    end else begin
      tag1    <= operand_tag;
      tag2    <= exponent_tag;
      tag3    <= clamp_tag;
      tag4    <= tag3;
      start2  <= start1;
      start3  <= start2;
      start4  <= start3;
      mac_all <= operand_all;
      if (op.valid) begin
        mac_a      <= operand_a;
        mac_b      <= operand_b;
        mac_negate <= operand_negate;
        start1     <= !op.start_port ? op_start : op.start_high ? port_value[63:32] : port_value[31:0];
      end
      raw1       <= {raw_product, raw_other, raw_own};
      difference <= stage_difference;
      if (tag1.valid && tag1.kind == K_BACK && tag1.first) begin
        task_limit <= back_limit;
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

  // ALIGN THE TERM AND THE STARTING VALUE
  logic signed [35:0] start_value_re;
  logic signed [35:0] start_value_im;
  logic signed [35:0] aligned_re;
  logic signed [35:0] aligned_im;
  logic signed [35:0] aligned_start_re;
  logic signed [35:0] aligned_start_im;

  always_comb begin
    logic signed [15:0] start_re;
    logic signed [15:0] start_im;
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
      tag5             <= '0;
      aligned_re       <= '0;
      aligned_im       <= '0;
      aligned_start_re <= '0;
      aligned_start_im <= '0;
    end else begin
      tag5 <= tag4;
      if (tag4.valid) begin
        aligned_re       <= 36'(term_re) >>> tag4.shift_re;
        aligned_im       <= 36'(term_im) >>> tag4.shift_im;
        aligned_start_re <= start_value_re;
        aligned_start_im <= start_value_im;
      end
    end
  end

  // ACCUMULATE
  logic signed [35:0] acc_re;
  logic signed [35:0] acc_im;
  tag_t               sum_tag;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acc_re  <= '0;
      acc_im  <= '0;
      sum_tag <= '0;
    end else begin
      // The term and the starting value are added in one three-input sum, so that the alignment
      // stage has no adder of its own. A norm has no starting value and adds both elements of its
      // pair into the real part, so that its total is ready for the finish path.
      if (tag5.valid) begin
        acc_re <= (tag5.first ? '0 : acc_re) + aligned_re + ((tag5.kind == K_NORM) ? aligned_im : aligned_start_re);
        acc_im <= (tag5.kind == K_NORM) ? '0 : (tag5.first ? '0 : acc_im) + aligned_im + aligned_start_im;
      end
      sum_tag <= (tag5.valid && tag5.last) ? tag5 : '0;
    end
  end

  // SCALER
  typedef struct packed {
    logic               valid;
    scale_t             kind;
    logic [1:0]         beam;
    logic [2:0]         row;
    logic [2:0]         column;
    logic signed [13:0] exponent;    // exponent of the product, or Eb for the block form
    logic               from_port;   // the input is read from the port, in its high half when high
    logic               high;
    logic               pivot;       // else the pivot entry, or the returned c1
  } scale_tag_t;

  // Finish slot: a MAC sum reaches the finish path 7 cycles after its last step, a scaled value
  // 3 cycles after its issue, so a scaling does not issue 4 cycles after a last MAC step.
  logic [3:0] last_steps;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      last_steps <= '0;
    end else begin
      last_steps <= {last_steps[2:0], (issue_cholesky || issue_solve) && issue_last};
    end
  end

  // Factor entries in order of column, then row
  logic       factor_finished;
  logic [2:0] factor_column;
  logic [2:0] factor_row;
  logic       pivot_entry_valid;
  logic [31:0] pivot_entry;
  logic       c1_valid;
  logic       c1_pending;                    // read granted, not yet returned
  logic [31:0] c1_value;
  logic [2:0] sums_column;                   // column sums home: every (i, j) before (sums_row, sums_column)
  logic [2:0] sums_row;
  logic       sums_finished;

  // Solve sums waiting at home for their scaling, one a beam at most
  logic [3:0]      waiting;
  logic [3:0][2:0] waiting_row;
  logic [3:0]      waiting_back;

  // z and the block-form weights, counted at issue
  logic [3:0][3:0] scaled_issued;
  logic [3:0][3:0] finals_done;
  logic [5:0]      finals_count;

  logic             choose_factor;
  logic             choose_solve;
  logic             solve_pick;                 // choose_solve before the MAC's claim on the port
  logic             scale_pending;
  logic             choose_scaled;
  logic             final_wanted;
  logic [1:0]       solve_choice;
  logic [1:0]       scaled_choice;
  logic [1:0]       final_choice;
  logic             slot_free;
  logic             factor_ready;
  scale_tag_t       scale_issue;
  logic [14:0]      scale_factor;      // rho or 1/|y|, never negative

  always_comb begin
    logic            found;
    logic [3:0]      scaled_ready;
    logic [1:0]      pair_ready;
    logic [1:0][1:0] pair_beam;
    logic [1:0][3:0] pair_issued;
    logic            upper;
    slot_free    = !last_steps[3];
    factor_ready = !factor_finished && rho_valid[factor_column]
                   && ((factor_row == factor_column + 3'd1) ? pivot_entry_valid : c1_valid);

    found        = 1'b0;
    solve_choice = '0;
    for (int beam = 3; beam >= 0; beam--) begin
      if (waiting[beam] && rho_valid[waiting_row[beam]]) begin
        found        = 1'b1;
        solve_choice = 2'(beam);
      end
    end
    choose_solve = found;

    // z by row from 7 down, then by beam. The highest row is the fewest issued, and a tie goes to
    // the lower beam, so two levels of pairs give the same choice as a scan over the beams.
    for (int beam = 0; beam < 4; beam++) begin
      scaled_ready[beam] = recip_ready[beam] && scaled_issued[beam] != 4'd8 && forward_done[beam] == 4'd8;
    end
    for (int half = 0; half < 2; half++) begin
      upper             = scaled_ready[2 * half + 1]
                          && (!scaled_ready[2 * half] || scaled_issued[2 * half + 1] < scaled_issued[2 * half]);
      pair_ready[half]  = scaled_ready[2 * half] || scaled_ready[2 * half + 1];
      pair_beam[half]   = {1'(half), upper};
      pair_issued[half] = upper ? scaled_issued[2 * half + 1] : scaled_issued[2 * half];
    end
    upper         = pair_ready[1] && (!pair_ready[0] || pair_issued[1] < pair_issued[0]);
    scaled_choice = upper ? pair_beam[1] : pair_beam[0];
    choose_scaled = pair_ready[0] || pair_ready[1];

    found        = 1'b0;
    final_choice = '0;
    for (int beam = 3; beam >= 0; beam--) begin
      if ((fallback_mode ? scaled_done[beam] == 4'd8 : back_done[beam] == 4'd8) && finals_done[beam] != 4'd4) begin
        found        = 1'b1;
        final_choice = 2'(beam);
      end
    end
    final_wanted = found && issuing;

    if (!slot_free || !issuing) begin
      choose_solve  = 1'b0;
      choose_scaled = 1'b0;
      factor_ready  = 1'b0;
    end
    solve_pick    = choose_solve;
    scale_pending = choose_solve || choose_scaled;
    if (mac_port) begin
      choose_solve  = 1'b0;
      choose_scaled = 1'b0;
    end
    // A waiting intake or weight record gets the port within a few cycles of its limit, since the
    // writes already issued end after four cycles.
    if (bank_yield) begin
      factor_ready = 1'b0;
    end
    choose_factor = factor_ready;
    if (choose_factor) begin
      choose_solve = 1'b0;
    end
    if (choose_factor || choose_solve) begin
      choose_scaled = 1'b0;
    end

    scale_port      = choose_solve || choose_scaled;
    scale_wanted    = scale_pending && !choose_factor;
    scale_port_beam = solve_pick ? solve_choice : scaled_choice;
    scale_port_pair = solve_pick ? waiting_row[solve_choice][2:1]
                    : 2'(3'(4'd7 - scaled_issued[scaled_choice]) >> 1);
  end

  // The exponent's addend is chosen here, and the element's own exponent joins it in the next
  // cycle, when the port gives the pair. Fields other than valid are only looked at in a cycle that
  // issues, so they are chosen before the MAC's claim on the port.
  always_comb begin
    logic [2:0] element;
    scale_issue  = '0;
    element      = solve_pick ? waiting_row[solve_choice] : 3'(4'd7 - scaled_issued[scaled_choice]);
    scale_factor = recip_beam[scaled_choice];
    if (choose_factor) begin
      scale_factor = rho[factor_column];
    end else if (solve_pick) begin
      scale_factor = rho[element];
    end

    if (choose_factor) begin
      scale_issue.valid  = 1'b1;
      scale_issue.kind   = C_FACTOR;
      scale_issue.row    = factor_row;
      scale_issue.column = factor_column;
      scale_issue.pivot  = (factor_row == factor_column + 3'd1);
    end else begin
      scale_issue.valid     = choose_solve || choose_scaled;
      scale_issue.beam      = scale_port_beam;
      scale_issue.from_port = 1'b1;
      scale_issue.row       = element;
      scale_issue.high      = element[0];
      if (solve_pick) begin
        scale_issue.kind     = C_SOLVE;
        scale_issue.column   = {2'b00, waiting_back[solve_choice]};
        scale_issue.exponent = -14'sd8 - 14'(half_width[element]);
      end else begin
        scale_issue.kind     = C_SCALED;
        scale_issue.exponent = 14'($signed(scale_offset[scaled_choice]));
      end
    end
  end

  scale_tag_t         scale1;
  scale_tag_t         scale2;
  logic [31:0]        scale_input;
  logic signed [15:0] scale_re;
  logic signed [15:0] scale_im;
  logic [14:0]        scale_factor_re;
  logic [14:0]        scale_factor_im;
  logic [30:0]        scaled_product_re;
  logic [30:0]        scaled_product_im;
  logic signed [31:0] scaled_re;
  logic signed [31:0] scaled_im;
  logic signed [13:0] input_exponent;

  always_comb begin
    if (scale1.from_port) begin
      scale_input    = scale1.high ? port_value[63:32] : port_value[31:0];
      input_exponent = widen(port_exponent[scale1.high]);
    end else begin
      scale_input    = scale1.pivot ? pivot_entry : c1_value;
      input_exponent = '0;
    end
    scale_re = scale_input[15:0];
    scale_im = scale_input[31:16];
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scale1 <= '0;
      scale2 <= '0;
    end else begin
      scale1 <= scale_issue;
      scale2 <= scale1;
      scale2.exponent <= scale1.exponent + input_exponent;
    end
  end

  scale_tag_t scale_tag;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scale_tag <= '0;
    end else begin
      scale_tag <= scale2;
    end
  end

  // Each multiplier has its own factor register, kept apart by its module boundary in synthesis,
  // to halve the factor's fanout on the partial products. The registers load in every cycle, since
  // the product of a cycle without a scaling is never used, and the choice stays off their inputs.
  abf_solver_operand #(
    .WIDTH(15)
  ) u_factor_re (
    .clk     (gated_clk),
    .rst_n   (rst_core_n),
    .load    (1'b1),
    .value_in(scale_factor),
    .value   (scale_factor_re)
  );

  abf_solver_operand #(
    .WIDTH(15)
  ) u_factor_im (
    .clk     (gated_clk),
    .rst_n   (rst_core_n),
    .load    (1'b1),
    .value_in(scale_factor),
    .value   (scale_factor_im)
  );

  // The value comes straight from the port, so only two levels of the rows' compression come
  // before the multipliers' first register. The factor is unsigned, so the top Booth digit is
  // never negative.
  abf_solver_multiplier #(
    .B_WIDTH     (15),
    .B_SIGNED    (1'b0),
    .FIRST_LEVELS(2)
  ) u_scale_re (
    .clk    (gated_clk),
    .rst_n  (rst_core_n),
    .a      (scale_re),
    .b      (scale_factor_re),
    .product(scaled_product_re)
  );

  abf_solver_multiplier #(
    .B_WIDTH     (15),
    .B_SIGNED    (1'b0),
    .FIRST_LEVELS(2)
  ) u_scale_im (
    .clk    (gated_clk),
    .rst_n  (rst_core_n),
    .a      (scale_im),
    .b      (scale_factor_im),
    .product(scaled_product_im)
  );

  assign scaled_re = 32'($signed(scaled_product_re));
  assign scaled_im = 32'($signed(scaled_product_im));

  // FINISH PATH
  // Stage 1 takes a sum or a scaled value and finds its width or shift. Stage 2 shifts, rounds
  // and writes the result to its home.
  typedef enum logic [3:0] {
    F_NONE,
    F_PIVOT,
    F_COLUMN,
    F_SUM,        // forward, back or plain sum normalized
    F_NORM,
    F_FACTOR,
    F_SOLVE,
    F_SCALED
  } finish_t;

  finish_t            finish_kind;
  logic [1:0]         finish_beam;
  logic [2:0]         finish_row;
  logic [2:0]         finish_column;
  logic               finish_back;
  logic               finish_plain;
  logic signed [13:0] finish_exponent;
  logic signed [35:0] finish_re;
  logic signed [35:0] finish_im;
  logic [4:0]         finish_right;      // at most 20, from a width of 35 bits
  logic [3:0]         finish_left;
  logic               finish_round;      // rnd(v, 1) after the right shift, as sat16(rnd(c, q + 1))
  logic signed [6:0]  finish_shift;      // normalization shift, for the exponent

  logic               sum_in;
  logic signed [35:0] stage_re;
  logic signed [35:0] stage_im;
  logic [5:0]         stage_bits;
  logic signed [6:0]  stage_shift;
  logic [3:0]         pivot_half_width;

  // The widths are found on each source before the choice, and the pivot's on its own.
  always_comb begin
    logic [5:0] sum_bits;
    logic [5:0] scaled_bits;
    sum_in      = sum_tag.valid;
    sum_bits    = magnitude_bits(acc_re, acc_im);
    scaled_bits = magnitude_bits(36'(scaled_re), 36'(scaled_im));
    stage_re    = sum_in ? acc_re : 36'(scaled_re);
    stage_im    = sum_in ? acc_im : 36'(scaled_im);
    stage_bits  = sum_in ? sum_bits : scaled_bits;
    stage_shift      = 7'(stage_bits) - 7'sd15;
    pivot_half_width = 4'((bit_length(64'(acc_re[29:0])) - 6'd1) >> 1);
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      finish_kind      <= F_NONE;
      finish_beam      <= '0;
      finish_row       <= '0;
      finish_column    <= '0;
      finish_back      <= 1'b0;
      finish_plain     <= 1'b0;
      finish_exponent  <= '0;
      finish_shift     <= '0;
      finish_re        <= '0;
      finish_im        <= '0;
      finish_right     <= '0;
      finish_left      <= '0;
      finish_round     <= 1'b0;
      half_width       <= '0;
      fallback_found   <= 1'b0;
      rsqrt_request    <= 1'b0;
      rsqrt_pivot      <= '0;
      rsqrt_half_width <= '0;
    end else begin
      finish_kind  <= F_NONE;
      finish_re    <= stage_re;
      finish_im    <= stage_im;
      finish_right <= (stage_shift > 0) ? 5'(stage_shift) : '0;
      finish_left  <= (stage_shift < 0) ? 4'(-stage_shift) : '0;
      finish_round <= 1'b0;
      finish_shift <= stage_shift;
      finish_plain <= 1'b0;
      finish_back  <= 1'b0;
      if (rsqrt_grant) begin
        rsqrt_request <= 1'b0;
      end
      if (phase == PH_IDLE) begin
        fallback_found <= 1'b0;
      end
      if (sum_in) begin
        finish_beam     <= sum_tag.beam;
        finish_row      <= sum_tag.row;
        finish_column   <= sum_tag.column;
        finish_exponent <= sum_tag.exponent;
        case (sum_tag.kind)
          K_PIVOT: begin
            finish_kind <= F_PIVOT;
            if (acc_re > 36'sd0) begin
              half_width[sum_tag.column] <= pivot_half_width;
              rsqrt_request              <= 1'b1;
              rsqrt_pivot                <= acc_re[29:0];
              rsqrt_half_width           <= pivot_half_width;
            end else begin
              fallback_found <= 1'b1;
            end
          end
          K_COLUMN: begin
            finish_kind  <= F_COLUMN;
            finish_right <= 5'(half_width[sum_tag.column]);
            finish_left  <= '0;
            finish_round <= 1'b1;
          end
          K_NORM: begin
            finish_kind <= F_NORM;
          end
          default: begin
            finish_kind  <= F_SUM;
            finish_back  <= (sum_tag.kind == K_BACK);
            finish_plain <= (sum_tag.kind == K_PLAIN);
          end
        endcase
      end else if (scale_tag.valid) begin
        finish_beam     <= scale_tag.beam;
        finish_row      <= scale_tag.row;
        finish_column   <= scale_tag.column;
        finish_exponent <= scale_tag.exponent;
        finish_back     <= scale_tag.column[0];
        case (scale_tag.kind)
          C_FACTOR: begin
            // sat16(rnd(p, 14)) is the same rounding with a shift of 13
            finish_kind  <= F_FACTOR;
            finish_right <= 5'd13;
            finish_left  <= '0;
            finish_round <= 1'b1;
          end
          C_SOLVE: begin
            finish_kind <= F_SOLVE;
          end
          default: begin
            finish_kind <= F_SCALED;
          end
        endcase
      end
    end
  end

  // Stage 2: one shifter for every kind, right over the whole sum and left over the 16 bits kept
  logic signed [35:0] shifted_re;
  logic signed [35:0] shifted_im;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;
  logic signed [13:0] result_exponent;

  always_comb begin
    shifted_re      = finish_re >>> finish_right;
    shifted_im      = finish_im >>> finish_right;
    result_re       = shifted_re[15:0] << finish_left;
    result_im       = shifted_im[15:0] << finish_left;
    result_exponent = finish_exponent + 14'(finish_shift);
    if (finish_round) begin
      result_re = round_half(clamp18(shifted_re));
      result_im = round_half(clamp18(shifted_im));
    end
  end

  // A factor entry always takes the fixed shift of 13, so the copy for the row registers is rounded
  // on its own, without the shifter, to keep it within the cycle of the column recurrence.
  logic [31:0] factor_result;

  assign factor_result = {round_half(clamp18(finish_im >>> 13)), round_half(clamp18(finish_re >>> 13))};

  // A result for the vectors is written two cycles after it is here, which is when a steering word
  // read now would arrive.
  assign steering_hold = (sum_tag.valid && (sum_tag.kind == K_FORWARD || sum_tag.kind == K_BACK
                                            || sum_tag.kind == K_PLAIN))
                         || (scale_tag.valid && (scale_tag.kind == C_SOLVE || scale_tag.kind == C_SCALED));

  // HOMES OF THE RESULTS
  logic element_write;
  logic bank_write;
  logic column_home;
  logic factor_home;

  assign element_write = (finish_kind == F_SUM) || (finish_kind == F_SOLVE) || (finish_kind == F_SCALED);
  assign column_home   = (finish_kind == F_COLUMN) && (finish_row != finish_column + 3'd1);
  assign factor_home   = (finish_kind == F_FACTOR);
  assign bank_write    = column_home || factor_home;

  // VECTOR HOME STAGE
  // Results for the vector registers are written one cycle after the finish path, from a register,
  // because the rounding and the decoded writes of 1,024 flops do not fit one cycle. Factor entries
  // and column sums still go home from the finish path.
  logic               home_write;
  logic               home_forward;      // a y is written
  logic               home_scaled;
  logic               home_back;         // w of the back solve
  logic               home_waiting;      // a forward or back sum waits for its scaling
  logic               home_sum_back;
  logic [1:0]         home_beam;
  logic [2:0]         home_row;
  logic [31:0]        home_value;
  logic signed [13:0] home_exponent;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      home_write    <= 1'b0;
      home_forward  <= 1'b0;
      home_scaled   <= 1'b0;
      home_back     <= 1'b0;
      home_waiting  <= 1'b0;
      home_sum_back <= 1'b0;
      home_beam     <= '0;
      home_row      <= '0;
      home_value    <= '0;
      home_exponent <= '0;
    end else begin
      home_write    <= element_write;
      home_forward  <= (finish_kind == F_SUM && finish_plain) || (finish_kind == F_SOLVE && !finish_back);
      home_scaled   <= (finish_kind == F_SCALED);
      home_back     <= (finish_kind == F_SOLVE && finish_back);
      home_waiting  <= (finish_kind == F_SUM && !finish_plain);
      home_sum_back <= finish_back;
      if (element_write) begin
        home_beam     <= finish_beam;
        home_row      <= finish_row;
        home_value    <= {result_im, result_re};
        home_exponent <= result_exponent;
      end
    end
  end

  // BLOCK FORM OF THE WEIGHTS
  // Once a beam's last weight is in, its pairs are read from the port, each element is shifted to
  // the beam's largest exponent, and the pair is written into the slot. No finish-path write is
  // left by then, so the two writers never meet.
  logic              final_issue;          // a pair read from the port this cycle
  logic              final_read;           // the pair is on the port
  logic [1:0]        final_read_beam;
  logic [1:0]        final_read_pair;
  logic              final_shift;          // the pair and its shifts are registered
  logic [1:0]        final_shift_beam;
  logic [1:0]        final_shift_pair;
  logic [63:0]       final_value;
  logic [1:0][3:0]   final_amount;         // a shift of 15 already leaves only sign bits
  logic [63:0]       final_word;

  assign final_port  = final_wanted && !scale_port && !own_port && !bank_yield;
  assign final_issue = final_port && !mac_port;
  assign final_beam  = final_choice;
  assign final_pair  = 2'(finals_done[final_choice]);

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      final_read       <= 1'b0;
      final_read_beam  <= '0;
      final_read_pair  <= '0;
      final_shift      <= 1'b0;
      final_shift_beam <= '0;
      final_shift_pair <= '0;
      final_value      <= '0;
      final_amount     <= '0;
    end else begin
      final_read      <= final_issue;
      final_read_beam <= final_beam;
      final_read_pair <= final_pair;
      final_shift     <= final_read;
      if (final_read) begin
        final_shift_beam <= final_read_beam;
        final_shift_pair <= final_read_pair;
        final_value      <= port_value;
        for (int half = 0; half < 2; half++) begin
          logic signed [12:0] exponent_gap;
          exponent_gap       = 13'($signed(result_max[final_read_beam])) - 13'($signed(port_exponent[half]));
          final_amount[half] <= (!exponent_gap[12] && |exponent_gap[11:4]) ? 4'd15 : 4'(exponent_gap);
        end
      end
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      final_word[16 * part +: 16] = $signed(final_value[16 * part +: 16]) >>> final_amount[part / 2];
    end
    if (zero_beam[final_shift_beam]) begin
      final_word = '0;
    end
  end

  always_comb begin
    write_request = bank_write || final_shift;
    write_data    = {result_im, result_re, result_im, result_re};
    write_address = slot_address(slot, row_base(finish_row) + 5'(finish_column >> 1));
    write_mask    = finish_column[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    if (final_shift) begin
      write_data    = final_word;
      write_address = slot_address(slot, {1'b0, final_shift_beam, final_shift_pair});
      write_mask    = '1;
    end
  end

  // BANK READS: c1, column stream and row registers
  typedef enum logic [1:0] {
    R_NONE,
    R_C1,
    R_STREAM,
    R_LOAD
  } read_t;

  logic [2:0]  stream_column;                // next stream word: column sum (stream_row, stream_column), word
  logic [2:0]  stream_row;
  logic [1:0]  stream_word_index;
  logic        stream_finished;
  logic [1:0]  stream_flight;
  logic [2:0]  load_word;                    // next word of the load in progress (row) or next row (column)
  logic        load_active;
  logic        load_register;
  logic [2:0]  load_remaining;

  read_t       read_kind;
  read_t [1:0] read_pipe;
  logic  [1:0][2:0] read_position;           // register position of a column entry, or row word
  logic  [1:0] read_register;

  logic        c1_wanted;
  logic        stream_wanted;
  logic        load_wanted;
  logic [5:0]  c1_address;
  logic [5:0]  stream_address;
  logic [5:0]  load_address;
  logic        load_is_row;
  logic [2:0]  load_row;                     // the row loaded, or the column

  function automatic logic entry_written(input logic [2:0] written, input logic [2:0] needed);
    return written >= needed;
  endfunction

  always_comb begin
    logic [2:0] needed;
    logic [2:0] limit;
    limit = '0;
    // c1 of the next factor entry, once its column sum is home
    c1_wanted  = issuing && !factor_finished && !c1_valid && !c1_pending
                 && (factor_row != factor_column + 3'd1)
                 && (sums_finished || sums_column > factor_column
                     || (sums_column == factor_column && sums_row > factor_row));
    c1_address = slot_address(slot, row_base(factor_row) + 5'(factor_column >> 1));

    // Column stream: a word once its entries before column j are in the bank
    needed = (4'({stream_word_index, 1'b0}) + 4'd2 < 4'(stream_column)) ? 3'({stream_word_index, 1'b0}) + 3'd2
                                                                         : stream_column;
    stream_wanted  = (phase == PH_LOAD || issuing) && !stream_finished
                     && (3'(stream_count) + 3'(stream_flight[0]) + 3'(stream_flight[1]) < 3'(STREAM_DEPTH))
                     && entry_written(columns_written[stream_row], needed);
    stream_address = slot_address(slot, row_base(stream_row) + 5'(stream_word_index));

    // Row register loads: pivot rows, then factor columns for the back solve
    load_is_row = (load_index < 4'd8);
    load_row    = load_is_row ? load_index[2:0] : 3'(4'd14 - load_index);
    if (load_is_row) begin
      // entries before the newest one of the row, which the finish path also writes into the register
      limit        = (load_row == 3'd0) ? 3'd0 : load_row - 3'd1;
      needed       = (4'({load_word[1:0], 1'b0}) + 4'd2 < 4'(limit)) ? 3'({load_word[1:0], 1'b0}) + 3'd2 : limit;
      load_wanted  = entry_written(columns_written[load_row], needed);
      load_address = slot_address(slot, row_base(load_row) + 5'(load_word[1:0]));
    end else begin
      load_wanted  = entry_written(columns_written[load_word], load_row + 3'd1);
      load_address = slot_address(slot, row_base(load_word) + 5'(load_row >> 1));
    end
    load_wanted = load_wanted && load_active && (load_remaining != 3'd0) && (phase == PH_LOAD || issuing);

    read_kind    = R_NONE;
    read_address = c1_address;
    if (c1_wanted) begin
      read_kind = R_C1;
    end else if (stream_wanted) begin
      read_kind    = R_STREAM;
      read_address = stream_address;
    end else if (load_wanted) begin
      read_kind    = R_LOAD;
      read_address = load_address;
    end
    read_request = (read_kind != R_NONE);
  end

  // Register release: a register is free once the lists have passed every task that reads it
  logic [1:0] register_free;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      logic [3:0] content;
      content = register_content[index];
      if (content == 4'd15) begin
        register_free[index] = 1'b1;
      end else if (content < 4'd8) begin
        register_free[index] = (cholesky_finished || cholesky_column > content[2:0])
                               && (solve_list != L_FORWARD || solve_row > content[2:0])
                               && !(task_open && !task_solve && cholesky_column == content[2:0]);
      end else begin
        register_free[index] = (solve_list == L_END)
                               || (solve_list == L_BACK && solve_row < 3'(4'd14 - content));
      end
    end
  end

  // Each half of every pair has two sources: a returned word of a load, and the newest entry of
  // the next pivot row straight from the finish path.
  logic [1:0][7:0] load_hit;
  logic [1:0][7:0] bypass_hit;
  logic [63:0]     returned_word;

  always_comb begin
    logic [2:0] column;
    logic       returned;
    column     = 3'(4'd14 - register_content[read_register[1]]);
    returned   = (read_pipe[1] == R_LOAD);
    // A factor column's entry goes to position k, and sits in the half of its own column
    returned_word = (register_content[read_register[1]] >= 4'd8 && column[0] != read_position[1][0])
                    ? {read_data[31:0], read_data[63:32]} : read_data;
    for (int register_index = 0; register_index < 2; register_index++) begin
      for (int position = 0; position < 8; position++) begin
        logic is_row;
        is_row = (register_content[register_index] < 4'd8);
        load_hit[register_index][position] = returned && read_register[1] == 1'(register_index)
          && (is_row ? (read_position[1][1:0] == 2'(position / 2)
                        && !(register_bypassed[register_index]
                             && 3'(position) == register_content[register_index][2:0] - 3'd1))
                     : (read_position[1] == 3'(position)));
        // A register holds rows of its own parity, so its newest entry is always in the other half
        bypass_hit[register_index][position] = (position % 2 != register_index) && position != 7
          && factor_home && finish_row == finish_column + 3'd1
          && register_content[register_index] == {1'b0, finish_row}
          && finish_column == 3'(position);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_storage_n) begin
    if (!rst_storage_n) begin
      row_value <= '0;
    end else begin
      for (int register_index = 0; register_index < 2; register_index++) begin
        for (int position = 0; position < 8; position++) begin
          if (bypass_hit[register_index][position]) begin
            row_value[register_index][position / 2][32 * (position % 2) +: 32] <= factor_result;
          end else if (load_hit[register_index][position]) begin
            row_value[register_index][position / 2][32 * (position % 2) +: 32] <= returned_word[32 * (position % 2) +: 32];
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pipe         <= '0;
      read_position     <= '0;
      read_register     <= '0;
      stream_column     <= '0;
      stream_row        <= '0;
      stream_word_index <= '0;
      stream_finished   <= 1'b1;
      stream_flight     <= '0;
      stream_word       <= '0;
      stream_head       <= '0;
      stream_count      <= '0;
      load_index        <= '0;
      load_word         <= '0;
      load_active       <= 1'b0;
      load_register     <= 1'b0;
      load_remaining    <= '0;
      register_content  <= '0;
      register_ready    <= '0;
      register_bypassed <= '0;
      c1_valid          <= 1'b0;
      c1_pending        <= 1'b0;
      c1_value          <= '0;
    end else if (phase == PH_IDLE || restart) begin
      read_pipe         <= '0;
      stream_column     <= '0;
      stream_row        <= 3'd1;
      stream_word_index <= '0;
      stream_finished   <= restart;
      stream_flight     <= '0;
      stream_head       <= '0;
      stream_count      <= '0;
      load_index        <= restart ? 4'd15 : 4'd0;
      load_word         <= '0;
      load_active       <= 1'b0;
      load_remaining    <= '0;
      register_content  <= {4'd15, 4'd15};
      register_ready    <= '0;
      register_bypassed <= '0;
      c1_valid          <= 1'b0;
      c1_pending        <= 1'b0;
    end else begin
      read_pipe     <= {read_pipe[0], (read_request && read_grant) ? read_kind : R_NONE};
      read_register <= {read_register[0], load_register};
      read_position <= {read_position[0], load_word};
      stream_flight <= {stream_flight[0], read_request && read_grant && read_kind == R_STREAM};

      // c1 for the scaler
      if (read_request && read_grant && read_kind == R_C1) begin
        c1_pending <= 1'b1;
      end
      if (read_pipe[1] == R_C1) begin
        c1_pending <= 1'b0;
        c1_valid   <= 1'b1;
        c1_value   <= factor_column[0] ? read_data[63:32] : read_data[31:0];
      end
      if (choose_factor && factor_row != factor_column + 3'd1) begin
        c1_valid <= 1'b0;
      end

      // Column stream, in the order of the Cholesky list's column sums
      if (read_request && read_grant && read_kind == R_STREAM) begin
        if (stream_word_index != 2'(stream_column >> 1)) begin
          stream_word_index <= stream_word_index + 2'd1;
        end else begin
          stream_word_index <= '0;
          if (stream_row != 3'd7) begin
            stream_row <= stream_row + 3'd1;
          end else if (stream_column == 3'd6) begin
            stream_finished <= 1'b1;
          end else begin
            stream_column <= stream_column + 3'd1;
            stream_row    <= stream_column + 3'd2;
          end
        end
      end
      begin
        logic [1:0] taken;
        taken = '0;
        if (issue_cholesky && !cholesky_pivot) begin
          if (issue_last) begin
            taken = 2'((cholesky_column >> 1) + 3'd1 - popped);
          end else if (cholesky_step[0]) begin
            taken = 2'd1;
          end
        end
        for (int position = 0; position < STREAM_DEPTH; position++) begin
          if (read_pipe[1] == R_STREAM && stream_slot(stream_head, stream_count) == 2'(position)) begin
            stream_word[position] <= read_data;
          end
        end
        stream_head  <= stream_slot(stream_head, taken);
        stream_count <= stream_count + 2'(read_pipe[1] == R_STREAM) - taken;
      end

      // Row register loads
      if (!load_active && load_index != 4'd15 && register_free[load_index[0]]) begin
        load_active                       <= 1'b1;
        load_register                     <= load_index[0];
        register_content[load_index[0]]   <= load_index;
        register_ready[load_index[0]]     <= 1'b0;
        register_bypassed[load_index[0]]  <= 1'b0;
        load_word                         <= (load_index < 4'd8) ? 3'd0 : 3'(4'd14 - load_index) + 3'd1;
        load_remaining                    <= (load_index < 4'd8) ? 3'(load_index[2:1]) + 3'd1
                                                                 : 3'(4'd7 - (4'd14 - load_index));
      end
      if (read_request && read_grant && read_kind == R_LOAD) begin
        load_word      <= load_word + 3'd1;
        load_remaining <= load_remaining - 3'd1;
      end
      if (load_active && load_remaining == 3'd0 && read_pipe[0] != R_LOAD) begin
        // A row is ready once its newest entry is in, from the bank or from the finish path
        if (load_index >= 4'd8 || load_index == 4'd0 || columns_written[load_index[2:0]] >= load_index[2:0]) begin
          register_ready[load_register] <= 1'b1;
          load_active                   <= 1'b0;
          load_index                    <= load_index + 4'd1;
        end
      end
      if (factor_home && register_content[register_of_row(finish_row)] == {1'b0, finish_row}
          && finish_row == finish_column + 3'd1) begin
        register_bypassed[register_of_row(finish_row)] <= 1'b1;
      end
    end
  end

  // OWN-TERM REGISTER
  // The own term of the next solve task that needs one, read in a cycle that leaves the port free.
  always_comb begin
    logic [1:0] beam;
    logic [2:0] row;
    list_t      list;
    beam = solve_beam;
    row  = solve_row;
    list = solve_list;
    if (task_open && task_solve || !solve_own_needed) begin
      // the task after the current one
      beam = solve_beam + 2'd1;
      if (solve_beam == 2'd3) begin
        if (solve_list == L_FORWARD) begin
          row  = solve_row + 3'd1;
          list = (solve_row == 3'd7) ? L_NORM : L_FORWARD;
        end else if (solve_list == L_BACK) begin
          row = solve_row - 3'd1;
          list = (solve_row == 3'd0) ? L_END : L_BACK;
        end else begin
          list = L_BACK;
          row  = 3'd7;
        end
      end
    end
    own_target_beam = beam;
    own_target_row  = row;
    own_target_back = (list == L_BACK);
    own_wanted      = issuing && !fallback_mode
                      && ((list == L_FORWARD && !row[0] && row != 3'd0
                           && steering_count > 5'({row[2:1], beam}))
                          || (list == L_BACK && row[0] && row != 3'd7
                              && scaled_done[beam] >= 4'd8 - 4'(row)))
                      && !((own_valid || own_pending) && own_beam == beam && own_row == row
                           && own_back == (list == L_BACK));
  end

  assign own_port = own_wanted && !scale_port;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      own_valid    <= 1'b0;
      own_pending  <= 1'b0;
      own_back     <= 1'b0;
      own_beam     <= '0;
      own_row      <= '0;
      own_value    <= '0;
      own_exponent <= '0;
    end else if (phase == PH_IDLE || restart) begin
      own_valid   <= 1'b0;
      own_pending <= 1'b0;
    end else begin
      own_pending <= own_port && !mac_port;
      if (own_port && !mac_port) begin
        own_valid <= 1'b0;
        own_back  <= own_target_back;
        own_beam  <= own_target_beam;
        own_row   <= own_target_row;
      end
      if (own_pending) begin
        own_valid    <= 1'b1;
        own_value    <= own_row[0] ? port_value[63:32] : port_value[31:0];
        own_exponent <= own_row[0] ? port_exponent[1] : port_exponent[0];
      end
    end
  end

  // RESULTS AT HOME, COUNTS AND THE NEWTON UNIT
  logic [2:0] rsqrt_column;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rsqrt_column <= '0;
    end else if (sum_tag.valid && sum_tag.kind == K_PIVOT) begin
      rsqrt_column <= sum_tag.column;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rho               <= '0;
      rho_valid         <= '0;
      recip_request     <= 1'b0;
      recip_mantissa    <= '0;
      recip_beam_index  <= '0;
      recip_ready       <= '0;
      recip_beam        <= '0;
      scale_offset      <= '0;
      zero_beam         <= '0;
      factor_finished   <= 1'b1;
      factor_column     <= '0;
      factor_row        <= '0;
      pivot_entry_valid <= 1'b0;
      pivot_entry       <= '0;
      sums_column       <= '0;
      sums_row          <= '0;
      sums_finished     <= 1'b1;
      waiting           <= '0;
      waiting_row       <= '0;
      waiting_back      <= '0;
      columns_written   <= '0;
      finals_done       <= '0;
      finals_count      <= '0;
      scaled_issued     <= '0;
    end else if (phase == PH_LOAD || restart) begin
      rho_valid         <= '0;
      recip_ready       <= '0;
      zero_beam         <= '0;
      factor_finished   <= restart;
      factor_column     <= '0;
      factor_row        <= 3'd1;
      pivot_entry_valid <= 1'b0;
      sums_column       <= '0;
      sums_row          <= 3'd1;
      sums_finished     <= restart;
      waiting           <= '0;
      columns_written   <= '0;
      finals_done       <= '0;
      finals_count      <= '0;
      scaled_issued     <= '0;
    end else begin
      if (rsqrt_valid) begin
        rho_valid[rsqrt_column] <= 1'b1;
        rho[rsqrt_column]       <= rsqrt_result;
      end
      if (recip_grant) begin
        recip_request <= 1'b0;
      end
      if (recip_valid) begin
        recip_ready[recip_result_beam] <= 1'b1;
        recip_beam[recip_result_beam]  <= recip_result;
      end

      // Norm of a beam: mantissa for the reciprocal, or a zero beam
      if (finish_kind == F_NORM) begin
        scale_offset[finish_beam] <= 13'(-14'sd29 - result_exponent);
        if (finish_re == '0) begin
          zero_beam[finish_beam]   <= 1'b1;
          recip_ready[finish_beam] <= 1'b1;
          recip_beam[finish_beam]  <= '0;
        end else begin
          recip_request    <= 1'b1;
          recip_mantissa   <= result_re[14:0];
          recip_beam_index <= finish_beam;
        end
      end

      // Column sums home, in the order of the Cholesky list
      if (finish_kind == F_COLUMN) begin
        if (finish_row != 3'd7) begin
          sums_row <= finish_row + 3'd1;
        end else if (finish_column == 3'd6) begin
          sums_finished <= 1'b1;
        end else begin
          sums_column <= finish_column + 3'd1;
          sums_row    <= finish_column + 3'd2;
        end
        if (finish_row == finish_column + 3'd1) begin
          pivot_entry_valid <= 1'b1;
          pivot_entry       <= {result_im, result_re};
        end
      end

      // Factor entries taken by the scaler, and written home
      if (choose_factor) begin
        if (factor_row == factor_column + 3'd1) begin
          pivot_entry_valid <= 1'b0;
        end
        if (factor_row != 3'd7) begin
          factor_row <= factor_row + 3'd1;
        end else if (factor_column == 3'd6) begin
          factor_finished <= 1'b1;
        end else begin
          factor_column <= factor_column + 3'd1;
          factor_row    <= factor_column + 3'd2;
        end
      end
      if (factor_home) begin
        columns_written[finish_row] <= finish_column + 3'd1;
      end

      // Forward and back sums wait in their element for the scaler
      if (choose_solve) begin
        waiting[solve_choice] <= 1'b0;
      end
      if (home_waiting) begin
        waiting[home_beam]      <= 1'b1;
        waiting_row[home_beam]  <= home_row;
        waiting_back[home_beam] <= home_sum_back;
      end

      if (final_issue) begin
        finals_done[final_choice] <= finals_done[final_choice] + 4'd1;
      end
      if (choose_scaled) begin
        scaled_issued[scaled_choice] <= scaled_issued[scaled_choice] + 4'd1;
      end
      if (final_shift) begin
        finals_count <= finals_count + 6'd1;
      end
    end
  end

  // Vectors and their exponents
  logic above_largest;                       // the result's exponent is above its beam's largest

  assign above_largest = home_exponent > widen(home_forward ? forward_max[home_beam] : result_max[home_beam]);

  always_ff @(posedge gated_clk or negedge rst_storage_n) begin
    if (!rst_storage_n) begin
      vector          <= '0;
      vector_exponent <= '0;
      steering_count  <= '0;
      forward_done    <= '0;
      scaled_done     <= '0;
      back_done       <= '0;
      forward_max     <= '0;
      result_max      <= '0;
    end else begin
      if (phase == PH_LOAD || restart) begin
        forward_done <= '0;
        scaled_done  <= '0;
        back_done    <= '0;
        forward_max  <= {4{EXPONENT_FLOOR}};
        result_max   <= {4{EXPONENT_FLOOR}};
      end
      if (phase == PH_IDLE || steering_reload) begin
        steering_count <= '0;
      end

      if (steering_valid) begin
        steering_count <= steering_count + 5'd1;
      end

      // Decoded writes, one enable for each element. Steering words and results share the data
      // of each half, since the copy holds back a word that would arrive with a result.
      for (int beam = 0; beam < 4; beam++) begin
        for (int element = 0; element < 8; element++) begin
          if (steering_valid && steering_word == 4'({beam[1:0], 2'(element / 2)})
              || home_write && home_beam == 2'(beam) && home_row == 3'(element)) begin
            vector[beam][element / 2][32 * (element % 2) +: 32] <= steering_valid
                                                                    ? steering_data[32 * (element % 2) +: 32]
                                                                    : home_value;
          end
          if (home_write && home_beam == 2'(beam) && home_row == 3'(element)) begin
            vector_exponent[beam][element] <= home_exponent[11:0];
          end
        end
      end

      if (home_forward) begin
        forward_done[home_beam] <= forward_done[home_beam] + 4'd1;
        if (above_largest) begin
          forward_max[home_beam] <= home_exponent[11:0];
        end
      end
      if (home_scaled) begin
        scaled_done[home_beam] <= scaled_done[home_beam] + 4'd1;
        if (fallback_mode && above_largest) begin
          result_max[home_beam] <= home_exponent[11:0];
        end
      end
      if (home_back) begin
        back_done[home_beam] <= back_done[home_beam] + 4'd1;
        if (above_largest) begin
          result_max[home_beam] <= home_exponent[11:0];
        end
      end
    end
  end

  // PHASES
  assign pipeline_empty = !(op.valid || tag1.valid || tag2.valid || tag3.valid || tag4.valid || tag5.valid
                            || sum_tag.valid
                            || scale1.valid || scale2.valid || scale_tag.valid
                            || finish_kind != F_NONE || home_write || final_read || final_shift
                            || read_pipe != '0 || rsqrt_request || recip_request);

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase           <= PH_IDLE;
      slot            <= 1'b0;
      load            <= '0;
      load_wait       <= 1'b0;
      fallback_mode   <= 1'b0;
      steering_reload <= 1'b0;
      restart         <= 1'b0;
    end else begin
      steering_reload <= 1'b0;
      restart         <= 1'b0;
      case (phase)
        PH_IDLE: begin
          if (start) begin
            phase         <= PH_LOAD;
            slot          <= slot_high;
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
            phase <= PH_DRAIN;
          end else if (finals_count == 6'd16) begin
            phase <= PH_DONE;
          end
        end

        // The fallback starts again from the steering vectors once nothing is in flight and the
        // first copy has ended, so that no word of it arrives after the second one.
        PH_DRAIN: begin
          if (pipeline_empty && steering_count[4]) begin
            phase           <= PH_RUN;
            fallback_mode   <= 1'b1;
            steering_reload <= 1'b1;
            restart         <= 1'b1;
          end
        end

        default: begin
          phase <= PH_IDLE;
        end
      endcase
    end
  end

  // WEIGHT EXPONENTS
  assign done     = (phase == PH_DONE);
  assign fallback = fallback_found;

  always_comb begin
    for (int beam_index = 0; beam_index < 4; beam_index++) begin
      if (zero_beam[beam_index] || result_max[beam_index][11] && !(&result_max[beam_index][10:7])) begin
        exponent[beam_index] = 8'h80;
      end else if (!result_max[beam_index][11] && |result_max[beam_index][10:7]) begin
        exponent[beam_index] = 8'h7F;
      end else begin
        exponent[beam_index] = result_max[beam_index][7:0];
      end
    end
  end

endmodule
