// Receiver for one lane's tx_ link, split into covariance and moment records.
module abf_link_rx (
  input  logic        clk_core,
  input  logic        core_rst_n,

  // Lane port
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [63:0] tx_data,
  input  logic [1:0]  tx_type,
  input  logic        tx_last,

  // Covariance records to the solver
  output logic        cov_valid,
  input  logic        cov_ready,
  output logic [63:0] cov_data,
  output logic        cov_last,

  // Moment records to the collector
  output logic        moment_valid,
  input  logic        moment_ready,
  output logic [63:0] moment_data,
  output logic        moment_last
);

  logic        link_valid;
  logic        link_ready;
  logic [65:0] link_beat;
  logic        is_moment;

  // PORT REGISTERS
  abf_link_receive #(.WIDTH(66), .DEPTH(5)) u_receive (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .in_valid (tx_valid),
    .in_ready (tx_ready),
    .in_data  ({tx_type[0], tx_last, tx_data}),
    .out_valid(link_valid),
    .out_ready(link_ready),
    .out_data (link_beat)
  );

  // SPLIT BY TYPE
  // Type 0 is covariance and type 1 moments, so bit 0 is enough.
  assign is_moment = link_beat[65];

  assign cov_valid    = link_valid && !is_moment;
  assign cov_data     = link_beat[63:0];
  assign cov_last     = link_beat[64];
  assign moment_valid = link_valid && is_moment;
  assign moment_data  = link_beat[63:0];
  assign moment_last  = link_beat[64];
  assign link_ready   = is_moment ? moment_ready : cov_ready;

endmodule
