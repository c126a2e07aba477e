// Solve engine of one face at a time: loading, Cholesky factor, forward and back solves on one bank.
module abf_solver_engine (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic [5:0]       slot_base,
  input  logic [33:0]      load_product,    // trace times delta, two cycles after start
  input  logic             steering_ready,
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

  localparam logic [5:0] VECTOR_BASE = 6'd36;

  typedef enum logic [3:0] {
    PH_IDLE,
    PH_LOAD,
    PH_CHOL,
    PH_WAIT_FORWARD,
    PH_FORWARD,
    PH_WAIT_FALLBACK,
    PH_FALLBACK,
    PH_NORM,
    PH_SCALE,
    PH_BACK,
    PH_WAIT_END,
    PH_FINAL,
    PH_DONE
  } phase_t;

  typedef enum logic [3:0] {
    K_NONE,
    K_CACHE,      // load the solve cache
    K_CDIAGPRE,   // pivot start, (A[j][j] + load) << 14
    K_CPRE,       // column entry start, conj(A[j][i]) << 14
    K_CPROD,      // minus l[i][k] * conj(l[j][k])
    K_CSQ,        // minus |l[j][k]|**2, keeps l[j][k] as pivot row
    K_SPRE,       // solve start, x << 16
    K_SPROD,      // minus cache * x, cache conjugated in the back solve
    K_NSQ,        // |y|**2
    K_PASS        // y for the scaling by the reciprocal
  } kind_t;

  typedef enum logic [2:0] {
    F_NONE,
    F_PIVOT,
    F_COLUMN,
    F_SOLVE,
    F_PLAIN,
    F_NORM,
    F_SCALE
  } finish_t;

  // Exponent of the term and of the group, found one cycle after issue
  typedef enum logic [2:0] {
    X_NONE,
    X_FORWARD,     // a << 16 at -30, group at the largest earlier y
    X_FALLBACK,    // a << 16 at -30, group at -30
    X_PRODUCT,     // product with element slot, 7 below its exponent
    X_NORM,        // squared mantissa at twice the exponent
    X_PASS,        // mantissa at its own exponent
    X_BACK         // z << 16, 16 below its exponent
  } rule_t;

  typedef struct packed {
    logic              valid;
    kind_t             kind;
    logic              read;
    logic              reuse;       // other half of the word read by the step before
    logic              half;
    logic [2:0]        slot;
    logic              conjugate;
    logic              first;
    logic              last;
    rule_t             rule;
    finish_t           finish;
    logic [1:0]        beam;
    logic [2:0]        index;
    logic [5:0]        dest;
    logic              dest_half;
  } op_t;

  typedef struct packed {
    logic              valid;
    finish_t           finish;
    logic [1:0]        beam;
    logic [2:0]        index;
    logic [5:0]        dest;
    logic              dest_half;
  } result_t;

  // CLOCK GATE
  logic   gated_clk;
  logic   busy;
  phase_t phase;

  assign busy = (phase != PH_IDLE);

  abf_clock_gate u_gate (
    .clk      (clk_core),
    .enable   (start || busy),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // HELPERS
  function automatic logic [5:0] entry_index(input logic [2:0] row, input logic [2:0] column);
    logic [5:0] base;
    case (row)
      3'd0:    base = 6'd0;
      3'd1:    base = 6'd8;
      3'd2:    base = 6'd15;
      3'd3:    base = 6'd21;
      3'd4:    base = 6'd26;
      3'd5:    base = 6'd30;
      3'd6:    base = 6'd33;
      default: base = 6'd35;
    endcase
    return base + 6'(column) - 6'(row);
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

  // Signed width minus one of the wider part: sw(v) - 1 for the larger sw
  function automatic logic [5:0] magnitude_bits40(input logic signed [39:0] re, input logic signed [39:0] im);
    logic [39:0] folded;
    folded = (re ^ {40{re[39]}}) | (im ^ {40{im[39]}});
    return bit_length(64'(folded));
  endfunction

  function automatic logic [5:0] magnitude_bits32(input logic signed [31:0] re, input logic signed [31:0] im);
    logic [31:0] folded;
    folded = (re ^ {32{re[31]}}) | (im ^ {32{im[31]}});
    return bit_length(64'(folded));
  endfunction

  // rnd(c, q + 1) equals (floor(c / 2**q) + 1) >> 1, and a clamp to [-65537, 65535] before the
  // last step keeps the saturated result.
  function automatic logic [17:0] clamp18(input logic signed [39:0] value);
    if (value > 40'sd65535) begin
      return 18'sd65535;
    end else if (value < -40'sd65537) begin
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

  function automatic logic signed [15:0] saturate16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sd32767;
    end else if (value < -40'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // JOB STATE
  logic [5:0]               base;
  logic [14:0]              load;
  logic [1:0]               load_wait;
  logic [2:0]               part;
  logic [2:0]               column;      // j, or the row i of a solve
  logic [2:0]               row;
  logic [1:0]               beam;
  logic [2:0]               term;        // k
  logic                     fallback_found;
  logic [7:0][3:0]          column_rows;
  logic [7:0]               rho_valid;
  logic [7:0][14:0]         rho;
  logic [7:0][3:0]          half_width;
  logic [2:0]               rsqrt_column;
  logic [3:0][3:0]          beam_done;
  logic [3:0][3:0]          beam_scaled;
  logic [3:0]               recip_valid_beam;
  logic [3:0][14:0]         recip_beam;
  logic [3:0][11:0]         norm_exponent;
  logic [3:0][7:0][11:0]    element_exponent;
  logic [7:0][31:0]         pivot_row;
  logic [7:0][31:0]         solve_row;
  logic signed [13:0]       group_exponent;
  logic [3:0][11:0]         beam_max;
  logic [3:0][11:0]         solve_max;    // largest exponent of the forward or back solve so far
  logic [3:0][11:0]         scale_max;    // largest exponent of the scaled vector

  // PIPELINE REGISTERS
  op_t                s1;
  op_t                s2;
  op_t                s3;
  op_t                s4;
  op_t                s5;
  op_t                s6;
  logic signed [13:0] s2_exponent;
  logic signed [13:0] s3_exponent;
  logic signed [13:0] s4_exponent;
  logic signed [13:0] s5_exponent;
  logic signed [13:0] s6_exponent;
  logic [5:0]         s3_shift;
  logic [5:0]         s4_shift;
  logic [5:0]         s5_shift;
  logic [31:0]        s3_x;
  logic [31:0]        s3_c;
  op_t                s3b;
  logic signed [13:0] s3b_exponent;
  logic [5:0]         s3b_shift;
  logic [31:0]        s3b_x;
  logic [31:0]        s4_x;
  logic signed [31:0] s4_p0;
  logic signed [31:0] s4_p1;
  logic signed [31:0] s4_p2;
  logic signed [31:0] s4_p3;
  logic signed [35:0] s5_re;
  logic signed [35:0] s5_im;
  logic signed [35:0] s6_re;
  logic signed [35:0] s6_im;
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;

  result_t            f1;
  logic signed [13:0] f1_exponent;
  result_t            f2;
  logic signed [13:0] f2_exponent;
  logic signed [39:0] f2_re;
  logic signed [39:0] f2_im;
  logic signed [6:0]  f2_shift;
  logic               f2_zero;
  result_t            f3;
  logic signed [13:0] f3_exponent;
  logic signed [15:0] f3_re;
  logic signed [15:0] f3_im;
  result_t            f3b;
  logic signed [13:0] f3b_exponent;
  result_t            f4;
  logic signed [13:0] f4_exponent;
  logic signed [31:0] f4_re;
  logic signed [31:0] f4_im;
  result_t            f5;
  logic signed [13:0] f5_exponent;
  logic signed [31:0] f5_re;
  logic signed [31:0] f5_im;
  logic signed [6:0]  f5_shift;
  result_t            f6;
  logic signed [13:0] f6_exponent;
  logic signed [15:0] f6_re;
  logic signed [15:0] f6_im;

  logic pipeline_empty;


  // OPERATION OF THE CURRENT STEP
  op_t                op;
  logic               dependency_met;
  logic [2:0]         source_row;
  logic [2:0]         source_column;
  logic               issue;

  function automatic logic [5:0] vector_address(input logic [1:0] beam_index, input logic [2:0] element);
    return VECTOR_BASE + {2'b00, beam_index, 2'b00} + 6'(element[2:1]);
  endfunction



  always_comb begin
    op             = '0;
    dependency_met = 1'b1;
    source_row     = '0;
    source_column  = '0;
    case (phase)
      PH_CHOL: begin
        op.valid  = 1'b1;
        op.read   = 1'b1;
        op.index  = column;
        op.slot   = term - 3'd1;
        if (part == 3'd0) begin
          op.first     = (term == 3'd0);
          op.last      = (term == column);
          op.finish    = F_PIVOT;
          op.dest      = base + 6'(entry_index(column, column) >> 1);
          op.dest_half = entry_index(column, column) % 2 == 1;
          if (term == 3'd0) begin
            op.kind       = K_CDIAGPRE;
            source_row    = column;
            source_column = column;
          end else begin
            op.kind        = K_CSQ;
            source_row     = term - 3'd1;
            source_column  = column;
            dependency_met = (column_rows[term - 3'd1] >= 4'(column) - 4'(term) + 4'd2);
          end
        end else begin
          op.first     = (term == 3'd0);
          op.last      = (term == column);
          op.finish    = F_COLUMN;
          op.dest      = base + 6'(entry_index(column, row) >> 1);
          op.dest_half = entry_index(column, row) % 2 == 1;
          if (term == 3'd0) begin
            op.kind       = K_CPRE;
            source_row    = column;
            source_column = row;
          end else begin
            op.kind        = K_CPROD;
            source_row     = term - 3'd1;
            source_column  = row;
            dependency_met = (column_rows[term - 3'd1] >= 4'(row) - 4'(term) + 4'd2);
          end
        end
        op.half = entry_index(source_row, source_column) % 2 == 1;
      end

      PH_FORWARD: begin
        op.valid = 1'b1;
        op.read  = 1'b1;
        if (part == 3'd0) begin
          op.kind        = K_CACHE;
          op.slot        = term;
          source_row     = term;
          source_column  = column;
          op.half        = entry_index(source_row, source_column) % 2 == 1;
          dependency_met = (column_rows[term] >= 4'(column) - 4'(term) + 4'd1);
        end else begin
          op.first     = (term == 3'd0);
          op.last      = (term == column);
          op.finish    = F_SOLVE;
          op.beam      = beam;
          op.index     = column;
          op.dest      = vector_address(beam, column);
          op.dest_half = column[0];
          if (term == 3'd0) begin
            op.kind          = K_SPRE;
            op.half          = column[0];
            op.rule          = X_FORWARD;
            dependency_met   = (beam_done[beam] >= 4'(column));
          end else begin
            op.kind          = K_SPROD;
            op.slot          = column - term;
            op.half          = op.slot[0];
            op.reuse         = !op.slot[0];
            op.read          = op.slot[0];
            op.rule          = X_PRODUCT;
          end
        end
      end

      PH_FALLBACK: begin
        op.valid         = 1'b1;
        op.read          = 1'b1;
        op.kind          = K_SPRE;
        op.first         = 1'b1;
        op.last          = 1'b1;
        op.finish        = F_PLAIN;
        op.beam          = beam;
        op.index         = column;
        op.half          = column[0];
        op.dest          = vector_address(beam, column);
        op.dest_half     = column[0];
        op.rule          = X_FALLBACK;
      end

      PH_NORM: begin
        op.valid         = 1'b1;
        op.read          = !column[0];
        op.reuse         = column[0];
        dependency_met   = (beam_done[beam] >= 4'd8);
        op.kind          = K_NSQ;
        op.first         = (column == 3'd0);
        op.last          = (column == 3'd7);
        op.finish        = F_NORM;
        op.beam          = beam;
        op.half          = column[0];
        op.rule          = X_NORM;
        op.index         = column;
      end

      PH_SCALE: begin
        op.valid         = 1'b1;
        op.read          = !column[0];
        op.reuse         = column[0];
        op.kind          = K_PASS;
        op.first         = 1'b1;
        op.last          = 1'b1;
        op.finish        = F_SCALE;
        op.beam          = beam;
        op.index         = column;
        op.half          = column[0];
        op.dest          = vector_address(beam, column);
        op.dest_half     = column[0];
        op.rule          = X_PASS;
        dependency_met   = recip_valid_beam[beam];
      end

      PH_BACK: begin
        op.valid = 1'b1;
        op.read  = 1'b1;
        if (part == 3'd0) begin
          op.kind       = K_CACHE;
          op.slot       = term;
          source_row    = column;
          source_column = term;
          op.half       = entry_index(source_row, source_column) % 2 == 1;
          op.reuse      = op.half && (term != column + 3'd1);
          op.read       = !op.reuse;
        end else begin
          op.first     = (term == column);
          op.last      = (term == 3'd7);
          op.finish    = F_SOLVE;
          op.beam      = beam;
          op.index     = column;
          op.dest      = vector_address(beam, column);
          op.dest_half = column[0];
          op.half      = term[0];
          if (term == column) begin
            op.kind          = K_SPRE;
            op.rule          = X_BACK;
            dependency_met   = (beam_done[beam] >= 4'd7 - 4'(column)) && (beam_scaled[beam] == 4'd8);
          end else begin
            op.kind          = K_SPROD;
            op.slot          = term;
            op.reuse         = term[0];
            op.read          = !term[0];
            op.conjugate     = 1'b1;
            op.rule          = X_PRODUCT;
          end
        end
      end

      default: begin
      end
    endcase
  end

  always_comb begin
    read_address = base + 6'(entry_index(source_row, source_column) >> 1);
    if (phase == PH_FORWARD && part != 3'd0) begin
      read_address = vector_address(beam, column - term);
    end else if (phase == PH_FALLBACK || phase == PH_NORM || phase == PH_SCALE) begin
      read_address = vector_address(beam, column);
    end else if (phase == PH_BACK && part != 3'd0) begin
      read_address = vector_address(beam, term);
    end
  end

  // The back solve counts its own rows. Every forward write has landed once the last beam is normalized.
  logic back_start;

  assign back_start   = (phase == PH_SCALE) && issue && (beam == 2'd3) && (column == 3'd7);
  assign read_request = op.valid && op.read;
  assign issue        = op.valid && dependency_met && (!op.read || read_grant)
                        && !(phase == PH_CHOL && fallback_found);

  // SEQUENCER
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase          <= PH_IDLE;
      part           <= '0;
      column         <= '0;
      row            <= '0;
      beam           <= '0;
      term           <= '0;
      base           <= '0;
      load           <= '0;
      load_wait      <= '0;
    end else begin
      case (phase)
        PH_IDLE: begin
          if (start) begin
            phase     <= PH_LOAD;
            base      <= slot_base;
            load_wait <= '0;
          end
        end

        PH_LOAD: begin
          load_wait <= load_wait + 2'd1;
          if (load_wait == 2'd1) begin
            load   <= 15'(load_product >> 19);
            phase  <= PH_CHOL;
            part   <= 3'd0;
            column <= 3'd0;
            term   <= 3'd0;
          end
        end

        PH_CHOL: begin
          if (fallback_found) begin
            phase <= PH_WAIT_FALLBACK;
          end else if (issue) begin
            if (part == 3'd0) begin
              if (term != column) begin
                term <= term + 3'd1;
              end else if (column == 3'd7) begin
                phase <= PH_WAIT_FORWARD;
              end else begin
                part <= 3'd2;
                row  <= column + 3'd1;
                term <= 3'd0;
              end
            end else begin
              if (term == column) begin
                term <= 3'd0;
                if (row == 3'd7) begin
                  part   <= 3'd0;
                  column <= column + 3'd1;
                end else begin
                  row <= row + 3'd1;
                end
              end else begin
                term <= term + 3'd1;
              end
            end
          end
        end

        // The forward solve starts once the last pivot has its rsqrt, so its results reach the finish
        // stages only after the last column entry has left the queue.
        PH_WAIT_FORWARD: begin
          if (fallback_found) begin
            phase <= PH_WAIT_FALLBACK;
          end else if (rho_valid[7] && steering_ready) begin
            phase  <= PH_FORWARD;
            part   <= 3'd1;
            column <= 3'd0;
            beam   <= 2'd0;
            term   <= 3'd0;
          end
        end

        PH_FORWARD: begin
          if (issue) begin
            if (part == 3'd0) begin
              if (term == column - 3'd1) begin
                part <= 3'd1;
                beam <= 2'd0;
                term <= 3'd0;
              end else begin
                term <= term + 3'd1;
              end
            end else if (term == column) begin
              term <= 3'd0;
              if (beam == 2'd3) begin
                beam <= 2'd0;
                if (column == 3'd7) begin
                  phase  <= PH_NORM;
                  column <= 3'd0;
                end else begin
                  column <= column + 3'd1;
                  part   <= 3'd0;
                end
              end else begin
                beam <= beam + 2'd1;
              end
            end else begin
              term <= term + 3'd1;
            end
          end
        end

        PH_WAIT_FALLBACK: begin
          if (pipeline_empty && steering_ready) begin
            phase  <= PH_FALLBACK;
            column <= 3'd0;
            beam   <= 2'd0;
          end
        end

        PH_FALLBACK: begin
          if (issue) begin
            column <= column + 3'd1;
            if (column == 3'd7) begin
              beam <= beam + 2'd1;
              if (beam == 2'd3) begin
                phase <= PH_NORM;
              end
            end
          end
        end

        PH_NORM: begin
          if (issue) begin
            column <= column + 3'd1;
            if (column == 3'd7) begin
              beam <= beam + 2'd1;
              if (beam == 2'd3) begin
                phase <= PH_SCALE;
              end
            end
          end
        end

        PH_SCALE: begin
          if (issue) begin
            column <= column + 3'd1;
            if (column == 3'd7) begin
              beam <= beam + 2'd1;
              if (beam == 2'd3) begin
                if (fallback_found) begin
                  phase <= PH_WAIT_END;
                end else begin
                  phase  <= PH_BACK;
                  part   <= 3'd1;
                  column <= 3'd7;
                  term   <= 3'd7;
                end
              end
            end
          end
        end

        PH_BACK: begin
          if (issue) begin
            if (part == 3'd0) begin
              if (term == 3'd7) begin
                part <= 3'd1;
                beam <= 2'd0;
                term <= column;
              end else begin
                term <= term + 3'd1;
              end
            end else if (term == 3'd7) begin
              term <= column;
              if (beam == 2'd3) begin
                beam <= 2'd0;
                if (column == 3'd0) begin
                  phase <= PH_WAIT_END;
                end else begin
                  column <= column - 3'd1;
                  part   <= 3'd0;
                  term   <= column;
                end
              end else begin
                beam <= beam + 2'd1;
              end
            end else begin
              term <= term + 3'd1;
            end
          end
        end

        PH_WAIT_END: begin
          if (pipeline_empty) begin
            phase <= PH_FINAL;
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

  // ISSUE AND SRAM ACCESS STAGES
  // The exponents are read one cycle after issue. The dependency checked at issue already covers
  // every element they use, and no write to those elements can come in between.
  logic signed [13:0] element_value;
  logic signed [13:0] slot_value;
  logic signed [13:0] solve_largest;
  logic signed [13:0] rule_exponent;
  logic signed [13:0] rule_term;
  logic signed [13:0] s2_term;
  logic signed [13:0] alignment;
  logic signed [13:0] s1_element;
  logic signed [13:0] s1_largest;
  logic signed [13:0] s1_slot_value;
  logic [2:0]         issue_slot;

  assign issue_slot = (phase == PH_FORWARD) ? column - term : term;

  always_comb begin
    element_value = s1_element;
    slot_value    = s1_slot_value;
    solve_largest = s1_largest;
    rule_exponent = '0;
    rule_term     = '0;
    case (s1.rule)
      X_FORWARD: begin
        rule_exponent = ((solve_largest > -14'sd23) ? solve_largest : -14'sd23) - 14'sd7;
        rule_term     = -14'sd30;
      end
      X_FALLBACK: begin
        rule_exponent = -14'sd30;
        rule_term     = -14'sd30;
      end
      X_PRODUCT: begin
        rule_term = slot_value - 14'sd7;
      end
      X_NORM: begin
        rule_exponent = solve_largest <<< 1;
        rule_term     = element_value <<< 1;
      end
      X_PASS: begin
        rule_exponent = element_value;
        rule_term     = element_value;
      end
      X_BACK: begin
        rule_exponent = ((solve_largest > element_value - 14'sd9) ? solve_largest : element_value - 14'sd9) - 14'sd7;
        rule_term     = element_value - 14'sd16;
      end
      default: begin
      end
    endcase
  end

  assign alignment = s2_exponent - s2_term;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s1             <= '0;
      s1_element     <= '0;
      s1_largest     <= '0;
      s1_slot_value  <= '0;
      s2             <= '0;
      s2_exponent    <= '0;
      s2_term        <= '0;
      group_exponent <= '0;
    end else begin
      s1         <= issue ? op : '0;
      s1_element <= 14'($signed(element_exponent[beam][column]));
      s1_largest <= 14'($signed(solve_max[beam]));
      s1_slot_value <= 14'($signed(element_exponent[beam][issue_slot]));

      s2      <= s1;
      s2_term <= rule_term;
      if (s1.valid && s1.first) begin
        group_exponent <= rule_exponent;
        s2_exponent    <= rule_exponent;
      end else begin
        s2_exponent <= group_exponent;
      end
    end
  end

  // OPERAND SELECTION
  logic [31:0] x_operand;
  logic [31:0] c_operand;
  logic [63:0] word;
  logic [63:0] held_word;

  always_comb begin
    word      = s2.reuse ? held_word : read_data;
    x_operand = s2.half ? word[63:32] : word[31:0];
    case (s2.kind)
      K_CPROD: c_operand = pivot_row[s2.slot];
      K_SPROD: c_operand = solve_row[s2.slot];
      default: c_operand = x_operand;
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s3          <= '0;
      s3_exponent <= '0;
      s3_shift    <= '0;
      s3_x        <= '0;
      s3_c        <= '0;
      pivot_row   <= '0;
      solve_row   <= '0;
      held_word   <= '0;
    end else begin
      if (s2.valid && s2.read) begin
        held_word <= read_data;
      end
      s3          <= s2;
      s3_exponent <= s2_exponent;
      if (alignment > 14'sd40) begin
        s3_shift <= 6'd40;
      end else begin
        s3_shift <= 6'(alignment);
      end
      if (s2.valid) begin
        s3_x <= x_operand;
        s3_c <= c_operand;
      end
      if (s2.valid && s2.kind == K_CSQ) begin
        pivot_row[s2.slot] <= x_operand;
      end
      if (s2.valid && s2.kind == K_CACHE) begin
        solve_row[s2.slot] <= x_operand;
      end
    end
  end

  // MULTIPLY
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] c_re;
  logic signed [15:0] c_im;

  assign x_re = s3_x[15:0];
  assign x_im = s3_x[31:16];
  assign c_re = s3_c[15:0];
  assign c_im = s3_c[31:16];

  abf_solver_multiplier u_product0 (
    .clk    (gated_clk),
    .rst_n  (rst_core_n),
    .a      (x_re),
    .b      (c_re),
    .product(s4_p0)
  );

  abf_solver_multiplier u_product1 (
    .clk    (gated_clk),
    .rst_n  (rst_core_n),
    .a      (x_im),
    .b      (c_im),
    .product(s4_p1)
  );

  abf_solver_multiplier u_product2 (
    .clk    (gated_clk),
    .rst_n  (rst_core_n),
    .a      (x_re),
    .b      (c_im),
    .product(s4_p2)
  );

  abf_solver_multiplier u_product3 (
    .clk    (gated_clk),
    .rst_n  (rst_core_n),
    .a      (x_im),
    .b      (c_re),
    .product(s4_p3)
  );

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s3b          <= '0;
      s3b_exponent <= '0;
      s3b_shift    <= '0;
      s3b_x        <= '0;
      s4           <= '0;
      s4_exponent  <= '0;
      s4_shift     <= '0;
      s4_x         <= '0;
    end else begin
      s3b          <= s3;
      s3b_exponent <= s3_exponent;
      s3b_shift    <= s3_shift;
      s3b_x        <= s3_x;
      s4           <= s3b;
      s4_exponent  <= s3b_exponent;
      s4_shift     <= s3b_shift;
      s4_x         <= s3b_x;
    end
  end

  // TERM
  logic               negate_p0;
  logic               negate_p1;
  logic               negate_p2;
  logic               negate_p3;
  logic               imaginary_zero;
  logic signed [35:0] term_re;
  logic signed [35:0] term_im;
  logic signed [15:0] px_re;
  logic signed [15:0] px_im;

  assign px_re = s4_x[15:0];
  assign px_im = s4_x[31:16];

  // Signs of the four products, decoded a stage ahead of their use
  logic [3:0] negate;
  logic [3:0] s4_negate;
  logic       s4_imaginary_zero;

  always_comb begin
    negate_p0      = 1'b0;
    negate_p1      = 1'b0;
    negate_p2      = 1'b0;
    negate_p3      = 1'b0;
    imaginary_zero = 1'b0;
    case (s3b.kind)
      K_CPROD: begin
        negate_p0 = 1'b1;
        negate_p1 = 1'b1;
        negate_p3 = 1'b1;
      end
      K_CSQ: begin
        negate_p0      = 1'b1;
        negate_p1      = 1'b1;
        imaginary_zero = 1'b1;
      end
      K_SPROD: begin
        negate_p0 = 1'b1;
        negate_p1 = s3b.conjugate;
        negate_p2 = !s3b.conjugate;
        negate_p3 = 1'b1;
      end
      K_NSQ: begin
        imaginary_zero = 1'b1;
      end
      default: begin
      end
    endcase
    negate = {negate_p3, negate_p2, negate_p1, negate_p0};
  end

  // A starting term takes the place of the products in the same adder, so the adder is not
  // followed by a wide multiplexer.
  logic [3:0] preload;      // one-hot: diagonal, column entry, solve start, pass
  logic [3:0] s4_preload;

  always_comb begin
    preload = '0;
    case (s3b.kind)
      K_CDIAGPRE: preload[0] = 1'b1;
      K_CPRE:     preload[1] = 1'b1;
      K_SPRE:     preload[2] = 1'b1;
      K_PASS:     preload[3] = 1'b1;
      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s4_negate         <= '0;
      s4_imaginary_zero <= 1'b0;
      s4_preload        <= '0;
    end else begin
      s4_negate         <= negate;
      s4_imaginary_zero <= imaginary_zero;
      s4_preload        <= preload;
    end
  end

  logic signed [35:0] addend_re [2];
  logic signed [35:0] addend_im [2];
  logic [1:0]         carry_re;
  logic [1:0]         carry_im;

  always_comb begin
    addend_re[0] = 36'($signed(s4_p0 ^ {32{s4_negate[0]}}));
    addend_re[1] = 36'($signed(s4_p1 ^ {32{s4_negate[1]}}));
    addend_im[0] = 36'($signed(s4_p2 ^ {32{s4_negate[2]}}));
    addend_im[1] = 36'($signed(s4_p3 ^ {32{s4_negate[3]}}));
    carry_re     = s4_negate[1:0];
    carry_im     = s4_negate[3:2];
    if (s4_imaginary_zero) begin
      addend_im[0] = '0;
      addend_im[1] = '0;
      carry_im     = '0;
    end
    if (s4_preload[0]) begin
      addend_re[0] = 36'(px_re) <<< 14;
      addend_re[1] = 36'(load) <<< 14;
      carry_re     = '0;
      addend_im[0] = '0;
      addend_im[1] = '0;
      carry_im     = '0;
    end
    if (s4_preload[1]) begin
      addend_re[0] = 36'(px_re) <<< 14;
      addend_re[1] = '0;
      carry_re     = '0;
      addend_im[0] = ~(36'(px_im) <<< 14);
      addend_im[1] = '0;
      carry_im     = 2'b01;
    end
    if (s4_preload[2]) begin
      addend_re[0] = 36'(px_re) <<< 16;
      addend_re[1] = '0;
      carry_re     = '0;
      addend_im[0] = 36'(px_im) <<< 16;
      addend_im[1] = '0;
      carry_im     = '0;
    end
    if (s4_preload[3]) begin
      addend_re[0] = 36'(px_re);
      addend_re[1] = '0;
      carry_re     = '0;
      addend_im[0] = 36'(px_im);
      addend_im[1] = '0;
      carry_im     = '0;
    end
    term_re = addend_re[0] + addend_re[1] + 36'(carry_re[0]) + 36'(carry_re[1]);
    term_im = addend_im[0] + addend_im[1] + 36'(carry_im[0]) + 36'(carry_im[1]);
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s5          <= '0;
      s5_exponent <= '0;
      s5_shift    <= '0;
      s5_re       <= '0;
      s5_im       <= '0;
    end else begin
      s5          <= s4;
      s5_exponent <= s4_exponent;
      s5_shift    <= s4_shift;
      if (s4.valid) begin
        s5_re <= term_re;
        s5_im <= term_im;
      end
    end
  end

  // ALIGN
  logic s6_accumulate;
  logic s6_load;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s6             <= '0;
      s6_exponent    <= '0;
      s6_accumulate  <= 1'b0;
      s6_load        <= 1'b0;
      s6_re       <= '0;
      s6_im       <= '0;
    end else begin
      s6             <= s5;
      s6_exponent    <= s5_exponent;
      s6_accumulate  <= s5.valid && s5.kind != K_CACHE;
      s6_load        <= s5.first;
      if (s5.valid) begin
        s6_re <= s5_re >>> s5_shift;
        s6_im <= s5_im >>> s5_shift;
      end
    end
  end

  // ACCUMULATE
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acc_re      <= '0;
      acc_im      <= '0;
      f1          <= '0;
      f1_exponent <= '0;
    end else begin
      if (s6_accumulate) begin
        if (s6_load) begin
          acc_re <= 40'(s6_re);
          acc_im <= 40'(s6_im);
        end else begin
          acc_re <= acc_re + 40'(s6_re);
          acc_im <= acc_im + 40'(s6_im);
        end
      end
      f1          <= '0;
      if (s6.valid && s6.last) begin
        f1 <= '{valid: 1'b1, finish: s6.finish, beam: s6.beam, index: s6.index, dest: s6.dest,
                dest_half: s6.dest_half};
      end
      f1_exponent <= s6_exponent;
    end
  end

  // FINISH 1: PIVOT AND WIDTH OF THE SUM
  logic [5:0]         acc_bits;
  logic [3:0]         pivot_half_width;
  logic [5:0]         pivot_bits;

  always_comb begin
    acc_bits         = magnitude_bits40(acc_re, acc_im);
    pivot_bits       = magnitude_bits40(acc_re, 40'sd0);
    pivot_half_width = 4'((pivot_bits - 6'd1) >> 1);
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      f2             <= '0;
      f2_exponent    <= '0;
      f2_re          <= '0;
      f2_im          <= '0;
      f2_shift       <= '0;
      f2_zero        <= 1'b0;
      half_width     <= '0;
      fallback_found <= 1'b0;
      rsqrt_request  <= 1'b0;
      rsqrt_pivot    <= '0;
      rsqrt_half_width <= '0;
      rsqrt_column   <= '0;
    end else begin
      f2          <= f1;
      f2_exponent <= f1_exponent;
      f2_zero     <= (acc_re == 40'sd0);
      f2_re       <= acc_re;
      f2_im       <= acc_im;
      if (f1.finish == F_SCALE) begin
        f2_shift <= '0;
      end else begin
        f2_shift <= 7'(acc_bits) - 7'sd15;
      end

      if (rsqrt_grant) begin
        rsqrt_request <= 1'b0;
      end
      if (phase == PH_IDLE) begin
        fallback_found <= 1'b0;
      end
      if (f1.valid && f1.finish == F_PIVOT) begin
        if (acc_re > 40'sd0) begin
          half_width[f1.index] <= pivot_half_width;
          rsqrt_request        <= 1'b1;
          rsqrt_pivot          <= acc_re[29:0];
          rsqrt_half_width     <= pivot_half_width;
          rsqrt_column         <= f1.index;
        end else begin
          fallback_found <= 1'b1;
        end
      end
    end
  end

  // FINISH 2: NORMALIZE THE SUM, OR ROUND A COLUMN ENTRY
  logic signed [39:0] normal_value_re;
  logic signed [39:0] normal_value_im;
  logic [3:0]         column_half_width;
  logic signed [39:0] column_re;
  logic signed [39:0] column_im;
  logic               column_entry;

  // Column entries wait here for the reciprocal square root of their pivot, so that the rows of a
  // column can be issued while the pivot is still in the rsqrt pipeline.
  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic [2:0]  index;
    logic [5:0]  dest;
    logic        dest_half;
    logic [15:0] re;
    logic [15:0] im;
  } entry_t;

  // Column entry shifted by q and clamped, one stage ahead of its rounding
  logic                     f2b_valid;
  logic [2:0]               f2b_index;
  logic [5:0]               f2b_dest;
  logic                     f2b_dest_half;
  logic [17:0]              f2b_re;
  logic [17:0]              f2b_im;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      f2b_valid     <= 1'b0;
      f2b_index     <= '0;
      f2b_dest      <= '0;
      f2b_dest_half <= 1'b0;
      f2b_re        <= '0;
      f2b_im        <= '0;
    end else begin
      f2b_valid     <= column_entry;
      f2b_index     <= f2.index;
      f2b_dest      <= f2.dest;
      f2b_dest_half <= f2.dest_half;
      f2b_re        <= clamp18(column_re);
      f2b_im        <= clamp18(column_im);
    end
  end

  entry_t [QUEUE_DEPTH-1:0] queue;
  logic [2:0]               queue_head;
  logic [2:0]               queue_tail;
  logic [3:0]               queue_count;
  logic                     queue_push;
  logic                     queue_pop;
  entry_t                   queue_front;

  assign column_entry      = f2.valid && (f2.finish == F_COLUMN || f2.finish == F_PIVOT);
  assign column_half_width = half_width[f2.index];
  assign column_re         = f2_re >>> column_half_width;
  assign column_im         = f2_im >>> column_half_width;
  assign queue_front       = queue[queue_head];
  assign queue_push        = f2b_valid && !fallback_found;
  assign queue_pop         = (queue_count != 4'd0) && rho_valid[queue_front.index] && !fallback_found;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue       <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else if (fallback_found) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue[queue_tail] <= '{index: f2b_index, dest: f2b_dest, dest_half: f2b_dest_half,
                               re: round_half(f2b_re), im: round_half(f2b_im)};
        queue_tail        <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  assign pipeline_empty = !(s1.valid || s2.valid || s3.valid || s3b.valid || s4.valid || s5.valid || s6.valid
                            || f1.valid || f2.valid || f3.valid || f3b.valid || f4.valid || f5.valid
                            || f6.valid || f2b_valid
                            || rsqrt_request || recip_request || queue_count != 4'd0);

  // Factor and exponent change of the entry that moves on to the scaling
  logic signed [15:0] factor;
  logic signed [13:0] adjust;
  logic signed [15:0] f3_factor;
  logic signed [13:0] f3_adjust;

  always_comb begin
    factor = 16'(rho[f2.index]);
    adjust = -14'sd8 - 14'(half_width[f2.index]);
    if (queue_pop) begin
      factor = 16'(rho[queue_front.index]);
    end else if (f2.finish == F_PLAIN) begin
      factor = 16'sd1;
      adjust = '0;
    end else if (f2.finish == F_SCALE) begin
      factor = 16'(recip_beam[f2.beam]);
      adjust = -14'sd29 - 14'($signed(norm_exponent[f2.beam]));
    end
  end

  always_comb begin
    if (f2_shift >= 0) begin
      normal_value_re = f2_re >>> f2_shift;
      normal_value_im = f2_im >>> f2_shift;
    end else begin
      normal_value_re = f2_re <<< (-f2_shift);
      normal_value_im = f2_im <<< (-f2_shift);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      f3               <= '0;
      f3_exponent      <= '0;
      f3_re            <= '0;
      f3_im            <= '0;
      f3_factor        <= '0;
      f3_adjust        <= '0;
      recip_request    <= 1'b0;
      recip_mantissa   <= '0;
      recip_valid_beam <= '0;
      recip_beam       <= '0;
      norm_exponent    <= '0;
      zero_beam        <= '0;
      recip_beam_index <= '0;
      rho_valid        <= '0;
      rho              <= '0;
    end else begin
      if (queue_pop) begin
        f3           <= '0;
        f3.valid     <= 1'b1;
        f3.finish    <= F_COLUMN;
        f3.index     <= queue_front.index;
        f3.dest      <= queue_front.dest;
        f3.dest_half <= queue_front.dest_half;
        f3_re        <= queue_front.re;
        f3_im        <= queue_front.im;
      end else begin
        f3 <= (f2.finish == F_NORM || column_entry) ? '0 : f2;
      end
      f3_factor <= factor;
      f3_adjust <= adjust;
      if (!queue_pop) begin
        f3_exponent <= f2_exponent + 14'(f2_shift);
        f3_re       <= normal_value_re[15:0];
        f3_im       <= normal_value_im[15:0];
      end

      if (recip_grant) begin
        recip_request <= 1'b0;
      end
      if (phase == PH_IDLE) begin
        recip_valid_beam <= '0;
        zero_beam        <= '0;
        rho_valid        <= '0;
      end
      if (f2.valid && f2.finish == F_NORM) begin
        norm_exponent[f2.beam] <= 12'(f2_exponent + 14'(f2_shift));
        if (f2_zero) begin
          zero_beam[f2.beam]        <= 1'b1;
          recip_valid_beam[f2.beam] <= 1'b1;
          recip_beam[f2.beam]       <= '0;
        end else begin
          recip_request    <= 1'b1;
          recip_mantissa   <= normal_value_re[14:0];
          recip_beam_index <= f2.beam;
        end
      end
      if (recip_valid) begin
        recip_valid_beam[recip_result_beam] <= 1'b1;
        recip_beam[recip_result_beam]       <= recip_result;
      end
      if (rsqrt_valid) begin
        rho_valid[rsqrt_column] <= 1'b1;
        rho[rsqrt_column]       <= rsqrt_result;
      end
    end
  end

  // FINISH 3: SCALE BY THE RECIPROCAL SQUARE ROOT OR THE RECIPROCAL


  abf_solver_multiplier u_scale_re (
    .clk    (gated_clk),
    .rst_n  (rst_core_n),
    .a      (f3_re),
    .b      (f3_factor),
    .product(f4_re)
  );

  abf_solver_multiplier u_scale_im (
    .clk    (gated_clk),
    .rst_n  (rst_core_n),
    .a      (f3_im),
    .b      (f3_factor),
    .product(f4_im)
  );

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      f3b          <= '0;
      f3b_exponent <= '0;
      f4           <= '0;
      f4_exponent  <= '0;
    end else begin
      f3b          <= f3;
      f3b_exponent <= f3_exponent + f3_adjust;
      f4           <= f3b;
      f4_exponent  <= f3b_exponent;
    end
  end

  // FINISH 4: ROUND THE FACTOR ENTRY, OR WIDTH OF THE PRODUCT
  logic [5:0] product_bits;

  assign product_bits = magnitude_bits32(f4_re, f4_im);

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      f5          <= '0;
      f5_exponent <= '0;
      f5_re       <= '0;
      f5_im       <= '0;
      f5_shift    <= '0;
    end else begin
      f5          <= f4;
      f5_exponent <= f4_exponent;
      if (f4.finish == F_COLUMN) begin
        f5_re    <= 32'(saturate16((40'(f4_re) + 40'sd8192) >>> 14));
        f5_im    <= 32'(saturate16((40'(f4_im) + 40'sd8192) >>> 14));
        f5_shift <= '0;
      end else begin
        f5_re    <= f4_re;
        f5_im    <= f4_im;
        f5_shift <= (f4.finish == F_PLAIN) ? 7'sd0 : 7'(product_bits) - 7'sd15;
      end
    end
  end

  // FINISH 5: NORMALIZE THE PRODUCT
  logic signed [31:0] product_value_re;
  logic signed [31:0] product_value_im;

  always_comb begin
    if (f5_shift >= 0) begin
      product_value_re = f5_re >>> f5_shift;
      product_value_im = f5_im >>> f5_shift;
    end else begin
      product_value_re = f5_re <<< (-f5_shift);
      product_value_im = f5_im <<< (-f5_shift);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      f6          <= '0;
      f6_exponent <= '0;
      f6_re       <= '0;
      f6_im       <= '0;
    end else begin
      f6          <= f5;
      f6_exponent <= f5_exponent + 14'(f5_shift);
      f6_re       <= product_value_re[15:0];
      f6_im       <= product_value_im[15:0];
    end
  end

  // WRITE BACK
  assign write_request = f6.valid;
  assign write_address = f6.dest;
  assign write_data    = {f6_im, f6_re, f6_im, f6_re};
  assign write_mask    = f6.dest_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      column_rows      <= '0;
      beam_done        <= '0;
      beam_scaled      <= '0;
      element_exponent <= '0;
    end else begin
      if (phase == PH_IDLE) begin
        column_rows <= '0;
      end
      if (phase == PH_IDLE) begin
        beam_scaled <= '0;
      end
      if (phase == PH_WAIT_FORWARD || phase == PH_WAIT_FALLBACK || back_start) begin
        beam_done <= '0;
      end
      if (f6.valid && f6.finish == F_SCALE) begin
        beam_scaled[f6.beam] <= beam_scaled[f6.beam] + 4'd1;
      end
      if (f6.valid && f6.finish == F_COLUMN) begin
        column_rows[f6.index] <= column_rows[f6.index] + 4'd1;
      end
      if (f6.valid && (f6.finish == F_SOLVE || f6.finish == F_PLAIN)) begin
        beam_done[f6.beam] <= beam_done[f6.beam] + 4'd1;
      end
      if (f6.valid && f6.finish != F_COLUMN) begin
        element_exponent[f6.beam][f6.index] <= f6_exponent[11:0];
      end
    end
  end

  // LARGEST EXPONENTS
  localparam logic [11:0] EXPONENT_FLOOR = 12'h800;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      solve_max <= '0;
      scale_max <= '0;
    end else begin
      if (phase == PH_WAIT_FORWARD || phase == PH_WAIT_FALLBACK || back_start) begin
        solve_max <= {4{EXPONENT_FLOOR}};
      end else if (f6.valid && (f6.finish == F_SOLVE || f6.finish == F_PLAIN)
                   && $signed(f6_exponent[11:0]) > $signed(solve_max[f6.beam])) begin
        solve_max[f6.beam] <= f6_exponent[11:0];
      end
      if (phase == PH_IDLE) begin
        scale_max <= {4{EXPONENT_FLOOR}};
      end else if (f6.valid && f6.finish == F_SCALE && $signed(f6_exponent[11:0]) > $signed(scale_max[f6.beam])) begin
        scale_max[f6.beam] <= f6_exponent[11:0];
      end
    end
  end

  assign beam_max = fallback_found ? scale_max : solve_max;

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
        difference = 13'($signed(beam_max[beam_index])) - 13'($signed(element_exponent[beam_index][element]));
        shift[beam_index * 8 + element] = (difference > 13'sd15) ? 4'd15 : difference[3:0];
      end
    end
  end

endmodule
