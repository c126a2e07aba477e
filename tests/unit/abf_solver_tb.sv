// Unit testbench of the shared solver against the reference model's solver vectors.
`timescale 1ns/1ps

module abf_solver_tb #(
  parameter int SOLVER_MACS = 2
);

  localparam int CASE_WORDS  = 37;
  localparam int MAX_CASES   = 64;
  localparam int TIMEOUT     = 20000;
  localparam int SOLVE_LIMIT = 512;    // last covariance beat to status beat, without contention

  real period_ns = 7.272;

  logic             clk_core = 1'b0;
  logic             rst_core_n = 1'b0;
  logic [3:0]       cov_valid = '0;
  logic [3:0]       cov_ready;
  logic [3:0][63:0] cov_data = '0;
  logic [3:0]       cov_last = '0;
  logic [3:0]       weight_valid;
  logic [3:0]       weight_ready = '0;
  logic [3:0][63:0] weight_data;
  logic [3:0]       weight_last;
  logic [15:0]      delta = '0;
  logic [3:0]       hold = '0;
  logic [3:0]       held;
  logic [3:0]       fallback_pulse;
  logic             steer_request = 1'b0;
  logic             steer_write = 1'b0;
  logic [6:0]       steer_index = '0;
  logic [31:0]      steer_write_data = '0;
  logic             steer_done;
  logic [31:0]      steer_read_data;

  abf_solver #(
    .SOLVER_MACS(SOLVER_MACS)
  ) dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .cov_valid       (cov_valid),
    .cov_ready       (cov_ready),
    .cov_data        (cov_data),
    .cov_last        (cov_last),
    .weight_valid    (weight_valid),
    .weight_ready    (weight_ready),
    .weight_data     (weight_data),
    .weight_last     (weight_last),
    .delta           (delta),
    .hold            (hold),
    .held            (held),
    .fallback_pulse  (fallback_pulse),
    .steer_request   (steer_request),
    .steer_write     (steer_write),
    .steer_index     (steer_index),
    .steer_write_data(steer_write_data),
    .steer_done      (steer_done),
    .steer_read_data (steer_read_data)
  );

  always #(period_ns / 2.0) clk_core = ~clk_core;

  // VECTORS
  logic [63:0] case_words [0:1 + MAX_CASES * CASE_WORDS];
  logic [31:0] steering [0:127];
  int          case_count;
  int          errors = 0;
  longint      cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  function automatic logic [63:0] case_word(int number, int offset);
    return case_words[1 + number * CASE_WORDS + offset];
  endfunction

  function automatic int case_face(int number);
    return int'(case_word(number, 0)[17:16]);
  endfunction

  function automatic logic [15:0] case_delta(int number);
    return case_word(number, 0)[15:0];
  endfunction

  // FALLBACK PULSES
  int fallback_seen [4] = '{0, 0, 0, 0};

  always @(posedge clk_core) begin
    for (int face = 0; face < 4; face++) begin
      if (fallback_pulse[face]) begin
        fallback_seen[face]++;
      end
    end
  end

  // STEERING ACCESS
  task automatic steer_access(input logic write, input int index, input logic [31:0] data,
                              output logic [31:0] read_value);
    @(negedge clk_core);
    steer_request    = 1'b1;
    steer_write      = write;
    steer_index      = 7'(index);
    steer_write_data = data;
    do begin
      @(posedge clk_core);
    end while (!steer_done);
    read_value = steer_read_data;
    @(negedge clk_core);
    steer_request = 1'b0;
    @(negedge clk_core);
  endtask

  // COVARIANCE RECORD ON ONE LANE
  task automatic send_record(input int number, input int lane, output longint last_cycle);
    for (int beat = 0; beat < 19; beat++) begin
      @(negedge clk_core);
      cov_valid[lane] = 1'b1;
      cov_data[lane]  = case_word(number, 1 + beat);
      cov_last[lane]  = (beat == 18);
      do begin
        @(posedge clk_core);
      end while (!cov_ready[lane]);
      last_cycle = cycle;
    end
    @(negedge clk_core);
    cov_valid[lane] = 1'b0;
    cov_last[lane]  = 1'b0;
  endtask

  // WEIGHT RECORD FROM ONE LANE
  task automatic receive_record(input int number, input int lane, input int stall_percent,
                                output longint last_cycle, output int mismatches);
    int beat;
    int waited;
    beat       = 0;
    waited     = 0;
    mismatches = 0;
    while (beat < 17) begin
      @(negedge clk_core);
      weight_ready[lane] = ($urandom_range(99) >= stall_percent);
      @(posedge clk_core);
      waited++;
      if (waited > TIMEOUT) begin
        $display("case %0d: no weight record on lane %0d after %0d cycles", number, lane, TIMEOUT);
        mismatches++;
        break;
      end
      if (weight_valid[lane] && weight_ready[lane]) begin
        if (weight_data[lane] !== case_word(number, 20 + beat) || weight_last[lane] !== (beat == 16)) begin
          if (mismatches < 4) begin
            $display("case %0d: beat %0d got %016h last %0b, expected %016h", number, beat,
                     weight_data[lane], weight_last[lane], case_word(number, 20 + beat));
          end
          mismatches++;
        end
        last_cycle = cycle;
        beat++;
      end
    end
    @(negedge clk_core);
    weight_ready[lane] = 1'b0;
  endtask

  // ONE CASE ALONE
  task automatic run_alone(input int number);
    longint sent;
    longint received;
    int     mismatches;
    int     lane;
    lane  = case_face(number);
    delta = case_delta(number);
    fork
      send_record(number, lane, sent);
      receive_record(number, lane, 0, received, mismatches);
    join
    if (received - sent > SOLVE_LIMIT) begin
      $display("case %0d: solve took %0d cycles, more than %0d", number, received - sent, SOLVE_LIMIT);
      mismatches++;
    end
    errors += mismatches;
    $display("case %0d lane %0d: %s, %0d cycles from last covariance beat to status beat",
             number, lane, (mismatches == 0) ? "PASS" : "FAIL", received - sent);
  endtask

  // CASES OF ONE DELTA ON ALL LANES AT ONCE, WITH WEIGHT STALLS
  int lane_queue [4][$];

  task automatic run_lane(input int lane);
    longint sent;
    longint received;
    int     mismatches;
    foreach (lane_queue[lane][position]) begin
      int number;
      number = lane_queue[lane][position];
      fork
        send_record(number, lane, sent);
        receive_record(number, lane, 30, received, mismatches);
      join
      errors += mismatches;
      $display("concurrent case %0d lane %0d: %s", number, lane, (mismatches == 0) ? "PASS" : "FAIL");
    end
  endtask

  task automatic run_concurrent(input logic [15:0] value);
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
    end
    for (int number = 0; number < case_count; number++) begin
      if (case_delta(number) == value) begin
        lane_queue[case_face(number)].push_back(number);
      end
    end
    delta = value;
    fork
      run_lane(0);
      run_lane(1);
      run_lane(2);
      run_lane(3);
    join
  endtask

  // HOLD OF ONE FACE
  task automatic run_hold(input int number);
    longint sent;
    longint received;
    int     mismatches;
    int     lane;
    lane  = case_face(number);
    delta = case_delta(number);
    hold[lane] = 1'b1;
    send_record(number, lane, sent);
    repeat (2000) begin
      @(posedge clk_core);
      if (weight_valid[lane] || !held[lane]) begin
        $display("hold: face %0d solved or not held while HOLD was set", lane);
        errors++;
        break;
      end
    end
    @(negedge clk_core);
    hold[lane] = 1'b0;
    repeat (3) @(posedge clk_core);
    if (held[lane]) begin
      $display("hold: face %0d still held after HOLD was cleared", lane);
      errors++;
    end
    // HOLD raised during the solve must wait for its end
    fork
      receive_record(number, lane, 0, received, mismatches);
      begin
        repeat (40) @(posedge clk_core);
        @(negedge clk_core);
        hold[lane] = 1'b1;
        repeat (2) @(posedge clk_core);
        if (held[lane]) begin
          $display("hold: face %0d reported held during its solve", lane);
          errors++;
        end
      end
    join
    repeat (3) @(posedge clk_core);
    if (!held[lane]) begin
      $display("hold: face %0d not held after its solve ended", lane);
      errors++;
    end
    @(negedge clk_core);
    hold[lane] = 1'b0;
    errors += mismatches;
    $display("hold case %0d lane %0d: %s", number, lane, (mismatches == 0) ? "PASS" : "FAIL");
  endtask

  // MAIN
  initial begin
    logic [31:0] value;
    int          expected_fallback [4];
    logic [15:0] deltas [$];

    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    $readmemh("tests/cases/solver_cases.hex", case_words);
    $readmemh("tests/cases/solver_steering.hex", steering);
    case_count = int'(case_words[0]);
    if (case_count < 1 || case_count > MAX_CASES) begin
      $display("BENCH FAIL: %0d cases read", case_count);
      $finish;
    end

    repeat (5) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (5) @(posedge clk_core);

    // Steering memory through the register access, then a read back of every entry
    for (int index = 0; index < 128; index++) begin
      steer_access(1'b1, index, steering[index], value);
    end
    for (int index = 0; index < 128; index++) begin
      steer_access(1'b0, index, '0, value);
      if (value !== steering[index]) begin
        $display("steering entry %0d reads %08h, expected %08h", index, value, steering[index]);
        errors++;
      end
    end

    // Every case alone
    expected_fallback = '{0, 0, 0, 0};
    for (int number = 0; number < case_count; number++) begin
      run_alone(number);
      expected_fallback[case_face(number)] += int'(case_word(number, 36)[18]);
    end
    for (int face = 0; face < 4; face++) begin
      if (fallback_seen[face] != expected_fallback[face]) begin
        $display("face %0d: %0d fallback pulses, expected %0d", face, fallback_seen[face], expected_fallback[face]);
        errors++;
      end
    end

    // Cases of equal delta on all lanes together
    for (int number = 0; number < case_count; number++) begin
      if (!(case_delta(number) inside {deltas})) begin
        deltas.push_back(case_delta(number));
      end
    end
    foreach (deltas[position]) begin
      run_concurrent(deltas[position]);
    end

    run_hold(6);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(period_ns * 2000000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
