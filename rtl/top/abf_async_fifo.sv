// Input FIFO from clk_fabric to clk_core, in flops with Gray-coded pointers.
module abf_async_fifo #(
  parameter int DEPTH = 8,
  parameter int ADDR  = $clog2(DEPTH),
  parameter int WIDTH = 84
) (
  // Write side
  input  logic             clk_fabric,
  input  logic             fabric_core_rst_n, // core reset, synchronized into clk_fabric
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_beat,
  output logic [ADDR:0]    write_count,

  // Read side
  input  logic             clk_core,
  input  logic             core_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_beat
);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR:0] write_pointer;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] write_pointer_next;
  logic [ADDR:0] read_gray_synced;
  logic [ADDR:0] read_pointer_seen;

  logic [ADDR:0] read_pointer;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_pointer_next;
  logic [ADDR:0] write_gray_synced;
  logic          empty;
  logic          load;

  // WRITE SIDE
  // Only the core reset moves the pointers, so the read side never sees a
  // pointer step back.
  assign write_pointer_next = write_pointer + (ADDR+1)'(1);

  always_ff @(posedge clk_fabric or negedge fabric_core_rst_n) begin
    if (!fabric_core_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    always_ff @(posedge clk_fabric or negedge fabric_core_rst_n) begin
      if (!fabric_core_rst_n) begin
        storage[entry] <= '0;
      end else if (write_valid && write_pointer[ADDR-1:0] == ADDR'(entry)) begin
        storage[entry] <= write_beat;
      end
    end
  end

  abf_sync #(.WIDTH(ADDR+1)) u_read_pointer_sync (
    .clk     (clk_fabric),
    .rst_n   (fabric_core_rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_synced)
  );

  // Gray to binary
  always_comb begin
    read_pointer_seen[ADDR] = read_gray_synced[ADDR];
    for (int bit_index = ADDR - 1; bit_index >= 0; bit_index--) begin
      read_pointer_seen[bit_index] = read_pointer_seen[bit_index+1] ^ read_gray_synced[bit_index];
    end
  end

  assign write_count = write_pointer - read_pointer_seen;

  // READ SIDE
  abf_sync #(.WIDTH(ADDR+1)) u_write_pointer_sync (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_synced)
  );

  assign empty = (read_gray == write_gray_synced);
  assign load  = !empty && (!read_valid || read_ready);
  assign read_pointer_next = read_pointer + (ADDR+1)'(1);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Output register
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else if (!read_valid || read_ready) begin
      read_valid <= !empty;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_beat <= '0;
    end else if (load) begin
      read_beat <= storage[read_pointer[ADDR-1:0]];
    end
  end

endmodule
