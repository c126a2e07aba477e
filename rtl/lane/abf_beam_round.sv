// Rounding and 16-bit saturation of one beam output part, after its shift.
module abf_beam_round (
  input  logic signed [50:0] shifted,   // floor(acc * 2**(1 - n))
  output logic signed [15:0] result,
  output logic               clamped
);

  // (shifted + 1) / 2 fits 16 bits exactly when shifted lies in [-65537, 65534].
  // The range is read from the shifted bits, and only the low 17 bits pass through
  // an adder, because a 51-bit increment and compare took more than the period.
  logic        negative;
  logic        above;
  logic        below;
  logic [15:0] rounded;

  assign negative = shifted[50];
  assign above    = !negative && ((|shifted[49:16]) || (&shifted[15:0]));
  assign below    = negative && (!(&shifted[49:17]) || (!shifted[16] && !(&shifted[15:0])));
  assign clamped  = above || below;
  assign rounded  = shifted[16:1] + 16'(shifted[0]);

  always_comb begin
    if (below) begin
      result = -16'sd32768;
    end else if (above) begin
      result = 16'sd32767;
    end else begin
      result = signed'(rounded);
    end
  end

endmodule
