// Face demultiplexer: framing rules, slot credits and abort beats.
module abf_demux (
  input  logic              clk_core,
  input  logic              core_rst_n,
  input  logic              enable,            // start new records
  input  logic              fabric_running,    // fabric reset released, synchronized

  // Beats from the input FIFO
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [63:0]       in_data,
  input  logic [1:0]        in_dest,
  input  logic [15:0]       in_user,
  input  logic              in_last,
  input  logic              in_start,
  input  logic              in_resumed,        // first beat written after a fabric reset

  // Freed slots, per lane and parity
  input  logic [3:0][1:0]   credit_return,

  // Beats to the link arbiters
  output logic              out_valid,
  output logic [1:0]        out_lane,
  output logic [1:0]        out_type,
  output logic [63:0]       out_data,
  output logic              out_last,
  input  logic [3:0]        out_ready,

  output logic              abort_pulse
);

  localparam logic [1:0] TypeHeader = 2'd0;
  localparam logic [1:0] TypeData   = 2'd1;
  localparam logic [1:0] TypeAbort  = 2'd3;

  logic        record_open;
  logic [1:0]  record_face;
  logic [15:0] record_gate;
  logic [5:0]  beat_count;
  logic        reset_seen;
  logic [2:0]  idle_count;

  logic [7:0][2:0] credits;             // lane 2:1, parity 0

  logic       out_free;
  logic       have_credit;
  logic       mismatch;
  logic       timed_out;
  logic       emit;
  logic [1:0] emit_type;
  logic       emit_last;
  logic       emit_header;
  logic       spend;
  logic       close;
  logic       count_abort;

  assign out_free    = !out_valid || out_ready[out_lane];
  assign have_credit = credits[{in_dest, in_user[0]}] != 3'd0;
  assign mismatch    = (in_dest != record_face) || (in_user != record_gate);
  assign timed_out   = reset_seen && (idle_count == 3'd4);

  // FRAMING DECISION
  always_comb begin
    emit        = 1'b0;
    emit_type   = TypeData;
    emit_last   = 1'b0;
    emit_header = 1'b0;
    spend       = 1'b0;
    close       = 1'b0;
    count_abort = 1'b0;
    in_ready    = 1'b0;

    if (out_free) begin
      if (!record_open) begin
        if (in_valid && enable) begin
          if (in_last) begin
            // A one-beat record is dropped before it reaches a lane
            in_ready    = 1'b1;
            count_abort = 1'b1;
          end else if (have_credit) begin
            emit        = 1'b1;
            emit_type   = TypeHeader;
            emit_header = 1'b1;
            spend       = 1'b1;
          end
        end
      end else if (in_valid) begin
        if (in_start && beat_count != 6'd0) begin
          // First beat after a fabric reset: it starts the next record
          emit        = 1'b1;
          emit_type   = TypeAbort;
          emit_last   = 1'b1;
          close       = 1'b1;
          count_abort = 1'b1;
        end else if (mismatch || (in_last != (beat_count == 6'd63))) begin
          emit        = 1'b1;
          emit_type   = TypeAbort;
          emit_last   = 1'b1;
          close       = 1'b1;
          count_abort = 1'b1;
          in_ready    = 1'b1;
        end else begin
          emit      = 1'b1;
          emit_type = TypeData;
          emit_last = in_last;
          close     = in_last;
          in_ready  = 1'b1;
        end
      end else if (timed_out) begin
        emit        = 1'b1;
        emit_type   = TypeAbort;
        emit_last   = 1'b1;
        close       = 1'b1;
        count_abort = 1'b1;
      end
    end
  end

  // RECORD STATE
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_open <= 1'b0;
      record_face <= '0;
      record_gate <= '0;
      beat_count  <= '0;
    end else if (emit_header) begin
      record_open <= 1'b1;
      record_face <= in_dest;
      record_gate <= in_user;
      beat_count  <= '0;
    end else if (close) begin
      record_open <= 1'b0;
    end else if (emit) begin
      beat_count <= beat_count + 6'd1;
    end
  end

  // FABRIC RESET NOTICE
  // A record cut by a fabric reset with no beat after it is closed once the
  // FIFO has stayed empty for four cycles. The count starts when the reset
  // is seen to end, by which time the last beat accepted before it has
  // passed the pointer synchronizer. The notice stays until the first beat
  // written after the reset is taken, because a start bit alone can belong
  // to a record written before the reset that is still waiting for a credit.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b0;
    end else if (!fabric_running) begin
      reset_seen <= 1'b1;
    end else if ((in_valid && in_ready && in_resumed) || (timed_out && out_free)) begin
      reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      idle_count <= '0;
    end else if (in_valid || !fabric_running) begin
      idle_count <= '0;
    end else if (idle_count != 3'd4) begin
      idle_count <= idle_count + 3'd1;
    end
  end

  // CREDITS
  for (genvar slot = 0; slot < 8; slot++) begin : g_credit
    logic spent;
    logic returned;

    assign spent    = spend && {in_dest, in_user[0]} == 3'(slot);
    assign returned = credit_return[slot / 2][slot % 2];

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        credits[slot] <= 3'd4;
      end else if (spent && !returned) begin
        credits[slot] <= credits[slot] - 3'd1;
      end else if (returned && !spent) begin
        credits[slot] <= credits[slot] + 3'd1;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= emit;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_lane <= '0;
      out_type <= '0;
      out_data <= '0;
      out_last <= 1'b0;
    end else if (emit) begin
      out_lane <= emit_header ? in_dest : record_face;
      out_type <= emit_type;
      out_last <= emit_last;
      if (emit_header) begin
        out_data <= {46'd0, in_dest, in_user};
      end else if (emit_type == TypeAbort) begin
        out_data <= '0;
      end else begin
        out_data <= in_data;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      abort_pulse <= 1'b0;
    end else begin
      abort_pulse <= count_abort;
    end
  end

endmodule
