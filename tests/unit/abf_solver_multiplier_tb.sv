// Exact products of every multiplier shape in the solver, on corner and random operands.
module abf_solver_multiplier_tb;

  // SHAPES
  // Loading multiplier, scaler, Newton first multiply, Newton step
  localparam int SHAPES                  = 4;
  localparam int A_WIDTHS [SHAPES]       = '{18, 16, 16, 15};
  localparam int B_WIDTHS [SHAPES]       = '{16, 16, 17, 25};
  localparam bit A_SIGNEDS [SHAPES]      = '{1'b0, 1'b1, 1'b0, 1'b0};
  localparam bit B_SIGNEDS [SHAPES]      = '{1'b0, 1'b1, 1'b0, 1'b1};
  localparam int FIRST_LEVELS [SHAPES]   = '{8, 2, 8, 8};
  localparam int LATENCY                 = 2;
  localparam int PRODUCTS                = 150000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   checked [SHAPES];
  int   misses [SHAPES];
  bit   done [SHAPES];

  always #5 clk = !clk;

  // Operand value, sign or zero extended
  function automatic longint extend(input logic [63:0] bits, input int width, input bit is_signed);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    bits = bits & mask;
    if (is_signed && bits[width-1]) begin
      bits = bits | ~mask;
    end
    return longint'(bits);
  endfunction

  // Zero, one, all ones, the extremes, and every power of two with its neighbours
  function automatic void corners(input int width, ref logic [63:0] list [$]);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    list = {64'd0, 64'd1, mask, mask >> 1, (mask >> 1) + 64'd1};
    for (int power = 1; power < width; power++) begin
      list.push_back(64'd1 << power);
      list.push_back((64'd1 << power) - 64'd1);
      list.push_back(mask & ~(64'd1 << power));
      list.push_back(mask & -(64'd1 << power));
    end
  endfunction

  function automatic logic [63:0] random_operand(input int width);
    logic [63:0] list [$];
    case ($urandom_range(7))
      0: begin
        corners(width, list);
        return list[$urandom_range(list.size() - 1)];
      end
      1: return (64'd1 << width) - (64'd1 << $urandom_range(width - 1));
      default: return {$urandom, $urandom};
    endcase
  endfunction

  for (genvar shape = 0; shape < SHAPES; shape++) begin : g_shape
    localparam int A_WIDTH = A_WIDTHS[shape];
    localparam int B_WIDTH = B_WIDTHS[shape];
    localparam int WIDTH   = A_WIDTH + B_WIDTH;
    localparam bit SIGNED  = A_SIGNEDS[shape] || B_SIGNEDS[shape];

    logic [A_WIDTH-1:0] a = '0;
    logic [B_WIDTH-1:0] b = '0;
    logic [WIDTH-1:0]   product;

    abf_solver_multiplier #(
      .A_WIDTH     (A_WIDTH),
      .B_WIDTH     (B_WIDTH),
      .A_SIGNED    (A_SIGNEDS[shape]),
      .B_SIGNED    (B_SIGNEDS[shape]),
      .FIRST_LEVELS(FIRST_LEVELS[shape])
    ) u_dut (
      .clk    (clk),
      .rst_n  (rst_n),
      .a      (a),
      .b      (b),
      .product(product)
    );

    initial begin
      logic [63:0] a_list [$];
      logic [63:0] b_list [$];
      logic [63:0] a_next;
      logic [63:0] b_next;
      longint      expected [$];
      longint      exact;
      longint      seen;
      int          sent;

      corners(A_WIDTH, a_list);
      corners(B_WIDTH, b_list);
      wait (rst_n);
      sent = 0;
      while (checked[shape] < PRODUCTS) begin
        @(negedge clk);

        // Check the product of the operands sent LATENCY cycles ago
        if (expected.size() == LATENCY) begin
          exact = expected.pop_front();
          seen  = extend(64'(product), WIDTH, SIGNED);
          if (seen != exact) begin
            misses[shape]++;
            if (misses[shape] <= 5) begin
              $display("MISS shape %0d: product %0d, expected %0d", shape, seen, exact);
            end
          end
          checked[shape]++;
        end

        // Every pair of corners first, then random operands
        if (sent < a_list.size() * b_list.size()) begin
          a_next = a_list[sent % a_list.size()];
          b_next = b_list[sent / a_list.size()];
        end else begin
          a_next = random_operand(A_WIDTH);
          b_next = random_operand(B_WIDTH);
        end
        a = A_WIDTH'(a_next);
        b = B_WIDTH'(b_next);
        expected.push_back(extend(a_next, A_WIDTH, A_SIGNEDS[shape]) * extend(b_next, B_WIDTH, B_SIGNEDS[shape]));
        sent++;
      end
      $display("shape %0d (%0d x %0d bits, signed %0d %0d, first levels %0d): %0d products, %0d corner pairs, %0d misses",
               shape, A_WIDTH, B_WIDTH, A_SIGNEDS[shape], B_SIGNEDS[shape], FIRST_LEVELS[shape], checked[shape],
               a_list.size() * b_list.size(), misses[shape]);
      done[shape] = 1'b1;
    end
  end

  initial begin
    int total;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (done.and() == 1'b1);
    total = 0;
    foreach (misses[shape]) begin
      total += misses[shape];
    end
    $display("UNIT %s abf_solver_multiplier", (total == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
