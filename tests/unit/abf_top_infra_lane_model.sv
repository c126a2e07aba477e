// Link-level model of a lane for the top's unit testbench.

// Takes snapshot records against its slots, sends one covariance record per
// gate after the weights of the gate before have arrived, and sends a moment
// record once the gate's weights are in. Every check failure counts an error.
module abf_top_infra_lane_model #(
  parameter int FACE = 0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [63:0] rx_data,
  input  logic [1:0]  rx_type,
  input  logic        rx_last,
  output logic [1:0]  rx_credit,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [63:0] tx_data,
  output logic [1:0]  tx_type,
  output logic        tx_last,
  input  logic        rx_stall,
  input  int          beam_delay
);

  int errors;
  int aborts_seen;
  int records_stored;

  int free_slots [2];
  int pending_credit [2];

  logic        snapshot_open;
  logic [15:0] snapshot_gate;
  int          snapshot_beats;
  logic        snapshot_corrupt;

  logic        weight_open;
  int          weight_beats;

  logic [15:0] stored_gates [$];   // whole records waiting for covariance
  logic        cov_outstanding;
  logic [15:0] cov_gate;
  logic [15:0] moment_gates [$];
  logic        moment_flags [$];
  int          moment_wait;
  logic [15:0] ready_gate;
  logic        ready_flag;
  logic        ready_valid;

  // Link ends: ready is seen a cycle late, and every valid beat moves
  logic [1:0]  rx_ready_history;
  logic        tx_ready_seen;

  // tx_ sender
  int          send_kind;          // 0 idle, 1 covariance, 2 moments
  int          send_index;
  logic [15:0] send_gate;
  logic        send_flag;

  function automatic logic [63:0] snapshot_word(logic [1:0] face, logic [15:0] gate, int index);
    return {gate, 6'd0, face, 8'(index), gate ^ 16'h5a5a, 8'(index * 3), 8'hc3};
  endfunction

  function automatic logic [63:0] moment_word(logic [1:0] face, logic [15:0] gate, int index);
    return {8'(index), gate, 6'd0, face, 32'h1234_0000 | 32'(index)};
  endfunction

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rx_ready        <= 1'b0;
      rx_ready_history <= '0;
      tx_ready_seen   <= 1'b0;
      rx_credit       <= '0;
      tx_valid        <= 1'b0;
      tx_data         <= '0;
      tx_type         <= '0;
      tx_last         <= 1'b0;
      free_slots[0]   <= 4;
      free_slots[1]   <= 4;
      pending_credit[0] <= 0;
      pending_credit[1] <= 0;
      snapshot_open   <= 1'b0;
      snapshot_beats  <= 0;
      snapshot_corrupt <= 1'b0;
      weight_open     <= 1'b0;
      weight_beats    <= 0;
      cov_outstanding <= 1'b0;
      moment_wait     <= 0;
      ready_valid     <= 1'b0;
      send_kind       <= 0;
      send_index      <= 0;
      stored_gates.delete();
      moment_gates.delete();
      moment_flags.delete();
    end else begin
      automatic int slot_change [2] = '{0, 0};
      automatic int credit_change [2] = '{0, 0};
      automatic logic [15:0] next_gate;

      rx_ready         <= !rx_stall;
      rx_ready_history <= {rx_ready_history[0], rx_ready};
      tx_ready_seen    <= tx_ready;

      if (rx_valid && !rx_ready_history[1]) begin
        errors <= errors + 1;
        $display("LANE%0d ERROR: beat without ready two cycles before", FACE);
      end

      // Credits, one pulse a cycle for each parity
      for (int parity = 0; parity < 2; parity++) begin
        rx_credit[parity] <= pending_credit[parity] != 0;
        if (pending_credit[parity] != 0) begin
          credit_change[parity] -= 1;
        end
      end

      // Receive
      if (rx_valid) begin
        case (rx_type)
          2'd0: begin
            if (snapshot_open || weight_open) begin
              errors <= errors + 1;
              $display("LANE%0d ERROR: header inside an open record", FACE);
            end
            if (rx_data[17:16] != 2'(FACE) || rx_data[63:18] != '0 || rx_last) begin
              errors <= errors + 1;
              $display("LANE%0d ERROR: header %h", FACE, rx_data);
            end
            if (free_slots[rx_data[0]] == 0) begin
              errors <= errors + 1;
              $display("LANE%0d ERROR: header gate %0d without a free slot", FACE, rx_data[15:0]);
            end
            slot_change[rx_data[0]] -= 1;
            snapshot_open    <= 1'b1;
            snapshot_gate    <= rx_data[15:0];
            snapshot_beats   <= 0;
            snapshot_corrupt <= 1'b0;
          end
          2'd1: begin
            if (!snapshot_open) begin
              errors <= errors + 1;
              $display("LANE%0d ERROR: data beat outside a record", FACE);
            end else if (rx_data != snapshot_word(2'(FACE), snapshot_gate, snapshot_beats)) begin
              // Only a record that is kept must hold the right data
              snapshot_corrupt <= 1'b1;
            end
            snapshot_beats <= snapshot_beats + 1;
            if (rx_last) begin
              snapshot_open <= 1'b0;
              if (snapshot_beats != 63 || snapshot_corrupt
                  || rx_data != snapshot_word(2'(FACE), snapshot_gate, snapshot_beats)) begin
                errors <= errors + 1;
                $display("LANE%0d ERROR: gate %0d kept with %0d beats or wrong data", FACE, snapshot_gate, snapshot_beats + 1);
              end
              stored_gates.push_back(snapshot_gate);
              records_stored <= records_stored + 1;
            end
          end
          2'd2: begin
            if (snapshot_open) begin
              errors <= errors + 1;
              $display("LANE%0d ERROR: weight beat inside a snapshot record", FACE);
            end
            weight_open  <= !rx_last;
            weight_beats <= rx_last ? 0 : weight_beats + 1;
            if (rx_last) begin
              if (!cov_outstanding || weight_beats != 16 || rx_data[15:0] != cov_gate
                  || rx_data[17:16] != 2'(FACE)) begin
                errors <= errors + 1;
                $display("LANE%0d ERROR: weight record for gate %0d, %0d beats", FACE, rx_data[15:0], weight_beats + 1);
              end
              cov_outstanding <= 1'b0;
              moment_gates.push_back(rx_data[15:0]);
              moment_flags.push_back(rx_data[18]);
            end
          end
          default: begin
            if (!snapshot_open || !rx_last || rx_data != '0) begin
              errors <= errors + 1;
              $display("LANE%0d ERROR: abort without an open record, or not a zero beat with last", FACE);
            end
            snapshot_open <= 1'b0;
            aborts_seen   <= aborts_seen + 1;
            slot_change[snapshot_gate[0]] += 1;
            credit_change[snapshot_gate[0]] += 1;
          end
        endcase
      end

      // Beam unit stand-in: one gate at a time, then one finished record held
      if (!ready_valid && moment_gates.size() != 0) begin
        if (moment_wait == beam_delay) begin
          ready_gate  <= moment_gates.pop_front();
          ready_flag  <= moment_flags.pop_front();
          ready_valid <= 1'b1;
          moment_wait <= 0;
        end else begin
          moment_wait <= moment_wait + 1;
        end
      end

      // Send, covariance first at a record boundary
      tx_valid <= 1'b0;
      if (tx_ready_seen) begin
        if (send_kind == 0) begin
          if (!cov_outstanding && stored_gates.size() != 0) begin
            next_gate = stored_gates.pop_front();
            send_kind       <= 1;
            send_index      <= 1;
            send_gate       <= next_gate;
            cov_gate        <= next_gate;
            cov_outstanding <= 1'b1;
            tx_valid <= 1'b1;
            tx_type  <= 2'd0;
            tx_last  <= 1'b0;
            tx_data  <= {46'd0, 2'(FACE), next_gate};
          end else if (ready_valid) begin
            send_kind   <= 2;
            send_index  <= 1;
            send_gate   <= ready_gate;
            send_flag   <= ready_flag;
            ready_valid <= 1'b0;
            tx_valid <= 1'b1;
            tx_type  <= 2'd1;
            tx_last  <= 1'b0;
            tx_data  <= {45'd0, ready_flag, 2'(FACE), ready_gate};
          end
        end else if (send_kind == 1) begin
          tx_valid   <= 1'b1;
          tx_type    <= 2'd0;
          tx_last    <= send_index == 18;
          tx_data    <= {send_gate, 16'(send_index), 32'hc0c0_0000};
          send_index <= send_index + 1;
          if (send_index == 18) begin
            send_kind <= 0;
          end
        end else begin
          tx_valid   <= 1'b1;
          tx_type    <= 2'd1;
          tx_last    <= send_index == 7;
          tx_data    <= moment_word(2'(FACE), send_gate, send_index);
          send_index <= send_index + 1;
          if (send_index == 7) begin
            send_kind <= 0;
            // The slot is free once its gate's moments are out
            slot_change[send_gate[0]] += 1;
            credit_change[send_gate[0]] += 1;
          end
        end
      end

      for (int parity = 0; parity < 2; parity++) begin
        free_slots[parity]     <= free_slots[parity] + slot_change[parity];
        pending_credit[parity] <= pending_credit[parity] + credit_change[parity];
      end
    end
  end

  initial begin
    errors = 0;
    aborts_seen = 0;
    records_stored = 0;
  end

endmodule
