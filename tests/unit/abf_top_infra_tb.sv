// Unit testbench of the top's input, links, output and register port, with each reset.
`timescale 1ns / 1ps

module abf_top_infra_tb;

  // CLOCKS AND RESETS
  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;
  logic clk_reg    = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic rst_reg_n    = 1'b0;

  always #3.636 clk_core = !clk_core;
  always #5.0   clk_fabric = !clk_fabric;
  always #20.0  clk_reg = !clk_reg;

  // PORTS
  logic [63:0] snap_tdata  = '0;
  logic        snap_tvalid = 1'b0;
  logic        snap_tready;
  logic        snap_tlast  = 1'b0;
  logic [1:0]  snap_tdest  = '0;
  logic [15:0] snap_tuser  = '0;
  logic [63:0] mom_tdata;
  logic        mom_tvalid;
  logic        mom_tready  = 1'b0;
  logic        mom_tlast;
  logic        reg_req     = 1'b0;
  logic        reg_we      = 1'b0;
  logic [7:0]  reg_addr    = '0;
  logic [31:0] reg_wdata   = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [23:0] scan_out;
  logic        rx_stall    = 1'b0;
  int          beam_delay  = 40;
  int          solve_delay = 120;

  abf_top_infra_harness dut (
    .clk_core    (clk_core),
    .clk_fabric  (clk_fabric),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .rst_reg_n   (rst_reg_n),
    .snap_tdata  (snap_tdata),
    .snap_tvalid (snap_tvalid),
    .snap_tready (snap_tready),
    .snap_tlast  (snap_tlast),
    .snap_tdest  (snap_tdest),
    .snap_tuser  (snap_tuser),
    .mom_tdata   (mom_tdata),
    .mom_tvalid  (mom_tvalid),
    .mom_tready  (mom_tready),
    .mom_tlast   (mom_tlast),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .rx_stall    (rx_stall),
    .beam_delay  (beam_delay),
    .solve_delay (solve_delay)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic logic [63:0] snapshot_word(logic [1:0] face, logic [15:0] gate, int index);
    return {gate, 6'd0, face, 8'(index), gate ^ 16'h5a5a, 8'(index * 3), 8'hc3};
  endfunction

  function automatic logic [63:0] moment_word(logic [1:0] face, logic [15:0] gate, int index);
    return {8'(index), gate, 6'd0, face, 32'h1234_0000 | 32'(index)};
  endfunction

  // SNAPSHOT SOURCE
  typedef struct {
    logic [63:0] data;
    logic [1:0]  dest;
    logic [15:0] user;
    logic        last;
    int          record;
    int          index;
  } beat_t;

  typedef struct {
    logic [1:0]  face;
    logic [15:0] gate;
    bit          good;
    int          abort_index;   // beat whose acceptance decides an abort, or -1
    int          accepted;
  } record_t;

  beat_t   beats [$];
  record_t records [$];
  int      source_gap_percent = 20;
  bit      source_enabled = 1'b1;
  int      current_record = -1;

  logic [15:0] expected [4][$];
  int expected_aborts  = 0;
  int expected_records = 0;
  int received_records = 0;

  // A record of 64 beats, shaped by the case
  typedef enum int {Good, EarlyLast, NoLast, FaceChange, GateChange, OneBeat} shape_t;

  task automatic add_record(input logic [1:0] face, input logic [15:0] gate, input shape_t shape);
    record_t record;
    int id = records.size();
    int count = 64;
    record.face = face;
    record.gate = gate;
    record.good = (shape == Good);
    record.abort_index = -1;
    record.accepted = 0;
    case (shape)
      EarlyLast:  begin count = 20; record.abort_index = 19; end
      NoLast:     begin count = 64; record.abort_index = 63; end
      FaceChange: begin count = 10; record.abort_index = 9; end
      GateChange: begin count = 30; record.abort_index = 29; end
      OneBeat:    begin count = 1;  record.abort_index = 0; end
      default:    count = 64;
    endcase
    records.push_back(record);
    for (int index = 0; index < count; index++) begin
      beat_t beat;
      beat.data   = snapshot_word(face, gate, index);
      beat.dest   = face;
      beat.user   = gate;
      beat.last   = (index == count - 1) && (shape != NoLast) && (shape != FaceChange) && (shape != GateChange);
      beat.record = id;
      beat.index  = index;
      if (shape == FaceChange && index == count - 1) begin
        beat.dest = face + 2'd1;
      end
      if (shape == GateChange && index == count - 1) begin
        beat.user = gate + 16'd7;
      end
      beats.push_back(beat);
    end
  endtask

  task automatic add_gates(input int first_gate, input int gates);
    for (int gate = first_gate; gate < first_gate + gates; gate++) begin
      for (int face = 0; face < 4; face++) begin
        add_record(2'(face), 16'(gate), Good);
      end
    end
  endtask

  always @(posedge clk_fabric) begin
    if (snap_tvalid && snap_tready) begin
      automatic beat_t beat;
      beat = beats.pop_front();
      records[beat.record].accepted++;
      current_record = beat.record;
      if (records[beat.record].abort_index == beat.index) begin
        expected_aborts++;
      end
      if (records[beat.record].good && beat.last) begin
        expected[beat.dest].push_back(beat.user);
        expected_records++;
      end
      if (beat.last || records[beat.record].abort_index == beat.index) begin
        current_record = -1;
      end
      snap_tvalid <= 1'b0;
    end
    if (!(snap_tvalid && !snap_tready) && rst_fabric_n) begin
      if ((snap_tvalid && snap_tready) || !snap_tvalid) begin
        if (beats.size() != 0 && source_enabled && $urandom_range(99) >= source_gap_percent) begin
          snap_tvalid <= 1'b1;
          snap_tdata  <= beats[0].data;
          snap_tdest  <= beats[0].dest;
          snap_tuser  <= beats[0].user;
          snap_tlast  <= beats[0].last;
        end else begin
          snap_tvalid <= 1'b0;
        end
      end
    end
  end

  // LANE STALLS
  int lane_stall_percent = 0;

  always @(posedge clk_core) begin
    rx_stall <= $urandom_range(99) < lane_stall_percent;
  end

  // MOMENT SINK
  int          sink_ready_percent = 70;
  bit          sink_hold = 1'b0;
  int          word_index = 0;
  logic [1:0]  record_face;
  logic [15:0] record_gate;

  bit word_last_cycle = 1'b0;

  always @(posedge clk_core) begin
    mom_tready <= !sink_hold && ($urandom_range(99) < sink_ready_percent);
    if (mom_tvalid && mom_tready && word_last_cycle) begin
      fail("two moment words in consecutive cycles");
    end
    word_last_cycle = mom_tvalid && mom_tready;
    if (!rst_core_n) begin
      word_index = 0;
    end else if (mom_tvalid && mom_tready) begin
      if (mom_tlast != (word_index == 7)) begin
        fail($sformatf("mom_tlast %0d on word %0d", mom_tlast, word_index));
      end
      if (word_index == 0) begin
        record_face = mom_tdata[17:16];
        record_gate = mom_tdata[15:0];
        if (expected[record_face].size() == 0) begin
          fail($sformatf("unexpected record face %0d gate %0d", record_face, record_gate));
        end else begin
          automatic logic [15:0] gate;
          gate = expected[record_face].pop_front();
          if (gate != record_gate) begin
            fail($sformatf("face %0d: gate %0d came, %0d expected", record_face, record_gate, gate));
          end
        end
        if (mom_tdata[18] != (record_gate[2:0] == 3'd3)) begin
          fail($sformatf("face %0d gate %0d: fallback flag %0d", record_face, record_gate, mom_tdata[18]));
        end
      end else if (mom_tdata != moment_word(record_face, record_gate, word_index)) begin
        fail($sformatf("face %0d gate %0d word %0d: %h", record_face, record_gate, word_index, mom_tdata));
      end
      word_index = (word_index + 1) % 8;
      if (word_index == 0) begin
        received_records++;
      end
    end
  end

  // COLLECTOR TURNS
  // A lane is not served twice in a row while another has a record waiting.
  int last_lane = -1;

  always @(posedge clk_core) begin
    if (rst_core_n && dut.u_collector.take && !dut.u_collector.busy) begin
      if (dut.u_collector.source == 2'(last_lane)
          && (dut.moment_valid & ~(4'b1 << last_lane)) != 4'b0) begin
        fail($sformatf("collector served lane %0d twice with %b waiting", last_lane, dut.moment_valid));
      end
      last_lane = dut.u_collector.source;
    end
  end

  // LINK ARBITERS
  // A weight record waiting at a record boundary goes ahead of a snapshot record.
  logic [3:0] both_waiting = '0;
  int         contests = 0;

  always @(posedge clk_core) begin
    logic [3:0] now_waiting;
    logic [3:0] weight_owner;
    now_waiting  = '0;
    weight_owner = '0;
    now_waiting[0]  = dut.gen_link[0].u_arb.owner == 0 && dut.weight_valid[0] && dut.gen_link[0].u_arb.snap_valid;
    now_waiting[1]  = dut.gen_link[1].u_arb.owner == 0 && dut.weight_valid[1] && dut.gen_link[1].u_arb.snap_valid;
    now_waiting[2]  = dut.gen_link[2].u_arb.owner == 0 && dut.weight_valid[2] && dut.gen_link[2].u_arb.snap_valid;
    now_waiting[3]  = dut.gen_link[3].u_arb.owner == 0 && dut.weight_valid[3] && dut.gen_link[3].u_arb.snap_valid;
    weight_owner[0] = dut.gen_link[0].u_arb.owner == 2;
    weight_owner[1] = dut.gen_link[1].u_arb.owner == 2;
    weight_owner[2] = dut.gen_link[2].u_arb.owner == 2;
    weight_owner[3] = dut.gen_link[3].u_arb.owner == 2;
    if (rst_core_n && (both_waiting & ~weight_owner) != 4'b0) begin
      fail($sformatf("snapshot record taken ahead of a waiting weight record, lanes %b", both_waiting & ~weight_owner));
    end
    if (rst_core_n) begin
      contests += $countones(now_waiting);
    end
    both_waiting = rst_core_n ? now_waiting : 4'b0;
  end

  // PORT RULES
  // snap_tready stays low while either side of the input FIFO is in reset,
  // and reg_ack while the register side is.
  // The fabric reset acts on clock edges after its synchronizer.
  bit fabric_running_before = 1'b0;

  always @(posedge clk_fabric) begin
    if (snap_tready && (!rst_fabric_n || !fabric_running_before || !rst_core_n || !dut.fabric_core_rst_n || !dut.core_rst_n)) begin
      fail("snap_tready high during a reset");
    end
    fabric_running_before = dut.fabric_running;
  end

  // Whether the core had performed the access under test when its reset asserted
  bit performed = 1'b0;
  bit performed_before_core_reset = 1'b0;

  always @(posedge reg_req) begin
    performed = 1'b0;
  end

  always @(posedge clk_core) begin
    if (dut.access_request && dut.access_done) begin
      performed = 1'b1;
    end
  end

  always @(negedge dut.core_rst_n) begin
    performed_before_core_reset = performed;
  end

  // An access that the core performed before its reset may be acknowledged during it
  bit reg_ack_before = 1'b0;
  bit core_reset_before = 1'b0;

  always @(posedge clk_reg) begin
    if (reg_ack && !dut.reg_rst_n) begin
      fail("reg_ack high during the register reset");
    end
    if (reg_ack && !reg_ack_before && core_reset_before && !performed_before_core_reset) begin
      fail("reg_ack rose during a core reset for an access that the core had not performed");
    end
    reg_ack_before    = reg_ack;
    core_reset_before = !rst_core_n || !dut.core_rst_n;
  end

  // REGISTER ACCESS
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int wait_cycles = 0;
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 2000);
    if (!reg_ack) begin
      fail($sformatf("register access 0x%02h never acknowledged", address));
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge clk_reg);
    end while (reg_ack);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    @(posedge clk_reg);
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    @(posedge clk_reg);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, 0x%08h expected", what, address, data, value));
    end
  endtask

  // RESETS
  // Each reset is held for its minimum length, 4 cycles of the slowest clock it clears.
  task automatic fabric_reset(input bit source_follows);
    int cut;
    #($urandom_range(9000) * 1ps);
    rst_fabric_n = 1'b0;
    snap_tvalid  = 1'b0;
    // The source is reset as well and drops the rest of a cut record
    cut = current_record;
    if (cut >= 0 && records[cut].accepted > 0) begin
      expected_aborts++;
      while (beats.size() != 0 && beats[0].record == cut) begin
        void'(beats.pop_front());
      end
    end
    current_record = -1;
    source_enabled = source_follows;
    repeat (4) @(posedge clk_fabric);
    #1.3;
    rst_fabric_n = 1'b1;
  endtask

  task automatic core_reset(input int fabric_cycles = 4);
    int cut;
    #($urandom_range(7000) * 1ps);
    rst_core_n = 1'b0;
    // Everything in flight is lost; the rest of a cut record arrives alone
    for (int face = 0; face < 4; face++) begin
      expected[face].delete();
    end
    expected_aborts  = 0;
    received_records = 0;
    expected_records = 0;
    cut = current_record;
    if (cut >= 0 && records[cut].accepted > 0 && records[cut].good) begin
      records[cut].good = 1'b0;
      records[cut].abort_index = 63;
    end
    repeat (fabric_cycles) @(posedge clk_fabric);
    #2.1;
    rst_core_n = 1'b1;
  endtask

  // All three at once: the source is reset with the fabric side, so nothing is cut
  task automatic all_resets();
    #($urandom_range(9000) * 1ps);
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    rst_reg_n    = 1'b0;
    snap_tvalid  = 1'b0;
    for (int face = 0; face < 4; face++) begin
      expected[face].delete();
    end
    expected_aborts  = 0;
    received_records = 0;
    expected_records = 0;
    if (current_record >= 0) begin
      while (beats.size() != 0 && beats[0].record == current_record) begin
        void'(beats.pop_front());
      end
    end
    current_record = -1;
    repeat (4) @(posedge clk_fabric);
    #1.1;
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    #0.7;
    rst_reg_n = 1'b1;
  endtask

  task automatic reg_reset();
    #($urandom_range(30000) * 1ps);
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    #3.7;
    rst_reg_n = 1'b1;
  endtask

  // CHECKS
  task automatic drain(input int limit_cycles);
    int cycles = 0;
    while ((beats.size() != 0 || received_records != expected_records) && cycles < limit_cycles) begin
      @(posedge clk_core);
      cycles++;
    end
    if (beats.size() != 0 || received_records != expected_records) begin
      fail($sformatf("drain: %0d beats unsent, %0d of %0d records out", beats.size(), received_records, expected_records));
    end
    repeat (200) @(posedge clk_core);
  endtask

  task automatic check_counters(input string what);
    reg_expect(8'h05, 32'(expected_aborts), {what, " ABORTS"});
    reg_expect(8'h06, 32'(received_records), {what, " RECORDS"});
  endtask

  task automatic enable_input();
    reg_write(8'h01, 32'h0000_0100);
  endtask

  int lane_errors;

  function automatic int model_errors();
    return dut.u_lane0.errors + dut.u_lane1.errors + dut.u_lane2.errors + dut.u_lane3.errors + dut.u_solver.errors;
  endfunction

  // SEQUENCE
  logic [31:0] data;
  int          gate_base;
  time         start_time;
  int          beats_before;

  initial begin
    if (!$value$plusargs("seed=%d", gate_base)) begin
      gate_base = 1;
    end
    void'($urandom(gate_base));
    gate_base = 0;

    // Power-up: all three resets together
    repeat (6) @(posedge clk_reg);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    rst_reg_n    = 1'b1;
    repeat (4) @(posedge clk_reg);

    // Registers
    reg_expect(8'h00, 32'h0ABF_0100, "ID");
    reg_expect(8'h01, 32'h0, "CONTROL after reset");
    reg_write(8'h02, 32'hFFFF_1234);
    reg_expect(8'h02, 32'h0000_1234, "DELTA");
    reg_expect(8'h07, 32'h0, "unused index");
    reg_write(8'h07, 32'hFFFF_FFFF);
    reg_expect(8'h07, 32'h0, "unused index after a write");
    reg_write(8'h08, 32'h0000_0020);
    for (int entry = 0; entry < 4; entry++) begin
      reg_write(8'h09, 32'hA000_0000 | 32'(entry));
    end
    reg_expect(8'h08, 32'h0000_0024, "STEER_ADDR after four writes");
    reg_write(8'h08, 32'h0000_0020);
    for (int entry = 0; entry < 4; entry++) begin
      reg_expect(8'h09, 32'hA000_0000 | 32'(entry), "STEER_DATA");
    end
    reg_expect(8'h09, 32'h24 * 32'h0101_0001, "STEER_DATA untouched entry");
    reg_write(8'h08, 32'h0000_007F);
    reg_expect(8'h09, 32'h7F * 32'h0101_0001, "STEER_DATA last entry");
    reg_expect(8'h08, 32'h0000_0000, "STEER_ADDR wraps");

    // Normal traffic, gate-major, with stalls on both links and the output
    $display("PHASE traffic");
    enable_input();
    reg_expect(8'h01, 32'h0000_0100, "CONTROL");
    add_gates(gate_base, 12);
    gate_base += 12;
    drain(200000);
    check_counters("traffic");
    reg_expect(8'h04, 32'h0000_000F, "FLAGS after fallbacks on every face");
    reg_write(8'h04, 32'h0000_0005);
    reg_expect(8'h04, 32'h0000_000A, "FLAGS after clearing faces 0 and 2");
    reg_write(8'h06, 32'h0);
    received_records = 0;
    expected_records = 0;
    reg_expect(8'h06, 32'h0, "RECORDS after a clearing write");

    // One face after another on a slow link: weights and snapshots meet at record ends
    $display("PHASE one face");
    lane_stall_percent = 40;
    solve_delay = 30;
    for (int gate = 0; gate < 16; gate++) begin
      add_record(2'd0, 16'(gate_base + gate), Good);
    end
    gate_base += 16;
    add_gates(gate_base, 4);
    gate_base += 4;
    drain(200000);
    check_counters("one face");
    lane_stall_percent = 0;
    solve_delay = 120;
    reg_write(8'h06, 32'h0);
    received_records = 0;
    expected_records = 0;

    // Hold: face 1 stops being solved and reads held
    $display("PHASE hold");
    reg_write(8'h01, 32'h0000_0102);
    repeat (20) @(posedge clk_reg);
    reg_expect(8'h03, 32'h0000_0002, "STATUS with face 1 held");
    add_gates(gate_base, 2);
    gate_base += 2;
    repeat (3000) @(posedge clk_core);
    if (expected[1].size() == 0) begin
      fail("face 1 records came out while held");
    end
    reg_write(8'h01, 32'h0000_0100);
    drain(100000);

    // Framing: every malformed record is closed, aborted and counted
    $display("PHASE framing");
    add_record(2'd0, 16'(gate_base), EarlyLast);
    add_record(2'd1, 16'(gate_base), NoLast);
    add_record(2'd2, 16'(gate_base), FaceChange);
    add_record(2'd3, 16'(gate_base), GateChange);
    add_record(2'd0, 16'(gate_base + 1), OneBeat);
    add_gates(gate_base + 2, 2);
    add_record(2'd1, 16'(gate_base + 4), NoLast);
    add_record(2'd1, 16'(gate_base + 4), Good);
    gate_base += 6;
    drain(100000);
    check_counters("framing");

    // Output stalled for many gate times with the input saturated
    $display("PHASE backpressure");
    source_gap_percent = 0;
    beam_delay = 0;
    sink_hold = 1'b1;
    add_gates(gate_base, 20);
    gate_base += 20;
    repeat (40000) @(posedge clk_core);
    if (snap_tready) begin
      fail("snap_tready high with the output stalled and every slot full");
    end
    sink_hold = 1'b0;
    drain(400000);
    check_counters("backpressure");
    beam_delay = 40;

    // Sustained input rate with a free output
    $display("PHASE rate");
    sink_ready_percent = 100;
    add_gates(gate_base, 8);
    gate_base += 8;
    beats_before = beats.size();
    start_time = $time;
    while (beats.size() != 0) begin
      @(posedge clk_fabric);
    end
    $display("FIGURE input_beats_per_core_cycle %0.3f", real'(beats_before) / (real'($time - start_time) / 7.272));
    drain(100000);
    source_gap_percent = 20;
    sink_ready_percent = 70;

    // Fabric reset in mid-record, with a record after it
    $display("PHASE fabric reset with traffic");
    add_gates(gate_base, 6);
    gate_base += 6;
    repeat (300 + $urandom_range(500)) @(posedge clk_fabric);
    fabric_reset(1'b1);
    drain(200000);
    check_counters("fabric reset with traffic");

    // Fabric reset while the input is blocked: the first beat after it
    // reaches the demultiplexer with the cut record still open
    $display("PHASE fabric reset under backpressure");
    sink_hold = 1'b1;
    add_gates(gate_base, 24);
    gate_base += 24;
    repeat (30000) @(posedge clk_core);
    $display("cut record %0d, %0d beats waiting, ready %0d", current_record, beats.size(), snap_tready);
    fabric_reset(1'b1);
    repeat (2000) @(posedge clk_core);
    sink_hold = 1'b0;
    drain(400000);
    check_counters("fabric reset under backpressure");

    // Fabric reset in mid-record with nothing after it
    $display("PHASE fabric reset alone");
    source_gap_percent = 0;
    add_gates(gate_base, 2);
    gate_base += 2;
    repeat (100 + $urandom_range(100)) @(posedge clk_fabric);
    fabric_reset(1'b0);
    repeat (300) @(posedge clk_core);
    while (received_records != expected_records) begin
      @(posedge clk_core);
    end
    check_counters("fabric reset alone");
    beats.delete();
    source_enabled = 1'b1;
    source_gap_percent = 20;

    // Snapshot beat in the first cycle after a fabric reset
    $display("PHASE fabric reset, first cycle");
    fabric_reset(1'b1);
    add_gates(gate_base, 1);
    gate_base += 1;
    @(posedge snap_tready);
    drain(100000);
    check_counters("first beat after a fabric reset");

    // Core reset in mid-traffic, registers back to reset values
    $display("PHASE core reset");
    add_gates(gate_base, 6);
    gate_base += 6;
    repeat (400 + $urandom_range(800)) @(posedge clk_fabric);
    core_reset();
    reg_expect(8'h01, 32'h0, "CONTROL after a core reset");
    reg_expect(8'h02, 32'h0, "DELTA after a core reset");
    enable_input();
    drain(200000);
    check_counters("core reset");

    // Register access pending over a core reset completes after it
    $display("PHASE core reset under a register access");
    reg_write(8'h02, 32'h0000_0055);
    fork
      begin
        @(posedge clk_reg);
        reg_access(1'b1, 8'h02, 32'h0000_4321, data);
      end
      begin
        @(posedge clk_reg);
        #1;
        core_reset(40);
      end
    join
    reg_expect(8'h02, 32'h0000_4321, "DELTA written across a core reset");
    fork
      begin
        @(posedge clk_reg);
        reg_access(1'b0, 8'h01, '0, data);
      end
      begin
        @(posedge clk_reg);
        #1;
        core_reset(40);
      end
    join
    if (data !== 32'h0) begin
      fail($sformatf("CONTROL read across a core reset gave 0x%08h", data));
    end
    enable_input();
    reg_write(8'h08, 32'h0000_0010);
    for (int trial = 0; trial < 8; trial++) begin
      fork
        begin
          @(posedge clk_reg);
          reg_access(1'b0, 8'h00, '0, data);
        end
        begin
          repeat ($urandom_range(3)) @(posedge clk_reg);
          core_reset();
        end
      join
      if (data !== 32'h0ABF_0100) begin
        fail($sformatf("ID read around a core reset gave 0x%08h", data));
      end
    end
    // A write that the core has not performed when its reset asserts is done after it, and
    // one that it has performed is not done again
    for (int offset = 0; offset < 48; offset += 3) begin
      fork
        begin
          @(posedge clk_reg);
          reg_access(1'b1, 8'h02, 32'h2000 + 32'(offset), data);
        end
        begin
          @(posedge clk_reg);
          repeat (offset) @(posedge clk_core);
          core_reset();
        end
      join
      reg_expect(8'h02, performed_before_core_reset ? 32'h0 : 32'h2000 + 32'(offset),
                 $sformatf("DELTA written with a core reset %0d cycles in", offset));
    end
    enable_input();
    reg_write(8'h02, 32'h0000_4321);

    // Register reset during a steering write that the host drops in the reset: the write
    // lands once, without an acknowledge
    $display("PHASE register reset");
    reg_write(8'h08, 32'h0000_0040);
    @(posedge clk_reg);
    reg_req   <= 1'b1;
    reg_we    <= 1'b1;
    reg_addr  <= 8'h09;
    reg_wdata <= 32'h5555_AAAA;
    repeat (4) @(posedge clk_reg);
    fork
      reg_reset();
      begin
        repeat (2) @(posedge clk_reg);
        reg_req <= 1'b0;
      end
    join
    // Request in the first cycle after the reset ends
    reg_access(1'b0, 8'h08, '0, data);
    if (data !== 32'h41) begin
      fail($sformatf("STEER_ADDR after a register reset in a write: 0x%08h", data));
    end
    reg_write(8'h08, 32'h0000_0040);
    reg_expect(8'h09, 32'h5555_AAAA, "steering write cut by a register reset");
    reg_expect(8'h02, 32'h0000_4321, "DELTA kept over a register reset");

    // Register reset while traffic runs changes nothing else
    $display("PHASE register reset with traffic");
    add_gates(gate_base, 4);
    gate_base += 4;
    repeat (200) @(posedge clk_core);
    reg_reset();
    drain(200000);
    check_counters("register reset with traffic");

    // All three resets together from the middle of traffic
    $display("PHASE all resets");
    add_gates(gate_base, 4);
    gate_base += 4;
    repeat (500) @(posedge clk_fabric);
    all_resets();
    repeat (10) @(posedge clk_reg);
    enable_input();
    drain(200000);
    check_counters("all resets");

    $display("weight and snapshot records met at %0d record boundaries", contests);
    errors += model_errors();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
