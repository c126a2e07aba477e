// Behavioural model of the integrated clock gate cell for simulation.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
