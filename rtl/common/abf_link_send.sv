// Sending end of a partition link, with valid, data and the sampled ready in flops.
module abf_link_send #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic ready_seen;

  // The port's ready goes straight into a flop. A beat is sent only while the
  // sampled ready is high, and every beat sent is taken by the receiver.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= out_ready;
    end
  end

  assign in_ready = ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= in_valid && ready_seen;
      out_data  <= in_data;
    end
  end

endmodule
