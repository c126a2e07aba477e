// Rounding and 16-bit saturation of one beam output part, after its shift.
module abf_beam_round (
  input  logic signed [50:0] shifted,   // floor(acc * 2**(1 - n))
  output logic signed [15:0] result,
  output logic               clamped
);

  logic signed [50:0] rounded;

  assign rounded = (shifted + 51'sd1) >>> 1;
  assign clamped = (rounded > 51'sd32767) || (rounded < -51'sd32768);

  always_comb begin
    if (!clamped) begin
      result = rounded[15:0];
    end else if (rounded[50]) begin
      result = -16'sd32768;
    end else begin
      result = 16'sd32767;
    end
  end

endmodule
