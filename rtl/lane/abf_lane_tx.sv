// Transmit endpoint of the lane link, with record arbitration.
module abf_lane_tx (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // LINK PORT
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [63:0] tx_data,
  output logic [1:0]  tx_type,
  output logic        tx_last,

  // COVARIANCE RECORD
  input  logic        cov_valid,
  input  logic [22:0] cov_header,       // s, face and gate
  output logic [4:0]  cov_beat,
  input  logic [63:0] cov_data,
  output logic        cov_release,
  input  logic        weights_outstanding,
  output logic        cov_sent,

  // MOMENT RECORD
  input  logic        moment_valid,
  output logic [2:0]  moment_word_index,
  input  logic [63:0] moment_word,
  output logic        moment_release
);

  localparam logic [1:0] TypeCovariance = 2'd0;
  localparam logic [1:0] TypeMoment     = 2'd1;

  logic        sending;
  logic        sending_moment;
  logic [4:0]  beat;
  logic        beat_ready;
  logic        beat_fire;
  logic        beat_last;
  logic [63:0] beat_data;

  // RECORD ARBITRATION
  // A covariance record waits until the weights of the previous one are in, and a moment
  // record may pass it then.
  logic start_cov;
  logic start_moment;

  assign start_cov    = !sending && cov_valid && !weights_outstanding;
  assign start_moment = !sending && !start_cov && moment_valid;
  assign cov_sent     = start_cov;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sending        <= 1'b0;
      sending_moment <= 1'b0;
      beat           <= '0;
    end else if (start_cov || start_moment) begin
      sending        <= 1'b1;
      sending_moment <= start_moment;
      beat           <= '0;
    end else if (beat_fire) begin
      beat <= beat + 5'd1;
      if (beat_last) begin
        sending <= 1'b0;
      end
    end
  end

  // BEATS
  assign beat_fire = sending && beat_ready;
  assign beat_last = sending_moment ? (beat == 5'd7) : (beat == 5'd18);

  assign cov_beat          = beat - 5'd1;
  assign moment_word_index = beat[2:0];

  always_comb begin
    if (sending_moment) begin
      beat_data = moment_word;
    end else if (beat == 5'd0) begin
      beat_data = {41'd0, cov_header};
    end else begin
      beat_data = cov_data;
    end
  end

  assign cov_release    = beat_fire && beat_last && !sending_moment;
  assign moment_release = beat_fire && beat_last && sending_moment;

  // PORT
  abf_link_send #(
    .WIDTH(67)
  ) u_link (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .in_valid (sending),
    .in_ready (beat_ready),
    .in_data  ({sending_moment ? TypeMoment : TypeCovariance, beat_last, beat_data}),
    .out_valid(tx_valid),
    .out_ready(tx_ready),
    .out_data ({tx_type, tx_last, tx_data})
  );

endmodule
