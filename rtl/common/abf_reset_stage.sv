// Reset stage in front of one unit: asserts with its input and releases on the next clock edge.
module abf_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // Scan takes the reset straight from its input, as the synchronizers do
  assign rst_out_n = scan_mode ? rst_in_n : stage;

endmodule
