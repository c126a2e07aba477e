`timescale 1ns/1ps

module abf_top_directed_tb;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fabric_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic [63:0] snap_tdata = '0;
  logic        snap_tvalid = 1'b0;
  logic        snap_tready;
  logic        snap_tlast = 1'b0;
  logic [1:0]  snap_tdest = '0;
  logic [15:0] snap_tuser = '0;
  logic [63:0] mom_tdata;
  logic        mom_tvalid;
  logic        mom_tready = 1'b1;
  logic        mom_tlast;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [23:0] scan_out;

  abf_top dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .rst_reg_n    (rst_reg_n),
    .snap_tdata   (snap_tdata),
    .snap_tvalid  (snap_tvalid),
    .snap_tready  (snap_tready),
    .snap_tlast   (snap_tlast),
    .snap_tdest   (snap_tdest),
    .snap_tuser   (snap_tuser),
    .mom_tdata    (mom_tdata),
    .mom_tvalid   (mom_tvalid),
    .mom_tready   (mom_tready),
    .mom_tlast    (mom_tlast),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (24'd0),
    .scan_out     (scan_out)
  );

  // CONSTANTS
  localparam real FABRIC_PERIOD = 10.0;
  localparam real FABRIC_FIRST_EDGE = 8.3;                 // first rising edge of clk_fabric
  localparam real REG_PERIOD = 40.0;
  localparam real FABRIC_RESET_NS = 4.0 * FABRIC_PERIOD;

  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_DELTA = 8'h02;
  localparam logic [7:0] REG_ABORTS = 8'h05;
  localparam logic [7:0] REG_STEER_ADDR = 8'h08;
  localparam logic [7:0] REG_STEER_DATA = 8'h09;
  localparam logic [31:0] ENABLE = 32'h0000_0100;
  localparam int REG_TIMEOUT = 100;

  localparam int STEERING_BASE = 'h40;
  localparam int BEAT_BASE = 'h100;
  localparam int EXPECT_BASE = 'h4000;
  localparam int CASE_WORDS = 'h6000;
  localparam int MAX_ENTRIES = 4096;

  // A solve may take 512 cycles. Seen at the lane ports it also holds the capture register of
  // tx_ and the first bank read of the weight record, so the ports are held to 516.
  localparam int SOLVE_LIMIT = 512;
  localparam int SOLVE_PORT_LIMIT = SOLVE_LIMIT + 1 + 3;

  // Longest bank wait of the intake and the weight record. A covariance beat needs two intake
  // writes and a weight beat one read.
  localparam int BANK_WAIT_LIMIT = 20;
  localparam int INTAKE_GAP_LIMIT = 2 * (BANK_WAIT_LIMIT + 1) + 3;
  localparam int READOUT_STALL_LIMIT = BANK_WAIT_LIMIT + 1 + 3;

  // A bank reads one weight record at a time. A record that follows the other face's record
  // within this many cycles may have waited for it, and its port interval then holds that wait.
  localparam int QUEUE_WINDOW = 40;

  localparam int MUST = 0;                                 // record fates
  localparam int MAY = 1;
  localparam int LOST = 2;

  localparam int TYPE_HEADER = 0;                          // rx_type
  localparam int TYPE_SNAPSHOT = 1;
  localparam int TYPE_WEIGHT = 2;
  localparam int TYPE_COVARIANCE = 0;                      // tx_type

  // CLOCKS
  real core_period = 7.272;
  longint core_cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) $display("clk_core period %0.3f ns", core_period);
    #0.9;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  initial begin
    #11.7;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // SAMPLED PORTS
  // Ports are sampled at the edge and driven DRIVE_DELAY after it, because a nonblocking
  // assignment in an initial block runs as a blocking one in Verilator.
  localparam real DRIVE_DELAY = 0.2;
  logic        mom_tvalid_sampled = 1'b0;
  logic        mom_tready_sampled = 1'b0;
  logic        mom_tlast_sampled = 1'b0;
  logic [63:0] mom_tdata_sampled = '0;
  logic        fabric_reset_sampled = 1'b0;
  logic        snap_tvalid_sampled = 1'b0;
  logic        snap_tready_sampled = 1'b0;

  always_ff @(posedge clk_core) begin
    mom_tvalid_sampled <= mom_tvalid;
    mom_tready_sampled <= mom_tready;
    mom_tlast_sampled <= mom_tlast;
    mom_tdata_sampled <= mom_tdata;
  end

  always_ff @(posedge clk_fabric) begin
    fabric_reset_sampled <= rst_fabric_n;
    snap_tvalid_sampled <= snap_tvalid;
    snap_tready_sampled <= snap_tready;
  end

  task automatic tick_core();
    @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  task automatic tick_fabric();
    @(posedge clk_fabric);
    #(DRIVE_DELAY);
  endtask

  task automatic tick_reg();
    @(posedge clk_reg);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) tick_core();
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (core_cycle < cycle) tick_core();
  endtask

  int loop_start = 0;

  // ERRORS AND END OF RUN
  string test_name = "record_wait";
  int error_count = 0;
  string first_error = "";
  real watchdog_ns = 4.0e6;

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 25) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s (%0d errors)", first_error, error_count);
    $finish;
  endtask

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still busy after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  // CASE FILE
  logic [63:0] case_memory [CASE_WORDS];
  int case_records = 0;
  logic [15:0] case_delta = '0;

  task automatic load_case(input string name);
    $readmemh({"tests/cases/top_", name, ".hex"}, case_memory);
    case_records = int'(case_memory[0][63:32]);
    case_delta = case_memory[1][47:32];
    if (case_records == 0) fail({"case file tests/cases/top_", name, ".hex is missing or empty"});
  endtask

  // SCOREBOARD
  logic [63:0] expect_words [MAX_ENTRIES][8];
  int     entry_face [MAX_ENTRIES];
  int     entry_gate [MAX_ENTRIES];
  int     entry_fate [MAX_ENTRIES];
  bit     entry_received [MAX_ENTRIES];
  longint entry_arrival [MAX_ENTRIES];
  int     entry_accepted [MAX_ENTRIES];
  longint entry_first_accept_cycle [MAX_ENTRIES];
  longint entry_last_accept_cycle [MAX_ENTRIES];
  real    entry_last_accept_ns [MAX_ENTRIES];
  int     entry_of_key [int];
  int     entry_count = 0;
  int     must_outstanding = 0;
  int     received_count = 0;
  longint last_progress_cycle = 0;

  function automatic int record_key(input int face, input int gate);
    return face * 65536 + gate;
  endfunction

  function automatic int new_entry(input int record, input int gate_offset);
    int entry;
    logic [15:0] gate;
    entry = entry_count;
    if (entry >= MAX_ENTRIES) begin
      fail("scoreboard full");
      return 0;
    end
    entry_count++;
    for (int w = 0; w < 8; w++) expect_words[entry][w] = case_memory[EXPECT_BASE + 16 * record + w];
    gate = expect_words[entry][0][15:0] + 16'(gate_offset);
    expect_words[entry][0][15:0] = gate;
    entry_face[entry] = int'(expect_words[entry][0][17:16]);
    entry_gate[entry] = int'(gate);
    entry_fate[entry] = MUST;
    entry_received[entry] = 1'b0;
    entry_arrival[entry] = 0;
    entry_accepted[entry] = 0;
    entry_first_accept_cycle[entry] = 0;
    entry_last_accept_cycle[entry] = 0;
    entry_last_accept_ns[entry] = 0.0;
    if (entry_of_key.exists(record_key(entry_face[entry], entry_gate[entry])))
      fail($sformatf("bench reuses face %0d gate 0x%04h", entry_face[entry], gate));
    entry_of_key[record_key(entry_face[entry], entry_gate[entry])] = entry;
    must_outstanding++;
    return entry;
  endfunction

  function automatic void set_fate(input int entry, input int fate);
    if (entry_fate[entry] == MUST && !entry_received[entry]) must_outstanding--;
    if (fate == MUST && !entry_received[entry]) must_outstanding++;
    entry_fate[entry] = fate;
  endfunction

  function automatic string record_name(input int face, input int gate);
    return $sformatf("face %0d gate 0x%04h", face, gate);
  endfunction

  function automatic void check_record(input logic [63:0] words [8]);
    int face;
    int gate;
    int entry;
    face = int'(words[0][17:16]);
    gate = int'(words[0][15:0]);
    received_count++;
    last_progress_cycle = core_cycle;
    if (!entry_of_key.exists(record_key(face, gate))) begin
      fail($sformatf("unexpected record %s", record_name(face, gate)));
      return;
    end
    entry = entry_of_key[record_key(face, gate)];
    if (entry_received[entry]) begin
      fail($sformatf("record %s came out twice", record_name(face, gate)));
      return;
    end
    if (entry_fate[entry] == MUST) must_outstanding--;
    if (entry_fate[entry] == LOST) fail($sformatf("record %s came out although it was cut", record_name(face, gate)));
    entry_received[entry] = 1'b1;
    entry_arrival[entry] = core_cycle;
    for (int w = 0; w < 8; w++) begin
      if (words[w] !== expect_words[entry][w]) begin
        fail($sformatf("record %s word %0d is %016h, expected %016h", record_name(face, gate), w, words[w],
                       expect_words[entry][w]));
        break;
      end
    end
  endfunction

  // MOMENT OUTPUT
  initial begin : moment_monitor
    logic [63:0] words [8];
    int count;
    count = 0;
    forever begin
      tick_core();
      if (mom_tvalid_sampled && mom_tready_sampled) begin
        words[count] = mom_tdata_sampled;
        if (mom_tlast_sampled !== (count == 7))
          fail($sformatf("mom_tlast is %b on word %0d of a record", mom_tlast_sampled, count));
        count++;
        if (count == 8 || mom_tlast_sampled) begin
          if (count == 8) check_record(words);
          count = 0;
        end
      end
    end
  end

  // SNAPSHOT INPUT
  typedef struct packed {
    logic [63:0] data;
    logic [15:0] user;
    logic [1:0]  dest;
    logic        last;
    logic        record_start;
    logic [15:0] gap;
    logic [31:0] entry;
    logic [7:0]  index;
  } beat_t;

  beat_t beat_queue [$];
  beat_t presented;
  bit presenting = 1'b0;
  int gap_count = 0;
  int open_entry = -1;
  int accepted_beats = 0;

  function automatic void note_accepted(input beat_t beat);
    int entry;
    entry = int'($signed(beat.entry));
    accepted_beats++;
    last_progress_cycle = core_cycle;
    if (entry < 0) return;
    if (entry_accepted[entry] == 0) entry_first_accept_cycle[entry] = core_cycle;
    entry_accepted[entry]++;
    entry_last_accept_cycle[entry] = core_cycle;
    entry_last_accept_ns[entry] = $realtime;
    open_entry = beat.last ? -1 : entry;
  endfunction

  // Upstream drops the rest of a cut record
  function automatic void abandon_open_record();
    if (presenting && presented.record_start) beat_queue.push_front(presented);
    presenting = 1'b0;
    if (open_entry >= 0) begin
      while (beat_queue.size() > 0 && int'($signed(beat_queue[0].entry)) == open_entry
             && !beat_queue[0].record_start) void'(beat_queue.pop_front());
    end
    open_entry = -1;
    gap_count = 0;
  endfunction

  initial begin : snapshot_driver
    forever begin
      tick_fabric();

      // handshake
      if (presenting && snap_tvalid_sampled && snap_tready_sampled) begin
        note_accepted(presented);
        presenting = 1'b0;
      end
      if (!rst_fabric_n) begin
        abandon_open_record();
        snap_tvalid = 1'b0;
        continue;
      end

      // next beat
      if (!presenting) begin
        snap_tvalid = 1'b0;
        if (beat_queue.size() == 0) continue;
        if (gap_count < int'(beat_queue[0].gap)) begin
          gap_count++;
          continue;
        end
        presented = beat_queue.pop_front();
        gap_count = 0;
        presenting = 1'b1;
        snap_tvalid = 1'b1;
        snap_tdata = presented.data;
        snap_tlast = presented.last;
        snap_tdest = presented.dest;
        snap_tuser = presented.user;
      end
    end
  end

  // Whole record under a gate offset
  function automatic int enqueue_record(input int record, input int gate_offset, input int gap);
    int entry;
    beat_t beat;
    logic [63:0] control;
    entry = new_entry(record, gate_offset);
    for (int n = loop_start; n < 64; n++) begin
      control = case_memory[BEAT_BASE + 2 * (64 * record + n) + 1];
      beat.data = case_memory[BEAT_BASE + 2 * (64 * record + n)];
      beat.user = control[15:0] + 16'(gate_offset);
      beat.dest = control[17:16];
      beat.last = control[18];
      beat.record_start = (n == 0);
      beat.gap = (n == 0) ? 16'(gap) : 16'd0;
      beat.entry = 32'(entry);
      beat.index = 8'(n);
      beat_queue.push_back(beat);
    end
    return entry;
  endfunction

  // Whole record with snap_tvalid low for `pause` clk_fabric cycles before a beat
  function automatic int enqueue_paused(input int record, input int gate_offset, input int pause_beat, input int pause);
    int entry;
    entry = enqueue_record(record, gate_offset, 0);
    beat_queue[beat_queue.size() - 64 + pause_beat].gap = 16'(pause);
    return entry;
  endfunction

  // Gate-major record of the workload case
  function automatic int workload_record(input int face, input int number);
    return 4 * (number % (case_records / 4)) + face;
  endfunction

  task automatic wait_accepted_whole(input int entry);
    longint start;
    start = core_cycle;
    while (entry_accepted[entry] < 64 && core_cycle - start < 40000) tick_core();
    if (entry_accepted[entry] < 64) fail($sformatf("record %s was never taken whole",
                                                   record_name(entry_face[entry], entry_gate[entry])));
  endtask

  task automatic wait_for_records(input string label);
    last_progress_cycle = core_cycle;
    while (must_outstanding > 0) begin
      tick_core();
      if (core_cycle - last_progress_cycle > 20000) begin
        fail($sformatf("%s: no progress for 20000 cycles, %0d records missing", label, must_outstanding));
        return;
      end
    end
    wait_core(200);
  endtask

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    tick_reg();
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    while (!reg_ack && cycles <= REG_TIMEOUT) begin
      tick_reg();
      cycles++;
    end
    if (!reg_ack) fail($sformatf("register access to 0x%02h not acknowledged", address));
    read_data = reg_rdata;
    tick_reg();
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack && cycles <= REG_TIMEOUT) begin
      tick_reg();
      cycles++;
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic power_up();
    #1.0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    rst_reg_n = 1'b0;
    #250.0;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) tick_reg();
  endtask

  task automatic configure();
    reg_write(REG_STEER_ADDR, 32'd0);
    for (int i = loop_start; i < 128; i++) reg_write(REG_STEER_DATA, case_memory[STEERING_BASE + i][31:0]);
    reg_write(REG_DELTA, {16'd0, case_delta});
    reg_write(REG_CONTROL, ENABLE);
  endtask

  // LANE LINKS
  logic [3:0]  lane_rx_valid;
  logic [3:0]  lane_rx_ready;
  logic [3:0]  lane_rx_last;
  logic [1:0]  lane_rx_type [4];
  logic [63:0] lane_rx_data [4];
  logic [3:0]  lane_tx_valid;
  logic [3:0]  lane_tx_last;
  logic [1:0]  lane_tx_type [4];
  logic [63:0] lane_tx_data [4];

  assign lane_rx_valid = {dut.u_lane3.rx_valid, dut.u_lane2.rx_valid, dut.u_lane1.rx_valid, dut.u_lane0.rx_valid};
  assign lane_rx_ready = {dut.u_lane3.rx_ready, dut.u_lane2.rx_ready, dut.u_lane1.rx_ready, dut.u_lane0.rx_ready};
  assign lane_rx_last = {dut.u_lane3.rx_last, dut.u_lane2.rx_last, dut.u_lane1.rx_last, dut.u_lane0.rx_last};
  assign lane_rx_type[0] = dut.u_lane0.rx_type;
  assign lane_rx_type[1] = dut.u_lane1.rx_type;
  assign lane_rx_type[2] = dut.u_lane2.rx_type;
  assign lane_rx_type[3] = dut.u_lane3.rx_type;
  assign lane_rx_data[0] = dut.u_lane0.rx_data;
  assign lane_rx_data[1] = dut.u_lane1.rx_data;
  assign lane_rx_data[2] = dut.u_lane2.rx_data;
  assign lane_rx_data[3] = dut.u_lane3.rx_data;
  assign lane_tx_valid = {dut.u_lane3.tx_valid, dut.u_lane2.tx_valid, dut.u_lane1.tx_valid, dut.u_lane0.tx_valid};
  assign lane_tx_last = {dut.u_lane3.tx_last, dut.u_lane2.tx_last, dut.u_lane1.tx_last, dut.u_lane0.tx_last};
  assign lane_tx_type[0] = dut.u_lane0.tx_type;
  assign lane_tx_type[1] = dut.u_lane1.tx_type;
  assign lane_tx_type[2] = dut.u_lane2.tx_type;
  assign lane_tx_type[3] = dut.u_lane3.tx_type;
  assign lane_tx_data[0] = dut.u_lane0.tx_data;
  assign lane_tx_data[1] = dut.u_lane1.tx_data;
  assign lane_tx_data[2] = dut.u_lane2.tx_data;
  assign lane_tx_data[3] = dut.u_lane3.tx_data;

  // Record times at the lane ports, by lane and gate
  longint covariance_first_at [int];
  longint covariance_last_at [int];
  longint weight_first_at [int];
  longint weight_last_at [int];
  longint weight_words_end_at [int];                       // beat 15, the last weight word
  bit     weight_after_snapshot [int];                     // first weight beat right behind a snapshot record
  longint weight_snapshot_end [int];
  longint snapshot_first_at [int];

  // Link state
  bit     tx_open [4];
  int     tx_kind [4];
  int     tx_gate [4];
  longint tx_previous_beat [4];
  bit     rx_open [4];
  int     rx_kind [4];
  int     rx_gate [4];
  longint rx_record_start [4];
  int     rx_beats [4];
  longint rx_words_end [4];
  int     rx_stall_run [4];
  longint rx_snapshot_end [4];
  logic [2:0] rx_ready_history [4];
  bit     links_armed = 1'b0;

  // Worst figures of the run
  int intake_gap_worst = 0;
  int readout_stall_worst = 0;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      tx_open[lane] = 1'b0;
      tx_kind[lane] = 0;
      tx_gate[lane] = 0;
      tx_previous_beat[lane] = 0;
      rx_open[lane] = 1'b0;
      rx_kind[lane] = 0;
      rx_gate[lane] = 0;
      rx_record_start[lane] = 0;
      rx_beats[lane] = 0;
      rx_words_end[lane] = 0;
      rx_stall_run[lane] = 0;
      rx_snapshot_end[lane] = -1000;
      rx_ready_history[lane] = '0;
    end
  end

  always @(posedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!links_armed || !rst_core_n) begin
        tx_open[lane] = 1'b0;
        rx_open[lane] = 1'b0;
        rx_stall_run[lane] = 0;
        continue;
      end

      // tx_ into the intake
      if (lane_tx_valid[lane]) begin
        if (!tx_open[lane]) begin
          tx_open[lane] = 1'b1;
          tx_kind[lane] = int'(lane_tx_type[lane]);
          tx_gate[lane] = int'(lane_tx_data[lane][15:0]);
          if (tx_kind[lane] == TYPE_COVARIANCE) covariance_first_at[record_key(lane, tx_gate[lane])] = core_cycle;
        end else if (tx_kind[lane] == TYPE_COVARIANCE) begin
          if (int'(core_cycle - tx_previous_beat[lane]) > intake_gap_worst)
            intake_gap_worst = int'(core_cycle - tx_previous_beat[lane]);
          if (core_cycle - tx_previous_beat[lane] > INTAKE_GAP_LIMIT)
            fail($sformatf("lane %0d: covariance beats %0d cycles apart on tx_, more than %0d", lane,
                           core_cycle - tx_previous_beat[lane], INTAKE_GAP_LIMIT));
        end
        tx_previous_beat[lane] = core_cycle;
        if (lane_tx_last[lane]) begin
          tx_open[lane] = 1'b0;
          if (tx_kind[lane] == TYPE_COVARIANCE) covariance_last_at[record_key(lane, tx_gate[lane])] = core_cycle;
        end
      end

      // rx_: a cycle without a beat after the lane's ready of two cycles before is a stall of the top
      if (lane_rx_valid[lane]) begin
        if (!rx_open[lane]) begin
          rx_open[lane] = 1'b1;
          rx_kind[lane] = int'(lane_rx_type[lane]);
          rx_record_start[lane] = core_cycle;
          rx_beats[lane] = 0;
          rx_stall_run[lane] = 0;
          if (rx_kind[lane] == TYPE_HEADER)
            snapshot_first_at[record_key(lane, int'(lane_rx_data[lane][15:0]))] = core_cycle;
        end
        rx_stall_run[lane] = 0;
        if (rx_beats[lane] == 15) rx_words_end[lane] = core_cycle;
        rx_beats[lane]++;
        if (lane_rx_last[lane]) begin
          rx_open[lane] = 1'b0;
          if (rx_kind[lane] == TYPE_WEIGHT) begin
            rx_gate[lane] = int'(lane_rx_data[lane][15:0]);
            weight_first_at[record_key(lane, rx_gate[lane])] = rx_record_start[lane];
            weight_last_at[record_key(lane, rx_gate[lane])] = core_cycle;
            weight_words_end_at[record_key(lane, rx_gate[lane])] = rx_words_end[lane];
            weight_after_snapshot[record_key(lane, rx_gate[lane])] =
              (rx_record_start[lane] - rx_snapshot_end[lane] <= READOUT_STALL_LIMIT);
            weight_snapshot_end[record_key(lane, rx_gate[lane])] = rx_snapshot_end[lane];
          end else if (rx_kind[lane] == TYPE_SNAPSHOT || rx_kind[lane] == TYPE_HEADER) begin
            rx_snapshot_end[lane] = core_cycle;
          end
        end else if (rx_kind[lane] == TYPE_HEADER && lane_rx_type[lane] == 2'(TYPE_SNAPSHOT)) begin
          rx_kind[lane] = TYPE_SNAPSHOT;
        end
      end else if (rx_open[lane] && rx_kind[lane] == TYPE_WEIGHT && rx_ready_history[lane][1]) begin
        rx_stall_run[lane]++;
        if (rx_stall_run[lane] > readout_stall_worst) readout_stall_worst = rx_stall_run[lane];
        if (rx_stall_run[lane] == READOUT_STALL_LIMIT + 1)
          fail($sformatf("lane %0d: weight record stalled by the top for more than %0d cycles", lane,
                         READOUT_STALL_LIMIT));
      end
      rx_ready_history[lane] = {rx_ready_history[lane][1:0], lane_rx_ready[lane]};
    end
  end

  // Last covariance beat on tx_ to first weight beat on rx_
  function automatic longint solve_interval(input int lane, input int gate);
    int key;
    key = record_key(lane, gate);
    if (!covariance_last_at.exists(key) || !weight_first_at.exists(key)) begin
      fail($sformatf("lane %0d gate 0x%04h: no covariance or weight record seen on the links", lane, gate));
      return 0;
    end
    return weight_first_at[key] - covariance_last_at[key];
  endfunction

  task automatic report_links(input string label);
    $display("%s: covariance beats at most %0d cycles apart (limit %0d), weight records stalled at most %0d cycles (limit %0d)",
             label, intake_gap_worst, INTAKE_GAP_LIMIT, readout_stall_worst, READOUT_STALL_LIMIT);
    $display("FIGURE intake_gap_cycles %0d", intake_gap_worst);
    $display("FIGURE readout_stall_cycles %0d", readout_stall_worst);
  endtask

  // CALIBRATION
  // The tries place records by the times that one record alone takes. They hold for later
  // records only while nothing else uses the lane and the bank, so each try checks afterwards,
  // from the ports, that it met its case.
  int gate_offset_next = 'h1000;

  function automatic int fresh_offset();
    gate_offset_next += 'h10;
    return gate_offset_next;
  endfunction

  longint covariance_delay [4];
  longint solve_alone [4];
  longint header_delay [4];
  longint latency_alone [4];

  task automatic calibrate(input int face, input int number);
    int entry;
    int key;
    entry = enqueue_record(workload_record(face, number), fresh_offset(), 0);
    wait_for_records($sformatf("calibration of face %0d", face));
    key = record_key(face, entry_gate[entry]);
    covariance_delay[face] = covariance_last_at[key] - entry_last_accept_cycle[entry];
    solve_alone[face] = solve_interval(face, entry_gate[entry]);
    header_delay[face] = snapshot_first_at[key] - entry_first_accept_cycle[entry];
    latency_alone[face] = weight_words_end_at[key] - covariance_last_at[key];
    $display("calibration, face %0d: last input beat to last covariance beat %0d cycles, solve at the ports %0d, last weight word %0d, first input beat to header on rx_ %0d",
             face, covariance_delay[face], solve_alone[face], latency_alone[face], header_delay[face]);
  endtask

  // Record whose last beat is taken near a core cycle
  function automatic longint record_span();
    return longint'($ceil(64.0 * FABRIC_PERIOD / core_period));
  endfunction

  task automatic send_to_finish_at(input int entry_record, input int offset, input longint cycle, output int entry);
    wait_until_cycle(cycle - record_span() - 2);
    entry = enqueue_record(entry_record, offset, 0);
  endtask

  // RUN: RECORD WAIT
  // Face 2's covariance arrives after face 0's solve has ended, while face 0's weights still wait
  // for rx_0 behind a snapshot record. Face 2's solve starts on an idle engine, so its port
  // interval bounds it.
  task automatic run_record_wait();
    int a;
    int b;
    int x;
    int key_a;
    int key_b;
    int key_x;
    longint a_done;
    longint face0_end;
    longint worst;
    int caught;
    int lags [8] = '{2, 8, 16, 32, 48, 64, 4, 20};
    int leads [8] = '{10, 10, 10, 10, 10, 10, 40, 40};

    watchdog_ns = 3.0e6;
    load_case("workload");
    power_up();
    configure();
    links_armed = 1'b1;
    calibrate(0, 0);
    calibrate(2, 0);

    worst = 0;
    caught = 0;
    for (int t = loop_start; t < 8; t++) begin
      a = enqueue_record(workload_record(0, 2 * t + 1), fresh_offset(), 0);
      wait_accepted_whole(a);

      // face 0's solve ends near face0_end, which lane 0's snapshot B must straddle
      a_done = entry_last_accept_cycle[a] + covariance_delay[0];
      face0_end = a_done + solve_alone[0];
      send_to_finish_at(workload_record(2, 2 * t + 1), fresh_offset(), face0_end + lags[t] - covariance_delay[2], x);
      wait_until_cycle(face0_end - leads[t] - header_delay[0]);
      b = enqueue_record(workload_record(0, 2 * t + 2), fresh_offset(), 0);
      wait_for_records($sformatf("record_wait, try %0d", t));

      // conditions of the case, from the lane ports
      key_a = record_key(0, entry_gate[a]);
      key_b = record_key(0, entry_gate[b]);
      key_x = record_key(2, entry_gate[x]);
      if (covariance_last_at[key_x] <= covariance_last_at[key_a] + solve_alone[0]) begin
        $display("record_wait, try %0d: face 2's covariance arrived before face 0's solve could end, not counted", t);
        continue;
      end
      if (!(snapshot_first_at[key_b] < covariance_last_at[key_x] && weight_first_at[key_a] > covariance_last_at[key_x]
            && weight_after_snapshot[key_a])) begin
        $display("record_wait, try %0d: lane 0's rx_ was not busy with a snapshot while face 0's weights waited, not counted", t);
        continue;
      end
      if (weight_first_at[key_a] < weight_first_at[key_x] && weight_last_at[key_a] + QUEUE_WINDOW >= weight_first_at[key_x]) begin
        $display("record_wait, try %0d: face 2's weight record followed face 0's out of the bank, not counted", t);
        continue;
      end
      caught++;
      $display("record_wait, try %0d: face 0 weights waited %0d cycles behind a snapshot record, face 2 solve %0d cycles at the ports",
               t, weight_first_at[key_a] - (covariance_last_at[key_a] + solve_alone[0]), solve_interval(2, entry_gate[x]));
      if (solve_interval(2, entry_gate[x]) > worst) worst = solve_interval(2, entry_gate[x]);
      if (weight_first_at[key_a] - weight_snapshot_end[key_a] > READOUT_STALL_LIMIT)
        fail($sformatf("record_wait, try %0d: face 0's waiting weight record followed the snapshot record after %0d cycles",
                       t, weight_first_at[key_a] - weight_snapshot_end[key_a]));
    end
    if (caught < 6) fail($sformatf("record_wait: only %0d tries met the case", caught));
    $display("FIGURE record_wait_solve_cycles %0d", worst);
    if (worst > SOLVE_PORT_LIMIT)
      fail($sformatf("record_wait: face 2's solve took %0d cycles at the ports, more than %0d", worst, SOLVE_PORT_LIMIT));
    report_links("record_wait");
  endtask

  // PHASE TRIES
  bit release_other = 1'b0;                                // face 1 parked and released at release_offset
  int release_offset = 0;
  longint release_delay = 0;                               // CONTROL write to face 1's solve start
  int weight_phases_seen [$];
  int intake_phases_seen [$];

  // Widest stretch of [low, high] without a try
  function automatic int phase_hole(input int seen [$], input int low, input int high);
    int sorted [$];
    int previous;
    int widest;
    sorted = seen;
    sorted.sort();
    previous = low;
    widest = 0;
    foreach (sorted[i]) begin
      if (sorted[i] < low || sorted[i] > high) continue;
      if (sorted[i] - previous > widest) widest = sorted[i] - previous;
      previous = sorted[i];
    end
    if (high - previous > widest) widest = high - previous;
    return widest;
  endfunction

  // Face 0's solve starts on an idle engine, so its port interval bounds it. A snapshot record
  // on rx_2 holds face 2's previous weight record until cycle `phase` of that solve, and lane
  // 2's next covariance record follows the weights.
  task automatic weight_phase_try(input int phase, input string label, output longint interval, output bit met,
                                  output bit queued);
    int g1;
    int g2;
    int y;
    int z;
    int pause;
    int f;
    longint e2;
    longint c0;
    longint release_at;
    if (release_other) reg_write(REG_CONTROL, ENABLE | 32'h2);
    g1 = enqueue_record(workload_record(2, 1), fresh_offset(), 0);
    g2 = enqueue_record(workload_record(2, 2), fresh_offset(), 0);
    if (release_other) f = enqueue_record(workload_record(1, 1), fresh_offset(), 0);
    wait_accepted_whole(g1);
    e2 = entry_last_accept_cycle[g1] + covariance_delay[2] + solve_alone[2];

    // face 0 starts shortly after face 2 has ended, or later when the weights leave first
    c0 = e2 + ((phase < 0) ? 40 : 12);
    release_at = c0 + release_offset - release_delay;
    if (release_other) begin
      fork
        begin
          wait_until_cycle(release_at);
          reg_write(REG_CONTROL, ENABLE);
        end
      join_none
    end
    send_to_finish_at(workload_record(0, 1), fresh_offset(), c0 - covariance_delay[0], z);
    if (phase <= 56) begin
      wait_until_cycle(c0 + phase - record_span() - header_delay[2] - 4);
      y = enqueue_record(workload_record(2, 3), fresh_offset(), 0);
    end else begin
      pause = int'(real'(c0 + phase - (e2 - 20) - record_span()) * core_period / FABRIC_PERIOD + 0.5);
      wait_until_cycle(e2 - 20 - header_delay[2] - 2);
      y = enqueue_paused(workload_record(2, 3), fresh_offset(), 32, pause);
    end
    wait_for_records($sformatf("%s, weight phase %0d", label, phase));

    c0 = covariance_last_at[record_key(0, entry_gate[z])];
    met = (c0 > covariance_last_at[record_key(2, entry_gate[g1])] + solve_alone[2])
          && (covariance_last_at[record_key(2, entry_gate[g2])] > c0);
    interval = solve_interval(0, entry_gate[z]);
    queued = weight_first_at[record_key(2, entry_gate[g1])] < weight_first_at[record_key(0, entry_gate[z])]
             && weight_last_at[record_key(2, entry_gate[g1])] + QUEUE_WINDOW >= weight_first_at[record_key(0, entry_gate[z])];
    if (!met) begin
      $display("%s, weight phase %0d: face 0's covariance did not meet an idle engine, not counted", label, phase);
      return;
    end
    if (queued) $display("%s, weight phase %0d: face 0's weight record followed face 2's out of the bank", label, phase);
    if (release_other) begin
      if (covariance_last_at[record_key(1, entry_gate[f])] >= release_at)
        fail($sformatf("%s: face 1's covariance was not parked before its release", label));
      $display("%s, weight phase %0d: face 1's solve started at cycle %0d of face 0's", label, phase,
               weight_first_at[record_key(1, entry_gate[f])] - solve_alone[1] - c0);
    end
    weight_phases_seen.push_back(int'(weight_first_at[record_key(2, entry_gate[g1])] - c0));
    intake_phases_seen.push_back(int'(covariance_first_at[record_key(2, entry_gate[g2])] - c0));
    $display("%s, weight phase %0d: face 2 weight record from cycle %0d, lane 2 intake from cycle %0d, face 0 solve %0d cycles at the ports",
             label, phase, weight_first_at[record_key(2, entry_gate[g1])] - c0,
             covariance_first_at[record_key(2, entry_gate[g2])] - c0, interval);
  endtask

  // Lane 2's intake alone from cycle `phase` of face 0's solve. Face 2's record follows face
  // 0's on the one input stream, so the phase is at least about 52.
  task automatic intake_phase_try(input int phase, input string label, output longint interval, output bit met);
    int x;
    int z;
    int gap;
    longint c0;
    z = enqueue_record(workload_record(0, 1), fresh_offset(), 0);
    gap = int'($ceil(real'(phase + 37 - record_span()) * core_period / FABRIC_PERIOD));
    if (gap < 0) gap = 0;
    x = enqueue_record(workload_record(2, 1), fresh_offset(), gap);
    wait_for_records($sformatf("%s, intake phase %0d", label, phase));

    c0 = covariance_last_at[record_key(0, entry_gate[z])];
    met = covariance_last_at[record_key(2, entry_gate[x])] > c0;
    interval = solve_interval(0, entry_gate[z]);
    if (!met) begin
      $display("%s, intake phase %0d: lane 2's covariance came first, not counted", label, phase);
      return;
    end
    intake_phases_seen.push_back(int'(covariance_first_at[record_key(2, entry_gate[x])] - c0));
    $display("%s, intake phase %0d: lane 2 intake from cycle %0d, face 0 solve %0d cycles at the ports",
             label, phase, covariance_first_at[record_key(2, entry_gate[x])] - c0, interval);
  endtask

  // RUN: BANK PHASES
  task automatic run_bank_phases();
    longint interval;
    longint worst;
    bit met;
    bit queued;
    int caught;

    watchdog_ns = 8.0e6;
    load_case("workload");
    power_up();
    configure();
    links_armed = 1'b1;
    calibrate(0, 0);
    calibrate(2, 0);

    worst = 0;
    caught = 0;
    for (int phase = -24; phase <= 88; phase += 8) begin
      weight_phase_try(phase, "bank_phases", interval, met, queued);
      if (!met || queued) continue;
      caught++;
      if (interval > worst) worst = interval;
    end
    if (caught < 12) fail($sformatf("bank_phases: only %0d directed tries met their phase", caught));
    $display("FIGURE bank_phases_solve_cycles %0d", worst);
    if (worst > SOLVE_PORT_LIMIT)
      fail($sformatf("bank_phases: face 0's solve took %0d cycles at the ports, more than %0d", worst, SOLVE_PORT_LIMIT));

    run_sustained();
    report_links("bank_phases");
  endtask

  // Sustained input at the full rate, gate-major. Each lane's next covariance record follows its
  // weights, early in the solve of the bank's other face.
  task automatic run_sustained();
    int first_entry;
    int count;
    int per_gate;
    int worst_gate;
    longint first_arrival;
    longint last_arrival;
    longint estimate;
    longint worst_estimate;
    int gates;
    int base;

    gates = 16;
    base = fresh_offset();
    gate_offset_next += 'h100;
    first_entry = entry_count;
    for (int n = loop_start; n < gates; n++) begin
      for (int face = 0; face < 4; face++) void'(enqueue_record(workload_record(face, n), base + 'h40 * (n / 12), 0));
    end
    wait_for_records("bank_phases, sustained");

    // throughput after each face's first four records
    worst_gate = 0;
    for (int face = loop_start; face < 4; face++) begin
      count = 0;
      first_arrival = 0;
      last_arrival = 0;
      for (int e = first_entry; e < entry_count; e++) begin
        if (entry_face[e] != face || !entry_received[e]) continue;
        if (count == 4) first_arrival = entry_arrival[e];
        last_arrival = entry_arrival[e];
        count++;
      end
      per_gate = int'((last_arrival - first_arrival + longint'(count - 6)) / longint'(count - 5));
      if (per_gate > worst_gate) worst_gate = per_gate;
    end
    $display("FIGURE cycles_per_gate %0d", worst_gate);
    if (worst_gate > 1024) fail($sformatf("bank_phases: %0d core cycles per gate and face, more than 1024", worst_gate));

    // A solve starts at its last covariance beat or after the bank's other face, whose weight
    // record shows that end only when it did not wait behind a snapshot record. The estimate
    // can still read low by the other record's own bank wait.
    worst_estimate = 0;
    for (int n = loop_start; n < gates; n++) begin
      for (int face = 0; face < 4; face++) begin
        int other;
        int gate;
        int other_gate;
        int key;
        int other_key;
        longint start;
        gate = entry_gate[first_entry + 4 * n + face];
        key = record_key(face, gate);
        other = face ^ 2;
        if (!covariance_last_at.exists(key) || !weight_first_at.exists(key)) begin
          fail($sformatf("bank_phases: lane %0d gate 0x%04h missing on the links", face, gate));
          continue;
        end
        start = covariance_last_at[key];
        if (face < 2 && n == 0) other_key = -1;
        else begin
          other_gate = (face < 2) ? entry_gate[first_entry + 4 * (n - 1) + other] : entry_gate[first_entry + 4 * n + other];
          other_key = record_key(other, other_gate);
        end
        if (other_key >= 0 && weight_first_at.exists(other_key) && weight_first_at[other_key] < weight_first_at[key]) begin
          if (weight_after_snapshot[other_key]) continue;
          if (weight_first_at[other_key] > start) start = weight_first_at[other_key];
        end
        estimate = weight_first_at[key] - start;
        if (estimate > worst_estimate) worst_estimate = estimate;
      end
    end
    $display("FIGURE sustained_solve_cycles %0d", worst_estimate);
    if (worst_estimate > SOLVE_PORT_LIMIT)
      fail($sformatf("bank_phases, sustained: a solve took %0d cycles at the ports, more than %0d", worst_estimate,
                     SOLVE_PORT_LIMIT));
  endtask

  // RUN: FABRIC RESET PHASES
  // snap_tready falls with rst_fabric_n, without a clock. A trial asserts the reset at an offset
  // from the clk_fabric edge that takes one beat of a record, then sends a whole record. A record
  // cut at its last beat may come out whole or be aborted, and ABORTS must agree.
  int aborts_must = 0;
  int aborts_either = 0;
  int either_entries [$];

  function automatic real next_fabric_edge(input real now);
    real cycles;
    cycles = $ceil((now - FABRIC_FIRST_EDGE) / FABRIC_PERIOD);
    return FABRIC_FIRST_EDGE + cycles * FABRIC_PERIOD;
  endfunction

  task automatic fabric_reset_trial(input int face, input int beat, input real offset);
    int cut;
    int whole;
    real edge_time;
    real fall;
    longint start;
    cut = enqueue_record(workload_record(face, 1), fresh_offset(), 0);

    // the edge that takes the beat, once it is offered with snap_tready high
    start = core_cycle;
    while (!(presenting && int'(presented.entry) == cut && int'(presented.index) == beat && snap_tready)
           && core_cycle - start < 40000) #0.5;
    if (!(presenting && int'(presented.entry) == cut && int'(presented.index) == beat)) begin
      fail($sformatf("fabric_reset_phase: beat %0d of the trial record was never offered", beat));
      return;
    end
    edge_time = next_fabric_edge($realtime);
    fall = edge_time + offset;
    if (fall > $realtime) #(fall - $realtime);
    rst_fabric_n = 1'b0;
    #(FABRIC_RESET_NS);
    rst_fabric_n = 1'b1;

    // allowed outcome
    if (beat < 63 || entry_accepted[cut] < 64) begin
      set_fate(cut, LOST);
      aborts_must++;
    end else if (fall - (entry_last_accept_ns[cut] - DRIVE_DELAY) >= 4.0 * FABRIC_PERIOD) begin
      set_fate(cut, MUST);
    end else begin
      set_fate(cut, MAY);
      either_entries.push_back(cut);
    end
    $display("fabric_reset_phase: beat %0d, fall %0.3f ns from its edge, %0d beats taken, %s", beat, offset,
             entry_accepted[cut], (entry_fate[cut] == LOST) ? "cut" : (entry_fate[cut] == MUST) ? "kept" : "kept or cut");
    whole = enqueue_record(workload_record(face, 2), fresh_offset(), 0);
  endtask

  // snap_tready low from the third edge of the reset
  int fabric_edges_in_reset = 0;

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) fabric_edges_in_reset <= fabric_edges_in_reset + 1;
    else fabric_edges_in_reset <= 0;
    if (!rst_fabric_n && fabric_edges_in_reset >= 2 && snap_tready !== 1'b0)
      fail("snap_tready high on the third clk_fabric edge after the fabric reset fell or later");
  end

  task automatic run_fabric_reset_phase();
    real mid_offsets [15] = '{-9.0, -7.0, -5.0, -3.0, -1.0, -0.5, -0.001, 0.0, 0.001, 0.5, 1.0, 3.0, 5.0, 7.0, 9.0};
    real last_offsets [23] = '{-9.0, -8.0, -7.0, -6.0, -5.0, -4.0, -3.0, -2.0, -1.0, -0.5, -0.001, 0.0,
                       0.001, 0.5, 1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 7.0, 8.0, 9.0};
    int face;
    int trials;
    logic [31:0] aborts;
    int either_missing;

    watchdog_ns = 8.0e6;
    load_case("workload");
    power_up();
    configure();
    trials = 0;
    face = 0;

    // offsets in ns from the clk_fabric edge that takes beat 1, beat 31 and the last beat
    for (int k = loop_start; k < 2; k++) begin
      foreach (mid_offsets[i]) begin
        fabric_reset_trial(face, (k == 0) ? 1 : 31, mid_offsets[i]);
        trials++;
        face = (face + 1) % 4;
        if (trials % 8 == 0) wait_for_records($sformatf("fabric_reset_phase, after %0d trials", trials));
      end
    end
    foreach (last_offsets[i]) begin
      fabric_reset_trial(face, 63, last_offsets[i]);
      trials++;
      face = (face + 1) % 4;
      if (trials % 8 == 0) wait_for_records($sformatf("fabric_reset_phase, after %0d trials", trials));
    end

    // the last beat four or more clk_fabric cycles before the reset, which keeps the record
    for (int n = loop_start; n < 4; n++) begin
      fabric_reset_trial(face, 63, 40.0 + 10.0 * n + 0.5);
      trials++;
      face = (face + 1) % 4;
    end
    wait_for_records("fabric_reset_phase, end");
    wait_core(2000);

    either_missing = 0;
    foreach (either_entries[i]) if (!entry_received[either_entries[i]]) either_missing++;
    reg_read(REG_ABORTS, aborts);
    $display("fabric_reset_phase: %0d trials, %0d records cut before their last beat, %0d cut at it of which %0d aborted, ABORTS %0d",
             trials, aborts_must, either_entries.size(), either_missing, aborts);
    if (int'(aborts) != aborts_must + either_missing)
      fail($sformatf("fabric_reset_phase: ABORTS reads %0d, expected %0d, the cut records and the ones cut at their last beat that did not come out",
                     aborts, aborts_must + either_missing));
  endtask

  // RUN: PHASE SWEEP
  // Both kinds of try over the whole solve, +stride=N core cycles apart
  task automatic run_phase_sweep();
    int stride;
    longint interval;
    longint worst_weight;
    longint worst_intake;
    longint worst_queued;
    bit met;
    bit queued;
    int caught;
    int tries;

    stride = 4;
    void'($value$plusargs("stride=%d", stride));
    watchdog_ns = 4.0e7;
    load_case("workload");
    power_up();
    configure();
    links_armed = 1'b1;
    calibrate(0, 0);
    calibrate(2, 0);

    worst_weight = 0;
    worst_queued = 0;
    caught = 0;
    tries = 0;
    for (int phase = -32; phase <= 500; phase += stride) begin
      weight_phase_try(phase, "phase_sweep", interval, met, queued);
      tries++;
      if (!met) continue;
      caught++;
      if (queued && interval > worst_queued) worst_queued = interval;
      if (!queued && interval > worst_weight) worst_weight = interval;
    end
    worst_intake = 0;
    for (int phase = 52; phase <= 508; phase += stride) begin
      intake_phase_try(phase, "phase_sweep", interval, met);
      tries++;
      if (!met) continue;
      caught++;
      if (interval > worst_intake) worst_intake = interval;
    end
    if (caught < tries - 4) fail($sformatf("phase_sweep: only %0d of %0d tries met their phase", caught, tries));
    $display("phase_sweep: widest stretch of the solve without a try, %0d cycles for the weight record, %0d for the intake",
             phase_hole(weight_phases_seen, 0, 480), phase_hole(intake_phases_seen, 0, 480));
    if (phase_hole(weight_phases_seen, 0, 480) > 3 * stride + 4 || phase_hole(intake_phases_seen, 0, 480) > 3 * stride + 4)
      fail("phase_sweep: the tries leave part of the solve without a requester");
    $display("FIGURE phase_sweep_weight_phase_solve_cycles %0d", worst_weight);
    $display("FIGURE phase_sweep_intake_phase_solve_cycles %0d", worst_intake);
    $display("FIGURE phase_sweep_queued_record_cycles %0d", worst_queued);
    if (worst_weight > SOLVE_PORT_LIMIT || worst_intake > SOLVE_PORT_LIMIT)
      fail($sformatf("phase_sweep: face 0's solve took %0d cycles at the ports, more than %0d",
                     (worst_weight > worst_intake) ? worst_weight : worst_intake, SOLVE_PORT_LIMIT));
    report_links("phase_sweep");
  endtask

  // RUN: ENGINE OFFSET
  // Face 1 is parked under HOLD and released so that engine 1 starts its solve, and its steering
  // copy, from about 40 cycles before face 0's to 16 after, while face 2's weight record is held
  // near the start of face 0's solve. The offsets and phases reached are printed, because face
  // 0's last covariance beat moves with the intake's bank waits.
  task automatic run_engine_offset();
    int f;
    longint call;
    longint interval;
    longint worst;
    bit met;
    bit queued;
    int caught;
    int tries;
    int phases [2] = '{20, 40};

    watchdog_ns = 2.0e7;
    load_case("workload");
    power_up();
    configure();
    links_armed = 1'b1;
    calibrate(0, 0);
    calibrate(1, 0);
    calibrate(2, 0);

    // release latency
    reg_write(REG_CONTROL, ENABLE | 32'h2);
    f = enqueue_record(workload_record(1, 2), fresh_offset(), 0);
    while (!covariance_last_at.exists(record_key(1, entry_gate[f]))) tick_core();
    wait_core(100);
    call = core_cycle;
    reg_write(REG_CONTROL, ENABLE);
    wait_for_records("engine_offset, release");
    release_delay = weight_first_at[record_key(1, entry_gate[f])] - solve_alone[1] - call;
    $display("engine_offset: a HOLD release starts the solve %0d cycles after the write is called", release_delay);

    release_other = 1'b1;
    worst = 0;
    caught = 0;
    tries = 0;
    foreach (phases[k]) begin
      for (int offset = -24; offset <= 40; offset += 2) begin
        release_offset = offset;
        weight_phase_try(phases[k], $sformatf("engine_offset %0d", offset), interval, met, queued);
        tries++;
        if (!met || queued) continue;
        caught++;
        if (interval > worst) worst = interval;
      end
    end
    release_other = 1'b0;
    if (caught < tries - 4) fail($sformatf("engine_offset: only %0d of %0d tries met their phase", caught, tries));
    $display("FIGURE engine_offset_solve_cycles %0d", worst);
    if (worst > SOLVE_PORT_LIMIT)
      fail($sformatf("engine_offset: face 0's solve took %0d cycles at the ports, more than %0d", worst, SOLVE_PORT_LIMIT));
    report_links("engine_offset");
  endtask

  // RUN: LOADING
  // Traces near their 17-bit limit at DELTA 0xFFFF. One write clears four HOLD bits, so both
  // engines start in the same cycle.
  task automatic run_loading();
    longint start;
    bit parked;
    watchdog_ns = 2.0e6;
    load_case("fullscale_deltamax");
    power_up();
    configure();
    links_armed = 1'b1;
    for (int round = loop_start; round < 3; round++) begin
      int entries [4];
      reg_write(REG_CONTROL, ENABLE | 32'hF);
      for (int face = 0; face < 4; face++) entries[face] = enqueue_record(4 * round + face, 0, 0);

      // the four covariance records in their intake slots
      start = core_cycle;
      parked = 1'b0;
      while (!parked && core_cycle - start < 20000) begin
        tick_core();
        parked = 1'b1;
        for (int face = 0; face < 4; face++)
          if (!covariance_last_at.exists(record_key(face, entry_gate[entries[face]]))) parked = 1'b0;
      end
      if (!parked) fail("loading: the covariance records never reached the solver");
      wait_core(100);
      reg_write(REG_CONTROL, ENABLE);
      wait_for_records($sformatf("loading, round %0d", round));
      $display("loading, round %0d: first weight beats of faces 0 to 3 in cycles %0d, %0d, %0d, %0d", round,
               weight_first_at[record_key(0, entry_gate[entries[0]])], weight_first_at[record_key(1, entry_gate[entries[1]])],
               weight_first_at[record_key(2, entry_gate[entries[2]])], weight_first_at[record_key(3, entry_gate[entries[3]])]);
    end
  endtask

  // RUN: STATUS BEAT
  // Face 0's weight record waits behind a snapshot record that pauses in mid-record until face
  // 2's solve has ended. The gates differ in E[b] and in the fallback flag.
  task automatic status_beat_try(input int face0_record, input int face2_record, input int snapshot_record);
    int p;
    int q;
    int snapshot;
    int pause;
    longint face0_end;
    p = enqueue_record(face0_record, fresh_offset(), 0);
    wait_accepted_whole(p);
    face0_end = entry_last_accept_cycle[p] + covariance_delay[0] + solve_alone[0];
    send_to_finish_at(face2_record, fresh_offset(), face0_end + 20 - covariance_delay[2], q);
    pause = int'(800.0 * core_period / FABRIC_PERIOD);
    wait_until_cycle(face0_end - 30 - header_delay[0]);
    snapshot = enqueue_paused(snapshot_record, fresh_offset(), 16, pause);
    wait_for_records("status_beat");
    $display("status_beat: face 0 gate 0x%04h (fallback %0d) weights from %0d, face 2 gate 0x%04h (fallback %0d) covariance at %0d and weights from %0d",
             entry_gate[p], expect_words[p][0][18], weight_first_at[record_key(0, entry_gate[p])],
             entry_gate[q], expect_words[q][0][18], covariance_last_at[record_key(2, entry_gate[q])],
             weight_first_at[record_key(2, entry_gate[q])]);
    if (weight_first_at[record_key(0, entry_gate[p])] <= covariance_last_at[record_key(2, entry_gate[q])] + solve_alone[2])
      fail("status_beat: face 0's weight record left before face 2's solve could end");
  endtask

  task automatic run_status_beat();
    watchdog_ns = 2.0e6;
    load_case("workload");
    power_up();
    configure();
    links_armed = 1'b1;
    calibrate(0, 0);
    calibrate(2, 0);
    load_case("exponents");
    configure();

    // face 2 falls back, then both solve with different E[b]
    status_beat_try(0, 9, 2);
    status_beat_try(2, 8, 0);
  endtask

  // RUN: LATENCY
  // Last covariance beat on tx_ to last weight word on rx_, without contention. The lane's own
  // capture and SRAM write come on top, so a pass does not show the lane's figure.
  task automatic run_latency();
    longint worst;
    watchdog_ns = 2.0e6;
    load_case("workload");
    power_up();
    configure();
    links_armed = 1'b1;
    worst = 0;
    for (int face = loop_start; face < 4; face++) begin
      calibrate(face, face + 1);
      if (latency_alone[face] > worst) worst = latency_alone[face];
    end
    $display("FIGURE latency_alone_cycles %0d", worst);
    if (worst > SOLVE_LIMIT)
      fail($sformatf("latency: last covariance beat to last weight word took %0d cycles without contention, more than %0d",
                     worst, SOLVE_LIMIT));
  endtask

  // RUN: NORM PAIRS
  task automatic run_norm_pairs();
    watchdog_ns = 1.0e6;
    load_case("norm_pairs");
    power_up();
    configure();
    links_armed = 1'b1;
    for (int n = loop_start; n < case_records; n++) void'(enqueue_record(n, 0, 0));
    wait_for_records("norm_pairs");
    report_links("norm_pairs");
  endtask

  // RUN: STEERING WRITE ACROSS A CORE RESET
  // The pending access completes after the reset, when STEER_ADDR has returned to 0
  task automatic run_steer_reset();
    logic [31:0] address;
    logic [31:0] entry_zero;
    logic [31:0] entry_target;
    logic [31:0] value;
    int cycles;
    watchdog_ns = 1.0e6;
    load_case("workload");
    power_up();
    configure();
    value = 32'h1234_5678;

    // write pending for entry 0x25 when rst_core_n falls
    reg_write(REG_STEER_ADDR, 32'h25);
    tick_reg();
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = REG_STEER_DATA;
    reg_wdata = value;
    #(2.0);
    rst_core_n = 1'b0;
    #(FABRIC_RESET_NS);
    rst_core_n = 1'b1;
    cycles = 0;
    while (!reg_ack && cycles <= REG_TIMEOUT) begin
      tick_reg();
      cycles++;
    end
    if (!reg_ack) fail("steer_reset: the pending STEER_DATA write was never acknowledged");
    tick_reg();
    reg_req = 1'b0;
    while (reg_ack) tick_reg();

    reg_read(REG_STEER_ADDR, address);
    reg_write(REG_STEER_ADDR, 32'h0);
    reg_read(REG_STEER_DATA, entry_zero);
    reg_write(REG_STEER_ADDR, 32'h25);
    reg_read(REG_STEER_DATA, entry_target);
    $display("steer_reset: STEER_ADDR reads 0x%02h after the reset, entry 0x00 reads 0x%08h, entry 0x25 reads 0x%08h",
             address, entry_zero, entry_target);
    if (address[6:0] !== 7'h01 || entry_zero !== value)
      fail("steer_reset: the pending write did not complete once at STEER_ADDR 0 after the reset");
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    $display("run %s", test_name);
    case (test_name)
      "record_wait": run_record_wait();
      "bank_phases": run_bank_phases();
      "fabric_reset_phase": run_fabric_reset_phase();
      "phase_sweep": run_phase_sweep();
      "engine_offset": run_engine_offset();
      "loading": run_loading();
      "status_beat": run_status_beat();
      "norm_pairs": run_norm_pairs();
      "latency": run_latency();
      "steer_reset": run_steer_reset();
      default: fail({"unknown run ", test_name});
    endcase
    $display("%s: %0d records checked at %0.0f ns", test_name, received_count, $realtime);
    finish_run();
  end

endmodule
