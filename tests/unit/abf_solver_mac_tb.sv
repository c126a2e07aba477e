// Complex MAC terms in every operand mode of the solver engine, against complex arithmetic.
module abf_solver_mac_tb;

  localparam int VECTORS = 200000;
  localparam int LATENCY = 3;

  typedef enum int {
    M_PIVOT,      // -(|x0|^2 + |x1|^2), both pairs summed
    M_COLUMN,     // -(f * conj(m))
    M_FORWARD,    // -(f * m)
    M_BACK,       // -(conj(f) * m)
    M_NORM,       // |x0|^2 in the real part, |x1|^2 in the imaginary part
    M_IDLE,       // no products
    MODES
  } mode_t;

  typedef struct {
    longint re;
    longint im;
  } complex_t;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [3:0][15:0]   a = '0;
  logic [3:0][15:0]   b = '0;
  logic [3:0]         negate = '0;
  logic               sum_all = 1'b0;
  logic signed [33:0] term_re;
  logic signed [33:0] term_im;

  abf_solver_mac u_dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (a),
    .b      (b),
    .negate (negate),
    .sum_all(sum_all),
    .term_re(term_re),
    .term_im(term_im)
  );

  always #5 clk = !clk;

  // COMPLEX ARITHMETIC
  function automatic complex_t multiply(input complex_t x, input complex_t y);
    return '{x.re * y.re - x.im * y.im, x.re * y.im + x.im * y.re};
  endfunction

  function automatic complex_t conjugate(input complex_t x);
    return '{x.re, -x.im};
  endfunction

  function automatic complex_t negative(input complex_t x);
    return '{-x.re, -x.im};
  endfunction

  function automatic longint magnitude(input complex_t x);
    return x.re * x.re + x.im * x.im;
  endfunction

  function automatic longint part();
    case ($urandom_range(9))
      0: return -32768;
      1: return 32767;
      2: return -1;
      3: return 0;
      4: return longint'(1) << $urandom_range(14);
      5: return -(longint'(1) << $urandom_range(15));
      default: return longint'($signed(16'($urandom)));
    endcase
  endfunction

  // OPERANDS AS THE ENGINE PLACES THEM
  // Products and squares take a, b and negate in the engine's patterns. Pivot and norm steps square
  // two elements, the others multiply a factor entry f by a vector element or factor entry m.
  task automatic apply(input mode_t mode, input complex_t x, input complex_t y, output complex_t expected);
    case (mode)
      M_PIVOT, M_NORM: begin
        a = {16'(y.im), 16'(y.re), 16'(x.im), 16'(x.re)};
        b = a;
      end
      M_IDLE: begin
        a = '0;
        b = '0;
      end
      default: begin
        a = {16'(x.im), 16'(x.re), 16'(x.im), 16'(x.re)};
        b = {16'(y.re), 16'(y.im), 16'(y.im), 16'(y.re)};
      end
    endcase
    sum_all = (mode == M_PIVOT);
    case (mode)
      M_PIVOT: begin
        negate   = 4'b1111;
        expected = '{-(magnitude(x) + magnitude(y)), 0};
      end
      M_COLUMN: begin
        negate   = 4'b1011;
        expected = negative(multiply(x, conjugate(y)));
      end
      M_FORWARD: begin
        negate   = 4'b1101;
        expected = negative(multiply(x, y));
      end
      M_BACK: begin
        negate   = 4'b0111;
        expected = negative(multiply(conjugate(x), y));
      end
      M_NORM: begin
        negate   = 4'b0000;
        expected = '{magnitude(x), magnitude(y)};
      end
      default: begin
        negate   = 4'b0000;
        expected = '{0, 0};
      end
    endcase
  endtask

  initial begin
    complex_t expected [$];
    mode_t    modes [$];
    complex_t wanted;
    complex_t x;
    complex_t y;
    mode_t    mode;
    int       checked [MODES];
    int       misses;

    misses = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int vector = 0; vector < VECTORS + LATENCY; vector++) begin
      @(negedge clk);

      // CHECK THE TERM OF LATENCY CYCLES AGO
      if (vector >= LATENCY) begin
        wanted = expected.pop_front();
        mode   = modes.pop_front();
        if (longint'(term_re) != wanted.re || longint'(term_im) != wanted.im) begin
          misses++;
          if (misses <= 5) begin
            $display("MISS %s: term (%0d, %0d), expected (%0d, %0d)", mode.name(), term_re, term_im, wanted.re, wanted.im);
          end
        end
        checked[mode]++;
      end

      // NEXT OPERANDS
      if (vector < VECTORS) begin
        mode = mode_t'($urandom_range(MODES - 1));
        x    = '{part(), part()};
        y    = '{part(), part()};
        apply(mode, x, y, wanted);
        expected.push_back(wanted);
        modes.push_back(mode);
      end
    end

    for (int index = 0; index < MODES; index++) begin
      mode = mode_t'(index);
      $display("%s: %0d terms", mode.name(), checked[index]);
    end
    $display("%0d terms, %0d misses", checked.sum(), misses);
    $display("UNIT %s abf_solver_mac", (misses == 0 && checked.sum() == VECTORS) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
