// Receive endpoint of the lane link, with record decoding and slot credits.
module abf_lane_rx (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // LINK PORT
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [63:0] rx_data,
  input  logic [1:0]  rx_type,
  input  logic        rx_last,
  output logic [1:0]  rx_credit,

  // SNAPSHOT RECORDS
  output logic        header_valid,
  input  logic        header_accept,
  output logic [17:0] header_info,     // face and gate
  output logic        sample_valid,
  output logic [47:0] sample_word,
  output logic        sample_last,
  output logic        abort_valid,

  // WEIGHT RECORDS
  output logic        weight_valid,
  input  logic        weight_accept,
  output logic [3:0]  weight_index,
  output logic        weight_status,
  output logic [63:0] weight_data,

  // FREED SLOTS
  input  logic [1:0]  abort_freed,
  input  logic [1:0]  beam_freed
);

  localparam logic [1:0] TypeHeader = 2'd0;
  localparam logic [1:0] TypeSample = 2'd1;
  localparam logic [1:0] TypeWeight = 2'd2;
  localparam logic [1:0] TypeAbort  = 2'd3;

  logic        beat_valid;
  logic        beat_ready;
  logic [66:0] beat;
  logic [63:0] beat_data;
  logic [1:0]  beat_type;
  logic        beat_last;
  logic        beat_fire;

  logic [3:0]  weight_count;
  logic [1:0]  credit_pending [2];

  // PORT AND RECEIVE BUFFER
  abf_link_receive #(
    .WIDTH(67),
    .DEPTH(5)
  ) u_link (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .in_valid (rx_valid),
    .in_ready (rx_ready),
    .in_data  ({rx_type, rx_last, rx_data}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data (beat)
  );

  assign beat_type = beat[66:65];
  assign beat_last = beat[64];
  assign beat_data = beat[63:0];

  // BEAT DECODING
  always_comb begin
    case (beat_type)
      TypeHeader: beat_ready = header_accept;
      TypeWeight: beat_ready = weight_accept;
      default:    beat_ready = 1'b1;
    endcase
  end

  assign beat_fire = beat_valid && beat_ready;

  assign header_valid = beat_valid && (beat_type == TypeHeader);
  assign header_info  = beat_data[17:0];

  // Bits 11:0 of each 16-bit container, so the upper four bits are never checked
  assign sample_valid = beat_valid && (beat_type == TypeSample);
  assign sample_last  = beat_last;
  assign sample_word  = {beat_data[59:48], beat_data[43:32], beat_data[27:16], beat_data[11:0]};

  assign abort_valid = beat_valid && (beat_type == TypeAbort);

  assign weight_valid  = beat_valid && (beat_type == TypeWeight);
  assign weight_index  = weight_count;
  assign weight_status = beat_last;
  assign weight_data   = beat_data;

  // WEIGHT BEAT COUNT
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      weight_count <= '0;
    end else if (beat_fire && (beat_type == TypeWeight)) begin
      if (beat_last) begin
        weight_count <= '0;
      end else begin
        weight_count <= weight_count + 4'd1;
      end
    end
  end

  // CREDIT PULSES
  // An abort and a finished beam gate can free two slots of one parity in the same
  // cycle, so freed slots are counted and returned one pulse a cycle.
  for (genvar parity = 0; parity < 2; parity++) begin : g_credit
    logic [2:0] credit_total;

    assign credit_total = {1'b0, credit_pending[parity]}
                        + {2'b0, abort_freed[parity]}
                        + {2'b0, beam_freed[parity]};

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        rx_credit[parity]      <= 1'b0;
        credit_pending[parity] <= '0;
      end else begin
        rx_credit[parity] <= (credit_total != 3'd0);
        if (credit_total != 3'd0) begin
          credit_pending[parity] <= 2'(credit_total - 3'd1);
        end
      end
    end
  end

endmodule
