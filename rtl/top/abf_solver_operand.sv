// Operand register of one multiplier, loaded when load is high.
// Each multiplier that shares an operand gets its own copy of this register,
// which keeps its module boundary in synthesis, so that the copies are not
// merged and each drives only its own multiplier's partial products.
module abf_solver_operand #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [WIDTH-1:0] value_in,
  output logic [WIDTH-1:0] value
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (load) begin
      value <= value_in;
    end
  end

endmodule
