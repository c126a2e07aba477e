// Unit testbench of the face lane against the reference model's lane vectors.
`timescale 1ns / 1ps

module abf_lane_tb;

  // CASE FILE
  localparam int GateWords = 109;
  localparam int MaxGates  = 64;

  logic [63:0] vectors [1 + GateWords * MaxGates];
  int          gate_count;

  // RUN SETTINGS
  string test_name;
  int    seed;
  real   period_ns;
  bit    random_gaps;         // idle cycles between rx beats
  bit    random_ready;        // tx_ready low at random
  int    solver_min;          // cycles from covariance record to weight record
  int    solver_max;
  int    abort_every;         // an aborted record after every this many gates, 0 for none
  int    stall_start;         // a long tx_ready stall, in cycles after reset
  int    stall_length;
  int    passes;              // times the case list is sent

  // CLOCK AND RESET
  logic clk_core;
  logic rst_core_n;
  int   cycle;

  initial begin
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic        rx_valid;
  logic        rx_ready;
  logic [63:0] rx_data;
  logic [1:0]  rx_type;
  logic        rx_last;
  logic [1:0]  rx_credit;
  logic        tx_valid;
  logic        tx_ready;
  logic [63:0] tx_data;
  logic [1:0]  tx_type;
  logic        tx_last;
  logic [3:0]  scan_out;

  abf_lane dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .rx_valid  (rx_valid),
    .rx_ready  (rx_ready),
    .rx_data   (rx_data),
    .rx_type   (rx_type),
    .rx_last   (rx_last),
    .rx_credit (rx_credit),
    .tx_valid  (tx_valid),
    .tx_ready  (tx_ready),
    .tx_data   (tx_data),
    .tx_type   (tx_type),
    .tx_last   (tx_last),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // CHECKS
  int errors;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Gate n of the whole run uses case n modulo the case count, with its own gate number
  function automatic int case_of(input int gate);
    return gate % gate_count;
  endfunction

  function automatic logic [63:0] case_word(input int gate, input int word);
    return vectors[1 + GateWords * case_of(gate) + word];
  endfunction

  // The gate number of a later pass is the case's own plus 2 * gate_count * pass, which
  // keeps its parity, so records of the case still apply after the gate field is changed.
  function automatic logic [15:0] gate_number(input int gate);
    logic [15:0] base;
    base = case_word(gate, 0)[15:0];
    return base + 16'(2 * gate_count * (gate / gate_count));
  endfunction

  function automatic logic [63:0] with_gate(input logic [63:0] word, input int gate);
    return {word[63:16], gate_number(gate)};
  endfunction

  function automatic logic [63:0] expected_cov(input int gate, input int beat);
    logic [63:0] word;
    word = case_word(gate, 65 + beat);
    if (beat == 0) begin
      word = with_gate(word, gate);
    end
    return word;
  endfunction

  function automatic logic [63:0] expected_moment(input int gate, input int beat);
    logic [63:0] word;
    word = case_word(gate, 101 + beat);
    if (beat == 0) begin
      word = with_gate(word, gate);
    end
    return word;
  endfunction

  // CREDITS
  // The bench stands for the top: four credits of each parity, one spent at each header.
  int credits [2];
  int credits_returned;

  always @(negedge clk_core) begin
    if (rst_core_n) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (rx_credit[parity]) begin
          credits[parity]++;
          credits_returned++;
          if (credits[parity] > 4) begin
            fail($sformatf("credit of parity %0d returned beyond four", parity));
          end
        end
      end
    end
  end

  // RECEIVED RECORDS
  int          cov_received;
  int          moment_received;
  int          total_gates;
  int          weights_sent;
  int          weight_due [$];
  logic [63:0] record [$];
  logic [1:0]  record_type;
  int          cov_cycle [MaxGates * 8];
  int          moment_cycle [MaxGates * 8];
  int          weight_end_cycle [MaxGates * 8];
  int          sample_end_cycle [MaxGates * 8];

  task automatic check_record();
    int gate;
    if (record_type == 2'd0) begin
      gate = cov_received;
      if (record.size() != 19) begin
        fail($sformatf("covariance record of %0d beats", record.size()));
      end
      for (int beat = 0; beat < record.size() && beat < 19; beat++) begin
        if (record[beat] !== expected_cov(gate, beat)) begin
          fail($sformatf("gate %0d covariance beat %0d: %016h, expected %016h",
                         gate, beat, record[beat], expected_cov(gate, beat)));
        end
      end
      if (weights_sent != cov_received) begin
        fail("covariance record sent before the previous weight record arrived");
      end
      cov_cycle[gate] = cycle;
      cov_received++;
      weight_due.push_back(cycle + solver_min + int'($urandom_range(solver_max - solver_min)));
    end else begin
      gate = moment_received;
      if (record.size() != 8) begin
        fail($sformatf("moment record of %0d beats", record.size()));
      end
      for (int beat = 0; beat < record.size() && beat < 8; beat++) begin
        if (record[beat] !== expected_moment(gate, beat)) begin
          fail($sformatf("gate %0d moment word %0d: %016h, expected %016h",
                         gate, beat, record[beat], expected_moment(gate, beat)));
        end
      end
      if (moment_received >= weights_sent) begin
        fail("moment record before its weight record");
      end
      moment_cycle[gate] = cycle;
      moment_received++;
    end
    record.delete();
  endtask

  // The lane samples tx_ready into a flop and sends a beat only two cycles after a
  // cycle with ready high, and every cycle with tx_valid high moves a beat.
  logic [1:0] tx_ready_history;

  always @(negedge clk_core) begin
    logic ready;
    if (!rst_core_n) begin
      tx_ready         = 1'b0;
      tx_ready_history = '0;
    end else begin
      if (tx_valid) begin
        if (!tx_ready_history[1]) begin
          fail("tx beat two cycles after ready was low");
        end
        if ((record.size() != 0) && (tx_type != record_type)) begin
          fail("records interleaved on tx");
        end
        record_type = tx_type;
        record.push_back(tx_data);
        if (tx_type > 2'd1) begin
          fail($sformatf("tx type %0d", tx_type));
        end
        if (tx_last) begin
          check_record();
        end else if (record.size() > 19) begin
          fail("tx record without last beat");
          record.delete();
        end
      end

      ready = 1'b1;
      if (random_ready && ($urandom_range(3) == 0)) begin
        ready = 1'b0;
      end
      if ((cycle >= stall_start) && (cycle < stall_start + stall_length)) begin
        ready = 1'b0;
      end
      tx_ready_history = {tx_ready_history[0], ready};
      tx_ready         = ready;
    end
  end

  // RECEIVE LINK DRIVER
  // Like the top's sender, the bench raises rx_valid only two cycles after a cycle in
  // which rx_ready was high, and a beat moves on every cycle with rx_valid high.
  int         stall_cycles;
  bit         weights_ahead;    // a weight record may still wait in the lane's receive buffer
  logic [1:0] rx_ready_history;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      rx_ready_history <= '0;
    end else begin
      rx_ready_history <= {rx_ready_history[0], rx_ready};
    end
  end

  task automatic idle_cycle();
    rx_valid = 1'b0;
    @(negedge clk_core);
  endtask

  // Called at a falling edge, returns at the falling edge after the beat has moved
  task automatic send_beat(input logic [63:0] data, input logic [1:0] kind, input logic last);
    if (random_gaps) begin
      while ($urandom_range(5) == 0) begin
        idle_cycle();
      end
    end
    stall_cycles = 0;
    while (!rx_ready_history[1]) begin
      idle_cycle();
      stall_cycles++;
      // A header always finds a free slot, so the beats of a snapshot record keep moving
      if ((kind != 2'd2) && !weights_ahead && (stall_cycles > 4)) begin
        fail($sformatf("snapshot beat of type %0d waited %0d cycles", kind, stall_cycles));
      end
    end
    rx_valid = 1'b1;
    rx_data  = data;
    rx_type  = kind;
    rx_last  = last;
    @(negedge clk_core);
    rx_valid = 1'b0;
  endtask

  task automatic send_weights(input int gate);
    for (int beat = 0; beat < 17; beat++) begin
      send_beat(case_word(gate, 84 + beat), 2'd2, beat == 16);
    end
    weight_end_cycle[gate] = cycle;
    weights_sent++;
    weights_ahead = 1'b1;
  endtask

  task automatic send_snapshot(input int gate);
    logic parity;
    parity = gate_number(gate)[0];
    credits[parity]--;
    send_beat(with_gate(case_word(gate, 0), gate), 2'd0, 1'b0);
    for (int beat = 1; beat <= 64; beat++) begin
      send_beat(case_word(gate, beat), 2'd1, beat == 64);
    end
    sample_end_cycle[gate] = cycle;
    weights_ahead = 1'b0;
  endtask

  // A record that is cut: a header, some beats without the last, then an abort beat
  task automatic send_aborted(input int serial);
    logic        parity;
    logic [63:0] header;
    int          beats;
    parity = 1'($urandom_range(1));
    header = {46'd0, 2'd1, 15'(16'h4000 + serial), parity};
    beats  = int'($urandom_range(64));
    credits[parity]--;
    send_beat(header, 2'd0, 1'b0);
    for (int beat = 1; beat <= beats; beat++) begin
      send_beat(64'($urandom()) << 32 | 64'($urandom()), 2'd1, 1'b0);
    end
    send_beat(64'd0, 2'd3, 1'b1);
  endtask

  // MAIN
  int next_gate;
  int aborts;
  int deadline;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.272;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    random_gaps  = 1'b0;
    random_ready = 1'b0;
    solver_min   = 40;
    solver_max   = 40;
    abort_every  = 0;
    stall_start  = 0;
    stall_length = 0;
    passes       = 1;
    case (test_name)
      "cases": begin
      end
      "stress": begin
        random_gaps  = 1'b1;
        random_ready = 1'b1;
        solver_min   = 0;
        solver_max   = 1500;
        abort_every  = 3;
        passes       = 2;
      end
      "slow_solver": begin
        solver_min = 2500;
        solver_max = 3000;
      end
      "tx_stall": begin
        stall_start  = 3000;
        stall_length = 12000;
        abort_every  = 5;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    $readmemh("tests/cases/lane_cases.hex", vectors);
    gate_count  = int'(vectors[0]);
    total_gates = gate_count * passes;
    if ((gate_count < 1) || (gate_count > MaxGates) || (total_gates > MaxGates * 8)) begin
      fail($sformatf("case file holds %0d gates", gate_count));
      $display("BENCH FAIL");
      $finish;
    end

    errors           = 0;
    cycle            = 0;
    credits[0]       = 4;
    credits[1]       = 4;
    credits_returned = 0;
    cov_received     = 0;
    moment_received  = 0;
    weights_sent     = 0;
    next_gate        = 0;
    aborts           = 0;
    weights_ahead    = 1'b0;
    rx_ready_history = '0;
    rx_valid         = 1'b0;
    rx_data          = '0;
    rx_type          = '0;
    rx_last          = 1'b0;
    rst_core_n       = 1'b0;
    repeat (5) @(negedge clk_core);
    rst_core_n = 1'b1;

    // Transfers from the first cycle after reset
    deadline = 400 * total_gates * 16 + stall_length + 100000;
    while ((moment_received < total_gates) && (cycle < deadline) && (errors == 0)) begin
      // Weight records go first at a record boundary
      if ((weights_sent < cov_received) && (weight_due[0] <= cycle)) begin
        void'(weight_due.pop_front());
        send_weights(weights_sent);
      end else if ((next_gate < total_gates) && (credits[gate_number(next_gate)[0]] > 0)) begin
        if ((abort_every != 0) && (next_gate % abort_every == 1) && (aborts < next_gate / abort_every + 1)
            && (credits[0] > 0) && (credits[1] > 0)) begin
          send_aborted(aborts);
          aborts++;
        end else begin
          send_snapshot(next_gate);
          next_gate++;
        end
      end else begin
        idle_cycle();
      end
    end

    // Every slot comes back once the last gate is done
    repeat (50) @(negedge clk_core);
    if (moment_received < total_gates) begin
      fail($sformatf("only %0d of %0d moment records by cycle %0d", moment_received, total_gates, cycle));
    end
    if ((credits[0] != 4) || (credits[1] != 4)) begin
      fail($sformatf("credits at the end: %0d even, %0d odd", credits[0], credits[1]));
    end
    if (credits_returned != total_gates + aborts) begin
      fail($sformatf("%0d credits returned for %0d gates and %0d aborts", credits_returned, total_gates, aborts));
    end
    if (tx_valid || (record.size() != 0)) begin
      fail("extra record on tx");
    end

    // Latencies of the first gate and the spacing of later ones
    if (errors == 0) begin
      $display("gates %0d, aborted records %0d, cycles %0d", total_gates, aborts, cycle);
      $display("FIGURE lane_cov_latency %0d", cov_cycle[0] - sample_end_cycle[0]);
      $display("FIGURE lane_moment_latency %0d", moment_cycle[0] - weight_end_cycle[0]);
      if (total_gates > 4) begin
        $display("FIGURE lane_cycles_per_gate %0d",
                 (moment_cycle[total_gates - 1] - moment_cycle[3]) / (total_gates - 4));
      end
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
