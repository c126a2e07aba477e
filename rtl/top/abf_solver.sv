// Shared solver: covariance intake, working banks, steering memory, solve engines and weight records.
module abf_solver #(
  parameter int SOLVER_MACS = 2
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic [3:0]       cov_valid,
  output logic [3:0]       cov_ready,
  input  logic [3:0][63:0] cov_data,
  input  logic [3:0]       cov_last,
  output logic [3:0]       weight_valid,
  input  logic [3:0]       weight_ready,
  output logic [3:0][63:0] weight_data,
  output logic [3:0]       weight_last,
  input  logic [15:0]      delta,
  input  logic [3:0]       hold,
  output logic [3:0]       held,
  output logic [3:0]       fallback_pulse,
  input  logic             steer_live,        // core logic out of reset, one edge ahead of the reset
  input  logic             steer_request,
  input  logic             steer_write,
  input  logic [6:0]       steer_index,
  input  logic [31:0]      steer_write_data,
  output logic             steer_done,
  output logic [31:0]      steer_read_data
);

  localparam int ENGINES = SOLVER_MACS;

  // RESET STAGES
  // The shared units, each engine and each bank release through stages of their own, so that
  // every reset net stays within one unit.
  logic shared_rst_n;

  abf_reset_stage u_shared_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(shared_rst_n)
  );

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_FILLING,
    SLOT_FULL,
    SLOT_SOLVING,
    SLOT_WEIGHTS     // weights in block form in the slot, waiting for their record
  } slot_state_t;

  // INTAKE
  // Lane n fills slot n / 2 of bank n % 2, so lanes 0 and 2 share bank A and lanes 1 and 3 bank B.
  // Each record word holds two entries of the upper triangle, and entry (k, i) goes to position k of
  // row i of the slot, so a word takes two half-word writes.
  slot_state_t [3:0]       slot_state;
  logic [3:0][15:0]        slot_gate;
  logic [3:0][1:0]         slot_face;
  logic [3:0][17:0]        slot_trace;
  logic [3:0][4:0]         beat_count;
  logic [3:0]              last_seen;
  logic [3:0]              buffer_valid;
  logic [3:0]              buffer_second;   // the low entry is written
  logic [3:0][63:0]        buffer_data;
  logic [3:0][4:0]         buffer_word;
  logic [3:0]              intake_grant;
  logic [3:0]              buffer_done;

  function automatic logic signed [17:0] diagonal_sum(input logic [4:0] word, input logic [63:0] data);
    logic signed [15:0] low;
    logic signed [15:0] high;
    low  = data[15:0];
    high = data[47:32];
    case (word)
      5'd0, 5'd4, 5'd13, 5'd15: return 18'(low);
      5'd7, 5'd10, 5'd16, 5'd17: return 18'(high);
      default: return '0;
    endcase
  endfunction

  function automatic logic [4:0] row_base(input int row);
    case (row)
      0:       return 5'd0;
      1:       return 5'd1;
      2:       return 5'd2;
      3:       return 5'd4;
      4:       return 5'd6;
      5:       return 5'd9;
      6:       return 5'd12;
      default: return 5'd16;
    endcase
  endfunction

  // Half (bit 5) and word of the slot for entry n of the record, n = 0 to 35
  function automatic logic [5:0] entry_place(input logic [5:0] entry);
    logic [5:0] place;
    place = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = k; i < 8; i++) begin
        if (entry == 6'(k * (17 - k) / 2 + i - k)) begin
          place = {1'(k % 2), row_base(i) + 5'(k / 2)};
        end
      end
    end
    return place;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_intake
    logic accept;
    logic [4:0] data_word;

    assign cov_ready[lane]   = (slot_state[lane] == SLOT_FREE || slot_state[lane] == SLOT_FILLING)
                               && !buffer_valid[lane];
    assign accept            = cov_valid[lane] && cov_ready[lane];
    assign data_word         = beat_count[lane] - 5'd1;
    assign buffer_done[lane] = intake_grant[lane] && buffer_second[lane];

    always_ff @(posedge clk_core or negedge shared_rst_n) begin
      if (!shared_rst_n) begin
        slot_gate[lane]     <= '0;
        slot_face[lane]     <= '0;
        slot_trace[lane]    <= '0;
        beat_count[lane]    <= '0;
        last_seen[lane]     <= 1'b0;
        buffer_valid[lane]  <= 1'b0;
        buffer_second[lane] <= 1'b0;
        buffer_data[lane]   <= '0;
        buffer_word[lane]   <= '0;
      end else begin
        if (intake_grant[lane]) begin
          buffer_second[lane] <= !buffer_second[lane];
        end
        if (buffer_done[lane]) begin
          buffer_valid[lane] <= 1'b0;
        end
        if (accept) begin
          if (beat_count[lane] == 5'd0) begin
            slot_gate[lane]  <= cov_data[lane][15:0];
            slot_face[lane]  <= cov_data[lane][17:16];
            slot_trace[lane] <= '0;
            beat_count[lane] <= 5'd1;
          end else begin
            buffer_valid[lane] <= 1'b1;
            buffer_data[lane]  <= cov_data[lane];
            buffer_word[lane]  <= data_word;
            slot_trace[lane]   <= slot_trace[lane] + diagonal_sum(data_word, cov_data[lane]);
            beat_count[lane]   <= beat_count[lane] + 5'd1;
          end
          if (cov_last[lane]) begin
            beat_count[lane] <= '0;
            last_seen[lane]  <= 1'b1;
          end
        end else if (last_seen[lane] && (!buffer_valid[lane] || buffer_done[lane])) begin
          last_seen[lane] <= 1'b0;
        end
      end
    end
  end

  // STEERING MEMORY AND REGISTER ACCESS
  logic        steer_enable;
  logic        steer_sram_write;
  logic [5:0]  steer_address;
  logic [63:0] steer_sram_data;
  logic [63:0] steer_mask;
  logic [63:0] steer_sram_read;
  logic [1:0]  copy_steer_request;
  logic [1:0]  copy_steer_grant;
  logic [1:0][5:0] copy_steer_address;
  logic        access_issue;
  logic        access_armed;
  logic [1:0]  access_stage;
  logic        access_half;

  assign copy_steer_grant[0] = copy_steer_request[0];
  assign copy_steer_grant[1] = copy_steer_request[1] && !copy_steer_request[0];
  assign access_issue        = steer_live && steer_request && access_armed && (copy_steer_request == 2'b00);

  // The macro keeps its contents over a core reset. Its enable is held low from the edge before
  // the reset asserts, so it never samples pins that a reset is clearing.
  always_comb begin
    steer_enable     = steer_live && (access_issue || (|copy_steer_request));
    steer_sram_write = 1'b0;
    steer_address    = steer_index[6:1];
    steer_sram_data  = {steer_write_data, steer_write_data};
    steer_mask       = steer_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    if (copy_steer_grant[0]) begin
      steer_address = copy_steer_address[0];
    end else if (copy_steer_grant[1]) begin
      steer_address = copy_steer_address[1];
    end else begin
      steer_sram_write = steer_write;
    end
  end

  abf_sram_64x64 u_steering (
    .clk       (clk_core),
    .rst_n     (shared_rst_n),
    .enable    (steer_enable),
    .write     (steer_sram_write),
    .address   (steer_address),
    .write_data(steer_sram_data),
    .write_mask(steer_mask),
    .read_data (steer_sram_read)
  );

  always_ff @(posedge clk_core or negedge shared_rst_n) begin
    if (!shared_rst_n) begin
      access_armed <= 1'b1;
      access_stage <= '0;
      access_half  <= 1'b0;
    end else begin
      access_stage <= {access_stage[0], access_issue};
      if (access_issue) begin
        access_armed <= 1'b0;
        access_half  <= steer_index[0];
      end else if (!steer_request && access_stage == 2'b00) begin
        access_armed <= 1'b1;
      end
    end
  end

  // A write is done on the edge at which the macro takes it, so a reset after that edge
  // cannot have the register port perform it again
  assign steer_done      = steer_write ? access_issue : access_stage[1];
  assign steer_read_data = access_half ? steer_sram_read[63:32] : steer_sram_read[31:0];

  // JOBS
  logic [ENGINES-1:0]            job_active;
  logic [ENGINES-1:0]            job_start;
  logic [ENGINES-1:0][1:0]       job_lane;
  logic [ENGINES-1:0]            job_bank;
  logic [ENGINES-1:0][1:0]       engine_face;
  logic [ENGINES-1:0][1:0]       round_robin;
  logic [1:0]                    bank_in_use;
  logic [ENGINES-1:0]            starting;
  logic [32:0]                   load_product;
  logic [16:0]                   start_trace;     // eight diagonals of at most 16,383
  logic [15:0]                   start_delta;
  logic [ENGINES-1:0][1:0]       chosen_lane;

  logic [ENGINES-1:0]            engine_done;
  logic [ENGINES-1:0]            engine_fallback;
  logic [ENGINES-1:0][3:0][7:0]  engine_exponent;
  logic [ENGINES-1:0]            engine_read_request;
  logic [ENGINES-1:0][5:0]       engine_read_address;
  logic [ENGINES-1:0]            engine_read_grant;
  logic [ENGINES-1:0][63:0]      engine_read_data;
  logic [ENGINES-1:0]            engine_write_request;
  logic [ENGINES-1:0][5:0]       engine_write_address;
  logic [ENGINES-1:0][63:0]      engine_write_data;
  logic [ENGINES-1:0][63:0]      engine_write_mask;
  logic [ENGINES-1:0]            engine_steering_valid;
  logic [ENGINES-1:0][3:0]       engine_steering_word;
  logic [ENGINES-1:0]            engine_steering_reload;
  logic [ENGINES-1:0]            engine_steering_hold;
  logic [ENGINES-1:0]            engine_rsqrt_request;
  logic [ENGINES-1:0][29:0]      engine_rsqrt_pivot;
  logic [ENGINES-1:0][3:0]       engine_rsqrt_half_width;
  logic [ENGINES-1:0]            engine_rsqrt_grant;
  logic [ENGINES-1:0]            engine_recip_request;
  logic [ENGINES-1:0][14:0]      engine_recip_mantissa;
  logic [ENGINES-1:0][1:0]       engine_recip_beam;
  logic [ENGINES-1:0]            engine_recip_grant;

  logic [1:0]                    readout_done;
  logic [3:0]                    record_fallback;
  logic [3:0][3:0][7:0]          record_exponent;
  logic [1:0]                    copy_active;
  logic [1:0]                    copy_deliver;
  logic [1:0][3:0]               copy_deliver_word;
  logic [1:0][63:0]              bank_read;
  logic [1:0]                    bank_engine_grant;
  logic [1:0]                    bank_overdue;

  logic                          rsqrt_valid;
  logic                          rsqrt_tag;
  logic [14:0]                   rsqrt_result;
  logic                          recip_valid;
  logic [2:0]                    recip_tag;
  logic [14:0]                   recip_result;
  logic [14:0]                   newton_result;

  always_comb begin
    bank_in_use = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (job_active[engine]) begin
        bank_in_use[job_bank[engine]] = 1'b1;
      end
    end
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_job
    logic       found;
    logic [1:0] chosen;

    // Lanes of the engine's bank, or every lane with a single engine, taken in turn
    always_comb begin
      found  = 1'b0;
      chosen = '0;
      for (int offset = 0; offset < 4; offset++) begin
        logic [1:0] candidate;
        candidate = round_robin[engine] + 2'(offset);
        if (!found && slot_state[candidate] == SLOT_FULL && !hold[slot_face[candidate]]
            && (ENGINES == 1 || candidate[0] == 1'(engine))
            && !bank_in_use[candidate[0]] && !copy_active[candidate[0]]) begin
          found  = 1'b1;
          chosen = candidate;
        end
      end
    end

    // One start a cycle, so that the engines can share the loading multiplier
    assign starting[engine] = !job_active[engine] && found && (engine == 0 || !starting[0]);
    assign chosen_lane[engine] = chosen;

    always_ff @(posedge clk_core or negedge shared_rst_n) begin
      if (!shared_rst_n) begin
        job_active[engine]  <= 1'b0;
        job_start[engine]   <= 1'b0;
        job_lane[engine]    <= '0;
        job_bank[engine]    <= 1'b0;
        engine_face[engine] <= '0;
        round_robin[engine] <= '0;
      end else begin
        job_start[engine] <= 1'b0;
        if (starting[engine]) begin
          job_active[engine]  <= 1'b1;
          job_start[engine]   <= 1'b1;
          job_lane[engine]    <= chosen;
          job_bank[engine]    <= chosen[0];
          engine_face[engine] <= slot_face[chosen];
          round_robin[engine] <= chosen + 2'd1;
        end else if (engine_done[engine]) begin
          job_active[engine] <= 1'b0;
        end
      end
    end

    assign engine_steering_valid[engine] = copy_deliver[job_bank[engine]];
    assign engine_steering_word[engine]  = copy_deliver_word[job_bank[engine]];

    logic engine_rst_n;
    logic storage_rst_n;

    abf_reset_stage u_engine_reset (
      .clk      (clk_core),
      .rst_in_n (rst_core_n),
      .scan_mode(scan_mode),
      .rst_out_n(engine_rst_n)
    );

    abf_reset_stage u_storage_reset (
      .clk      (clk_core),
      .rst_in_n (rst_core_n),
      .scan_mode(scan_mode),
      .rst_out_n(storage_rst_n)
    );

    abf_solver_engine u_engine (
      .clk_core        (clk_core),
      .rst_core_n      (engine_rst_n),
      .rst_storage_n   (storage_rst_n),
      .scan_en         (scan_en),
      .start           (job_start[engine]),
      .slot_high       (job_lane[engine][1]),
      .load_product    (load_product),
      .steering_valid  (engine_steering_valid[engine]),
      .steering_word   (engine_steering_word[engine]),
      .steering_data   (steer_sram_read),
      .steering_reload (engine_steering_reload[engine]),
      .steering_hold   (engine_steering_hold[engine]),
      .done            (engine_done[engine]),
      .fallback        (engine_fallback[engine]),
      .exponent        (engine_exponent[engine]),
      .read_request    (engine_read_request[engine]),
      .read_address    (engine_read_address[engine]),
      .read_grant      (engine_read_grant[engine]),
      .read_data       (engine_read_data[engine]),
      .write_request   (engine_write_request[engine]),
      .bank_yield      (bank_overdue[job_bank[engine]]),
      .write_address   (engine_write_address[engine]),
      .write_data      (engine_write_data[engine]),
      .write_mask      (engine_write_mask[engine]),
      .rsqrt_request   (engine_rsqrt_request[engine]),
      .rsqrt_pivot     (engine_rsqrt_pivot[engine]),
      .rsqrt_half_width(engine_rsqrt_half_width[engine]),
      .rsqrt_grant     (engine_rsqrt_grant[engine]),
      .rsqrt_valid     (rsqrt_valid && rsqrt_tag == 1'(engine)),
      .rsqrt_result    (rsqrt_result),
      .recip_request   (engine_recip_request[engine]),
      .recip_mantissa  (engine_recip_mantissa[engine]),
      .recip_beam_index(engine_recip_beam[engine]),
      .recip_grant     (engine_recip_grant[engine]),
      .recip_valid     (recip_valid && recip_tag[0] == 1'(engine)),
      .recip_result    (recip_result),
      .recip_result_beam(recip_tag[2:1])
    );
  end

  // LOADING
  // The engine picks up trace times delta two cycles after its start. Trace and delta are both
  // taken at selection, so a DELTA write in that cycle reaches the next solve, not this one.
  always_ff @(posedge clk_core or negedge shared_rst_n) begin
    if (!shared_rst_n) begin
      start_trace <= '0;
      start_delta <= '0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (starting[engine]) begin
          start_trace <= slot_trace[chosen_lane[engine]][16:0];
          start_delta <= delta;
        end
      end
    end
  end

  abf_solver_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0)
  ) u_load (
    .clk    (clk_core),
    .rst_n  (shared_rst_n),
    .a      (start_trace),
    .b      (start_delta),
    .product(load_product)
  );

  // SLOT STATE
  logic [1:0][1:0] readout_lane_of;

  always_ff @(posedge clk_core or negedge shared_rst_n) begin
    if (!shared_rst_n) begin
      slot_state <= {4{SLOT_FREE}};
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (cov_valid[lane] && cov_ready[lane] && slot_state[lane] == SLOT_FREE) begin
          slot_state[lane] <= SLOT_FILLING;
        end
        if (slot_state[lane] == SLOT_FILLING && last_seen[lane] && (!buffer_valid[lane] || buffer_done[lane])) begin
          slot_state[lane] <= SLOT_FULL;
        end
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (job_start[engine]) begin
          slot_state[job_lane[engine]] <= SLOT_SOLVING;
        end
        if (engine_done[engine]) begin
          slot_state[job_lane[engine]] <= SLOT_WEIGHTS;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (readout_done[lane[0]] && readout_lane_of[lane[0]] == 2'(lane)) begin
          slot_state[lane] <= SLOT_FREE;
        end
      end
    end
  end

  // WEIGHT RECORDS WAITING IN THEIR SLOTS
  always_ff @(posedge clk_core or negedge shared_rst_n) begin
    if (!shared_rst_n) begin
      record_fallback <= '0;
      record_exponent <= '0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (engine_done[engine]) begin
          record_fallback[job_lane[engine]] <= engine_fallback[engine];
          record_exponent[job_lane[engine]] <= engine_exponent[engine];
        end
      end
    end
  end

  // HOLD, FALLBACK
  always_comb begin
    held           = hold;
    fallback_pulse = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (job_active[engine]) begin
        held[engine_face[engine]] = 1'b0;
      end
      if (engine_done[engine] && engine_fallback[engine]) begin
        fallback_pulse[engine_face[engine]] = 1'b1;
      end
    end
  end

  // SHARED RECIPROCAL SQUARE ROOT AND RECIPROCAL
  // One request a cycle, pivots ahead of norms, since the pivots are on the Cholesky chain.
  logic       newton_recip;
  logic       newton_engine;
  logic       newton_valid;
  logic       newton_result_recip;
  logic [2:0] newton_tag;

  always_comb begin
    engine_rsqrt_grant = '0;
    engine_recip_grant = '0;
    newton_recip       = 1'b0;
    newton_engine      = 1'b0;
    if (engine_rsqrt_request[0]) begin
      engine_rsqrt_grant[0] = 1'b1;
    end else if (ENGINES > 1 && engine_rsqrt_request[ENGINES-1]) begin
      engine_rsqrt_grant[ENGINES-1] = 1'b1;
      newton_engine                 = 1'b1;
    end else if (engine_recip_request[0]) begin
      engine_recip_grant[0] = 1'b1;
      newton_recip          = 1'b1;
    end else if (ENGINES > 1 && engine_recip_request[ENGINES-1]) begin
      engine_recip_grant[ENGINES-1] = 1'b1;
      newton_recip                  = 1'b1;
      newton_engine                 = 1'b1;
    end
  end

  abf_solver_newton #(
    .TAG_WIDTH(3)
  ) u_newton (
    .clk          (clk_core),
    .rst_n        (shared_rst_n),
    .scan_en      (scan_en),
    .request      ((|engine_rsqrt_request) || (|engine_recip_request)),
    .request_recip(newton_recip),
    .value        (newton_recip ? 30'(engine_recip_mantissa[newton_engine])
                                : engine_rsqrt_pivot[newton_engine]),
    .half_width   (engine_rsqrt_half_width[newton_engine]),
    .request_tag  ({engine_recip_beam[newton_engine], newton_engine}),
    .result_valid (newton_valid),
    .result_recip (newton_result_recip),
    .result_tag   (newton_tag),
    .result       (newton_result)
  );

  assign rsqrt_valid  = newton_valid && !newton_result_recip;
  assign recip_valid  = newton_valid && newton_result_recip;
  assign rsqrt_tag    = newton_tag[0];
  assign recip_tag    = newton_tag;
  assign rsqrt_result = newton_result;
  assign recip_result = newton_result;

  // WORKING BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    localparam int ENGINE = (ENGINES == 1) ? 0 : bank;

    logic        engine_here;
    logic        sram_enable;
    logic        sram_write;
    logic [5:0]  sram_address;
    logic [63:0] sram_data;
    logic [63:0] sram_mask;
    logic [63:0] sram_read;

    logic [4:0]  copy_count;
    logic [1:0]  copy_stage;
    logic [1:0][3:0] copy_word;
    logic [1:0]  copy_face;
    logic        copy_restart;

    logic        readout_request;
    logic [5:0]  readout_address;
    logic        readout_grant;
    logic        readout_busy;
    logic        readout_load;
    logic        readout_pick;
    logic [63:0] readout_data;
    logic        readout_valid;
    logic        readout_last;
    logic [1:0]  readout_lane;
    logic        readout_ready;

    logic        bank_rst_n;

    abf_reset_stage u_bank_reset (
      .clk      (clk_core),
      .rst_in_n (rst_core_n),
      .scan_mode(scan_mode),
      .rst_out_n(bank_rst_n)
    );

    assign engine_here = job_active[ENGINE] && job_bank[ENGINE] == 1'(bank);

    // ARBITRATION
    // A write from the engine cannot wait and always takes the port. Otherwise the engine's read
    // goes first, unless the intake of a lane has waited INTAKE_LIMIT cycles or the weight record
    // RECORD_LIMIT cycles. These three take turns among themselves.
    localparam int INTAKE_LIMIT = 16;
    localparam int RECORD_LIMIT = 16;

    logic [2:0]      other_request;          // intake of the low lane, of the high lane, weight record
    logic [2:0][5:0] other_wait;
    logic [2:0]      other_grant;
    logic [1:0]      turn;
    logic            overdue;
    logic            engine_write;
    logic            engine_read;
    logic            engine_grant;

    assign other_request = {readout_request, buffer_valid[bank + 2], buffer_valid[bank]};
    assign engine_write  = engine_here && engine_write_request[ENGINE];
    assign engine_read   = engine_here && engine_read_request[ENGINE];

    // The other requesters' turn is taken from registers alone, so that the engine's read request
    // only meets the last level of the port's selects.
    logic [2:0] other_pick;

    always_comb begin
      logic found;
      overdue = 1'b0;
      for (int index = 0; index < 3; index++) begin
        if (other_request[index] && other_wait[index] >= 6'((index == 2) ? RECORD_LIMIT : INTAKE_LIMIT)) begin
          overdue = 1'b1;
        end
      end
      other_pick = '0;
      found      = 1'b0;
      for (int offset = 0; offset < 3; offset++) begin
        if (!found && other_request[(int'(turn) + offset) % 3]) begin
          found                                 = 1'b1;
          other_pick[(int'(turn) + offset) % 3] = 1'b1;
        end
      end
      engine_grant = !engine_write && engine_read && !overdue;
      other_grant  = (engine_write || engine_grant) ? 3'b000 : other_pick;
    end

    always_ff @(posedge clk_core or negedge bank_rst_n) begin
      if (!bank_rst_n) begin
        other_wait <= '0;
        turn       <= '0;
      end else begin
        for (int index = 0; index < 3; index++) begin
          if (!other_request[index] || other_grant[index]) begin
            other_wait[index] <= '0;
          end else if (other_wait[index] != 6'h3F) begin
            other_wait[index] <= other_wait[index] + 6'd1;
          end
          if (other_grant[index]) begin
            turn <= (index == 2) ? 2'd0 : 2'(index + 1);
          end
        end
      end
    end

    // PORT SELECTS
    // Data and mask only matter for a write, so they never wait for the engine's read grant.
    logic [5:0]  other_address;
    logic [63:0] intake_data;
    logic [63:0] intake_mask;
    logic        intake_pick;

    always_comb begin
      logic [5:0] place;
      logic       high_lane;
      high_lane     = other_pick[1];
      intake_pick   = other_pick[0] || other_pick[1];
      place         = entry_place({buffer_word[bank + 2 * int'(high_lane)], buffer_second[bank + 2 * int'(high_lane)]});
      intake_data   = buffer_second[bank + 2 * int'(high_lane)]
                      ? {2{buffer_data[bank + 2 * int'(high_lane)][63:32]}}
                      : {2{buffer_data[bank + 2 * int'(high_lane)][31:0]}};
      intake_mask   = place[5] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      other_address = intake_pick ? {high_lane, place[4:0]} : readout_address;

      sram_enable  = engine_write || engine_grant || (|other_request);
      sram_write   = engine_write || (!engine_grant && intake_pick);
      sram_data    = (intake_pick && !engine_write) ? intake_data : engine_write_data[ENGINE];
      sram_mask    = (intake_pick && !engine_write) ? intake_mask : engine_write_mask[ENGINE];
      sram_address = engine_write ? engine_write_address[ENGINE]
                   : engine_grant ? engine_read_address[ENGINE]
                   : other_address;
    end

    assign intake_grant[bank]      = other_grant[0];
    assign intake_grant[bank + 2]  = other_grant[1];
    assign readout_grant           = other_grant[2];
    assign bank_engine_grant[bank] = engine_grant;
    assign bank_overdue[bank]      = overdue;
    assign bank_read[bank]         = sram_read;

    abf_sram_64x64 u_bank (
      .clk       (clk_core),
      .rst_n     (bank_rst_n),
      .enable    (sram_enable),
      .write     (sram_write),
      .address   (sram_address),
      .write_data(sram_data),
      .write_mask(sram_mask),
      .read_data (sram_read)
    );

    // STEERING COPY
    // The face's 16 steering words go to the engine one at a time, at the start of a solve and
    // again when the engine falls back to the conventional weights. The word's tag is beam, pair.
    assign copy_active[bank]        = (copy_count != 5'd16) || (copy_stage != 2'b00);
    assign copy_steer_request[bank] = (copy_count != 5'd16) && !(engine_here && engine_steering_hold[ENGINE]);
    // Pair-major, so that every beam's first pair reaches the engine in the first four words
    assign copy_steer_address[bank] = {copy_face, copy_count[1:0], copy_count[3:2]};
    assign copy_deliver[bank]       = copy_stage[1];
    assign copy_deliver_word[bank]  = copy_word[1];
    assign copy_restart             = engine_steering_reload[ENGINE] && engine_here;

    always_ff @(posedge clk_core or negedge bank_rst_n) begin
      if (!bank_rst_n) begin
        copy_count <= 5'd16;
        copy_stage <= '0;
        copy_word  <= '0;
        copy_face  <= '0;
      end else begin
        copy_stage <= {copy_stage[0], copy_steer_grant[bank]};
        copy_word  <= {copy_word[0], copy_count[1:0], copy_count[3:2]};
        if (copy_steer_grant[bank]) begin
          copy_count <= copy_count + 5'd1;
        end
        if (copy_restart) begin
          copy_count <= '0;
        end
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (job_start[engine] && job_bank[engine] == 1'(bank)) begin
            copy_count <= '0;
            copy_face  <= engine_face[engine];
          end
        end
      end
    end

    // WEIGHT RECORD
    // The record of either lane of the bank is read from its own slot, the lower lane first when
    // both wait.
    assign readout_pick = (slot_state[bank] == SLOT_WEIGHTS) ? 1'b0 : 1'b1;
    assign readout_load = !readout_busy && (slot_state[bank] == SLOT_WEIGHTS || slot_state[bank + 2] == SLOT_WEIGHTS)
                          && !readout_done[bank];

    abf_solver_readout u_readout (
      .clk_core     (clk_core),
      .rst_core_n   (bank_rst_n),
      .load         (readout_load),
      .load_lane    ({readout_pick, 1'(bank)}),
      .load_gate    (slot_gate[bank + 2 * int'(readout_pick)]),
      .load_face    (slot_face[bank + 2 * int'(readout_pick)]),
      .load_fallback(record_fallback[bank + 2 * int'(readout_pick)]),
      .load_exponent(record_exponent[bank + 2 * int'(readout_pick)]),
      .busy         (readout_busy),
      .finished     (readout_done[bank]),
      .lane         (readout_lane),
      .read_request (readout_request),
      .read_address (readout_address),
      .read_grant   (readout_grant),
      .read_data    (sram_read),
      .out_valid    (readout_valid),
      .out_ready    (readout_ready),
      .out_data     (readout_data),
      .out_last     (readout_last)
    );

    assign readout_lane_of[bank] = readout_lane;
    assign readout_ready         = weight_ready[{readout_lane[1], 1'(bank)}];

    for (genvar slot = 0; slot < 2; slot++) begin : g_weight
      assign weight_valid[2 * slot + bank] = readout_valid && readout_lane[1] == 1'(slot);
      assign weight_data[2 * slot + bank]  = readout_data;
      assign weight_last[2 * slot + bank]  = readout_last;
    end
  end

  // ENGINE READ PORTS
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine_port
    assign engine_read_grant[engine] = bank_engine_grant[job_bank[engine]];
    assign engine_read_data[engine]  = bank_read[job_bank[engine]];
  end

endmodule
