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

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_DELTA = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_FLAGS = 8'h04;
  localparam logic [7:0] REG_ABORTS = 8'h05;
  localparam logic [7:0] REG_RECORDS = 8'h06;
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

  real reg_first_rise = 31.7;                              // first rising edge of clk_reg

  initial begin
    void'($value$plusargs("reg_first_rise_ns=%f", reg_first_rise));
    #(reg_first_rise);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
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
  int moment_word = 0;                                     // words of the current record taken so far
  int moment_cut = 0;                                      // records cut by a core reset
  bit moment_restart = 1'b0;                               // the next word is the first after a core reset
  int restart_words = 0;

  // The first word after a core reset must be word 0 of a record that is still to come
  function automatic void check_restart_word(input logic [63:0] word);
    int key;
    moment_restart = 1'b0;
    restart_words++;
    key = record_key(int'(word[17:16]), int'(word[15:0]));
    if (word[63:24] !== 40'd0 || !entry_of_key.exists(key))
      fail($sformatf("first word on mom_ after a core reset is %016h, not word 0 of a record", word));
    else if (entry_received[entry_of_key[key]])
      fail($sformatf("first word on mom_ after a core reset is %016h, a record that already came out", word));
  endfunction

  initial begin : moment_monitor
    logic [63:0] words [8];
    forever begin
      tick_core();
      if (mom_tvalid_sampled && mom_tready_sampled) begin
        if (moment_restart) check_restart_word(mom_tdata_sampled);
        words[moment_word] = mom_tdata_sampled;
        if (mom_tlast_sampled !== (moment_word == 7))
          fail($sformatf("mom_tlast is %b on word %0d of a record", mom_tlast_sampled, moment_word));
        moment_word++;
        if (moment_word == 8 || mom_tlast_sampled) begin
          if (moment_word == 8) check_record(words);
          moment_word = 0;
        end
      end

      // a core reset cuts the record, which then ends without mom_tlast
      if (!rst_core_n) begin
        if (moment_word > 0) moment_cut++;
        moment_word = 0;
        moment_restart = 1'b1;
      end
    end
  end

  // Stream ports in a core reset
  int valid_in_reset = 0;
  int reset_samples = 0;

  function automatic void check_valid_in_reset(input string when);
    if (rst_core_n) return;
    reset_samples++;
    if (mom_tvalid !== 1'b0) begin
      valid_in_reset++;
      fail($sformatf("mom_tvalid is %b while rst_core_n is low (%s)", mom_tvalid, when));
    end
  endfunction

  // A model started from random values can see clock edges at time 0, so checks begin after it
  always @(posedge clk_core or negedge clk_core) if ($realtime > 0.0) check_valid_in_reset("clk_core edge");

  always @(negedge rst_core_n) begin
    #0.001;
    check_valid_in_reset("1 ps after rst_core_n fell");
  end

  always @(posedge clk_fabric) begin
    if ($realtime > 0.0 && !rst_core_n && snap_tready !== 1'b0)
      fail("snap_tready high at a clk_fabric edge while rst_core_n is low");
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

  // REGISTER PORT RESETS
  localparam real CORE_RESET_NS = 4.0 * FABRIC_PERIOD;
  localparam real REG_RESET_NS = 4.0 * REG_PERIOD;
  localparam real REQUEST_LEAD = 5.0 * REG_PERIOD;         // a reset may start this long before reg_req
  localparam real SETTLE_NS = 0.001;                       // one time step, for the design to take a reset
  localparam real SKEW_NS = 0.2;                           // late leaf of a reset tree
  localparam real REG_EDGE_MARGIN = 0.3;

  logic [31:0] steering_model [128];
  logic [31:0] steering_at_release [128];
  bit          reset_busy = 1'b0;
  int          ack_rises = 0;
  int          trial_acks = 0;                             // rises of reg_ack in the last trial
  int          skewed_resets = 0;                          // resets that moved a signal held late
  int          release_damage = 0;                         // trials with an entry damaged in the reset
  longint      reg_cycle = 0;

  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  always @(posedge reg_ack) ack_rises++;

  // Values forced onto the design while a reset is emulated as late
  logic        enable_held;
  logic        write_held;
  logic [40:0] command_held;

  // The core's copy of a command is sampled on the falling clk_core edge and dated to the rising one
  real         core_rise_ns = 0.0;
  real         command_copied_ns = -1.0;
  logic [40:0] command_copy = '0;
  real         steering_write_ns = -1.0;

  always @(posedge clk_core) begin
    core_rise_ns = $realtime;
    if (dut.u_solver.u_steering.enable && dut.u_solver.u_steering.write && steering_write_ns < 0.0)
      steering_write_ns = $realtime;
  end

  always @(negedge clk_core) begin
    if ({dut.u_reg_port.access_write, dut.u_reg_port.access_address, dut.u_reg_port.access_write_data} !== command_copy
        && command_copied_ns < 0.0) command_copied_ns = core_rise_ns;
    command_copy = {dut.u_reg_port.access_write, dut.u_reg_port.access_address, dut.u_reg_port.access_write_data};
  end

  // Clock edges
  function automatic real core_first_edge();
    return 0.9 + core_period / 2.0;
  endfunction

  function automatic real next_core_edge(input real now);
    return core_first_edge() + ($floor((now - core_first_edge()) / core_period) + 1.0) * core_period;
  endfunction

  function automatic real nearest_core_edge(input real now);
    return core_first_edge() + $floor((now - core_first_edge()) / core_period + 0.5) * core_period;
  endfunction

  function automatic real reg_edge_distance(input real now);
    real phase;
    phase = (now - reg_first_rise) - $floor((now - reg_first_rise) / (REG_PERIOD / 2.0)) * (REG_PERIOD / 2.0);
    return (phase < REG_PERIOD / 4.0) ? phase : REG_PERIOD / 2.0 - phase;
  endfunction

  // Steering entries, read from the macro model without an access
  function automatic logic [31:0] steering_entry(input int entry);
    logic [63:0] word;
    word = dut.u_solver.u_steering.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry / 2];
    return (entry % 2 == 1) ? word[63:32] : word[31:0];
  endfunction

  function automatic void load_steering_model();
    for (int i = 0; i < 128; i++) steering_model[i] = steering_entry(i);
  endfunction

  // First entry outside `first` and `second` that differs from the model, or -1
  function automatic int steering_moved(input int first, input int second);
    for (int i = 0; i < 128; i++)
      if (i != first && i != second && steering_entry(i) !== steering_model[i]) return i;
    return -1;
  endfunction

  function automatic int release_moved(input int first);
    for (int i = 0; i < 128; i++)
      if (i != first && steering_at_release[i] !== steering_model[i]) return i;
    return -1;
  endfunction

  function automatic string moved_note(input int moved);
    string note;
    note = "";
    if (moved >= 0) note = $sformatf(", entry 0x%02h moved", moved);
    return note;
  endfunction

  // Trial value that no entry holds
  function automatic logic [31:0] fresh_value(input int trial);
    logic [31:0] value;
    value = {8'hA5, 24'(trial * 7 + 1)};
    for (int i = 0; i < 128; i++) if (steering_model[i] === value) value = ~value;
    return value;
  endfunction

  // Resets of the minimum length, run beside the host
  task automatic core_reset_pulse(input real fall, input bit skewed);
    logic enable_before;
    logic write_before;
    bit enable_moved;
    bit write_moved;
    if (fall > $realtime) #(fall - $realtime);
    enable_before = dut.u_solver.steer_enable;
    write_before = dut.u_solver.steer_sram_write;
    rst_core_n = 1'b0;
    #(SETTLE_NS);

    // A late leaf of the reset tree: the macro's enable and write keep their old value for
    // SKEW_NS, while its address, data and mask follow the reset at once.
    enable_moved = skewed && (dut.u_solver.steer_enable !== enable_before);
    write_moved = skewed && (dut.u_solver.steer_sram_write !== write_before);
    if (enable_moved || write_moved) begin
      if (enable_before && write_before) skewed_resets++;
      enable_held = enable_before;
      write_held = write_before;
      if (enable_moved) force dut.u_solver.steer_enable = enable_held;
      if (write_moved) force dut.u_solver.steer_sram_write = write_held;
      #(SKEW_NS - SETTLE_NS);
      enable_held = ~enable_before;
      write_held = ~write_before;
      if (enable_moved) begin
        force dut.u_solver.steer_enable = enable_held;
        release dut.u_solver.steer_enable;
      end
      if (write_moved) begin
        force dut.u_solver.steer_sram_write = write_held;
        release dut.u_solver.steer_sram_write;
      end
    end
    #(fall + CORE_RESET_NS - $realtime);
    rst_core_n = 1'b1;
    for (int i = 0; i < 128; i++) steering_at_release[i] = steering_entry(i);
    reset_busy = 1'b0;
  endtask

  task automatic reg_reset_pulse(input real fall);
    if (fall > $realtime) #(fall - $realtime);
    rst_reg_n = 1'b0;
    #(REG_RESET_NS);
    rst_reg_n = 1'b1;
    reset_busy = 1'b0;
  endtask

  // STEER_DATA access from a clk_reg tick, with reg_req held until reg_ack
  task automatic held_access(input bit write, input logic [31:0] data, output logic [31:0] read_data,
                             output bit acked, output real acked_ns);
    int cycles;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = REG_STEER_DATA;
    reg_wdata = data;
    cycles = 0;
    while (!reg_ack && cycles <= REG_TIMEOUT) begin
      tick_reg();
      cycles++;
    end
    acked = reg_ack;
    acked_ns = $realtime;
    read_data = reg_rdata;
    tick_reg();
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack && cycles <= REG_TIMEOUT) begin
      tick_reg();
      cycles++;
    end
  endtask

  // Request to acknowledge, and to the macro's write, without a reset
  task automatic time_access(input int target, input bit write, input logic [31:0] data, output real access_ns,
                             output real write_ns);
    logic [31:0] ignored;
    bit acked;
    real request_at;
    real acked_ns;
    reg_write(REG_STEER_ADDR, 32'(target));
    tick_reg();
    request_at = $realtime;
    steering_write_ns = -1.0;
    held_access(write, data, ignored, acked, acked_ns);
    access_ns = acked_ns - request_at;
    write_ns = steering_write_ns - request_at;
    if (!acked) fail($sformatf("STEER_DATA access at entry 0x%02h not acknowledged without a reset", target));
    load_steering_model();
  endtask

  // One held STEER_DATA access at `target`, with a reset of the core or of the register port
  // starting `start` ns after reg_req rises. With `edge_index` above 0 the start is taken
  // `start` ns from that clk_core edge after reg_req instead, and returned from reg_req.
  task automatic reset_trial(input bit core_domain, input bit skewed, input bit write, input int target,
                             input logic [31:0] value, input int edge_index, inout real start,
                             output logic [31:0] read_data, output bit acked);
    real request_at;
    real acked_ns;
    reg_write(REG_STEER_ADDR, 32'(target));
    tick_reg();
    request_at = $realtime + REQUEST_LEAD;
    if (edge_index > 0) start = next_core_edge(request_at) + (edge_index - 1) * core_period + start - request_at;
    reset_busy = 1'b1;
    fork
      if (core_domain) core_reset_pulse(request_at + start, skewed);
      else reg_reset_pulse(request_at + start);
    join_none
    while ($realtime < request_at - 1.0) tick_reg();
    ack_rises = 0;
    held_access(write, value, read_data, acked, acked_ns);
    while (reset_busy) tick_reg();
    repeat (4) tick_reg();
    trial_acks = ack_rises;
  endtask

  task automatic read_entries(input int target, output logic [31:0] entry_zero, output logic [31:0] entry_target,
                              output logic [31:0] entry_next);
    reg_write(REG_STEER_ADDR, 32'd0);
    reg_read(REG_STEER_DATA, entry_zero);
    reg_write(REG_STEER_ADDR, 32'(target));
    reg_read(REG_STEER_DATA, entry_target);
    reg_read(REG_STEER_DATA, entry_next);
  endtask

  // Failing trials of a sweep, by start
  int  failed_trials = 0;
  real failed_first = 0.0;
  real failed_last = 0.0;

  function automatic void note_failed(input string label, input real start, input string message);
    if (failed_trials == 0) failed_first = start;
    failed_last = start;
    failed_trials++;
    fail($sformatf("%s, start %0.1f ns: %s", label, start, message));
  endfunction

  task automatic report_sweep(input string label, input int trials, input string outcomes);
    $display("%s: %0d trials%s, %0d failed", label, trials, outcomes, failed_trials);
    if (failed_trials > 0)
      $display("%s: failing starts from %0.1f to %0.1f ns after reg_req", label, failed_first, failed_last);
    failed_trials = 0;
  endtask

  // Held STEER_DATA write across a core reset: once at `target` before the reset, which then
  // clears STEER_ADDR, or once at entry 0 after it
  task automatic core_write_trial(input string label, input int target, input int edge_index, input real offset,
                                  input bit skewed, input int trial, inout int performed_prior, inout int performed_later);
    logic [31:0] value;
    logic [31:0] ignored;
    logic [31:0] address;
    logic [31:0] entry_zero;
    logic [31:0] entry_target;
    logic [31:0] entry_next;
    bit acked;
    bit done_before;
    bit done_after;
    int moved;
    real start;
    value = fresh_value(trial);
    start = offset;
    reset_trial(1'b1, skewed, 1'b1, target, value, edge_index, start, ignored, acked);
    moved = release_moved(target);
    if (moved >= 0 || (steering_at_release[target] !== steering_model[target] && steering_at_release[target] !== value))
      release_damage++;
    reg_read(REG_STEER_ADDR, address);
    read_entries(target, entry_zero, entry_target, entry_next);
    done_before = entry_target === value && entry_zero === steering_model[0] && address[6:0] == 7'd0;
    done_after = entry_zero === value && entry_target === steering_model[target] && address[6:0] == 7'd1;
    if (moved >= 0)
      note_failed(label, start, $sformatf("entry 0x%02h reads 0x%08h when the reset ends, was 0x%08h", moved,
                                          steering_at_release[moved], steering_model[moved]));
    else if (steering_at_release[target] !== steering_model[target] && steering_at_release[target] !== value)
      note_failed(label, start, $sformatf("entry 0x%02h reads 0x%08h when the reset ends, neither 0x%08h nor 0x%08h",
                                          target, steering_at_release[target], steering_model[target], value));
    else if (!acked || trial_acks != 1)
      note_failed(label, start, $sformatf("%0d rises of reg_ack, the host saw %0d", trial_acks, acked));
    else if (!(done_before || done_after) || entry_next !== steering_model[target + 1] || steering_moved(0, target) >= 0)
      note_failed(label, start, $sformatf("write of 0x%08h at 0x%02h: entry 0x00 0x%08h, entry 0x%02h 0x%08h, entry 0x%02h 0x%08h, STEER_ADDR 0x%02h%s",
                                          value, target, entry_zero, target, entry_target, target + 1, entry_next,
                                          address, moved_note(steering_moved(0, target))));
    if (done_before) performed_prior++;
    if (done_after) performed_later++;
    load_steering_model();
  endtask

  // RUN: CORE RESET ACROSS A STEERING ACCESS
  // The reset starts from before reg_req rises to after reg_ack, in steps of 1.5 ns
  task automatic run_steer_core_reset_sweep();
    int targets [3] = '{'h29, 'h2E, 'h55};
    real access_ns;
    real write_ns;
    real start;
    real trial_start;
    int trial;
    int performed_prior;
    int performed_later;
    logic [31:0] address;
    logic [31:0] read_data;
    bit acked;
    bit done_before;
    bit done_after;
    int moved;

    watchdog_ns = 3.0e7;
    load_case("workload");
    power_up();
    configure();
    load_steering_model();
    time_access(targets[0], 1'b1, fresh_value(0), access_ns, write_ns);
    $display("steer_core_reset_sweep: a STEER_DATA write takes %0.1f ns from reg_req to reg_ack", access_ns);

    // writes
    trial = 1;
    performed_prior = 0;
    performed_later = 0;
    foreach (targets[t]) begin
      for (start = -CORE_RESET_NS - 20.0; start <= access_ns + 2.0 * REG_PERIOD; start += 1.5) begin
        core_write_trial("steer_core_reset_sweep, write", targets[t], 0, start, 1'b0, trial, performed_prior,
                         performed_later);
        trial++;
      end
    end
    report_sweep("steer_core_reset_sweep, writes", trial - 1,
                 $sformatf(" at entries 0x%02h, 0x%02h and 0x%02h, %0d performed before the reset and %0d after it",
                           targets[0], targets[1], targets[2], performed_prior, performed_later));

    // reads, with entries 0 and 0x29 told apart
    reg_write(REG_STEER_ADDR, 32'd0);
    reg_write(REG_STEER_DATA, 32'h0BAD_0000);
    reg_write(REG_STEER_ADDR, 32'(targets[0]));
    reg_write(REG_STEER_DATA, 32'h0600_D029);
    load_steering_model();
    performed_prior = 0;
    performed_later = 0;
    trial = 0;
    for (start = -CORE_RESET_NS - 20.0; start <= access_ns + 2.0 * REG_PERIOD; start += 1.5) begin
      trial_start = start;
      reset_trial(1'b1, 1'b0, 1'b0, targets[0], '0, 0, trial_start, read_data, acked);
      reg_read(REG_STEER_ADDR, address);
      done_before = read_data === steering_model[targets[0]] && address[6:0] == 7'd0;
      done_after = read_data === steering_model[0] && address[6:0] == 7'd1;
      moved = steering_moved(-1, -1);
      if (!acked || trial_acks != 1)
        note_failed("steer_core_reset_sweep, read", start, $sformatf("%0d rises of reg_ack, the host saw %0d", trial_acks, acked));
      else if (!(done_before || done_after) || moved >= 0 || release_moved(-1) >= 0)
        note_failed("steer_core_reset_sweep, read", start,
                    $sformatf("read at 0x%02h returned 0x%08h (entry 0x00 0x%08h, entry 0x%02h 0x%08h), STEER_ADDR 0x%02h%s",
                              targets[0], read_data, steering_model[0], targets[0], steering_model[targets[0]], address,
                              moved_note(moved)));
      if (done_before) performed_prior++;
      if (done_after) performed_later++;
      load_steering_model();
      trial++;
    end
    report_sweep("steer_core_reset_sweep, reads", trial,
                 $sformatf(" at entry 0x%02h, %0d performed before the reset and %0d after it", targets[0], performed_prior, performed_later));
  endtask

  // RUN: REGISTER RESET ACROSS A STEERING ACCESS
  // Register contents are kept, so a held access is performed once at its own entry, whenever
  // the reset comes.
  task automatic run_steer_reg_reset_sweep();
    int targets [2] = '{'h2B, 'h46};
    real access_ns;
    real write_ns;
    real start;
    real trial_start;
    real drop_at;
    real acked_ns;
    int trial;
    int count;
    int first_done;
    logic [31:0] value;
    logic [31:0] second_value;
    logic [31:0] address;
    logic [31:0] read_data;
    logic [31:0] entry_zero;
    logic [31:0] entry_target;
    logic [31:0] entry_next;
    bit acked;
    bit first_acked;
    int moved;
    int cycles;

    watchdog_ns = 3.0e7;
    load_case("workload");
    power_up();
    configure();
    load_steering_model();
    time_access(targets[0], 1'b1, fresh_value(0), access_ns, write_ns);
    $display("steer_reg_reset_sweep: a STEER_DATA write takes %0.1f ns from reg_req to reg_ack", access_ns);

    // writes
    trial = 1;
    foreach (targets[t]) begin
      for (start = -REG_RESET_NS - 20.0; start <= access_ns + 2.0 * REG_PERIOD; start += 1.5) begin
        value = fresh_value(trial);
        trial_start = start;
        reset_trial(1'b0, 1'b0, 1'b1, targets[t], value, 0, trial_start, read_data, acked);
        reg_read(REG_STEER_ADDR, address);
        read_entries(targets[t], entry_zero, entry_target, entry_next);
        moved = steering_moved(targets[t], -1);
        if (!acked || trial_acks != 1)
          note_failed("steer_reg_reset_sweep, write", start, $sformatf("%0d rises of reg_ack, the host saw %0d", trial_acks, acked));
        else if (entry_target !== value || entry_next !== steering_model[targets[t] + 1] || entry_zero !== steering_model[0]
                 || address[6:0] != 7'(targets[t] + 1) || moved >= 0)
          note_failed("steer_reg_reset_sweep, write", start,
                      $sformatf("write of 0x%08h at 0x%02h: entry 0x%02h 0x%08h, entry 0x%02h 0x%08h, STEER_ADDR 0x%02h%s",
                                value, targets[t], targets[t], entry_target, targets[t] + 1, entry_next, address,
                                moved_note(moved)));
        load_steering_model();
        trial++;
      end
    end
    report_sweep("steer_reg_reset_sweep, writes", trial - 1,
                 $sformatf(" at entries 0x%02h and 0x%02h", targets[0], targets[1]));

    // reads
    count = 0;
    for (start = -REG_RESET_NS - 20.0; start <= access_ns + 2.0 * REG_PERIOD; start += 1.5) begin
      trial_start = start;
      reset_trial(1'b0, 1'b0, 1'b0, targets[0], '0, 0, trial_start, read_data, acked);
      reg_read(REG_STEER_ADDR, address);
      moved = steering_moved(-1, -1);
      if (!acked || trial_acks != 1)
        note_failed("steer_reg_reset_sweep, read", start, $sformatf("%0d rises of reg_ack, the host saw %0d", trial_acks, acked));
      else if (read_data !== steering_model[targets[0]] || address[6:0] != 7'(targets[0] + 1) || moved >= 0)
        note_failed("steer_reg_reset_sweep, read", start,
                    $sformatf("read at 0x%02h returned 0x%08h, entry holds 0x%08h, STEER_ADDR 0x%02h", targets[0],
                              read_data, steering_model[targets[0]], address));
      count++;
    end
    report_sweep("steer_reg_reset_sweep, reads", count, $sformatf(" at entry 0x%02h", targets[0]));

    // The host drops reg_req in the reset and raises a new write in the first clk_reg cycle
    // after it. The first write is performed at most once and the second exactly once.
    count = 0;
    first_done = 0;
    for (start = -20.0; start <= access_ns + 20.0; start += 3.0) begin
      value = fresh_value(trial);
      second_value = ~value;
      trial++;
      reg_write(REG_STEER_ADDR, 32'(targets[1]));
      tick_reg();
      drop_at = $realtime + REQUEST_LEAD + start + REG_RESET_NS / 2.0;
      reset_busy = 1'b1;
      fork
        reg_reset_pulse($realtime + REQUEST_LEAD + start);
      join_none
      repeat (5) tick_reg();
      ack_rises = 0;
      reg_req = 1'b1;
      reg_we = 1'b1;
      reg_addr = REG_STEER_DATA;
      reg_wdata = value;
      while (!reg_ack && $realtime < drop_at) tick_reg();
      first_acked = reg_ack;
      if (first_acked) tick_reg();
      reg_req = 1'b0;
      cycles = 0;
      while (reg_ack && cycles <= REG_TIMEOUT) begin
        tick_reg();
        cycles++;
      end
      while (reset_busy) tick_reg();
      held_access(1'b1, second_value, read_data, acked, acked_ns);
      repeat (4) tick_reg();
      trial_acks = ack_rises;

      reg_read(REG_STEER_ADDR, address);
      read_entries(targets[1], entry_zero, entry_target, entry_next);
      moved = steering_moved(targets[1], targets[1] + 1);
      if (entry_target === value) first_done++;
      if (!acked || trial_acks != (first_acked ? 2 : 1))
        note_failed("steer_reg_reset_sweep, new request", start,
                    $sformatf("%0d rises of reg_ack, the host saw %0d for its first write and %0d for its second", trial_acks,
                              first_acked, acked));
      else if (!((entry_target === value && entry_next === second_value && address[6:0] == 7'(targets[1] + 2))
                 || (!first_acked && entry_target === second_value && entry_next === steering_model[targets[1] + 1]
                     && address[6:0] == 7'(targets[1] + 1))) || moved >= 0)
        note_failed("steer_reg_reset_sweep, new request", start,
                    $sformatf("writes of 0x%08h and 0x%08h from 0x%02h: entry 0x%02h 0x%08h, entry 0x%02h 0x%08h, STEER_ADDR 0x%02h",
                              value, second_value, targets[1], targets[1], entry_target, targets[1] + 1, entry_next, address));
      load_steering_model();
      count++;
    end
    $display("steer_reg_reset_sweep, new request: %0d trials, the dropped write performed in %0d, %0d failed", count,
             first_done, failed_trials);
    failed_trials = 0;
  endtask

  // RUN: COMMAND REGISTERS ON A SKEWED REGISTER RESET
  // rst_reg_n falls near the clk_core edge at which the core copies a STEER_DATA write, and the
  // host drops reg_req with it. A late set of the command bits that the reset moves keeps its
  // old value for SKEW_NS: one or two of them, counted from the top of {write, address, data},
  // or those of whole registers (`group` bit 2 write_seen, bit 1 address_seen, bit 0
  // write_data_seen).
  function automatic logic [40:0] late_bits(input logic [40:0] moved, input int first, input int second,
                                            input int group);
    logic [40:0] late;
    int rank;
    if (group != 0) return moved & {group[2], {8{group[1]}}, {32{group[0]}}};
    late = '0;
    rank = 0;
    for (int b = 40; b >= 0; b--) begin
      if (!moved[b]) continue;
      if (rank == first || rank == second) late[b] = 1'b1;
      rank++;
    end
    return late;
  endfunction

  function automatic string late_name(input int first, input int second, input int group);
    string name;
    if (group != 0) begin
      name = "late";
      if (group[2]) name = {name, " write_seen"};
      if (group[1]) name = {name, " address_seen"};
      if (group[0]) name = {name, " write_data_seen"};
      return name;
    end
    if (first == second) return $sformatf("late moved bit %0d", first);
    return $sformatf("late moved bits %0d and %0d", first, second);
  endfunction

  task automatic run_command_reset_skew();
    localparam int TARGET = 'h2A;
    localparam logic [31:0] VALUE = 32'h0000_1234;
    localparam logic [31:0] CONTROL_VALUE = ENABLE | 32'hA;
    localparam logic [31:0] DELTA_VALUE = 32'h0000_5A5A;
    real offsets [7] = '{-0.35, -0.25, -0.15, -0.1, -0.05, 0.05, 0.15};
    int firsts [$];
    int seconds [$];
    int groups [$];
    real copy_delay;
    real request_at;
    real predicted;
    real fall;
    real acked_ns;
    logic [40:0] command_before;
    logic [40:0] command_after;
    logic [40:0] late;
    logic [40:0] copied;
    logic [31:0] fill;
    logic [31:0] read_data;
    logic [31:0] control;
    logic [31:0] delta;
    logic [31:0] address;
    bit acked;
    bit performed;
    int trials;
    int performed_count;
    int inside_window;
    int moved;
    bit placed;
    longint dry_cycle;
    int copy_moved;

    watchdog_ns = 3.0e7;
    load_case("workload");
    power_up();
    configure();
    reg_write(REG_CONTROL, CONTROL_VALUE);
    reg_write(REG_DELTA, DELTA_VALUE);
    load_steering_model();

    // late sets: each of the first eight moved bits, each pair of them, and each set of registers
    for (int i = 0; i < 8; i++) begin
      for (int j = i; j < 8; j++) begin
        firsts.push_back(i);
        seconds.push_back(j);
        groups.push_back(0);
      end
    end
    for (int group = 1; group < 8; group++) begin
      firsts.push_back(-1);
      seconds.push_back(-1);
      groups.push_back(group);
    end

    trials = 0;
    performed_count = 0;
    inside_window = 0;
    copy_moved = 0;
    foreach (firsts[p]) begin
      foreach (offsets[k]) begin
        // The dry run dates the copy. The trial follows an even number of clk_reg cycles later,
        // because 40 ns is 5.5 clk_core cycles and an odd number would move the copy by half a
        // cycle. A dry run whose copy would put the fall near a clk_reg edge is repeated one,
        // two or three cycles later, so that one of the retries has the other phase.
        placed = 1'b0;
        for (int attempt = 0; attempt < 4 && !placed; attempt++) begin
          fill = fresh_value(trials);
          repeat (attempt) tick_reg();
          reg_write(REG_STEER_ADDR, TARGET);
          tick_reg();
          request_at = $realtime;
          dry_cycle = reg_cycle;
          command_copied_ns = -1.0;
          held_access(1'b1, fill, read_data, acked, acked_ns);
          if (command_copied_ns < 0.0) begin
            fail("command_reset_skew: the core's copy of the command did not change in the dry run");
            break;
          end
          copy_delay = command_copied_ns - request_at;
          reg_write(REG_STEER_ADDR, TARGET);
          load_steering_model();
          tick_reg();
          if ((reg_cycle - dry_cycle) % 2 != 0) tick_reg();
          predicted = nearest_core_edge($realtime + copy_delay);
          fall = predicted + offsets[k];
          placed = reg_edge_distance(fall) > REG_EDGE_MARGIN;
        end
        if (!placed) begin
          if (command_copied_ns >= 0.0)
            fail($sformatf("command_reset_skew: no clk_reg phase puts the fall %0.2f ns from the copy", offsets[k]));
          continue;
        end
        command_copied_ns = -1.0;
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = REG_STEER_DATA;
        reg_wdata = VALUE;
        #(fall - $realtime);
        command_before = {dut.u_reg_port.write_seen, dut.u_reg_port.address_seen, dut.u_reg_port.write_data_seen};
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
        #(SETTLE_NS);
        command_after = {dut.u_reg_port.write_seen, dut.u_reg_port.address_seen, dut.u_reg_port.write_data_seen};
        late = late_bits(command_before ^ command_after, firsts[p], seconds[p], groups[p]);
        if (late != '0) begin
          skewed_resets++;
          command_held = (command_after & ~late) | (command_before & late);
          force dut.u_reg_port.write_seen = command_held[40];
          force dut.u_reg_port.address_seen = command_held[39:32];
          force dut.u_reg_port.write_data_seen = command_held[31:0];
          #(SKEW_NS - SETTLE_NS);
          command_held = command_after;
          force dut.u_reg_port.write_seen = command_held[40];
          force dut.u_reg_port.address_seen = command_held[39:32];
          force dut.u_reg_port.write_data_seen = command_held[31:0];
          release dut.u_reg_port.write_seen;
          release dut.u_reg_port.address_seen;
          release dut.u_reg_port.write_data_seen;
        end
        #(fall + REG_RESET_NS - $realtime);
        rst_reg_n = 1'b1;
        repeat (8) tick_reg();
        copied = command_copy;
        if (command_copied_ns > fall && command_copied_ns - fall < SKEW_NS) inside_window++;
        if (command_copied_ns > 0.0 && (command_copied_ns - predicted > 0.01 || predicted - command_copied_ns > 0.01)) copy_moved++;

        // checks
        reg_read(REG_CONTROL, control);
        reg_read(REG_DELTA, delta);
        reg_read(REG_STEER_ADDR, address);
        moved = steering_moved(TARGET, -1);
        performed = steering_entry(TARGET) === VALUE;
        if (performed) performed_count++;
        if (control !== CONTROL_VALUE || delta !== DELTA_VALUE)
          fail($sformatf("command_reset_skew, %s, fall %0.2f ns from the copy: CONTROL 0x%08h, DELTA 0x%08h",
                         late_name(firsts[p], seconds[p], groups[p]), fall - predicted, control, delta));
        if (moved >= 0 || (steering_entry(TARGET) !== fill && !performed) || address[6:0] != (performed ? 7'(TARGET + 1) : 7'(TARGET)))
          fail($sformatf("command_reset_skew, %s, fall %0.2f ns from the copy: entry 0x%02h 0x%08h (was 0x%08h), STEER_ADDR 0x%02h%s",
                         late_name(firsts[p], seconds[p], groups[p]), fall - predicted, TARGET, steering_entry(TARGET), fill, address,
                         moved_note(moved)));
        if (control !== CONTROL_VALUE || delta !== DELTA_VALUE || moved >= 0 || address[6:0] != (performed ? 7'(TARGET + 1) : 7'(TARGET)))
          $display("command_reset_skew: the core copied write %0d, address 0x%02h, data 0x%08h", copied[40],
                   copied[39:32], copied[31:0]);
        if (command_copied_ns > 0.0 && command_copied_ns < fall && !performed)
          fail($sformatf("command_reset_skew, %s: the core copied the command %0.2f ns before the reset, and the write was lost",
                         late_name(firsts[p], seconds[p], groups[p]), fall - command_copied_ns));
        if (control !== CONTROL_VALUE) reg_write(REG_CONTROL, CONTROL_VALUE);
        if (delta !== DELTA_VALUE) reg_write(REG_DELTA, DELTA_VALUE);
        load_steering_model();
        trials++;
      end
    end
    $display("command_reset_skew: %0d trials, %0d with a late set held, %0d with the copy inside the late window, %0d with the copy off its predicted edge, write performed in %0d",
             trials, skewed_resets, inside_window, copy_moved, performed_count);
  endtask

  // RUN: STEERING MACRO ON A SKEWED CORE RESET
  // rst_core_n falls 0.3 ns before to 0.1 ns after each clk_core edge of a held STEER_DATA
  // write, and an enable or write of the macro that the reset moves keeps its old value for
  // SKEW_NS. No entry but the target may change while the reset is low.
  task automatic run_steer_macro_reset_skew();
    int targets [3] = '{'h2C, 'h33, 'h6A};
    real offsets [10] = '{-0.3, -0.25, -0.2, -0.15, -0.1, -0.05, -0.02, 0.02, 0.05, 0.1};
    real access_ns;
    real write_ns;
    int edges;
    int trial;
    int performed_prior;
    int performed_later;

    watchdog_ns = 3.0e7;
    load_case("workload");
    power_up();
    configure();
    load_steering_model();
    time_access(targets[0], 1'b1, fresh_value(0), access_ns, write_ns);
    edges = int'($ceil(access_ns / core_period)) + 2;
    $display("steer_macro_reset_skew: a STEER_DATA write takes %0.1f ns from reg_req to reg_ack, the macro takes it %0.1f ns after reg_req, %0d clk_core edges are swept",
             access_ns, write_ns, edges);

    trial = 1;
    performed_prior = 0;
    performed_later = 0;
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      foreach (offsets[k]) begin
        core_write_trial("steer_macro_reset_skew", targets[trial % 3], edge_index, offsets[k], 1'b1, trial,
                         performed_prior, performed_later);
        trial++;
      end
    end
    report_sweep("steer_macro_reset_skew", trial - 1,
                 $sformatf(", %0d with the macro's enable and write held late, %0d performed before the reset and %0d after it",
                           skewed_resets, performed_prior, performed_later));
    $display("steer_macro_reset_skew: %0d trials changed an entry other than the target while the reset was low", release_damage);
  endtask

  // RUN: OVERLAPPING CORE AND REGISTER RESETS
  // A held STEER_DATA write meets a core and a register reset placed close together. The
  // relation of the two resets is judged from the pins and the clk_reg edges, and a trial
  // with a pin within PIN_MARGIN of an edge is judged neither together nor apart.
  localparam int TOGETHER = 0;                             // reset relations
  localparam int APART = 1;
  localparam int BORDER = 2;
  localparam real PIN_MARGIN = 1.0;
  localparam int ACCESS_LIMIT = 20;                        // clk_reg cycles from reg_req to reg_ack
  localparam real ACK_WAIT_NS = 2.0 * ACCESS_LIMIT * REG_PERIOD;

  localparam int PERFORMED_BEFORE = 0;                     // outcomes
  localparam int PERFORMED_AFTER = 1;
  localparam int NOT_PERFORMED = 2;
  localparam int PERFORMED_UNACKED = 3;
  localparam int MISPLACED = 4;
  localparam int ACKED_UNPERFORMED = 5;
  localparam int OUTCOMES = 6;
  localparam int FAULTS = 10;
  localparam string FAULT_MARKS = "WDRUKZPBSN";            // first fault of a trial in the maps

  int pulses_running = 0;

  task automatic reset_window(input bit core_domain, input real fall, input real rise);
    if (fall > $realtime) #(fall - $realtime);
    if (core_domain) rst_core_n = 1'b0;
    else rst_reg_n = 1'b0;
    #(rise - $realtime);
    if (core_domain) rst_core_n = 1'b1;
    else rst_reg_n = 1'b1;
    pulses_running--;
  endtask

  function automatic real reg_rise_after(input real now);
    return reg_first_rise + ($floor((now - reg_first_rise) / REG_PERIOD) + 1.0) * REG_PERIOD;
  endfunction

  // rst_reg_n low at a clk_reg edge and rst_core_n low at some time in the two cycles after it
  function automatic bit counts_together(input real core_fall, input real core_rise, input real reg_fall,
                                         input real reg_rise);
    for (real edge_time = reg_rise_after(reg_fall); edge_time < reg_rise; edge_time += REG_PERIOD)
      if (core_rise > edge_time && core_fall < edge_time + 2.0 * REG_PERIOD) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int reset_relation(input real core_fall, input real core_rise, input real reg_fall,
                                        input real reg_rise);
    bit together;
    real shift;
    together = counts_together(core_fall, core_rise, reg_fall, reg_rise);
    for (int sign = -1; sign <= 1; sign += 2) begin
      shift = sign * PIN_MARGIN;
      if (counts_together(core_fall + shift, core_rise, reg_fall, reg_rise) != together
          || counts_together(core_fall, core_rise + shift, reg_fall, reg_rise) != together
          || counts_together(core_fall, core_rise, reg_fall + shift, reg_rise) != together
          || counts_together(core_fall, core_rise, reg_fall, reg_rise + shift) != together) return BORDER;
    end
    return together ? TOGETHER : APART;
  endfunction

  function automatic string relation_name(input int relation);
    if (relation == TOGETHER) return "together";
    if (relation == APART) return "apart";
    return "on an edge";
  endfunction

  function automatic string fault_name(input int fault);
    case (fault)
      0: return "written twice or at another entry";
      1: return "another entry damaged";
      2: return "reg_ack rose more than once";
      3: return "acknowledged and not performed";
      4: return "held across both resets together and acknowledged";
      5: return "held across both resets together and performed at entry 0, after the core reset";
      6: return "resets apart and not performed once and acknowledged";
      7: return "acknowledged before the resets and not performed once at its entry";
      8: return "next read of STEER_ADDR failed";
      default: return "next STEER_DATA write failed";
    endcase
  endfunction

  // Access without a reset, waiting at most ACCESS_LIMIT clk_reg cycles for reg_ack
  task automatic bounded_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit acked, output int cycles);
    int wait_cycles;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    while (!reg_ack && cycles < ACCESS_LIMIT) begin
      tick_reg();
      cycles++;
    end
    acked = reg_ack;
    read_data = reg_rdata;
    tick_reg();
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack && wait_cycles <= REG_TIMEOUT) begin
      tick_reg();
      wait_cycles++;
    end
    if (reg_ack) fail($sformatf("reg_ack stays high after the request to 0x%02h fell", address));
  endtask

  // Reset shapes, times in ns from the earlier fall
  real   shape_core_at [$];
  real   shape_core_length [$];
  real   shape_reg_at [$];
  real   shape_reg_length [$];
  string shape_name [$];

  function automatic void add_shape(input real core_at, input real core_length, input real reg_at, input real reg_length,
                                    input string name);
    real first;
    first = (core_at < reg_at) ? core_at : reg_at;
    shape_core_at.push_back(core_at - first);
    shape_core_length.push_back(core_length);
    shape_reg_at.push_back(reg_at - first);
    shape_reg_length.push_back(reg_length);
    shape_name.push_back(name);
  endfunction

  int outcome_count [3][OUTCOMES];
  int fault_count [FAULTS];
  int shape_failed [$];
  string relation_map [$];
  string failure_map [$];

  task automatic overlap_trial(input int shape, input real base, input int target, input int trial);
    logic [31:0] value;
    logic [31:0] second_value;
    logic [31:0] address;
    logic [31:0] ignored;
    logic [FAULTS-1:0] faults;
    real request_at;
    real core_fall;
    real core_rise;
    real reg_fall;
    real reg_rise;
    real first_fall;
    real last_rise;
    real deadline;
    real acked_ns;
    real dropped_ns;
    bit acked;
    bit address_acked;
    bit write_acked;
    bit held;
    bit done_target;
    bit done_zero;
    int copies;
    int relation;
    int outcome;
    int cycles;
    int first_fault;
    string timing;
    string written;
    string message;

    value = fresh_value(trial);
    reg_write(REG_STEER_ADDR, 32'(target));
    load_steering_model();
    tick_reg();
    request_at = $realtime + REQUEST_LEAD;
    core_fall = request_at + base + shape_core_at[shape];
    core_rise = core_fall + shape_core_length[shape];
    reg_fall = request_at + base + shape_reg_at[shape];
    reg_rise = reg_fall + shape_reg_length[shape];
    first_fall = (core_fall < reg_fall) ? core_fall : reg_fall;
    last_rise = (core_rise > reg_rise) ? core_rise : reg_rise;
    relation = reset_relation(core_fall, core_rise, reg_fall, reg_rise);
    pulses_running = 2;
    fork
      reset_window(1'b1, core_fall, core_rise);
      reset_window(1'b0, reg_fall, reg_rise);
    join_none

    // held write, dropped after reg_ack or a timeout
    while ($realtime < request_at - 1.0) tick_reg();
    ack_rises = 0;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = REG_STEER_DATA;
    reg_wdata = value;
    deadline = ((last_rise > $realtime) ? last_rise : $realtime) + ACK_WAIT_NS;
    while (!reg_ack && $realtime < deadline) tick_reg();
    acked = reg_ack;
    acked_ns = $realtime;
    tick_reg();
    reg_req = 1'b0;
    dropped_ns = $realtime;
    cycles = 0;
    while (reg_ack && cycles <= REG_TIMEOUT) begin
      tick_reg();
      cycles++;
    end
    while (pulses_running > 0) tick_reg();
    repeat (4) tick_reg();
    trial_acks = ack_rises;
    held = request_at < first_fall && dropped_ns > last_rise;

    // outcome, from the macro array
    faults = '0;
    copies = 0;
    written = "";
    for (int i = 0; i < 128; i++) begin
      if (steering_entry(i) === value) begin
        copies++;
        written = {written, $sformatf(" 0x%02h", i)};
        if (i != 0 && i != target) faults[0] = 1'b1;
      end else if (steering_entry(i) !== steering_model[i]) begin
        faults[1] = 1'b1;
      end
    end
    done_target = steering_entry(target) === value;
    done_zero = steering_entry(0) === value;
    if (copies > 1 || faults[0]) outcome = MISPLACED;
    else if (copies == 0) outcome = acked ? ACKED_UNPERFORMED : NOT_PERFORMED;
    else if (!acked) outcome = PERFORMED_UNACKED;
    else outcome = done_zero ? PERFORMED_AFTER : PERFORMED_BEFORE;
    outcome_count[relation][outcome]++;

    // rules for every trial
    if (copies > 1) faults[0] = 1'b1;
    if (trial_acks > 1) faults[2] = 1'b1;
    if (acked && copies == 0) faults[3] = 1'b1;

    // rules of the reset relation
    if (relation == TOGETHER && held && trial_acks != 0) faults[4] = 1'b1;
    if (relation == TOGETHER && held && done_zero) faults[5] = 1'b1;
    if (relation == APART && (!acked || trial_acks != 1 || copies != 1)) faults[6] = 1'b1;
    if (acked && acked_ns < first_fall && (!done_target || copies != 1 || trial_acks != 1)) faults[7] = 1'b1;

    // a fresh read of STEER_ADDR and a fresh write
    load_steering_model();
    tick_reg();
    bounded_access(1'b0, REG_STEER_ADDR, '0, address, address_acked, cycles);
    if (!address_acked || (copies <= 1 && address[6:0] != 7'(done_zero))) faults[8] = 1'b1;
    second_value = fresh_value(trial + 'h10_0000);
    tick_reg();
    bounded_access(1'b1, REG_STEER_DATA, second_value, ignored, write_acked, cycles);
    if (!write_acked || steering_entry(int'(address[6:0])) !== second_value || steering_moved(int'(address[6:0]), -1) >= 0)
      faults[9] = 1'b1;
    load_steering_model();

    // report
    relation_map[shape] = {relation_map[shape], (relation == TOGETHER) ? "T" : (relation == APART) ? "A" : "e"};
    if (faults == '0) begin
      failure_map[shape] = {failure_map[shape], "."};
      return;
    end
    for (int fault = FAULTS - 1; fault >= 0; fault--) if (faults[fault]) first_fault = fault;
    failure_map[shape] = {failure_map[shape], FAULT_MARKS.substr(first_fault, first_fault)};
    shape_failed[shape]++;
    timing = $sformatf("core %0.2f to %0.2f ns, register %0.2f to %0.2f ns after reg_req (clk_reg rises %0.1f ns after reg_req and every 40 ns)",
                       core_fall - request_at, core_rise - request_at, reg_fall - request_at, reg_rise - request_at,
                       reg_rise_after(request_at) - request_at);
    for (int fault = 0; fault < FAULTS; fault++) begin
      if (!faults[fault]) continue;
      fault_count[fault]++;
      error_count++;
      if (fault_count[fault] > 1) continue;
      message = $sformatf("overlap_reset_sweep, %s: %s, %s, %s%s, value at entries%s, %0d rises of reg_ack%s, STEER_ADDR 0x%02h after the trial",
                          shape_name[shape], fault_name(fault), timing, relation_name(relation),
                          held ? ", held through both" : "", written, trial_acks,
                          acked ? $sformatf(" (seen %0.1f ns after reg_req)", acked_ns - request_at) : "", address);
      if (error_count == 1) first_error = message;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic run_overlap_reset_sweep();
    int targets [3] = '{'h2D, 'h51, 'h6B};
    real core_inside [5] = '{0.0, 30.0, 60.0, 90.0, 120.0};
    real register_around [6] = '{-80.0, -20.0, 0.0, 30.0, 60.0, 90.0};
    real register_gap [11] = '{0.0, 5.0, 10.0, 20.0, 30.0, 40.0, 50.0, 60.0, 80.0, 100.0, 120.0};
    real core_gap [8] = '{-20.0, 0.0, 10.0, 20.0, 40.0, 60.0, 80.0, 120.0};
    real access_ns;
    real write_ns;
    real base;
    int trial;
    int positions;
    int relation_trials;

    watchdog_ns = 3.0e7;
    load_case("workload");
    power_up();
    configure();
    load_steering_model();
    time_access(targets[0], 1'b1, fresh_value(0), access_ns, write_ns);
    $display("overlap_reset_sweep: a STEER_DATA write takes %0.1f ns from reg_req to reg_ack, the macro takes it %0.1f ns after reg_req",
             access_ns, write_ns);

    // core reset of 40 ns inside the register reset, core reset of 100 ns with the register
    // reset before, in or after it, and the register reset first with the core reset at or
    // after its end
    foreach (core_inside[i])
      add_shape(core_inside[i], CORE_RESET_NS, 0.0, REG_RESET_NS, $sformatf("core 40 ns at %0.0f ns into register 160 ns", core_inside[i]));
    foreach (register_around[i])
      add_shape(0.0, 100.0, register_around[i], REG_RESET_NS, $sformatf("register 160 ns at %0.0f ns from core 100 ns", register_around[i]));
    foreach (register_gap[i])
      add_shape(0.0, 100.0, 100.0 + register_gap[i], REG_RESET_NS,
                $sformatf("register 160 ns %0.0f ns after core 100 ns rose", register_gap[i]));
    foreach (core_gap[i])
      add_shape(REG_RESET_NS + core_gap[i], CORE_RESET_NS, 0.0, REG_RESET_NS,
                $sformatf("core 40 ns %0.0f ns after register 160 ns rose", core_gap[i]));
    foreach (shape_name[s]) begin
      shape_failed.push_back(0);
      relation_map.push_back("");
      failure_map.push_back("");
    end
    for (int r = 0; r < 3; r++) for (int o = 0; o < OUTCOMES; o++) outcome_count[r][o] = 0;
    for (int fault = 0; fault < FAULTS; fault++) fault_count[fault] = 0;

    // First fall from 40 ns before reg_req to past reg_ack. The grid is 0.05 ns off the ns, so
    // that no pin changes in the time step of a clk_reg edge, where the order is the simulator's.
    trial = 1;
    foreach (shape_name[s]) begin
      positions = 0;
      for (base = -40.05; base <= access_ns + 10.0; base += 7.3) begin
        overlap_trial(s, base, targets[trial % 3], trial);
        trial++;
        positions++;
      end
    end

    // One character a position, T together, A apart, e a pin on a clk_reg edge, and a failed
    // trial marked with the first letter of FAULT_MARKS that applies
    $display("overlap_reset_sweep: %0d positions a shape, the first fall from -40.05 ns after reg_req in steps of 7.3 ns",
             positions);
    foreach (shape_name[s])
      $display("overlap_reset_sweep: %-48s %s  %s  %0d failed", shape_name[s], relation_map[s], failure_map[s], shape_failed[s]);
    for (int r = 0; r < 3; r++) begin
      relation_trials = 0;
      for (int o = 0; o < OUTCOMES; o++) relation_trials += outcome_count[r][o];
      $display("overlap_reset_sweep: %0d trials %s: %0d performed at the entry and acknowledged, %0d at entry 0 and acknowledged, %0d neither, %0d performed and not acknowledged, %0d performed twice or at another entry, %0d acknowledged and not performed",
               relation_trials, relation_name(r), outcome_count[r][PERFORMED_BEFORE], outcome_count[r][PERFORMED_AFTER],
               outcome_count[r][NOT_PERFORMED], outcome_count[r][PERFORMED_UNACKED], outcome_count[r][MISPLACED],
               outcome_count[r][ACKED_UNPERFORMED]);
    end
    for (int fault = 0; fault < FAULTS; fault++)
      if (fault_count[fault] > 0)
        $display("overlap_reset_sweep: %0d trials %s (%s)", fault_count[fault], fault_name(fault),
                 FAULT_MARKS.substr(fault, fault));
    $display("FIGURE overlap_trials %0d", trial - 1);
    for (int o = 0; o < OUTCOMES; o++) begin
      relation_trials = outcome_count[TOGETHER][o] + outcome_count[APART][o] + outcome_count[BORDER][o];
      case (o)
        PERFORMED_BEFORE: $display("FIGURE overlap_performed_before_acked %0d", relation_trials);
        PERFORMED_AFTER: $display("FIGURE overlap_performed_after_acked %0d", relation_trials);
        NOT_PERFORMED: $display("FIGURE overlap_not_performed_not_acked %0d", relation_trials);
        PERFORMED_UNACKED: $display("FIGURE overlap_performed_not_acked %0d", relation_trials);
        MISPLACED: $display("FIGURE overlap_performed_twice_or_elsewhere %0d", relation_trials);
        default: $display("FIGURE overlap_acked_not_performed %0d", relation_trials);
      endcase
    end
  endtask

  // RUN: POWER-UP AT THE MINIMUM RESET LENGTHS
  bit  request_seen_yet = 1'b0;
  bit  power_up_watch = 1'b0;

  always @(posedge clk_reg or negedge clk_reg) begin
    if ($realtime > 0.0 && power_up_watch && !request_seen_yet && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b at a clk_reg edge without a request", reg_ack));
  end

  always @(posedge reg_req) request_seen_yet = 1'b1;

  // The run starts at time 0, so the resets are low from the start with the clocks running
  task automatic run_power_up_minimum();
    logic [31:0] steering_at_release [128];
    logic [31:0] read_data;
    logic [7:0]  addresses [8] = '{REG_ID, REG_CONTROL, REG_DELTA, REG_STATUS, REG_FLAGS, REG_ABORTS, REG_RECORDS,
                                   REG_STEER_ADDR};
    logic [31:0] reset_values [8] = '{32'h0ABF_0100, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    bit acked;
    int cycles;
    int first_cycles;
    int moved;

    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    rst_reg_n = 1'b0;
    power_up_watch = 1'b1;
    watchdog_ns = 2.0e6;
    load_case("workload");
    $display("power_up_minimum: clk_reg first rises at %0.1f ns", reg_first_rise);
    #0.001;
    $display("power_up_minimum: start state of the register port link %0d, core %0d, go %b, steering entry 0 0x%08h",
             dut.u_reg_port.link_state, dut.u_reg_port.core_state, dut.u_reg_port.go, steering_entry(0));

    #(CORE_RESET_NS - $realtime);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    #(REG_RESET_NS - $realtime);
    rst_reg_n = 1'b1;
    for (int i = 0; i < 128; i++) steering_at_release[i] = steering_entry(i);

    // first access in the first clk_reg cycle after the release
    tick_reg();
    moved = -1;
    for (int i = 0; i < 128 && moved < 0; i++) if (steering_entry(i) !== steering_at_release[i]) moved = i;
    if (moved >= 0) fail($sformatf("power_up_minimum: steering entry 0x%02h changed before the first access", moved));
    $display("power_up_minimum: first request at %0.1f ns", $realtime);
    bounded_access(1'b0, REG_CONTROL, '0, read_data, acked, first_cycles);
    if (!acked) fail($sformatf("power_up_minimum: the first access was not acknowledged within %0d clk_reg cycles", ACCESS_LIMIT));
    else if (read_data !== 32'd0) fail($sformatf("power_up_minimum: CONTROL reads 0x%08h", read_data));
    $display("FIGURE power_up_first_access_cycles %0d", first_cycles);

    // reset values
    foreach (addresses[i]) begin
      tick_reg();
      bounded_access(1'b0, addresses[i], '0, read_data, acked, cycles);
      if (!acked) fail($sformatf("power_up_minimum: read of 0x%02h not acknowledged", addresses[i]));
      else if (read_data !== reset_values[i])
        fail($sformatf("power_up_minimum: register 0x%02h reads 0x%08h, reset value 0x%08h", addresses[i], read_data,
                       reset_values[i]));
    end
    moved = -1;
    for (int i = 0; i < 128 && moved < 0; i++) if (steering_entry(i) !== steering_at_release[i]) moved = i;
    if (moved >= 0) fail($sformatf("power_up_minimum: steering entry 0x%02h changed during the register reads", moved));

    // configuration and one record a face
    configure();
    moved = -1;
    for (int i = 0; i < 128 && moved < 0; i++) if (steering_entry(i) !== case_memory[STEERING_BASE + i][31:0]) moved = i;
    if (moved >= 0) fail($sformatf("power_up_minimum: steering entry 0x%02h does not hold its written value", moved));
    for (int face = 0; face < 4; face++) void'(enqueue_record(workload_record(face, 0), 0, 0));
    wait_for_records("power_up_minimum");
    tick_reg();
    bounded_access(1'b0, REG_RECORDS, '0, read_data, acked, cycles);
    if (!acked || read_data !== 32'd4) fail($sformatf("power_up_minimum: RECORDS reads 0x%08h after four records", read_data));
    tick_reg();
    bounded_access(1'b0, REG_ABORTS, '0, read_data, acked, cycles);
    if (!acked || read_data !== 32'd0) fail($sformatf("power_up_minimum: ABORTS reads 0x%08h", read_data));
  endtask

  // RUN: MOMENT OUTPUT ACROSS A CORE RESET
  // rst_core_n falls while word 0 to 7 of a record is on mom_, at five points of the clk_core
  // cycle, with mom_tready high or holding the word. The first record after each reset comes
  // out whole before the next reset.
  task automatic run_mom_reset_valid();
    real offsets [5] = '{0.3, 1.7, 3.4, 5.2, 7.1};         // from the tick that saw the word
    real lengths [3] = '{CORE_RESET_NS, CORE_RESET_NS, 93.7};
    real fall;
    longint start;
    bit found;
    int number;
    int trials;
    int valid_at_fall;
    int stalled_at_fall;
    int cut_before;
    int cut_in_record;
    int received_before;

    watchdog_ns = 2.0e7;
    load_case("workload");
    power_up();
    configure();
    number = 0;
    trials = 0;
    valid_at_fall = 0;
    stalled_at_fall = 0;
    cut_in_record = 0;
    for (int stall = 0; stall < 2; stall++) begin
      for (int word = 0; word < 8; word++) begin
        foreach (offsets[k]) begin
          received_before = received_count;
          for (int face = 0; face < 4; face++) void'(enqueue_record(workload_record(face, number), fresh_offset(), 0));
          number++;

          // the first record after the last reset whole, then word `word` of a later one
          start = core_cycle;
          while (received_count == received_before && core_cycle - start < 40000) tick_core();
          found = 1'b0;
          while (!found && core_cycle - start < 40000) begin
            tick_core();
            found = mom_tvalid && moment_word == word;
          end
          if (!found) begin
            fail($sformatf("mom_reset_valid: word %0d of a record never came out", word));
            continue;
          end
          if (stall == 1) begin
            mom_tready = 1'b0;
            wait_core(3);
          end

          fall = $realtime + offsets[k];
          #(fall - $realtime);
          if (mom_tvalid) valid_at_fall++;
          if (mom_tvalid && !mom_tready) stalled_at_fall++;
          cut_before = moment_cut;
          rst_core_n = 1'b0;
          #(lengths[trials % 3]);
          rst_core_n = 1'b1;
          mom_tready = 1'b1;
          if (moment_cut > cut_before) cut_in_record++;

          // records in flight are lost, and the ones not yet started must still come out
          for (int e = 0; e < entry_count; e++)
            if (!entry_received[e] && entry_accepted[e] > 0 && entry_fate[e] != LOST) set_fate(e, LOST);
          reg_write(REG_DELTA, {16'd0, case_delta});
          reg_write(REG_CONTROL, ENABLE);
          trials++;
        end
      end
    end
    void'(enqueue_record(workload_record(0, number), fresh_offset(), 0));
    wait_for_records("mom_reset_valid");

    $display("mom_reset_valid: %0d resets, %0d with mom_tvalid high at the fall (%0d of them held by mom_tready), %0d cut a record after its first word",
             trials, valid_at_fall, stalled_at_fall, cut_in_record);
    $display("mom_reset_valid: %0d samples of mom_tvalid in reset, %0d high, %0d first words after a reset checked",
             reset_samples, valid_in_reset, restart_words);
    $display("FIGURE mom_reset_cut_records %0d", cut_in_record);
    $display("FIGURE mom_reset_valid_high %0d", valid_in_reset);
    if (cut_in_record < 40) fail($sformatf("mom_reset_valid: only %0d resets cut a record after its first word", cut_in_record));

    // every reset, the power-up one too, is followed by a whole record
    if (restart_words != trials + 1)
      fail($sformatf("mom_reset_valid: %0d first words after a reset checked, expected %0d", restart_words, trials + 1));
  endtask

  // RUN: REGISTER ACCESS AFTER OVERLAPPING RESETS
  // The core and register resets, and in some trials the fabric reset, fall together, and
  // rst_core_n rises from 20 ns before to 100 ns after rst_reg_n. A held ID read or DELTA write,
  // raised two clk_reg cycles into the resets or in the first clk_reg cycle after rst_reg_n
  // rises, must be performed once after both resets and acknowledged once.
  localparam int RAISED_IN_RESET = 0;                      // request times
  localparam int RAISED_AFTER_RELEASE = 1;
  localparam int RELEASE_FAULTS = 6;
  localparam string RELEASE_MARKS = "NRPDVH";              // first fault of a trial in the maps
  localparam real RELEASE_SPACING = 50.0;                  // between the power-up releases

  // Accesses of the core side, sampled on the falling clk_core edge and dated to the rising one
  int         performed_count = 0;
  real        performed_ns = 0.0;
  logic [7:0] performed_address = '0;
  logic       performed_write = 1'b0;

  always @(negedge clk_core) begin
    if (dut.u_reg_port.access_request && dut.u_reg_port.access_done) begin
      performed_count++;
      performed_ns = $realtime + core_period / 2.0;
      performed_address = dut.u_reg_port.access_address;
      performed_write = dut.u_reg_port.access_write;
    end
  end

  int fabric_running = 0;

  task automatic fabric_window(input real fall, input real rise);
    if (fall > $realtime) #(fall - $realtime);
    rst_fabric_n = 1'b0;
    #(rise - $realtime);
    rst_fabric_n = 1'b1;
    fabric_running--;
  endtask

  function automatic string release_fault_name(input int fault);
    case (fault)
      0: return "never acknowledged";
      1: return "reg_ack rose more than once";
      2: return "not performed once after both resets";
      3: return "ID read returned a wrong value";
      4: return "DELTA reads a wrong value afterwards";
      default: return "reg_ack high after reg_req fell, or the next read failed";
    endcase
  endfunction

  int release_fault_count [RELEASE_FAULTS];
  int release_failed = 0;
  int release_worst_cycles = 0;

  // Held access from the current clk_reg tick until reg_ack or `deadline`, then dropped
  task automatic held_register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                      input real deadline, output bit acked, output real acked_ns,
                                      output logic [31:0] read_data);
    int cycles;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    while (!reg_ack && $realtime < deadline) tick_reg();
    acked = reg_ack;
    acked_ns = $realtime - DRIVE_DELAY;
    read_data = reg_rdata;
    tick_reg();
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack && cycles <= REG_TIMEOUT) begin
      tick_reg();
      cycles++;
    end
  endtask

  // One trial. The resets fall `phase` ns after a clk_reg edge, rst_reg_n rises four clk_reg
  // cycles later and rst_core_n `offset` ns from it. `fabric` 1 lets rst_fabric_n rise with
  // rst_core_n, 2 with rst_reg_n.
  task automatic release_trial(input int request_time, input bit write, input real phase, input real offset,
                               input int fabric, input int trial, output logic [RELEASE_FAULTS-1:0] faults);
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] delta;
    logic [31:0] expected;
    logic [7:0]  address;
    real fall;
    real reg_rise;
    real core_rise;
    real fabric_rise;
    real last_rise;
    real raised_ns;
    real acked_ns;
    real start;
    bit acked;
    bit delta_acked;
    int accesses;
    real access_ns;
    logic [7:0] access_address;
    logic access_write;
    int acks;
    int cycles;
    string message;
    string access_name;
    string request_name;
    string fabric_name;
    string performed_note;
    string acked_note;

    address = write ? REG_DELTA : REG_ID;
    value = {16'd0, 16'hC000 | 16'(trial)};
    tick_reg();
    fall = reg_rise_after($realtime) + phase;
    reg_rise = fall + REG_RESET_NS;
    core_rise = reg_rise + offset;
    fabric_rise = (fabric == 1) ? core_rise : reg_rise;
    last_rise = (core_rise > reg_rise) ? core_rise : reg_rise;
    ack_rises = 0;
    performed_count = 0;
    pulses_running = 2;
    fork
      reset_window(1'b1, fall, core_rise);
      reset_window(1'b0, fall, reg_rise);
    join_none
    if (fabric != 0) begin
      fabric_running = 1;
      fork
        fabric_window(fall, fabric_rise);
      join_none
    end

    // request two cycles into the resets, or in the first cycle after rst_reg_n rises
    if (request_time == RAISED_IN_RESET) begin
      while ($realtime < fall + 2.0 * REG_PERIOD) tick_reg();
    end else begin
      while ($realtime < reg_rise) tick_reg();
    end
    raised_ns = $realtime;
    start = (raised_ns > last_rise) ? raised_ns : last_rise;
    held_register_access(write, address, value, start + ACK_WAIT_NS, acked, acked_ns, read_data);
    while (pulses_running > 0 || fabric_running > 0) tick_reg();
    repeat (4) tick_reg();
    acks = ack_rises;
    accesses = performed_count;
    access_ns = performed_ns;
    access_address = performed_address;
    access_write = performed_write;

    // a fresh read of DELTA
    tick_reg();
    bounded_access(1'b0, REG_DELTA, '0, delta, delta_acked, cycles);
    expected = write ? value : 32'd0;

    faults = '0;
    if (!acked) faults[0] = 1'b1;
    if (acks > 1) faults[1] = 1'b1;
    if (accesses != 1 || access_address != address || access_write != write || access_ns < last_rise
        || (acked && access_ns > acked_ns)) faults[2] = 1'b1;
    if (acked && !write && read_data !== 32'h0ABF_0100) faults[3] = 1'b1;
    if (delta_acked && delta !== expected) faults[4] = 1'b1;
    if (reg_ack || !delta_acked) faults[5] = 1'b1;

    if (acked) begin
      cycles = int'($ceil((acked_ns - start) / REG_PERIOD));
      if (cycles > release_worst_cycles) release_worst_cycles = cycles;
    end
    if (faults == '0) return;
    release_failed++;
    message = "";
    for (int fault = 0; fault < RELEASE_FAULTS; fault++) begin
      if (!faults[fault]) continue;
      release_fault_count[fault]++;
      if (message != "") message = {message, ", "};
      message = {message, release_fault_name(fault)};
    end
    access_name = "ID read";
    if (write) access_name = $sformatf("DELTA write of 0x%08h", value);
    request_name = "after the release";
    if (request_time == RAISED_IN_RESET) request_name = "in the resets";
    fabric_name = "";
    if (fabric == 1) fabric_name = ", rst_fabric_n with rst_core_n";
    if (fabric == 2) fabric_name = ", rst_fabric_n with rst_reg_n";
    performed_note = "";
    if (accesses > 0) performed_note = $sformatf(", the last %0.2f ns after rst_reg_n rose", access_ns - reg_rise);
    acked_note = "";
    if (acked) acked_note = $sformatf(", reg_ack %0.2f ns after rst_reg_n rose", acked_ns - reg_rise);
    fail($sformatf("overlap_release, %s raised %s, rst_core_n %0.0f ns from rst_reg_n, resets fell %0.2f ns after a clk_reg edge%s: %s (reg_req from %0.2f ns after rst_reg_n rose, %0d accesses performed%s, %0d rises of reg_ack%s, DELTA then 0x%08h)",
                   access_name, request_name, offset, phase, fabric_name, message, raised_ns - reg_rise, accesses,
                   performed_note, acks, acked_note, delta));
  endtask

  // Power-up in one order of the list, drawn with +order_seed=N, and an ID read raised in the
  // first clk_reg cycle after rst_reg_n rises, so that it waits for any reset still low
  task automatic release_power_up();
    int orders [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    string names [3] = '{"rst_core_n", "rst_fabric_n", "rst_reg_n"};
    real rises [3];
    real last_rise;
    real acked_ns;
    logic [31:0] read_data;
    int seed;
    int order;
    int cycles;
    bit acked;

    // The default seed follows SOLVER_MACS, so that the two models draw different orders
    seed = dut.SOLVER_MACS;
    void'($value$plusargs("order_seed=%d", seed));
    order = int'($urandom(seed) % 6);
    for (int k = 0; k < 3; k++) rises[orders[order][k]] = REG_RESET_NS + 10.05 + RELEASE_SPACING * k;
    last_rise = REG_RESET_NS + 10.05 + RELEASE_SPACING * 2.0;
    $display("overlap_release: power-up releases %s, %s and %s at %0.2f, %0.2f and %0.2f ns (seed %0d)",
             names[orders[order][0]], names[orders[order][1]], names[orders[order][2]], rises[orders[order][0]],
             rises[orders[order][1]], rises[orders[order][2]], seed);

    ack_rises = 0;
    performed_count = 0;
    pulses_running = 2;
    fabric_running = 1;
    fork
      reset_window(1'b1, 0.0, rises[0]);
      fabric_window(0.0, rises[1]);
      reset_window(1'b0, 0.0, rises[2]);
    join_none
    while ($realtime < rises[2]) tick_reg();
    held_register_access(1'b0, REG_ID, '0, last_rise + ACK_WAIT_NS, acked, acked_ns, read_data);
    while (pulses_running > 0 || fabric_running > 0) tick_reg();
    repeat (4) tick_reg();

    if (!acked) begin
      fail("overlap_release, power-up: the ID read was never acknowledged");
      return;
    end
    cycles = int'($ceil((acked_ns - last_rise) / REG_PERIOD));
    $display("FIGURE overlap_release_power_up_ack_cycles %0d", cycles);
    if (read_data !== 32'h0ABF_0100 || ack_rises != 1 || performed_count != 1 || performed_ns < rises[0]
        || performed_ns < rises[2])
      fail($sformatf("overlap_release, power-up: ID read 0x%08h, %0d rises of reg_ack, %0d accesses performed, the last %0.2f ns after the last release",
                     read_data, ack_rises, performed_count, performed_ns - last_rise));
  endtask

  task automatic run_overlap_release();
    real after_release [9] = '{-20.0, -10.0, 0.0, 10.0, 20.0, 40.0, 60.0, 80.0, 100.0};
    real in_reset [7] = '{0.0, 10.0, 20.0, 40.0, 60.0, 80.0, 100.0};
    real phases [3] = '{5.05, 20.05, 35.05};             // from a clk_reg edge to the fall
    logic [RELEASE_FAULTS-1:0] faults;
    string map;
    string offsets;
    string raised;
    string access_name;
    int trial;
    int first_fault;

    // The resets are low from time 0 with the clocks running
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    rst_reg_n = 1'b0;
    power_up_watch = 1'b1;
    watchdog_ns = 2.0e6;
    release_power_up();

    for (int fault = 0; fault < RELEASE_FAULTS; fault++) release_fault_count[fault] = 0;
    trial = 0;
    for (int request_time = RAISED_IN_RESET; request_time <= RAISED_AFTER_RELEASE; request_time++) begin
      offsets = "";
      raised = "in the first clk_reg cycle after rst_reg_n rose";
      if (request_time == RAISED_IN_RESET) begin
        raised = "two clk_reg cycles into the resets";
        foreach (in_reset[i]) offsets = {offsets, $sformatf(" %0.0f", in_reset[i])};
      end else begin
        foreach (after_release[i]) offsets = {offsets, $sformatf(" %0.0f", after_release[i])};
      end
      $display("overlap_release: reg_req raised %s, rst_core_n rising%s ns from rst_reg_n", raised, offsets);
      for (int write = 0; write < 2; write++) begin
        foreach (phases[p]) begin
          map = "";
          for (int i = 0; i < ((request_time == RAISED_IN_RESET) ? 7 : 9); i++) begin
            release_trial(request_time, 1'(write), phases[p], (request_time == RAISED_IN_RESET) ? in_reset[i] : after_release[i],
                          trial % 3, trial, faults);
            trial++;
            if (faults == '0) begin
              map = {map, "."};
              continue;
            end
            for (int fault = RELEASE_FAULTS - 1; fault >= 0; fault--) if (faults[fault]) first_fault = fault;
            map = {map, RELEASE_MARKS.substr(first_fault, first_fault)};
          end
          access_name = "ID";
          if (write != 0) access_name = "DELTA";
          $display("overlap_release: %-5s fall %5.2f ns after a clk_reg edge  %s", access_name, phases[p], map);
        end
      end
    end

    // One character a trial, in the order of the offsets, and a failed trial marked with the
    // first letter of RELEASE_MARKS that applies
    $display("overlap_release: %0d trials, %0d failed", trial, release_failed);
    for (int fault = 0; fault < RELEASE_FAULTS; fault++)
      $display("overlap_release: %0d trials %s (%s)", release_fault_count[fault], release_fault_name(fault),
               RELEASE_MARKS.substr(fault, fault));
    $display("FIGURE overlap_release_trials %0d", trial);
    $display("FIGURE overlap_release_failed %0d", release_failed);
    $display("FIGURE overlap_release_never_acked %0d", release_fault_count[0]);
    $display("FIGURE overlap_release_ack_cycles %0d", release_worst_cycles);
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    $display("run %s", test_name);
    $display("SOLVER_MACS %0d", dut.SOLVER_MACS);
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
      "steer_core_reset_sweep": run_steer_core_reset_sweep();
      "steer_reg_reset_sweep": run_steer_reg_reset_sweep();
      "command_reset_skew": run_command_reset_skew();
      "steer_macro_reset_skew": run_steer_macro_reset_skew();
      "overlap_reset_sweep": run_overlap_reset_sweep();
      "power_up_minimum": run_power_up_minimum();
      "mom_reset_valid": run_mom_reset_valid();
      "overlap_release": run_overlap_release();
      default: fail({"unknown run ", test_name});
    endcase
    $display("%s: %0d records checked at %0.0f ns", test_name, received_count, $realtime);
    finish_run();
  end

endmodule
