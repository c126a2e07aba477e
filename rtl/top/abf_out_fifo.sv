// Output FIFO in one single-port SRAM, and the mom_ stream registers.
module abf_out_fifo (
  input  logic        clk_core,
  input  logic        core_rst_n,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,

  output logic [63:0] mom_tdata,
  output logic        mom_tvalid,
  input  logic        mom_tready,
  output logic        mom_tlast,

  output logic        record_pulse
);

  logic       write_phase;
  logic [7:0] write_address;
  logic [7:0] read_address;
  logic [8:0] stored;
  logic       write;
  logic       read;

  logic        sram_enable;
  logic [7:0]  sram_address;
  logic [63:0] sram_read_data;

  logic [1:0] read_pipe;       // reads in flight, two cycles to the wrapper register
  logic [1:0] read_pipe_last;

  logic [1:0]       queue_count;
  logic [1:0][63:0] queue_data;
  logic [1:0]       queue_last;
  logic             queue_push;
  logic             queue_pop;

  // PORT SHARING
  // The SRAM has one port, so writes and reads take alternate cycles.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= !write_phase;
    end
  end

  assign word_ready = write_phase && (stored != 9'd256);
  assign write      = word_valid && word_ready;

  // A read is issued only when its word has a place in the queue on arrival
  assign read = !write_phase && (stored != 9'd0)
                && (3'(queue_count) + 3'(read_pipe[0]) + 3'(read_pipe[1]) < 3'd2);

  assign sram_enable  = write || read;
  assign sram_address = write_phase ? write_address : read_address;

  abf_sram_256x64 u_sram (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .enable    (sram_enable),
    .write     (write_phase),
    .address   (sram_address),
    .write_data(word_data),
    .write_mask({64{1'b1}}),
    .read_data (sram_read_data)
  );

  // POINTERS
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_address <= '0;
      read_address  <= '0;
      stored        <= '0;
    end else begin
      if (write) begin
        write_address <= write_address + 8'd1;
      end
      if (read) begin
        read_address <= read_address + 8'd1;
      end
      if (write && !read) begin
        stored <= stored + 9'd1;
      end else if (read && !write) begin
        stored <= stored - 9'd1;
      end
    end
  end

  // Every record is eight words, so the last word sits at the end of each group of eight
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pipe      <= '0;
      read_pipe_last <= '0;
    end else begin
      read_pipe      <= {read_pipe[0], read};
      read_pipe_last <= {read_pipe_last[0], read_address[2:0] == 3'd7};
    end
  end

  // READ QUEUE
  // The output register reloads only once empty, so words leave at most one
  // every two cycles even after a stall, and mom_tready steers no data.
  assign queue_push = read_pipe[1];
  assign queue_pop  = !mom_tvalid && (queue_count != 2'd0);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_count <= '0;
      queue_data  <= '0;
      queue_last  <= '0;
    end else begin
      if (queue_pop) begin
        queue_data[0] <= queue_data[1];
        queue_last[0] <= queue_last[1];
      end
      if (queue_push) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
          queue_data[0] <= sram_read_data;
          queue_last[0] <= read_pipe_last[1];
        end else begin
          queue_data[1] <= sram_read_data;
          queue_last[1] <= read_pipe_last[1];
        end
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  // OUTPUT REGISTERS
  // Placed at the south pins, with nothing between them and the ports.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mom_tvalid <= 1'b0;
    end else if (mom_tvalid) begin
      mom_tvalid <= !mom_tready;
    end else begin
      mom_tvalid <= queue_count != 2'd0;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mom_tdata <= '0;
      mom_tlast <= 1'b0;
    end else if (queue_pop) begin
      mom_tdata <= queue_data[0];
      mom_tlast <= queue_last[0];
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_pulse <= 1'b0;
    end else begin
      record_pulse <= mom_tvalid && mom_tready && mom_tlast;
    end
  end

endmodule
