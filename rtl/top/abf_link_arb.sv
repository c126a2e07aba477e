// Link arbiter for one lane's rx_ link: weight and snapshot records, by whole record.
module abf_link_arb (
  input  logic        clk_core,
  input  logic        core_rst_n,

  // Snapshot records from the demultiplexer
  input  logic        snap_valid,
  output logic        snap_ready,
  input  logic [1:0]  snap_type,
  input  logic [63:0] snap_data,
  input  logic        snap_last,

  // Weight records from the solver
  input  logic        weight_valid,
  output logic        weight_ready,
  input  logic [63:0] weight_data,
  input  logic        weight_last,

  // Lane port
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [63:0] rx_data,
  output logic [1:0]  rx_type,
  output logic        rx_last,
  input  logic [1:0]  rx_credit,

  output logic [1:0]  credit_return
);

  localparam logic [1:0] TypeWeight = 2'd2;

  typedef enum logic [1:0] {
    OwnerNone     = 2'd0,
    OwnerSnapshot = 2'd1,
    OwnerWeight   = 2'd2
  } owner_t;

  owner_t owner;

  logic        take_weight;
  logic        take_snapshot;
  logic        link_valid;
  logic        link_ready;
  logic [66:0] link_beat;
  logic        link_last;
  logic [66:0] port_beat;

  // SELECTION
  // The owner is chosen a cycle ahead, at a record boundary, with a waiting
  // weight record first. Ready then comes from flops only, which keeps the
  // solver's valid out of the demultiplexer's timing.
  assign take_weight   = (owner == OwnerWeight);
  assign take_snapshot = (owner == OwnerSnapshot);

  always_comb begin
    if (take_weight) begin
      link_valid = weight_valid;
      link_last  = weight_last;
      link_beat  = {TypeWeight, weight_last, weight_data};
    end else begin
      link_valid = take_snapshot && snap_valid;
      link_last  = snap_last;
      link_beat  = {snap_type, snap_last, snap_data};
    end
  end

  assign weight_ready = take_weight && link_ready;
  assign snap_ready   = take_snapshot && link_ready;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      owner <= OwnerNone;
    end else if (owner == OwnerNone) begin
      if (weight_valid) begin
        owner <= OwnerWeight;
      end else if (snap_valid) begin
        owner <= OwnerSnapshot;
      end
    end else if (link_valid && link_ready && link_last) begin
      owner <= OwnerNone;
    end
  end

  // PORT REGISTERS
  abf_link_send #(.WIDTH(67)) u_send (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .in_valid (link_valid),
    .in_ready (link_ready),
    .in_data  (link_beat),
    .out_valid(rx_valid),
    .out_ready(rx_ready),
    .out_data (port_beat)
  );

  assign rx_type = port_beat[66:65];
  assign rx_last = port_beat[64];
  assign rx_data = port_beat[63:0];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= rx_credit;
    end
  end

endmodule
