// Weight record of one bank, read in block form from the face's own slot and sent to the lane.
module abf_solver_readout (
  input  logic             clk_core,
  input  logic             rst_core_n,

  input  logic             load,
  input  logic [1:0]       load_lane,
  input  logic [15:0]      load_gate,
  input  logic [1:0]       load_face,
  input  logic             load_fallback,
  input  logic [3:0][7:0]  load_exponent,
  output logic             busy,
  output logic             finished,       // last beat taken
  output logic [1:0]       lane,

  output logic             read_request,
  output logic [5:0]       read_address,
  input  logic             read_grant,
  input  logic [63:0]      read_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [63:0]      out_data,
  output logic             out_last
);

  localparam int DEPTH = 4;

  logic [15:0]       gate;
  logic [1:0]        face;
  logic              fallback;
  logic [3:0][7:0]   exponent;
  logic [4:0]        requested;
  logic [4:0]        returned;
  logic [1:0]        in_flight;    // reads granted one and two cycles ago
  logic              status_sent;

  // OUTPUT QUEUE
  logic [DEPTH-1:0][64:0] queue;
  logic [2:0]             count;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic                   push;
  logic [64:0]            push_entry;
  logic                   pop;

  assign out_valid = (count != 3'd0);
  assign out_data  = queue[head][63:0];
  assign out_last  = queue[head][64];
  assign pop       = out_valid && out_ready;
  assign finished  = pop && out_last;

  // READ REQUESTS
  // Only with room in the queue, so that a lane that does not take its record never holds the bank.
  logic [2:0] committed;
  logic       status_ready;

  assign committed    = count + 3'(in_flight[0]) + 3'(in_flight[1]);
  assign read_request = busy && (requested < 5'd16) && (committed < 3'(DEPTH));
  assign read_address = {lane[1], 1'b0, requested[3:0]};
  assign status_ready = busy && !status_sent && (returned == 5'd16) && (committed < 3'(DEPTH));

  always_comb begin
    push       = 1'b0;
    push_entry = {1'b0, read_data};
    if (in_flight[1]) begin
      push = 1'b1;
    end else if (status_ready) begin
      push       = 1'b1;
      push_entry = {1'b1, exponent, 13'd0, fallback, face, gate};
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy        <= 1'b0;
      lane        <= '0;
      gate        <= '0;
      face        <= '0;
      fallback    <= 1'b0;
      exponent    <= '0;
      requested   <= '0;
      returned    <= '0;
      in_flight   <= '0;
      status_sent <= 1'b0;
      queue       <= '0;
      count       <= '0;
      head        <= '0;
      tail        <= '0;
    end else begin
      if (load) begin
        busy        <= 1'b1;
        lane        <= load_lane;
        gate        <= load_gate;
        face        <= load_face;
        fallback    <= load_fallback;
        exponent    <= load_exponent;
        requested   <= '0;
        returned    <= '0;
        status_sent <= 1'b0;
      end else begin
        if (read_request && read_grant) begin
          requested <= requested + 5'd1;
        end
        if (in_flight[1]) begin
          returned <= returned + 5'd1;
        end
        if (status_ready && !in_flight[1]) begin
          status_sent <= 1'b1;
        end
        if (finished) begin
          busy <= 1'b0;
        end
      end
      in_flight <= {in_flight[0], read_request && read_grant};

      if (push) begin
        queue[tail] <= push_entry;
        tail        <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

endmodule
