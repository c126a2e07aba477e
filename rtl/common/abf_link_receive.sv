// Receiving end of a partition link, with the port captured in flops and a small FIFO behind.
module abf_link_receive #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 5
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

  localparam int INDEX = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  logic             port_valid;
  logic [WIDTH-1:0] port_data;
  logic [1:0]       ready_history;
  logic [WIDTH-1:0] storage [DEPTH];
  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] read_index;
  logic [COUNT-1:0] count;
  logic             push;
  logic             pop;
  logic [COUNT+1:0] committed;

  // PORT REGISTERS
  // Valid and data are captured every cycle, with no logic in front.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data  <= '0;
    end else begin
      port_valid <= in_valid;
      port_data  <= in_data;
    end
  end

  // FIFO
  assign push = port_valid;
  assign pop  = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT'(push) - COUNT'(pop);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        storage[entry] <= '0;
      end else if (push && write_index == INDEX'(entry)) begin
        storage[entry] <= port_data;
      end
    end
  end

  assign out_valid = (count != '0);
  assign out_data  = storage[read_index];

  // READY
  // The sender sees ready a cycle late and its beat reaches the port register
  // a cycle after that, so ready counts the two cycles of beats that may
  // still arrive, and assumes every one of them does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_history <= '0;
    end else begin
      ready_history <= {ready_history[0], in_ready};
    end
  end

  assign committed = (COUNT+2)'(count) + (COUNT+2)'(port_valid) + (COUNT+2)'(in_ready)
                   + (COUNT+2)'(ready_history[0]) + (COUNT+2)'(ready_history[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (committed < (COUNT+2)'(DEPTH));
    end
  end

endmodule
