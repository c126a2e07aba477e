// Core reset taken on clk_core edges in both directions, with a run flag that leads it.
module abf_core_reset (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n,
  output logic run
);

  logic level;
  logic stage;
  logic released;

  // The pin is sampled as a level, so that no core flop is cleared between two edges
  abf_sync u_level_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(async_rst_n),
    .sync_out(level)
  );

  always_ff @(posedge clk) begin
    stage    <= level;
    released <= stage;
  end

  // Scan takes the reset straight from the pin, as the other synchronizers do
  assign sync_rst_n = scan_mode ? async_rst_n : stage;

  // Low one edge before the reset asserts, and high again once the units' stages have released
  assign run = level & released;

endmodule
