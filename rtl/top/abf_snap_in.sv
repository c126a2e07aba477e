// Snapshot input register and write control of the input FIFO, on clk_fabric.
module abf_snap_in #(
  parameter int DEPTH = 8,
  parameter int ADDR  = $clog2(DEPTH)
) (
  input  logic          clk_fabric,
  input  logic          fabric_core_rst_n, // core reset, synchronized into clk_fabric
  input  logic          fabric_rst_n,      // fabric reset, released through a synchronizer
  input  logic          fabric_running,    // fabric reset released, synchronized on both edges
  input  logic          core_running,      // core domain out of reset, synchronized

  // Port
  input  logic [63:0]   snap_tdata,
  input  logic          snap_tvalid,
  output logic          snap_tready,
  input  logic          snap_tlast,
  input  logic [1:0]    snap_tdest,
  input  logic [15:0]   snap_tuser,

  // FIFO write side
  input  logic [ADDR:0] write_count,
  output logic          write_valid,
  output logic [63:0]   write_data,
  output logic [1:0]    write_dest,
  output logic [15:0]   write_user,
  output logic          write_last,
  output logic          write_start,
  output logic          write_resumed      // first beat written after a fabric reset
);

  logic ready_rst_n;
  logic accept;
  logic record_start;
  logic resumed;
  logic [ADDR+1:0] projected;

  assign accept = snap_tvalid & snap_tready;

  // INPUT REGISTER
  // The fabric reset only stops acceptance, on a clock edge. A beat already
  // accepted is still written, so a record that ends before the reset is
  // kept whole. The beat registers load on every cycle.
  always_ff @(posedge clk_fabric or negedge fabric_core_rst_n) begin
    if (!fabric_core_rst_n) begin
      write_valid <= 1'b0;
      write_data  <= '0;
      write_dest  <= '0;
      write_user  <= '0;
      write_last  <= 1'b0;
      write_start <= 1'b0;
      write_resumed <= 1'b0;
    end else begin
      write_valid <= accept;
      write_data  <= snap_tdata;
      write_dest  <= snap_tdest;
      write_user  <= snap_tuser;
      write_last  <= snap_tlast;
      write_start <= record_start;
      write_resumed <= resumed;
    end
  end

  // RECORD START
  // Either reset marks the next beat as the start of a record
  always_ff @(posedge clk_fabric or negedge fabric_core_rst_n) begin
    if (!fabric_core_rst_n) begin
      record_start <= 1'b1;
    end else if (!fabric_running) begin
      record_start <= 1'b1;
    end else if (accept) begin
      record_start <= snap_tlast;
    end
  end

  // RESUMED MARK
  // The demultiplexer tells the beats written before a fabric reset from
  // those written after it by this bit, since both can carry a start bit.
  always_ff @(posedge clk_fabric or negedge fabric_core_rst_n) begin
    if (!fabric_core_rst_n) begin
      resumed <= 1'b1;
    end else if (!fabric_running) begin
      resumed <= 1'b1;
    end else if (accept) begin
      resumed <= 1'b0;
    end
  end

  // READY
  // The beat in the input register and one more that may arrive while
  // ready is high must both find room. Ready alone drops at once on a
  // fabric reset, so the port takes no beat while the reset is low.
  assign projected   = {1'b0, write_count} + (ADDR+2)'(write_valid) + (ADDR+2)'(snap_tready);
  assign ready_rst_n = fabric_core_rst_n & fabric_rst_n;

  always_ff @(posedge clk_fabric or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      snap_tready <= 1'b0;
    end else begin
      snap_tready <= fabric_running && core_running && (projected <= (ADDR+2)'(DEPTH - 1));
    end
  end

endmodule
