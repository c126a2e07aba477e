// Moment collector: whole records from four lanes, taken in turn.
module abf_collector (
  input  logic            clk_core,
  input  logic            core_rst_n,

  input  logic [3:0]      moment_valid,
  output logic [3:0]      moment_ready,
  input  logic [3:0][63:0] moment_data,
  input  logic [3:0]      moment_last,

  // One word towards the output FIFO
  output logic            word_valid,
  input  logic            word_ready,
  output logic [63:0]     word_data
);

  logic       busy;
  logic [1:0] current;
  logic [1:0] last_served;
  logic [1:0] choice;
  logic       choice_valid;
  logic [1:0] source;
  logic       source_valid;
  logic       word_free;
  logic       take;

  // ROUND ROBIN
  // Search starts at the lane after the one served last.
  always_comb begin
    choice       = last_served;
    choice_valid = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (moment_valid[2'(last_served + 2'(step))]) begin
        choice       = 2'(last_served + 2'(step));
        choice_valid = 1'b1;
      end
    end
  end

  assign source       = busy ? current : choice;
  assign source_valid = busy ? moment_valid[current] : choice_valid;
  assign word_free    = !word_valid || word_ready;
  assign take         = source_valid && word_free;

  always_comb begin
    moment_ready = '0;
    moment_ready[source] = word_free && (busy || choice_valid);
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy        <= 1'b0;
      current     <= '0;
      last_served <= 2'd3;
    end else if (take) begin
      busy        <= !moment_last[source];
      current     <= source;
      last_served <= source;
    end
  end

  // WORD REGISTER
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
    end else if (word_free) begin
      word_valid <= source_valid;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_data <= '0;
    end else if (take) begin
      word_data <= moment_data[source];
    end
  end

endmodule
