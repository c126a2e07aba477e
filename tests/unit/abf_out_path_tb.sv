// Unit testbench of the moment collector and the output FIFO, with four busy sources.
`timescale 1ns / 1ps

module abf_out_path_tb;

  localparam int Records = 60;   // for each lane

  logic clk_core   = 1'b0;
  logic core_rst_n = 1'b0;

  always #3.636 clk_core = !clk_core;

  logic [3:0]       moment_valid = '0;
  logic [3:0]       moment_ready;
  logic [3:0][63:0] moment_data  = '0;
  logic [3:0]       moment_last  = '0;
  logic             word_valid;
  logic             word_ready;
  logic [63:0]      word_data;
  logic [63:0]      mom_tdata;
  logic             mom_tvalid;
  logic             mom_tready = 1'b0;
  logic             mom_tlast;
  logic             record_pulse;

  abf_collector u_collector (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .moment_valid(moment_valid),
    .moment_ready(moment_ready),
    .moment_data (moment_data),
    .moment_last (moment_last),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_data   (word_data)
  );

  abf_out_fifo u_out_fifo (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_data   (word_data),
    .mom_tdata   (mom_tdata),
    .mom_tvalid  (mom_tvalid),
    .mom_tready  (mom_tready),
    .mom_tlast   (mom_tlast),
    .record_pulse(record_pulse)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic logic [63:0] word(int lane, int record, int index);
    return {8'(index), 8'(lane), 16'(record), 32'h600d_0000 | 32'(index)};
  endfunction

  // SOURCES
  // Each lane offers its records back to back, with random gaps inside a record.
  int sent_record [4];
  int sent_word [4];
  int gap_percent = 30;

  always @(posedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (moment_valid[lane] && moment_ready[lane]) begin
        moment_valid[lane] <= 1'b0;
        if (sent_word[lane] == 7) begin
          sent_word[lane] = 0;
          sent_record[lane]++;
        end else begin
          sent_word[lane]++;
        end
      end
      if (!(moment_valid[lane] && !moment_ready[lane]) && sent_record[lane] < Records && core_rst_n) begin
        if ($urandom_range(99) >= gap_percent) begin
          moment_valid[lane] <= 1'b1;
          moment_data[lane]  <= word(lane, sent_record[lane], sent_word[lane]);
          moment_last[lane]  <= sent_word[lane] == 7;
        end else begin
          moment_valid[lane] <= 1'b0;
        end
      end
    end
  end

  // TURNS
  int last_lane = -1;

  always @(posedge clk_core) begin
    if (core_rst_n && u_collector.take && !u_collector.busy) begin
      if (u_collector.source == 2'(last_lane) && (moment_valid & ~(4'b1 << last_lane)) != 4'b0) begin
        fail($sformatf("lane %0d served twice with %b waiting", last_lane, moment_valid));
      end
      last_lane = u_collector.source;
    end
  end

  // SINK
  int  ready_percent = 60;
  bit  sink_hold = 1'b0;
  int  word_index = 0;
  int  record_lane;
  int  record_number;
  int  next_record [4];
  int  received = 0;
  int  pulses = 0;
  bit  sent_last_cycle = 1'b0;

  always @(posedge clk_core) begin
    mom_tready <= !sink_hold && ($urandom_range(99) < ready_percent);
    if (record_pulse) begin
      pulses++;
    end
    if (mom_tvalid && mom_tready) begin
      if (sent_last_cycle) begin
        fail("two words in consecutive cycles");
      end
      if (mom_tlast != (word_index == 7)) begin
        fail($sformatf("mom_tlast %0d on word %0d", mom_tlast, word_index));
      end
      if (word_index == 0) begin
        record_lane   = mom_tdata[55:48];
        record_number = mom_tdata[47:32];
        if (record_lane > 3 || record_number != next_record[record_lane]) begin
          fail($sformatf("record %0d of lane %0d out of order", record_number, record_lane));
        end else begin
          next_record[record_lane]++;
        end
      end
      if (mom_tdata != word(record_lane, record_number, word_index)) begin
        fail($sformatf("lane %0d record %0d word %0d: %h", record_lane, record_number, word_index, mom_tdata));
      end
      word_index = (word_index + 1) % 8;
      if (word_index == 0) begin
        received++;
      end
    end
    sent_last_cycle = mom_tvalid && mom_tready;
  end

  // SEQUENCE
  int seed;
  int cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int lane = 0; lane < 4; lane++) begin
      sent_record[lane] = 0;
      sent_word[lane]   = 0;
      next_record[lane] = 0;
    end

    repeat (5) @(posedge clk_core);
    core_rst_n = 1'b1;

    // Fill the FIFO with the output stopped, then let it run
    sink_hold = 1'b1;
    gap_percent = 0;
    repeat (3000) @(posedge clk_core);
    if (moment_valid != 4'b1111) begin
      fail("sources not all waiting with the output stopped");
    end
    sink_hold = 1'b0;
    gap_percent = 30;

    // Output held ready: one word every two cycles
    repeat (3000) @(posedge clk_core);
    ready_percent = 100;
    cycles = 0;
    while (received < 4 * Records && cycles < 100000) begin
      @(posedge clk_core);
      cycles++;
    end
    repeat (20) @(posedge clk_core);

    if (received != 4 * Records || pulses != received) begin
      fail($sformatf("%0d records out, %0d record pulses, %0d sent", received, pulses, 4 * Records));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
