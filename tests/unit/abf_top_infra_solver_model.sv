// Link-level model of the solver for the top's unit testbench.

// Answers each covariance record with a weight record after a delay, honours
// the hold bits, and serves the steering port after a few cycles.
module abf_top_infra_solver_model (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic [3:0]       cov_valid,
  output logic [3:0]       cov_ready,
  input  logic [3:0][63:0] cov_data,
  input  logic [3:0]       cov_last,
  output logic [3:0]       weight_valid,
  input  logic [3:0]       weight_ready,
  output logic [3:0][63:0] weight_data,
  output logic [3:0]       weight_last,
  input  logic [15:0]      delta,
  input  logic [3:0]       hold,
  output logic [3:0]       held,
  output logic [3:0]       fallback_pulse,
  input  logic             steer_request,
  input  logic             steer_write,
  input  logic [6:0]       steer_index,
  input  logic [31:0]      steer_write_data,
  output logic             steer_done,
  output logic [31:0]      steer_read_data,
  input  int               solve_delay
);

  int errors;
  logic [31:0] steering [128];

  logic [3:0]       intake_full;
  logic [3:0][15:0] intake_gate;
  int               intake_beats [4];
  logic [3:0]       solving;
  int               countdown [4];
  int               send_index [4];
  int               steer_wait;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cov_ready       <= '0;
      weight_valid    <= '0;
      weight_data     <= '0;
      weight_last     <= '0;
      held            <= '0;
      fallback_pulse  <= '0;
      steer_done      <= 1'b0;
      steer_read_data <= '0;
      steer_wait      <= 0;
      intake_full     <= '0;
      solving         <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        intake_beats[lane] <= 0;
        countdown[lane]    <= 0;
        send_index[lane]   <= 0;
      end
    end else begin
      fallback_pulse <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        cov_ready[lane] <= 1'b1;
        held[lane]      <= hold[lane] && !solving[lane];

        if (cov_valid[lane] && cov_ready[lane]) begin
          if (intake_beats[lane] == 0) begin
            intake_gate[lane] <= cov_data[lane][15:0];
            if (cov_data[lane][17:16] != 2'(lane) || intake_full[lane]) begin
              errors <= errors + 1;
              $display("SOLVER ERROR: lane %0d covariance header %h", lane, cov_data[lane]);
            end
          end
          intake_beats[lane] <= cov_last[lane] ? 0 : intake_beats[lane] + 1;
          if (cov_last[lane]) begin
            intake_full[lane] <= 1'b1;
            if (intake_beats[lane] != 18) begin
              errors <= errors + 1;
              $display("SOLVER ERROR: lane %0d covariance of %0d beats", lane, intake_beats[lane] + 1);
            end
          end
        end

        if (intake_full[lane] && !solving[lane] && !hold[lane]) begin
          solving[lane]   <= 1'b1;
          countdown[lane] <= solve_delay;
        end

        if (solving[lane] && countdown[lane] != 0) begin
          countdown[lane] <= countdown[lane] - 1;
        end else if (solving[lane] && (!weight_valid[lane] || weight_ready[lane])) begin
          weight_valid[lane] <= 1'b1;
          if (send_index[lane] == 16) begin
            weight_last[lane] <= 1'b1;
            weight_data[lane] <= {46'd0, intake_gate[lane][2:0] == 3'd3, 2'(lane), intake_gate[lane]};
            send_index[lane]  <= 17;
          end else if (send_index[lane] == 17) begin
            weight_valid[lane] <= 1'b0;
            weight_last[lane]  <= 1'b0;
            send_index[lane]   <= 0;
            solving[lane]      <= 1'b0;
            intake_full[lane]  <= 1'b0;
            fallback_pulse[lane] <= intake_gate[lane][2:0] == 3'd3;
          end else begin
            weight_last[lane] <= 1'b0;
            weight_data[lane] <= {intake_gate[lane], 16'(send_index[lane]), 32'h0e0e_0000};
            send_index[lane]  <= send_index[lane] + 1;
          end
        end
      end

      // Steering port
      steer_done <= 1'b0;
      if (steer_request && !steer_done) begin
        if (steer_wait == 3) begin
          steer_wait <= 0;
          steer_done <= 1'b1;
          if (steer_write) begin
            steering[steer_index] <= steer_write_data;
          end
          steer_read_data <= steer_write ? steer_write_data : steering[steer_index];
        end else begin
          steer_wait <= steer_wait + 1;
        end
      end
    end
  end

  initial begin
    errors = 0;
    for (int index = 0; index < 128; index++) begin
      steering[index] = 32'(index) * 32'h0101_0001;
    end
  end

endmodule
