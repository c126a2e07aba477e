`timescale 1ns/1ps

module abf_top_tb;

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
  logic        mom_tready = 1'b0;
  logic        mom_tlast;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_mode = 1'b0;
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
    .scan_mode    (scan_mode),
    .scan_in      (24'd0),
    .scan_out     (scan_out)
  );

  // CONSTANTS
  localparam real FABRIC_PERIOD = 10.0;
  localparam real REG_PERIOD = 40.0;
  localparam real CORE_RESET_NS = 4.0 * FABRIC_PERIOD;     // minimum of rst_core_n and rst_fabric_n
  localparam real REG_RESET_NS = 4.0 * REG_PERIOD;

  // A beat accepted this close before a fabric or core reset may still sit in the
  // snapshot input register, which the reset clears, so its record may be kept or aborted.
  localparam real INPUT_WINDOW_NS = 2.0 * FABRIC_PERIOD;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_DELTA = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_FLAGS = 8'h04;
  localparam logic [7:0] REG_ABORTS = 8'h05;
  localparam logic [7:0] REG_RECORDS = 8'h06;
  localparam logic [7:0] REG_STEER_ADDR = 8'h08;
  localparam logic [7:0] REG_STEER_DATA = 8'h09;
  localparam logic [31:0] ID_VALUE = 32'h0ABF_0100;
  localparam logic [31:0] ENABLE = 32'h0000_0100;
  localparam int REG_TIMEOUT = 100;                        // clk_reg cycles

  localparam int STEERING_BASE = 'h40;
  localparam int UPDATE_BASE = 'hC0;
  localparam int BEAT_BASE = 'h100;
  localparam int EXPECT_BASE = 'h4000;
  localparam int CASE_WORDS = 'h6000;
  localparam int MAX_ENTRIES = 1024;

  // Framing run, two even slots freed in one cycle. Two-beat records follow each good record, 0 to
  // COLLISION_SPREAD idle clk_fabric cycles apart, until its moment record is out.
  localparam int COLLISION_TRIALS = 24;
  localparam int COLLISION_SPREAD = 2;

  // Stall run, covariance record held at its last beat. Try n lets a record of face 0 into the
  // full output FIFO and one of face 2 HELD_DELAY + n core cycles later, so that face 2's
  // covariance record meets the bank traffic of face 0's fallback solve.
  localparam int HELD_TRIES = 32;
  localparam int HELD_DELAY = 90;
  localparam int HELD_SPACING = 800;                       // core cycles between tries
  localparam int HELD_FILL_CYCLES = 9000;

  // Stall run, both lanes of bank A sending covariance records together. Paired try k lets a record
  // of each of faces 0 and 2 into the full output FIFO, k core cycles apart, with signal on both.
  // The two intakes then share the bank port with the reads that start the first face's solve, and
  // the later face's last beat can wait long enough for an early release of its buffer to show.
  localparam int PAIRED_TRIES = 48;
  localparam int PAIRED_SPACING = 1400;                    // longer than two solves of bank A

  // Same-cycle trials at the start of a solve. Point n delays the record by n clk_fabric cycles
  // against a register write TRIAL_REG_DELAY clk_reg cycles into the trial. On the current RTL the
  // write then lands from about six core cycles after to one before the cycle that starts the solve,
  // and the steering write of the later points lands before the solver's copy of the entry.
  localparam int TRIAL_HOLD = 0;
  localparam int TRIAL_DELTA = 1;
  localparam int TRIAL_STEER = 2;
  localparam int TRIAL_POINTS = 6;
  localparam int TRIAL_REG_DELAY = 121;
  localparam int STEER_POINTS = 6;                         // points with a steering write

  // Write held across the core and register resets together, lengths in clk_reg cycles
  localparam int HELD_RESET_CYCLES = 6;
  localparam int HELD_AFTER_CYCLES = 40;

  localparam int MUST = 0;                                 // record fates
  localparam int MAY = 1;
  localparam int LOST = 2;

  localparam int READY_ALWAYS = 0;                         // mom_tready modes
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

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
  // A nonblocking assignment in an initial block runs as a blocking one in Verilator, so
  // the bench samples the ports here, at the edge, and drives them DRIVE_DELAY after it.
  localparam real DRIVE_DELAY = 0.2;
  logic        core_reset_sampled = 1'b0;
  logic        mom_tvalid_sampled = 1'b0;
  logic        mom_tready_sampled = 1'b0;
  logic        mom_tlast_sampled = 1'b0;
  logic [63:0] mom_tdata_sampled = '0;
  logic        fabric_reset_sampled = 1'b0;
  logic        fabric_core_reset_sampled = 1'b0;
  logic        snap_tvalid_sampled = 1'b0;
  logic        snap_tready_sampled = 1'b0;
  logic        reg_reset_sampled = 1'b0;
  logic        reg_core_reset_sampled = 1'b0;
  logic        reg_req_sampled = 1'b0;
  logic        reg_ack_sampled = 1'b0;
  logic [31:0] reg_rdata_sampled = '0;

  always_ff @(posedge clk_core) begin
    core_reset_sampled <= rst_core_n;
    mom_tvalid_sampled <= mom_tvalid;
    mom_tready_sampled <= mom_tready;
    mom_tlast_sampled <= mom_tlast;
    mom_tdata_sampled <= mom_tdata;
  end

  always_ff @(posedge clk_fabric) begin
    fabric_reset_sampled <= rst_fabric_n;
    fabric_core_reset_sampled <= rst_core_n;
    snap_tvalid_sampled <= snap_tvalid;
    snap_tready_sampled <= snap_tready;
  end

  always_ff @(posedge clk_reg) begin
    reg_reset_sampled <= rst_reg_n;
    reg_core_reset_sampled <= rst_core_n;
    reg_req_sampled <= reg_req;
    reg_ack_sampled <= reg_ack;
    reg_rdata_sampled <= reg_rdata;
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

  // A variable start keeps Verilator from unrolling the bench's loops at every call site
  int loop_start = 0;

  // RANDOM NUMBERS
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5679;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // ERRORS AND END OF RUN
  string test_name = "workload";
  int error_count = 0;
  string first_error = "";
  real watchdog_ns = 3.0e6;

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 25) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s (%0d errors)", first_error, error_count);
    end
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

  // CASE FILES
  logic [63:0] case_memory [CASE_WORDS];
  int case_beats = 0;
  int case_records = 0;
  int case_aborts = 0;
  logic [15:0] case_delta = '0;
  logic [15:0] case_second_delta = '0;
  bit case_update = 1'b0;
  int case_update_face = 0;
  int case_update_trigger = -1;
  logic [3:0] case_flags = '0;
  int case_stall_start = 0;
  int case_stall_length = 0;
  bit case_simple = 1'b0;
  logic [31:0] steering [128];
  logic [31:0] steering_update [32];

  task automatic load_case(input string name);
    $readmemh({"tests/cases/top_", name, ".hex"}, case_memory);
    case_beats = int'(case_memory[0][31:0]);
    case_records = int'(case_memory[0][63:32]);
    case_aborts = int'(case_memory[1][31:0]);
    case_delta = case_memory[1][47:32];
    case_second_delta = case_memory[1][63:48];
    case_update = case_memory[2][0];
    case_update_face = int'(case_memory[2][2:1]);
    case_update_trigger = int'(case_memory[2][63:32]);
    case_stall_start = int'(case_memory[3][31:0]);
    case_stall_length = int'(case_memory[3][63:32]);
    case_flags = case_memory[4][3:0];
    if (case_beats == 0 || case_records == 0) fail({"case file tests/cases/top_", name, ".hex is missing or empty"});
    for (int i = loop_start; i < 128; i++) steering[i] = case_memory[STEERING_BASE + i][31:0];
    for (int i = loop_start; i < 32; i++) steering_update[i] = case_memory[UPDATE_BASE + i][31:0];

    // Simple cases hold whole records only, record n in beats 64n to 64n+63
    case_simple = (case_beats == 64 * case_records) && (case_aborts == 0);
    for (int n = 0; n < case_records && case_simple; n++) begin
      logic [63:0] first_control;
      logic [63:0] last_control;
      first_control = case_memory[BEAT_BASE + 2 * (64 * n) + 1];
      last_control = case_memory[BEAT_BASE + 2 * (64 * n + 63) + 1];
      if (first_control[17:0] != case_memory[EXPECT_BASE + 16 * n][17:0] || !last_control[18]
          || first_control[20:19] != 2'b00)
        case_simple = 1'b0;
    end
    $display("case %s: %0d beats, %0d records, %0d aborts, delta 0x%04h", name, case_beats, case_records,
             case_aborts, case_delta);
  endtask

  // SCOREBOARD
  logic [63:0] expect_first  [MAX_ENTRIES][8];
  logic [63:0] expect_second [MAX_ENTRIES][8];
  int     entry_face [MAX_ENTRIES];
  int     entry_gate [MAX_ENTRIES];
  int     entry_seq [MAX_ENTRIES];
  int     entry_fate [MAX_ENTRIES];
  bit     entry_received [MAX_ENTRIES];
  bit     entry_tracked [MAX_ENTRIES];
  int     entry_set [MAX_ENTRIES];                         // -1 both sets agree, 0 first, 1 second
  longint entry_arrival [MAX_ENTRIES];
  int     entry_accepted [MAX_ENTRIES];
  real    entry_first_accept_ns [MAX_ENTRIES];
  real    entry_last_accept_ns [MAX_ENTRIES];
  int     entry_of_key [int];
  int     entry_count = 0;
  int     face_next_seq [4] = '{0, 0, 0, 0};
  int     face_last_seq [4] = '{-1, -1, -1, -1};
  int     must_outstanding = 0;
  int     received_count = 0;
  int     records_since_clear = 0;
  int     aborts_expected = 0;
  int     aborts_optional = 0;
  logic [3:0] flags_seen = '0;
  longint last_progress_cycle = 0;

  function automatic int new_entry(input int record, input int gate_offset, input bit tracked);
    int entry;
    int key;
    logic [15:0] gate;
    entry = entry_count;
    if (entry >= MAX_ENTRIES) begin
      fail("scoreboard full");
      return 0;
    end
    entry_count++;
    for (int w = 0; w < 8; w++) begin
      expect_first[entry][w] = case_memory[EXPECT_BASE + 16 * record + w];
      expect_second[entry][w] = case_memory[EXPECT_BASE + 16 * record + 8 + w];
    end
    gate = expect_first[entry][0][15:0] + 16'(gate_offset);
    expect_first[entry][0][15:0] = gate;
    expect_second[entry][0][15:0] = gate;
    entry_face[entry] = int'(expect_first[entry][0][17:16]);
    entry_gate[entry] = int'(gate);
    entry_seq[entry] = face_next_seq[entry_face[entry]]++;
    entry_fate[entry] = MUST;
    entry_received[entry] = 1'b0;
    entry_tracked[entry] = tracked;
    entry_set[entry] = -1;
    entry_arrival[entry] = 0;
    entry_accepted[entry] = 0;
    entry_first_accept_ns[entry] = 0.0;
    entry_last_accept_ns[entry] = 0.0;
    key = entry_face[entry] * 65536 + entry_gate[entry];
    if (entry_of_key.exists(key)) fail($sformatf("bench reuses face %0d gate 0x%04h", entry_face[entry], gate));
    entry_of_key[key] = entry;
    must_outstanding++;
    return entry;
  endfunction

  function automatic void set_fate(input int entry, input int fate);
    if (entry_fate[entry] == MUST && !entry_received[entry]) must_outstanding--;
    entry_fate[entry] = fate;
  endfunction

  function automatic string record_name(input int face, input int gate);
    return $sformatf("face %0d gate 0x%04h", face, gate);
  endfunction

  function automatic bit words_match(input logic [63:0] received [8], input int entry, input bit second);
    for (int w = 0; w < 8; w++) begin
      if (received[w] !== (second ? expect_second[entry][w] : expect_first[entry][w])) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_record(input logic [63:0] words [8]);
    int face;
    int gate;
    int key;
    int entry;
    bit first_ok;
    bit second_ok;
    string alternative;
    face = int'(words[0][17:16]);
    gate = int'(words[0][15:0]);
    key = face * 65536 + gate;
    received_count++;
    records_since_clear++;
    last_progress_cycle = core_cycle;
    if (words[0][63:24] != 40'd0) fail($sformatf("record %s: word 0 bits 63:24 not zero", record_name(face, gate)));
    if (!entry_of_key.exists(key)) begin
      fail($sformatf("unexpected record %s", record_name(face, gate)));
      return;
    end
    entry = entry_of_key[key];
    if (entry_received[entry]) begin
      fail($sformatf("record %s came out twice", record_name(face, gate)));
      return;
    end
    if (entry_fate[entry] == MUST) must_outstanding--;
    entry_received[entry] = 1'b1;
    entry_arrival[entry] = core_cycle;
    if (entry_fate[entry] == LOST) fail($sformatf("record %s came out although a reset or a framing error removed it",
                                                  record_name(face, gate)));
    if (words[0][18]) flags_seen[face] = 1'b1;

    // contents, either of two alternatives
    first_ok = words_match(words, entry, 1'b0);
    second_ok = words_match(words, entry, 1'b1);
    if (first_ok && second_ok) entry_set[entry] = -1;
    else if (first_ok) entry_set[entry] = 0;
    else if (second_ok) entry_set[entry] = 1;
    else begin
      for (int w = 0; w < 8; w++) begin
        if (words[w] !== expect_first[entry][w]) begin
          alternative = "";
          if (expect_first[entry][w] != expect_second[entry][w])
            alternative = $sformatf(" or %016h", expect_second[entry][w]);
          fail($sformatf("record %s word %0d is %016h, expected %016h%s", record_name(face, gate), w, words[w],
                         expect_first[entry][w], alternative));
          break;
        end
      end
    end

    // gate order within a face
    if (entry_seq[entry] <= face_last_seq[face])
      fail($sformatf("record %s left out of gate order for its face", record_name(face, gate)));
    face_last_seq[face] = entry_seq[entry];
  endfunction

  function automatic string missing_list();
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int e = 0; e < entry_count && shown < 6; e++) begin
      if (entry_fate[e] == MUST && !entry_received[e]) begin
        if (shown > 0) text = {text, ", "};
        text = {text, record_name(entry_face[e], entry_gate[e])};
        shown++;
      end
    end
    return text;
  endfunction

  // MOMENT OUTPUT
  int mom_ready_mode = READY_ALWAYS;
  bit monitors_armed = 1'b0;

  initial begin : moment_ready
    int burst;
    bit level;
    burst = 0;
    level = 1'b1;
    forever begin
      tick_core();
      case (mom_ready_mode)
        READY_ALWAYS: mom_tready = 1'b1;
        READY_LOW: mom_tready = 1'b0;
        default: begin
          if (burst == 0) begin
            level = !level;
            burst = level ? random_range(1, 300) : (random_range(0, 3) == 0 ? random_range(500, 2500) :
                                                    random_range(1, 40));
          end
          burst--;
          mom_tready = level;
        end
      endcase
    end
  end

  int words_taken = 0;                                     // words taken on mom_

  always_ff @(posedge clk_core) begin
    if (mom_tvalid && mom_tready) words_taken <= words_taken + 1;
  end

  // Lets the given number of words leave the output, then stops it again
  task automatic release_words(input int count);
    int target;
    longint start;
    target = words_taken + count;
    start = core_cycle;
    mom_ready_mode = READY_ALWAYS;
    while (words_taken < target && core_cycle - start < 20000) tick_core();
    mom_ready_mode = READY_LOW;
    if (words_taken < target) fail($sformatf("no output word for 20000 cycles with %0d words to release",
                                             target - words_taken));
  endtask

  initial begin : moment_monitor
    logic [63:0] words [8];
    int count;
    bit stalled;
    logic [63:0] held_data;
    logic held_last;
    count = 0;
    stalled = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    forever begin
      tick_core();
      if (!monitors_armed) continue;
      if (!core_reset_sampled) begin
        if (mom_tvalid_sampled) fail("mom_tvalid high while rst_core_n is asserted");
        count = 0;
        stalled = 1'b0;
        continue;
      end
      if (stalled && (mom_tvalid_sampled !== 1'b1 || mom_tdata_sampled !== held_data
                      || mom_tlast_sampled !== held_last))
        fail("mom_ word changed or withdrawn while mom_tready was low");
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
      stalled = mom_tvalid_sampled && !mom_tready_sampled;
      held_data = mom_tdata_sampled;
      held_last = mom_tlast_sampled;
    end
  end

  // SNAPSHOT INPUT
  typedef struct packed {
    logic [63:0] data;
    logic [15:0] user;
    logic [1:0]  dest;
    logic        last;
    logic        reset_before;
    logic        no_data;
    logic        record_start;
    logic [15:0] gap;
    logic [31:0] entry;
  } beat_t;

  beat_t beat_queue [$];
  beat_t presented;
  bit presenting = 1'b0;
  int gap_count = 0;
  int open_entry = -1;                                     // tracked record cut short by a reset if nonzero beats
  bit core_reset_handled = 1'b0;
  int stream_position = 0;
  int presented_position = 0;
  int trigger_beat = -1;
  bit trigger_reached = 1'b0;
  bit case_reset_request = 1'b0;
  bit case_reset_done = 1'b0;
  real last_accept_ns = -1.0e6;
  int accepted_beats = 0;
  longint first_accept_cycle = 0;
  int completed_records = 0;
  int input_blocked_cycles = 0;
  int input_blocked_longest = 0;
  bit watch_first_beat = 1'b0;                             // set by a reset of either side of the FIFO
  int first_entry_after_reset = -1;
  bit first_beat_at_rise = 1'b0;
  bit previous_snap_tready = 1'b0;

  function automatic void note_accepted(input beat_t beat);
    int entry;
    entry = int'($signed(beat.entry));
    last_accept_ns = $realtime;
    if (accepted_beats == 0) first_accept_cycle = core_cycle;
    accepted_beats++;
    last_progress_cycle = core_cycle;
    if (watch_first_beat && rst_core_n && rst_fabric_n) begin
      watch_first_beat = 1'b0;
      first_entry_after_reset = beat.record_start ? entry : -1;
      first_beat_at_rise = !previous_snap_tready;
    end
    if (entry >= 0 && entry_tracked[entry]) begin
      if (entry_accepted[entry] == 0) entry_first_accept_ns[entry] = $realtime;
      entry_accepted[entry]++;
      entry_last_accept_ns[entry] = $realtime;
      open_entry = beat.last ? -1 : entry;
    end
    if (beat.last) completed_records++;
  endfunction

  // Drops the rest of a tracked record that a reset cut short, as the upstream does.
  function automatic void abandon_open_record();
    if (presenting && !presented.record_start) begin
      presenting = 1'b0;
    end else if (presenting) begin
      beat_queue.push_front(presented);
      presenting = 1'b0;
    end
    if (open_entry >= 0) begin
      while (beat_queue.size() > 0 && int'($signed(beat_queue[0].entry)) == open_entry
             && !beat_queue[0].record_start) begin
        void'(beat_queue.pop_front());
      end
    end
    open_entry = -1;
    gap_count = 0;
  endfunction

  initial begin : snapshot_driver
    forever begin
      tick_fabric();

      // handshake
      if (presenting && snap_tvalid_sampled && snap_tready_sampled) begin
        if (!fabric_reset_sampled || !fabric_core_reset_sampled)
          fail("snap_ accepted a beat while a reset was asserted");
        note_accepted(presented);
        if (presented_position == trigger_beat) trigger_reached = 1'b1;
        presenting = 1'b0;
      end
      previous_snap_tready = snap_tready_sampled;
      if (snap_tvalid_sampled && !snap_tready_sampled && fabric_reset_sampled && fabric_core_reset_sampled)
        input_blocked_cycles++;
      else input_blocked_cycles = 0;
      if (input_blocked_cycles > input_blocked_longest) input_blocked_longest = input_blocked_cycles;

      // upstream reset with the fabric side, and abandon at a core reset
      if (!rst_fabric_n) begin
        abandon_open_record();
        snap_tvalid = 1'b0;
        continue;
      end
      if (!rst_core_n && !core_reset_handled) begin
        core_reset_handled = 1'b1;
        if (open_entry >= 0 || (presenting && !presented.record_start)) begin
          abandon_open_record();
          snap_tvalid = 1'b0;
          continue;
        end
      end
      if (rst_core_n) core_reset_handled = 1'b0;

      // next beat
      if (!presenting) begin
        snap_tvalid = 1'b0;
        if (beat_queue.size() == 0 || case_reset_request) continue;
        if (beat_queue[0].reset_before && !case_reset_done) begin
          case_reset_request = 1'b1;
          continue;
        end
        if (gap_count < int'(beat_queue[0].gap)) begin
          gap_count++;
          continue;
        end
        presented = beat_queue.pop_front();
        gap_count = 0;
        case_reset_done = 1'b0;
        presented_position = stream_position;
        stream_position++;
        if (presented.no_data) continue;
        presenting = 1'b1;
        snap_tvalid = 1'b1;
        snap_tdata = presented.data;
        snap_tlast = presented.last;
        snap_tdest = presented.dest;
        snap_tuser = presented.user;
      end
    end
  end

  // Fabric resets that a case places before a beat, four cycles clear of the last beat
  initial begin : case_resets
    forever begin
      wait (case_reset_request);
      while ($realtime < last_accept_ns + 4.0 * FABRIC_PERIOD + 1.0) #1.0;
      #(real'(random_range(0, 40000)) / 1000.0);
      pulse_resets(1'b0, 1'b1, 1'b0);
      case_reset_done = 1'b1;
      case_reset_request = 1'b0;
    end
  end

  function automatic beat_t case_beat(input int index, input int gate_offset, input int entry);
    beat_t beat;
    logic [63:0] control;
    control = case_memory[BEAT_BASE + 2 * index + 1];
    beat.data = case_memory[BEAT_BASE + 2 * index];
    beat.user = control[15:0] + 16'(gate_offset);
    beat.dest = control[17:16];
    beat.last = control[18];
    beat.reset_before = control[19];
    beat.no_data = control[20];
    beat.record_start = 1'b0;
    beat.gap = control[47:32];
    beat.entry = 32'(entry);
    return beat;
  endfunction

  // One whole record of a simple case, under its gate number plus an offset
  function automatic int enqueue_record(input int record, input int gate_offset, input int extra_gap);
    int entry;
    beat_t beat;
    entry = new_entry(record, gate_offset, 1'b1);
    for (int n = loop_start; n < 64; n++) begin
      beat = case_beat(64 * record + n, gate_offset, entry);
      beat.record_start = (n == 0);
      if (extra_gap > 0) beat.gap = beat.gap + 16'(random_range(0, extra_gap));
      beat_queue.push_back(beat);
    end
    return entry;
  endfunction

  // Records of a simple case in turn, under fresh gate numbers once the case is used up
  int pool_next = 0;
  int pool_offset = 0;

  function automatic int enqueue_next();
    int entry;
    entry = enqueue_record(pool_next, pool_offset, 0);
    pool_next++;
    if (pool_next == case_records) begin
      pool_next = 0;
      pool_offset += 'h100;
    end
    return entry;
  endfunction

  // The whole stream of a case, framing errors and resets included
  task automatic enqueue_case(input int gate_offset, input int extra_gap);
    beat_t beat;
    if (case_simple) begin
      for (int n = 0; n < case_records; n++) void'(enqueue_record(n, gate_offset, extra_gap));
    end else begin
      for (int n = 0; n < case_records; n++) void'(new_entry(n, gate_offset, 1'b0));
      for (int i = 0; i < case_beats; i++) begin
        beat = case_beat(i, gate_offset, -1);
        if (extra_gap > 0) beat.gap = beat.gap + 16'(random_range(0, extra_gap));
        beat_queue.push_back(beat);
      end
      aborts_expected += case_aborts;
    end
  endtask

  // PORT CHECKS DURING RESET
  initial begin : snapshot_reset_monitor
    forever begin
      tick_fabric();
      if (monitors_armed && (!fabric_core_reset_sampled || !fabric_reset_sampled) && snap_tready_sampled !== 1'b0)
        fail("snap_tready high while the input FIFO is in reset");
    end
  end

  // REGISTER PORT
  real reg_request_ns = 0.0;
  real reg_ack_ns = 0.0;
  bit ack_in_core_reset = 1'b0;                            // reg_ack rose while rst_core_n was low

  initial begin : register_monitor
    bit previous_ack;
    bit previous_req;
    bit previous_core_reset;
    previous_ack = 1'b0;
    previous_req = 1'b0;
    previous_core_reset = 1'b1;
    forever begin
      tick_reg();
      if (!monitors_armed) continue;
      if (!reg_reset_sampled) begin
        if (reg_ack_sampled !== 1'b0) fail("reg_ack high while rst_reg_n is asserted");
        previous_ack = 1'b0;
      end else begin
        // An access that the core performed before its reset may be acknowledged during it
        if (reg_ack_sampled && !previous_ack) begin
          if (!previous_req) fail("reg_ack rose with no request");
          if (!previous_core_reset) ack_in_core_reset = 1'b1;
        end
        if (!reg_ack_sampled && previous_ack && previous_req) fail("reg_ack fell while reg_req was still high");
        previous_ack = reg_ack_sampled;
      end
      previous_req = reg_req_sampled;
      previous_core_reset = reg_core_reset_sampled;
    end
  end

  // Four-phase access, made by one process so that each call stays small once inlined.
  // With immediate set, the request is raised at once instead of after the next edge.
  bit host_start = 1'b0;
  bit host_done = 1'b0;
  bit host_write = 1'b0;
  bit host_immediate = 1'b0;
  logic [7:0] host_address = '0;
  logic [31:0] host_data = '0;
  logic [31:0] host_read_data = '0;
  bit host_completed = 1'b0;

  initial begin : register_host
    int cycles;
    forever begin
      wait (host_start);
      host_start = 1'b0;
      host_completed = 1'b0;
      host_read_data = '0;
      if (!host_immediate) tick_reg();
      reg_req = 1'b1;
      reg_we = host_write;
      reg_addr = host_address;
      reg_wdata = host_data;
      reg_request_ns = $realtime;

      // acknowledge
      cycles = 0;
      while (rst_reg_n && !reg_ack && cycles <= REG_TIMEOUT) begin
        tick_reg();
        cycles++;
      end
      if (!rst_reg_n || !reg_ack) begin
        if (rst_reg_n) fail($sformatf("register access to 0x%02h not acknowledged", host_address));
        reg_req = 1'b0;
        host_done = 1'b1;
        continue;
      end
      host_read_data = reg_rdata;
      reg_ack_ns = $realtime;
      tick_reg();
      reg_req = 1'b0;

      // release
      cycles = 0;
      while (rst_reg_n && reg_ack && cycles <= REG_TIMEOUT) begin
        tick_reg();
        cycles++;
      end
      if (rst_reg_n && reg_ack) fail($sformatf("reg_ack for 0x%02h did not fall", host_address));
      host_completed = rst_reg_n;
      host_done = 1'b1;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            input bit immediate, output logic [31:0] read_data, output bit completed);
    host_write = write;
    host_address = address;
    host_data = data;
    host_immediate = immediate;
    host_done = 1'b0;
    host_start = 1'b1;
    wait (host_done);
    read_data = host_read_data;
    completed = host_completed;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    reg_access(1'b1, address, data, 1'b0, ignored, completed);
    if (!completed) fail($sformatf("write to register 0x%02h did not complete", address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, '0, 1'b0, data, completed);
    if (!completed) fail($sformatf("read of register 0x%02h did not complete", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string label);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", label, address, data & mask,
                     expected & mask));
  endtask

  // CONFIGURATION
  logic [31:0] steering_written [128];
  bit steering_known [128];

  function automatic void forget_steering();
    for (int i = loop_start; i < 128; i++) steering_known[i] = 1'b0;
  endfunction

  // Writes the entries that differ from the memory's known contents, in runs
  task automatic write_steering(input logic [3:0] faces);
    int next_address;
    next_address = -1;
    for (int i = loop_start; i < 128; i++) begin
      if (!faces[i / 32] || (steering_known[i] && steering_written[i] == steering[i])) continue;
      if (next_address != i) reg_write(REG_STEER_ADDR, 32'(i));
      reg_write(REG_STEER_DATA, steering[i]);
      steering_written[i] = steering[i];
      steering_known[i] = 1'b1;
      next_address = (i + 1) % 128;
    end
  endtask

  task automatic configure(input logic [3:0] faces);
    write_steering(faces);
    reg_write(REG_DELTA, {16'd0, case_delta});
    reg_write(REG_CONTROL, ENABLE);
  endtask

  // RESETS
  function automatic void account_fabric_reset();
    real now;
    now = $realtime;
    for (int e = 0; e < entry_count; e++) begin
      if (!entry_tracked[e] || entry_received[e] || entry_fate[e] != MUST || entry_accepted[e] == 0) continue;
      if (entry_accepted[e] < 64) begin
        set_fate(e, LOST);
        if (entry_first_accept_ns[e] < now - INPUT_WINDOW_NS) aborts_expected++;
        else aborts_optional++;
      end else if (entry_last_accept_ns[e] >= now - INPUT_WINDOW_NS) begin
        set_fate(e, MAY);
      end
    end
  endfunction

  function automatic void account_core_reset();
    for (int e = 0; e < entry_count; e++) begin
      if (entry_received[e] || entry_fate[e] == LOST) continue;
      if (!entry_tracked[e] || entry_accepted[e] > 0) set_fate(e, LOST);
    end
    aborts_expected = 0;
    aborts_optional = ($realtime - last_accept_ns < INPUT_WINDOW_NS) ? 1 : 0;
    records_since_clear = 0;
    flags_seen = '0;
    forget_steering();
  endfunction

  // Asserts the chosen resets now and releases each after its minimum length
  bit quiet_resets = 1'b0;

  task automatic pulse_resets(input bit core, input bit fabric, input bit register);
    string names;
    if (core) begin
      rst_core_n = 1'b0;
      account_core_reset();
    end
    if (fabric) begin
      rst_fabric_n = 1'b0;
      account_fabric_reset();
    end
    if (!quiet_resets) begin
      names = "";
      if (core) names = {names, " core"};
      if (fabric) names = {names, " fabric"};
      if (register) names = {names, " register"};
      $display("reset%s asserted at %0.3f ns, %0d records received, %0d beats accepted", names, $realtime,
               received_count, accepted_beats);
    end
    if (core || fabric) begin
      watch_first_beat = 1'b1;
      first_entry_after_reset = -1;
    end
    if (register) begin
      rst_reg_n = 1'b0;
      reg_req = 1'b0;
    end
    #(CORE_RESET_NS);
    if (core) begin
      rst_core_n = 1'b1;
    end
    if (fabric) rst_fabric_n = 1'b1;
    if (register) begin
      #(REG_RESET_NS - CORE_RESET_NS);
      rst_reg_n = 1'b1;
    end
  endtask

  task automatic power_up();
    #1.0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    rst_reg_n = 1'b0;
    #50.0;
    monitors_armed = 1'b1;
    #200.0;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    rst_reg_n = 1'b1;
    forget_steering();
    repeat (4) tick_reg();
  endtask

  // WAITING
  task automatic wait_core(input int cycles);
    repeat (cycles) tick_core();
  endtask

  // Waits until every record that must arrive has, failing when nothing moves for too long
  task automatic wait_for_records(input string label);
    last_progress_cycle = core_cycle;
    while (must_outstanding > 0) begin
      tick_core();
      if (core_cycle - last_progress_cycle > 20000) begin
        fail($sformatf("%s: no progress for 20000 cycles, %0d records missing (%s)", label, must_outstanding,
                       missing_list()));
        return;
      end
    end
  endtask

  // Lets records that may or may not come out settle, then checks the port is idle
  task automatic settle(input string label);
    wait_core(1500);
    if (beat_queue.size() != 0 || presenting) fail($sformatf("%s: %0d beats never sent", label, beat_queue.size()));
    if (mom_tvalid) fail($sformatf("%s: mom_tvalid high after every record arrived", label));
  endtask

  // Counters against the records seen: ABORTS, RECORDS, FLAGS and STATUS
  task automatic check_counters(input string label);
    logic [31:0] aborts;
    int low;
    int may_missing;
    may_missing = 0;
    for (int e = 0; e < entry_count; e++) if (entry_fate[e] == MAY && !entry_received[e]) may_missing++;
    low = aborts_expected + may_missing;
    reg_read(REG_ABORTS, aborts);
    $display("%s: %0d records received, ABORTS %0d", label, received_count, aborts);
    if (int'(aborts) < low || int'(aborts) > low + aborts_optional)
      fail($sformatf("%s: ABORTS reads %0d, expected %0d to %0d", label, aborts, low, low + aborts_optional));
    reg_expect(REG_RECORDS, 32'hFFFF_FFFF, 32'(records_since_clear), {label, ", RECORDS"});
    reg_expect(REG_FLAGS, 32'h0000_000F, {28'd0, flags_seen}, {label, ", FLAGS"});
    reg_expect(REG_STATUS, 32'h0000_000F, 32'd0, {label, ", STATUS"});
  endtask

  task automatic finish_traffic(input string label);
    wait_for_records(label);
    settle(label);
    check_counters(label);
  endtask

  // The record offered as snap_tready rose after a reset must have been taken then and come out
  task automatic check_first_record(input string label);
    if (first_entry_after_reset < 0) begin
      fail({label, ": no whole record started at the first beat after the reset"});
    end else begin
      if (!first_beat_at_rise)
        fail({label, ": the first beat after the reset was not offered before snap_tready rose"});
      if (!entry_received[first_entry_after_reset]) fail({label, ": the first record after the reset never came out"});
      $display("%s: first record after the reset, %s, taken as snap_tready rose", label,
               record_name(entry_face[first_entry_after_reset], entry_gate[first_entry_after_reset]));
    end
  endtask

  // Reset values of every register that has one
  task automatic check_reset_values(input string label, input bit skip_delta);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {label, ", ID"});
    reg_expect(REG_CONTROL, 32'h0000_010F, 32'd0, {label, ", CONTROL"});
    if (!skip_delta) reg_expect(REG_DELTA, 32'h0000_FFFF, 32'd0, {label, ", DELTA"});
    reg_expect(REG_STATUS, 32'h0000_000F, 32'd0, {label, ", STATUS"});
    reg_expect(REG_FLAGS, 32'h0000_000F, 32'd0, {label, ", FLAGS"});
    reg_expect(REG_ABORTS, 32'hFFFF_FFFF, 32'd0, {label, ", ABORTS"});
    reg_expect(REG_RECORDS, 32'hFFFF_FFFF, 32'd0, {label, ", RECORDS"});
    reg_expect(REG_STEER_ADDR, 32'h0000_007F, 32'd0, {label, ", STEER_ADDR"});
  endtask

  // Waits until the input has accepted the given number of beats in all
  task automatic wait_accepted(input int beats);
    while (accepted_beats < beats) tick_fabric();
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int worst;
    int count;
    int per_gate;
    longint first_arrival;
    longint last_arrival;
    watchdog_ns = 1.5e6;
    load_case("workload");
    power_up();
    configure(4'hF);
    mom_ready_mode = READY_ALWAYS;
    enqueue_case(0, 0);
    finish_traffic("workload");

    // Steady state, after each face's first four records, which carry the pipeline fill
    worst = 0;
    for (int face = loop_start; face < 4; face++) begin
      count = 0;
      first_arrival = 0;
      last_arrival = 0;
      for (int e = 0; e < entry_count; e++) begin
        if (entry_face[e] != face || !entry_received[e]) continue;
        if (count == 4) first_arrival = entry_arrival[e];
        last_arrival = entry_arrival[e];
        count++;
      end
      if (count < 8) begin
        fail($sformatf("workload: face %0d gave only %0d records", face, count));
        continue;
      end
      per_gate = int'((last_arrival - first_arrival + longint'(count - 6)) / longint'(count - 5));
      $display("workload: face %0d, %0d records, %0d cycles per gate", face, count, per_gate);
      if (per_gate > worst) worst = per_gate;
    end
    $display("FIGURE cycles_per_gate %0d", worst);
    if (worst > 1024) fail($sformatf("workload: %0d core cycles per gate and face, more than 1024", worst));
  endtask

  // RUN: STALL
  task automatic run_stall();
    longint stall_start;
    int target;
    int record;
    int held_zero [2] = '{4, 20};                          // records of case zero, face 0
    int held_signal [4] = '{2, 6, 14, 18};                 // and face 2
    int paired_signal [4] = '{0, 8, 12, 16};               // face 0 with signal
    watchdog_ns = 2.5e6;
    load_case("stall");
    if (case_stall_length < 10 * 1024) fail("stall: the case stalls the output for less than ten gate times");
    power_up();
    configure(4'hF);

    // Two passes of the case, the second under new gate numbers, so that every store slot fills
    mom_ready_mode = READY_ALWAYS;
    enqueue_case(0, 0);
    enqueue_case(16'h0040, 0);
    wait (accepted_beats > 0);
    stall_start = first_accept_cycle + longint'(case_stall_start);
    while (core_cycle < stall_start) tick_core();
    mom_ready_mode = READY_LOW;
    input_blocked_longest = 0;
    wait_core(case_stall_length);

    // The stall goes on until the input has stood still for a gate time
    while (input_blocked_longest < 1024 && core_cycle - stall_start < 48 * 1024) tick_core();
    $display("stall: mom_tready low for %0d cycles from cycle %0d, input blocked for up to %0d fabric cycles",
             core_cycle - stall_start, stall_start - first_accept_cycle, input_blocked_longest);
    if (input_blocked_longest < 1024) fail("stall: the output stall never backed up to snap_tready");
    mom_ready_mode = READY_ALWAYS;
    finish_traffic("stall");

    // Covariance record held at its last beat. 32 records fill the output FIFO, so that each
    // later moment record stands in its lane's tx_ with a covariance record waiting behind it.
    // Face 0 sends all-zero gates, then gates with signal for the paired tries. Face 2 cycles
    // through four gates with signal, so that a buffer entry overwritten by the next gate too early
    // changes the solve.
    load_case("zero");
    mom_ready_mode = READY_LOW;
    target = accepted_beats + 32 * 64;
    for (int n = loop_start; n < 32; n++) void'(enqueue_record(n % 24, 16'h0200 * (n / 24 + 1), 0));
    for (int n = loop_start; n < HELD_TRIES + PAIRED_TRIES + 8; n++) begin
      record = (n < HELD_TRIES) ? held_zero[n % 2] : paired_signal[n % 4];
      void'(enqueue_record(record, 'h3000 + n - int'(case_memory[EXPECT_BASE + 16 * record][15:0]), 0));
      record = held_signal[n % 4];
      void'(enqueue_record(record, 'h3000 + n - int'(case_memory[EXPECT_BASE + 16 * record][15:0]), 0));
    end
    wait_accepted(target);
    wait_core(HELD_FILL_CYCLES);
    for (int k = loop_start; k < HELD_TRIES; k++) begin
      wait_core(HELD_SPACING);
      release_words(8);
      wait_core(HELD_DELAY + k);
      release_words(8);
    end
    for (int k = loop_start; k < PAIRED_TRIES; k++) begin
      wait_core(PAIRED_SPACING);
      release_words(8);
      wait_core(k);
      release_words(8);
    end
    mom_ready_mode = READY_ALWAYS;
    finish_traffic("stall, covariance record held at its last beat");
  endtask

  // RUN: FULL SCALE
  task automatic run_fullscale();
    watchdog_ns = 1.5e6;
    load_case("fullscale_delta0");
    power_up();
    configure(4'hF);
    enqueue_case(0, 0);
    finish_traffic("fullscale, delta 0");

    load_case("fullscale_deltamax");
    configure(4'hF);
    reg_expect(REG_DELTA, 32'h0000_FFFF, 32'h0000_FFFF, "fullscale, delta written");
    enqueue_case(16'h0100, 0);
    finish_traffic("fullscale, delta 0xFFFF");

    // Weight exponents three or more apart between neighbouring gates of one face, beam outputs
    // saturated both ways by small steering vectors, and an all-zero beam
    load_case("exponents");
    configure(4'hF);
    enqueue_case(0, 0);
    finish_traffic("fullscale, weight exponents");

    // Beam outputs from 2**24 to 2**24 + 32767, whose low 24 bits alone would not saturate
    load_case("rounding");
    configure(4'hF);
    enqueue_case(0, 0);
    finish_traffic("fullscale, outputs just above 2**24");
  endtask

  // RUN: OUT OF ORDER
  task automatic run_outoforder();
    logic [31:0] status;
    int inversions;
    int polls;
    watchdog_ns = 1.5e6;
    load_case("outoforder");
    power_up();
    configure(4'hF);
    enqueue_case(0, 0);

    // Holding face 0 for a while makes the other faces overtake it
    wait (received_count >= 2);
    reg_write(REG_CONTROL, ENABLE | 32'h1);
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[0] && polls < 200);
    if (!status[0]) fail("outoforder: HELD of face 0 never set");
    wait_core(3000);
    reg_write(REG_CONTROL, ENABLE);
    finish_traffic("outoforder");

    inversions = 0;
    for (int a = 0; a < entry_count; a++)
      for (int b = 0; b < entry_count; b++)
        if (entry_received[a] && entry_received[b] && entry_gate[a] < entry_gate[b]
            && entry_arrival[a] > entry_arrival[b]) inversions++;
    $display("outoforder: %0d record pairs left out of gate order across faces", inversions);
    if (inversions == 0) fail("outoforder: faces completed in order, so the run tested nothing");
    if (flags_seen != case_flags)
      fail($sformatf("outoforder: fallback flags %b, the case gives %b", flags_seen, case_flags));

    // One gate of every face parked behind HOLD and released by one write, so that both engines
    // start within a cycle of each other and share the reciprocal square root unit throughout
    reg_write(REG_CONTROL, ENABLE | 32'hF);
    for (int n = loop_start; n < 4; n++) void'(enqueue_record(n, 16'h0100, 0));
    wait_accepted(accepted_beats + beat_queue.size() + int'(presenting));
    wait_core(2000);
    reg_expect(REG_STATUS, 32'h0000_000F, 32'h0000_000F, "outoforder, HELD with every face parked");
    reg_write(REG_CONTROL, ENABLE);
    finish_traffic("outoforder, every face released at once");
  endtask

  // RUN: STEERING UPDATE
  task automatic run_steer_update();
    logic [31:0] status;
    int polls;
    int face;
    int previous;
    int credit_records;
    longint start;
    watchdog_ns = 1.5e6;
    load_case("steer_update");
    if (!case_update) fail("steer_update: the case has no update");
    face = case_update_face;
    power_up();
    configure(4'hF);
    trigger_beat = case_update_trigger;
    enqueue_case(0, 0);

    // Hold, wait for HELD, write the new set and release, while the input keeps running
    wait (trigger_reached);
    reg_write(REG_CONTROL, ENABLE | (32'h1 << face));
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[face] && polls < 400);
    if (!status[face]) fail("steer_update: HELD never set");
    for (int i = loop_start; i < 32; i++) steering[face * 32 + i] = steering_update[i];
    write_steering(4'(1 << face));
    reg_write(REG_CONTROL, ENABLE);
    finish_traffic("steer_update");

    // Once a gate uses the new set, every later gate of the face must too
    previous = 0;
    for (int e = 0; e < entry_count; e++)
      if (entry_face[e] == face && entry_set[e] >= 0)
        $display("steer_update: %s solved with set %0d", record_name(face, entry_gate[e]), entry_set[e]);
    for (int e = 0; e < entry_count; e++) begin
      if (entry_face[e] != face || entry_set[e] < 0) continue;
      if (entry_set[e] < previous)
        fail($sformatf("steer_update: %s used the old set after an earlier gate used the new one",
                       record_name(face, entry_gate[e])));
      previous = entry_set[e];
    end

    // Face held for a new set while its store fills: even slots hold gates 0, 2, 4, 6, odd slots
    // 1, 3, 7 after gate 5 is aborted, and gate 8 must wait for an even credit without taking
    // the link that the held face's weights need
    load_case("credits");
    face = case_update_face;
    configure(4'hF);
    reg_write(REG_CONTROL, ENABLE | (32'h1 << face));
    reg_expect(REG_STATUS, 32'h1 << face, 32'h1 << face, "steer_update, HELD before the credit case");
    enqueue_case(0, 0);
    credit_records = received_count + 3 * 8;
    start = core_cycle;
    while ((received_count < credit_records || input_blocked_cycles < 1024) && core_cycle - start < 60000)
      tick_core();
    if (input_blocked_cycles < 1024) fail("steer_update: the input never waited for a credit of the held face");
    if (received_count < credit_records) fail("steer_update: records of the faces not held are missing");
    reg_expect(REG_STATUS, 32'h1 << face, 32'h1 << face, "steer_update, HELD while the input waits");
    for (int i = loop_start; i < 32; i++) steering[face * 32 + i] = steering_update[i];
    write_steering(4'(1 << face));
    reg_write(REG_CONTROL, ENABLE);
    finish_traffic("steer_update, credits of a held face");
  endtask

  // RUN: FRAMING
  task automatic run_framing();
    beat_t beat;
    int entry;
    int target;
    longint start;
    watchdog_ns = 1.5e6;
    load_case("framing");
    power_up();
    configure(4'hF);
    enqueue_case(0, 0);

    // Five short even-gate records on face 0, more than its even slots, then good records there
    for (int k = loop_start; k < 5; k++) begin
      for (int n = loop_start; n < 10; n++) begin
        beat = case_beat(n, 0, -1);
        beat.user = 16'h0280 + 16'(2 * k);
        beat.last = (n == 9);
        beat_queue.push_back(beat);
      end
      aborts_expected++;
    end
    if (case_memory[BEAT_BASE + 1][17:0] != case_memory[EXPECT_BASE][17:0] || !case_memory[BEAT_BASE + 127][18])
      fail("framing: the case does not open with a whole record");
    for (int k = loop_start; k < 2; k++) begin
      entry = new_entry(0, int'(16'h0290 + 16'(2 * k) - case_memory[EXPECT_BASE][15:0]), 1'b0);
      for (int n = loop_start; n < 64; n++) begin
        beat = case_beat(n, 0, -1);
        beat.user = 16'(entry_gate[entry]);
        beat_queue.push_back(beat);
      end
    end
    finish_traffic("framing");

    // Short even-gate records of face 0, each started 0 to 15 fabric cycles after the one before,
    // so that a header spends a credit in the cycle in which an abort returns one
    for (int k = loop_start; k < 16; k++) begin
      for (int n = loop_start; n < 6; n++) begin
        beat = case_beat(n, 0, -1);
        beat.user = 16'h02A0 + 16'(2 * k);
        beat.last = (n == 5);
        beat.gap = (n == 0) ? 16'(k) : 16'd0;
        beat_queue.push_back(beat);
      end
      aborts_expected++;
    end
    finish_traffic("framing, aborts at every spacing");

    // Good even-gate records of face 0, each followed by two-beat even-gate records until its
    // moment record is out, so that an abort frees an even slot in the cycle in which the beam
    // unit frees another, and the lane owes two credits at once. The uneven spacing keeps the
    // aborts from falling into a fixed pattern against the core clock.
    for (int k = loop_start; k < COLLISION_TRIALS; k++) begin
      entry = new_entry(0, int'(16'h0300 + 16'(2 * k) - case_memory[EXPECT_BASE][15:0]), 1'b0);
      for (int n = loop_start; n < 64; n++) begin
        beat = case_beat(n, 0, -1);
        beat.user = 16'(entry_gate[entry]);
        beat.gap = 16'd0;
        beat_queue.push_back(beat);
      end
      start = core_cycle;
      while (!entry_received[entry] && core_cycle - start < 20000) begin
        if (beat_queue.size() == 0) begin
          for (int n = loop_start; n < 2; n++) begin
            beat = case_beat(n, 0, -1);
            beat.user = 16'h0380 + 16'(2 * k);
            beat.last = (n == 1);
            beat.gap = (n == 0) ? 16'(random_range(0, COLLISION_SPREAD)) : 16'd0;
            beat_queue.push_back(beat);
          end
          aborts_expected++;
        end
        tick_fabric();
      end
    end
    finish_traffic("framing, an abort and a finished gate freeing even slots together");

    // With face 0 held, its four even and four odd slots take a record each at once, and a
    // ninth record waits in the top for a credit
    reg_write(REG_CONTROL, ENABLE | 32'h1);
    target = accepted_beats + 8 * 64;
    for (int k = loop_start; k < 9; k++) begin
      entry = new_entry(0, int'(16'h02C0 + 16'(k) - case_memory[EXPECT_BASE][15:0]), 1'b0);
      for (int n = loop_start; n < 64; n++) begin
        beat = case_beat(n, 0, -1);
        beat.user = 16'(entry_gate[entry]);
        beat_queue.push_back(beat);
      end
    end
    start = core_cycle;
    while (input_blocked_cycles < 512 && core_cycle - start < 20000) tick_core();
    if (accepted_beats < target)
      fail($sformatf("framing: a held face took only %0d of its eight records, so a credit was lost",
                     (accepted_beats - target + 8 * 64) / 64));
    if (accepted_beats > target + 16) fail("framing: the ninth record of a held face went on without a credit");
    reg_write(REG_CONTROL, ENABLE);
    finish_traffic("framing, every slot of a held face");
  endtask

  // RUN: CORE RESET
  task automatic run_reset_core();
    logic [31:0] ignored;
    bit completed;
    bit pending;
    int target;
    watchdog_ns = 1.5e6;
    load_case("workload");
    power_up();
    configure(4'hF);
    for (int n = loop_start; n < 48; n++) void'(enqueue_next());

    // Mid-traffic, with a DELTA write pending when the reset asserts
    wait (received_count >= 2);
    wait_core(random_range(0, 1500));
    fork
      reg_access(1'b1, REG_DELTA, 32'h0000_1357, 1'b0, ignored, completed);
      begin
        wait (reg_req === 1'b1);
        #(real'(random_range(1000, 60000)) / 1000.0);
        pending = (reg_ack_ns < reg_request_ns);
        pulse_resets(1'b1, 1'b0, 1'b0);
      end
    join
    if (!pending) fail("reset_core: the DELTA write was not pending at the reset");
    if (!completed) fail("reset_core: the DELTA write pending at the reset never completed");
    reg_expect(REG_DELTA, 32'h0000_FFFF, 32'h0000_1357, "reset_core, write held over the reset");
    check_reset_values("reset_core", 1'b1);
    configure(4'hF);
    finish_traffic("reset_core");
    check_first_record("reset_core");

    // The same in scan mode, where the reset bypasses the synchronizers and the reset stages.
    // Every flop then sees the release at once, so the reset starts about a third of a cycle
    // after a clk_core edge to keep its release clear of the edges.
    scan_mode = 1'b1;
    for (int n = loop_start; n < 24; n++) void'(enqueue_next());
    target = accepted_beats + random_range(8 * 64, 16 * 64);
    wait_accepted(target);
    tick_core();
    #(core_period / 3.0);
    pulse_resets(1'b1, 1'b0, 1'b0);
    check_reset_values("reset_core, scan mode", 1'b0);
    configure(4'hF);
    finish_traffic("reset_core, scan mode");
    check_first_record("reset_core, scan mode");
    scan_mode = 1'b0;
  endtask

  // RUN: FABRIC RESET
  task automatic run_reset_fabric();
    int cut_at;
    int entry;
    int offset;
    bit caught;
    longint start;
    watchdog_ns = 5.0e6;

    // Resets where the case places them
    load_case("fabric_reset");
    power_up();
    configure(4'hF);
    enqueue_case(0, 0);
    finish_traffic("reset_fabric, case");

    // A reset at a random beat of a random record
    load_case("workload");
    configure(4'hF);
    for (int n = loop_start; n < 16; n++) void'(enqueue_next());
    cut_at = accepted_beats + random_range(3 * 64, 10 * 64);
    wait_accepted(cut_at);
    #(real'(random_range(100, 9900)) / 1000.0);
    pulse_resets(1'b0, 1'b1, 1'b0);
    finish_traffic("reset_fabric, random cut");
    check_first_record("reset_fabric, random cut");

    // A reset while the input stands still in mid-record, so that beats of the cut record are
    // still in the FIFO when the first beat after the reset arrives behind them. Face 0 is held
    // until then, because a solver that keeps up never stops the input.
    reg_write(REG_CONTROL, ENABLE | 32'h1);
    for (int n = loop_start; n < 40; n++) void'(enqueue_next());
    start = core_cycle;
    while (!(input_blocked_cycles >= 64 && open_entry >= 0) && core_cycle - start < 40000) tick_fabric();
    if (!(input_blocked_cycles >= 64 && open_entry >= 0))
      fail("reset_fabric: the input never stood still in mid-record");
    #(real'(random_range(100, 9900)) / 1000.0);
    pulse_resets(1'b0, 1'b1, 1'b0);
    reg_write(REG_CONTROL, ENABLE);
    finish_traffic("reset_fabric, input standing");
    check_first_record("reset_fabric, input standing");
    reg_expect(REG_DELTA, 32'h0000_FFFF, {16'd0, case_delta}, "reset_fabric, DELTA kept");
    reg_expect(REG_CONTROL, 32'h0000_010F, ENABLE, "reset_fabric, CONTROL kept");

    // A record cut while it waits for a credit. Face 0 is held, so its eight slots stay full and
    // the ninth record stands in the FIFO, much longer than the reset. No beat follows, so only
    // the drained FIFO can close the cut record, and until then face 0 gets no weights.
    reg_write(REG_CONTROL, ENABLE | 32'h1);
    for (int k = loop_start; k < 9; k++) void'(enqueue_record(4 * k, 16'h3000, 0));
    start = core_cycle;
    while (!(input_blocked_cycles >= 64 && open_entry >= 0) && core_cycle - start < 40000) tick_fabric();
    if (open_entry < 0) fail("reset_fabric: the record waiting for a credit was not open");
    #(real'(random_range(100, 9900)) / 1000.0);
    pulse_resets(1'b0, 1'b1, 1'b0);
    wait_core(200);
    reg_write(REG_CONTROL, ENABLE);
    finish_traffic("reset_fabric, record cut while waiting for a credit");
    for (int n = loop_start; n < 8; n++) void'(enqueue_next());
    finish_traffic("reset_fabric, records after the cut");

    // A record cut while its header waits behind a weight record on the same link. The zero gate
    // after a gate of the same parity gets its weights back while the beam unit still needs their
    // set, so they stand on rx_ for a few hundred cycles. The next record of the face is offered
    // later on each try until the input stands still with a credit to spare.
    load_case("exponents");
    configure(4'hF);
    caught = 1'b0;
    for (int k = loop_start; k < 20 && !caught; k++) begin
      offset = 16'h0100 * (k + 1);
      void'(enqueue_record(0, offset, 0));
      void'(enqueue_record(1, offset, 0));
      wait_accepted(accepted_beats + beat_queue.size() + int'(presenting));
      wait_core(300 + 150 * k);
      entry = enqueue_record(2, offset, 0);
      start = core_cycle;
      while (entry_accepted[entry] < 64 && !(input_blocked_cycles >= 64 && open_entry == entry)
             && core_cycle - start < 20000) tick_fabric();
      if (entry_accepted[entry] < 64 && open_entry == entry) begin
        caught = 1'b1;
        $display("reset_fabric: header caught behind a weight record, offered %0d cycles after the zero gate",
                 300 + 150 * k);
        #(real'(random_range(100, 9900)) / 1000.0);
        pulse_resets(1'b0, 1'b1, 1'b0);
      end
      finish_traffic($sformatf("reset_fabric, record offered %0d cycles after the zero gate", 300 + 150 * k));
    end
    if (!caught) fail("reset_fabric: no header was caught behind a weight record");
    for (int n = loop_start; n < 4; n++) void'(enqueue_record(n, 16'h2000, 0));
    finish_traffic("reset_fabric, records after the cut behind weights");
  endtask

  // RUN: REGISTER RESET
  task automatic run_reset_reg();
    logic [31:0] address_after;
    logic [31:0] data;
    logic [31:0] records_before;
    bit completed;
    int address;
    real length_ns;
    watchdog_ns = 1.5e6;
    load_case("workload");
    power_up();
    configure(4'hF);
    for (int n = loop_start; n < 16; n++) void'(enqueue_next());

    // Length of one STEER_DATA write, for the random point of the reset
    wait (received_count >= 2);
    address = random_range(0, 127);
    reg_write(REG_STEER_ADDR, 32'(address));
    reg_access(1'b1, REG_STEER_DATA, steering[address], 1'b0, data, completed);
    length_ns = $realtime - reg_request_ns;
    address = (address + 1) % 128;

    // Rewrite an entry with its own value, so traffic is unaffected, and cut the write
    fork
      reg_access(1'b1, REG_STEER_DATA, steering[address], 1'b0, data, completed);
      begin
        wait (reg_req === 1'b1);
        #(real'(random_range(0, int'(length_ns * 1000.0))) / 1000.0);
        records_before = 32'(records_since_clear);
        pulse_resets(1'b0, 1'b0, 1'b1);
      end
    join

    // First cycle after the release
    reg_access(1'b0, REG_STEER_ADDR, '0, 1'b1, address_after, completed);
    if (!completed) fail("reset_reg: read in the first cycle after the reset did not complete");
    $display("reset_reg: STEER_ADDR %0d after a write at %0d was cut", address_after[6:0], address);
    if (address_after[6:0] != 7'(address) && address_after[6:0] != 7'(address + 1))
      fail($sformatf("reset_reg: STEER_ADDR is %0d after a write at %0d was cut, so the write counted twice",
                     address_after[6:0], address));
    reg_expect(REG_CONTROL, 32'h0000_010F, ENABLE, "reset_reg, CONTROL kept");
    reg_expect(REG_DELTA, 32'h0000_FFFF, {16'd0, case_delta}, "reset_reg, DELTA kept");
    reg_read(REG_RECORDS, data);
    if (data < records_before || int'(data) > records_since_clear)
      fail($sformatf("reset_reg: RECORDS reads %0d, not kept", data));
    for (int i = loop_start; i < 8; i++) begin
      int entry;
      entry = (address + 124 + i) % 128;
      reg_write(REG_STEER_ADDR, 32'(entry));
      reg_expect(REG_STEER_DATA, 32'hFFFF_FFFF, steering[entry],
                 $sformatf("reset_reg, steering entry %0d kept", entry));
    end
    finish_traffic("reset_reg");
  endtask

  // RUN: ALL RESETS AND SWEEPS
  task automatic sweep_core_reset_register();
    logic [31:0] data;
    logic [31:0] value;
    bit completed;
    bit pending;
    int cycles;
    longint start;

    // Length of a DELTA write in core cycles
    start = core_cycle;
    reg_write(REG_DELTA, 32'h0000_0001);
    cycles = int'(core_cycle - start) + 2;
    // A write that the core performed before the reset is cleared by it and not performed
    // again, so it reads zero. One acknowledged only after the reset reads zero or its value,
    // since the port does not show when the core performed it. A reset within one clk_reg
    // period of the request comes before the request can have crossed into clk_core, so the
    // write is performed after it.
    for (int k = 0; k <= cycles; k++) begin
      value = 32'h0000_2000 + 32'(k);
      ack_in_core_reset = 1'b0;
      fork
        reg_access(1'b1, REG_DELTA, value, 1'b0, data, completed);
        begin
          wait (reg_req === 1'b1);
          wait_core(k);
          #(core_period / 3.0);
          pending = (reg_ack_ns < reg_request_ns);
          pulse_resets(1'b1, 1'b0, 1'b0);
        end
      join
      if (!completed) fail($sformatf("reset_all: DELTA write with a core reset at cycle %0d did not complete", k));
      reg_read(REG_DELTA, data);
      if (!pending || ack_in_core_reset || real'(k + 1) * core_period + core_period / 3.0 < REG_PERIOD) begin
        if (data[15:0] !== ((pending && !ack_in_core_reset) ? value[15:0] : 16'd0))
          fail($sformatf("reset_all, core reset at cycle %0d of a DELTA write: DELTA reads 0x%04h", k, data[15:0]));
      end else if (data[15:0] !== value[15:0] && data[15:0] !== 16'd0) begin
        fail($sformatf("reset_all, core reset at cycle %0d of a DELTA write: DELTA reads 0x%04h, neither zero nor 0x%04h",
                       k, data[15:0], value[15:0]));
      end
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "reset_all, ID after a core reset");
    end
  endtask

  task automatic sweep_register_reset_register();
    logic [31:0] data;
    logic [31:0] address_after;
    bit completed;
    int cycles;
    int address;
    longint start;
    start = core_cycle;
    reg_write(REG_STEER_ADDR, 32'd0);
    cycles = int'(core_cycle - start) + 2;
    for (int k = 0; k <= cycles; k++) begin
      address = (5 * k) % 128;
      reg_write(REG_STEER_ADDR, 32'(address));
      reg_write(REG_STEER_DATA, 32'h0BAD_0000 + 32'(k));
      reg_write(REG_STEER_ADDR, 32'(address));
      fork
        reg_access(1'b1, REG_STEER_DATA, 32'h5EED_0000 + 32'(k), 1'b0, data, completed);
        begin
          wait (reg_req === 1'b1);
          wait_core(k);
          #(core_period / 3.0);
          pulse_resets(1'b0, 1'b0, 1'b1);
        end
      join
      reg_access(1'b0, REG_STEER_ADDR, '0, 1'b1, address_after, completed);
      if (!completed) fail("reset_all: read in the first cycle after a register reset did not complete");
      reg_write(REG_STEER_ADDR, 32'(address));
      if (address_after[6:0] == 7'(address + 1)) begin
        reg_expect(REG_STEER_DATA, 32'hFFFF_FFFF, 32'h5EED_0000 + 32'(k),
                   $sformatf("reset_all, register reset at cycle %0d, write seen once", k));
      end else if (address_after[6:0] == 7'(address)) begin
        reg_expect(REG_STEER_DATA, 32'hFFFF_FFFF, 32'h0BAD_0000 + 32'(k),
                   $sformatf("reset_all, register reset at cycle %0d, write dropped", k));
      end else begin
        fail($sformatf("reset_all: STEER_ADDR %0d after a register reset at cycle %0d of a write at %0d",
                       address_after[6:0], k, address));
      end
    end
    forget_steering();
  endtask

  // A DELTA write that the core performed before the core and register resets fell together,
  // with reg_req held across both and some time after the release. The port is driven here
  // rather than by the host process, because pulse_resets drops reg_req with the register reset.
  task automatic held_request_both_resets();
    int cycles;
    int early_acks;

    // Write performed and acknowledged
    tick_reg();
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = REG_DELTA;
    reg_wdata = 32'h0000_5A3C;
    cycles = 0;
    while (!reg_ack && cycles <= REG_TIMEOUT) begin
      tick_reg();
      cycles++;
    end
    if (!reg_ack) fail("reset_all: held DELTA write not acknowledged before the resets");
    repeat (3) tick_reg();

    // Both resets fall and rise a third of a clk_reg cycle after an edge, well clear of the
    // bounds at which the port may take them as apart
    #(REG_PERIOD / 3.0);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    account_core_reset();
    repeat (HELD_RESET_CYCLES) tick_reg();
    #(REG_PERIOD / 3.0);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    // Request still held after the release
    early_acks = 0;
    repeat (HELD_AFTER_CYCLES) begin
      tick_reg();
      if (reg_ack !== 1'b0) early_acks++;
    end
    if (early_acks > 0)
      fail($sformatf("reset_all: reg_ack high for %0d cycles on a write held across both resets", early_acks));
    reg_req = 1'b0;
    reg_we = 1'b0;
    repeat (4) tick_reg();
    if (reg_ack !== 1'b0) fail("reset_all: reg_ack high after a write held across both resets was dropped");

    reg_expect(REG_DELTA, 32'h0000_FFFF, 32'h0000_0000, "reset_all, DELTA after a write held across both resets");
    reg_write(REG_DELTA, 32'h0000_0C35);
    reg_expect(REG_DELTA, 32'h0000_FFFF, 32'h0000_0C35, "reset_all, DELTA written after a held request");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "reset_all, ID after a held request");
  endtask

  task automatic run_reset_all();
    logic [31:0] data;
    bit completed;
    int entry;
    int target;
    watchdog_ns = 6.0e6;
    load_case("workload");
    power_up();
    configure(4'hF);

    // All three together in mid-traffic, then a register request in the first cycle
    for (int n = loop_start; n < 40; n++) void'(enqueue_next());
    wait (received_count >= 1);
    wait_core(random_range(0, 2000));
    pulse_resets(1'b1, 1'b1, 1'b1);
    reg_access(1'b0, REG_ID, '0, 1'b1, data, completed);
    if (!completed || data !== ID_VALUE) fail("reset_all: ID read in the first cycle after the resets failed");
    check_reset_values("reset_all, all three", 1'b0);
    configure(4'hF);
    finish_traffic("reset_all, all three");
    check_first_record("reset_all, all three");

    // Register accesses cut by a core reset, then by a register reset, at every core cycle,
    // then a write held across both
    quiet_resets = 1'b1;
    sweep_core_reset_register();
    sweep_register_reset_register();
    held_request_both_resets();
    configure(4'hF);

    // A last beat cut by a fabric reset at every core cycle of its way through the FIFO
    for (int k = loop_start; k < 13; k++) begin
      target = completed_records + 1;
      entry = enqueue_next();
      while (completed_records < target) tick_fabric();
      wait_core(k);
      #(core_period / 3.0);
      pulse_resets(1'b0, 1'b1, 1'b0);
    end
    for (int n = loop_start; n < 4; n++) void'(enqueue_next());
    finish_traffic("reset_all, fabric sweep");

    // The same with a core reset, each followed by a record that must come out
    for (int k = loop_start; k < 13; k++) begin
      target = completed_records + 1;
      entry = enqueue_next();
      while (completed_records < target) tick_fabric();
      wait_core(k);
      #(core_period / 3.0);
      pulse_resets(1'b1, 1'b0, 1'b0);
      entry = enqueue_next();
      configure(4'(1 << entry_face[entry]));
      wait_for_records($sformatf("reset_all, core reset %0d cycles after a last beat", k));
    end
    settle("reset_all, core sweep");
    check_counters("reset_all, core sweep");
  endtask

  // RUN: REGISTERS
  task automatic run_registers();
    logic [31:0] data;
    beat_t beat;
    int entry;
    logic [7:0] unused [7] = '{8'h07, 8'h0A, 8'h0F, 8'h10, 8'h3C, 8'h80, 8'hFF};
    int held_seen;
    int steer_new_seen;
    watchdog_ns = 2.0e6;
    load_case("zero");
    power_up();
    check_reset_values("registers, power-up", 1'b0);

    // Read-write and read-only registers
    reg_write(REG_CONTROL, 32'h0000_010F);
    reg_expect(REG_CONTROL, 32'h0000_010F, 32'h0000_010F, "registers, CONTROL");
    reg_write(REG_CONTROL, 32'h0000_0005);
    reg_expect(REG_CONTROL, 32'h0000_010F, 32'h0000_0005, "registers, CONTROL");
    reg_expect(REG_STATUS, 32'h0000_000F, 32'h0000_0005, "registers, STATUS of idle held faces");
    reg_write(REG_CONTROL, 32'h0000_0000);
    reg_expect(REG_STATUS, 32'h0000_000F, 32'h0000_0000, "registers, STATUS after release");
    reg_write(REG_DELTA, 32'h0000_FFFF);
    reg_expect(REG_DELTA, 32'h0000_FFFF, 32'h0000_FFFF, "registers, DELTA");
    reg_write(REG_DELTA, 32'h0000_A5C3);
    reg_expect(REG_DELTA, 32'h0000_FFFF, 32'h0000_A5C3, "registers, DELTA");
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "registers, ID after a write");
    reg_write(REG_STATUS, 32'h0000_000F);
    reg_expect(REG_STATUS, 32'h0000_000F, 32'h0000_0000, "registers, STATUS after a write");

    // Unused indices read zero and ignore writes
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], 32'hFFFF_FFFF, 32'd0, $sformatf("registers, unused index 0x%02h", unused[i]));
    end
    reg_expect(REG_CONTROL, 32'h0000_010F, 32'd0, "registers, CONTROL after writes to unused indices");
    reg_expect(REG_DELTA, 32'h0000_FFFF, 32'h0000_A5C3, "registers, DELTA after writes to unused indices");
    reg_expect(REG_STEER_ADDR, 32'h0000_007F, 32'd0, "registers, STEER_ADDR after writes to unused indices");

    // Steering window with its increment, wrapping at 128
    reg_write(REG_STEER_ADDR, 32'd126);
    reg_expect(REG_STEER_ADDR, 32'h0000_007F, 32'd126, "registers, STEER_ADDR");
    reg_write(REG_STEER_DATA, 32'hCAFE_0126);
    reg_write(REG_STEER_DATA, 32'hCAFE_0127);
    reg_write(REG_STEER_DATA, 32'hCAFE_0000);
    reg_expect(REG_STEER_ADDR, 32'h0000_007F, 32'd1, "registers, STEER_ADDR after three writes from 126");
    reg_write(REG_STEER_ADDR, 32'd126);
    reg_expect(REG_STEER_DATA, 32'hFFFF_FFFF, 32'hCAFE_0126, "registers, steering entry 126");
    reg_expect(REG_STEER_DATA, 32'hFFFF_FFFF, 32'hCAFE_0127, "registers, steering entry 127");
    reg_expect(REG_STEER_DATA, 32'hFFFF_FFFF, 32'hCAFE_0000, "registers, steering entry 0");
    reg_expect(REG_STEER_ADDR, 32'h0000_007F, 32'd1, "registers, STEER_ADDR after three reads from 126");

    // Whole steering memory written and read back
    forget_steering();
    write_steering(4'hF);
    reg_write(REG_STEER_ADDR, 32'd0);
    for (int i = loop_start; i < 128; i++) begin
      reg_read(REG_STEER_DATA, data);
      if (data !== steering[i])
        fail($sformatf("registers: steering entry %0d reads 0x%08h, wrote 0x%08h", i, data, steering[i]));
    end
    reg_expect(REG_STEER_ADDR, 32'h0000_007F, 32'd0, "registers, STEER_ADDR after 128 reads");

    // ENABLE low holds input records back
    reg_write(REG_DELTA, {16'd0, case_delta});
    reg_write(REG_CONTROL, 32'd0);
    enqueue_case(0, 0);
    wait_core(4000);
    if (received_count != 0) fail("registers: records came out while ENABLE was low");
    reg_expect(REG_RECORDS, 32'hFFFF_FFFF, 32'd0, "registers, RECORDS while ENABLE is low");
    reg_write(REG_CONTROL, ENABLE);
    finish_traffic("registers, all-zero gates");
    if (flags_seen != case_flags)
      fail($sformatf("registers: fallback flags %b, the case gives %b", flags_seen, case_flags));

    // FLAGS clear on one, counters clear on any write
    reg_write(REG_FLAGS, 32'h0000_0000);
    reg_expect(REG_FLAGS, 32'h0000_000F, {28'd0, case_flags}, "registers, FLAGS after writing zero");
    reg_write(REG_FLAGS, 32'h0000_0001);
    reg_expect(REG_FLAGS, 32'h0000_000F, {28'd0, case_flags & 4'b1110}, "registers, FLAGS after clearing bit 0");
    reg_write(REG_FLAGS, 32'h0000_000E);
    reg_expect(REG_FLAGS, 32'h0000_000F, 32'd0, "registers, FLAGS after clearing all");
    flags_seen = '0;
    reg_write(REG_RECORDS, 32'h0000_0001);
    records_since_clear = 0;
    reg_expect(REG_RECORDS, 32'hFFFF_FFFF, 32'd0, "registers, RECORDS after a write");

    // One aborted record, then the write that clears ABORTS
    for (int n = loop_start; n < 5; n++) begin
      beat = case_beat(n, 16'h0100, -1);
      beat.last = (n == 4);
      beat_queue.push_back(beat);
    end
    entry = enqueue_record(0, 16'h0100, 0);
    aborts_expected = 1;
    finish_traffic("registers, one abort");
    reg_write(REG_ABORTS, 32'h0000_0000);
    aborts_expected = 0;
    reg_expect(REG_ABORTS, 32'hFFFF_FFFF, 32'd0, "registers, ABORTS after a write");

    // Writes around the start of a solve. A HOLD write stops the solve exactly when it comes
    // before the start, and a DELTA write in that same cycle must then reach the solve as well.
    // A solve that goes on past HOLD must therefore use the old DELTA, and one that waits the new.
    load_case("same_cycle");
    configure(4'hF);
    reg_write(REG_STEER_ADDR, 32'd31);
    find_clock_repeat();
    held_seen = 0;
    for (int point = loop_start; point < TRIAL_POINTS; point++) begin
      int waited;
      int took_new;
      same_cycle_trial(TRIAL_HOLD, point, 3 * point, waited);
      same_cycle_trial(TRIAL_DELTA, point, 3 * point + 1, took_new);
      $display("registers: point %0d, HOLD %0s, DELTA %0s", point, waited ? "waited" : "went on",
               took_new ? "new" : "old");
      held_seen += waited;
      if (waited != took_new)
        fail($sformatf("registers: at point %0d the solve %s HOLD but used the %s DELTA", point,
                       waited ? "waited for" : "went on past", took_new ? "new" : "old"));
    end
    if (held_seen == 0 || held_seen == TRIAL_POINTS)
      fail("registers: the same-cycle points do not straddle the start of a solve");

    // A steering write while the solver copies the face's set gives either value and lands once
    steer_new_seen = 0;
    for (int point = loop_start; point < STEER_POINTS; point++) begin
      int took_new;
      same_cycle_trial(TRIAL_STEER, point, 3 * point + 2, took_new);
      $display("registers: point %0d, steering entry %0s", point, took_new ? "new" : "old");
      steer_new_seen += took_new;
    end
    if (steer_new_seen == 0 || steer_new_seen == STEER_POINTS)
      fail("registers: the steering writes do not straddle the solver's copy of the entry");
    finish_traffic("registers, writes at the start of a solve");
  endtask

  // SAME-CYCLE TRIALS
  // The three clocks return to the same phases after the least common multiple of their
  // periods, so two trials started that far apart see the same cycles throughout. A HOLD
  // trial and a DELTA trial with the same delays therefore write in the same core cycle.
  real clock_repeat_ns = 0.0;

  function automatic longint gcd(input longint a, input longint b);
    longint remainder;
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    return a;
  endfunction

  function automatic void find_clock_repeat();
    longint core_ps;
    longint repeat_ps;
    core_ps = longint'(core_period * 1000.0);
    repeat_ps = core_ps / gcd(core_ps, 10000) * 10000;
    repeat_ps = repeat_ps / gcd(repeat_ps, 40000) * 40000;
    clock_repeat_ns = real'(repeat_ps) / 1000.0;
    if (clock_repeat_ns > 200000.0) fail($sformatf("clocks repeat only every %0.0f ns", clock_repeat_ns));
  endfunction

  // Waits for the next start that is a whole number of clock repeats from time zero
  task automatic wait_repeat_start();
    real next_ns;
    next_ns = real'(longint'($realtime / clock_repeat_ns) + 1) * clock_repeat_ns;
    #(next_ns - $realtime);
  endtask

  // One gate of face 0 and, at a fixed delay from the trial's start, one register write: HOLD of
  // face 0, the case's second DELTA, or the case's new value of the last steering entry of face
  // 0. Returns 1 when the face waited for HOLD or the gate used the new value.
  task automatic same_cycle_trial(input int kind, input int point, input int serial, output int outcome);
    logic [31:0] status;
    int entry;
    int record;
    wait_repeat_start();
    record = (kind == TRIAL_STEER) ? 1 : 0;
    entry = enqueue_record(record, 16'h0010 * (serial + 1), 0);
    beat_queue[beat_queue.size() - 64].gap = 16'(point);
    repeat (TRIAL_REG_DELAY) tick_reg();
    outcome = 0;
    case (kind)
      TRIAL_HOLD: begin
        reg_write(REG_CONTROL, ENABLE | 32'h1);
        reg_read(REG_STATUS, status);
        outcome = int'(status[0]);
        reg_write(REG_CONTROL, ENABLE);
        wait_for_records("registers, HOLD at the start of a solve");
      end
      TRIAL_DELTA: begin
        reg_write(REG_DELTA, {16'd0, case_second_delta});
        wait_for_records("registers, DELTA at the start of a solve");
        outcome = entry_set[entry];
        reg_write(REG_DELTA, {16'd0, case_delta});
      end
      default: begin
        reg_write(REG_STEER_DATA, steering_update[31]);
        wait_for_records("registers, steering entry at the start of a solve");
        outcome = entry_set[entry];
        reg_expect(REG_STEER_ADDR, 32'h0000_007F, 32'd32, "registers, STEER_ADDR after a write during a solve");
        reg_write(REG_STEER_ADDR, 32'd31);
        reg_expect(REG_STEER_DATA, 32'hFFFF_FFFF, steering_update[31], "registers, steering entry written during a solve");
        reg_write(REG_STEER_ADDR, 32'd31);
        reg_write(REG_STEER_DATA, steering[31]);
        reg_write(REG_STEER_ADDR, 32'd31);
      end
    endcase
    if (outcome < 0) fail("registers: a same-cycle trial gave a record that both values explain");
  endtask

  // RUN: RANDOM STALLS
  task automatic run_random();
    watchdog_ns = 2.0e6;
    load_case("stall");
    power_up();
    configure(4'hF);
    mom_ready_mode = READY_RANDOM;
    enqueue_case(16'h0800, 3);
    finish_traffic("random");
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    $display("run %s, seed %0d", test_name, seed);
    case (test_name)
      "workload": run_workload();
      "stall": run_stall();
      "fullscale": run_fullscale();
      "outoforder": run_outoforder();
      "steer_update": run_steer_update();
      "framing": run_framing();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_reg": run_reset_reg();
      "reset_all": run_reset_all();
      "registers": run_registers();
      "random": run_random();
      default: fail({"unknown run ", test_name});
    endcase
    $display("%s: %0d records checked at %0.0f ns", test_name, received_count, $realtime);
    finish_run();
  end

endmodule
