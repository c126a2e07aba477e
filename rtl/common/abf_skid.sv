// Two-entry skid buffer with registered valid, ready and data on both sides.
module abf_skid #(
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

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  logic in_fire;
  logic out_fire;
  logic spare_valid_next;

  assign in_fire  = in_valid && in_ready;
  assign out_fire = out_valid && out_ready;

  // MAIN REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (!out_valid || out_fire) begin
      if (spare_valid) begin
        out_valid <= 1'b1;
        out_data  <= spare_data;
      end else begin
        out_valid <= in_fire;
        if (in_fire) begin
          out_data <= in_data;
        end
      end
    end
  end

  // SPARE REGISTER
  // A beat accepted while the output stalls waits here, so in_ready can come from a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_data  <= '0;
    end else if (spare_valid) begin
      if (!out_valid || out_fire) begin
        spare_valid <= 1'b0;
      end
    end else if (in_fire && out_valid && !out_fire) begin
      spare_valid <= 1'b1;
      spare_data  <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !spare_valid_next;
    end
  end

  always_comb begin
    spare_valid_next = spare_valid;
    if (spare_valid) begin
      if (!out_valid || out_fire) begin
        spare_valid_next = 1'b0;
      end
    end else if (in_fire && out_valid && !out_fire) begin
      spare_valid_next = 1'b1;
    end
  end

endmodule
