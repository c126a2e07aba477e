// Snapshot store: two gate SRAMs, slot allocation, gate queue and port arbitration.
module abf_store (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // RECORD INTAKE
  input  logic        header_valid,
  output logic        header_accept,
  input  logic [17:0] header_info,     // face and gate
  input  logic        sample_valid,
  input  logic [47:0] sample_word,
  input  logic        sample_last,
  input  logic        abort_valid,
  output logic [1:0]  abort_freed,
  output logic [1:0]  beam_freed,

  // GATE QUEUE
  output logic        cov_gate_valid,
  output logic [19:0] cov_gate,        // slot, face and gate
  input  logic        cov_gate_take,
  output logic        beam_gate_valid,
  output logic [19:0] beam_gate,
  input  logic        beam_gate_done,

  // READ PORTS
  input  logic        cov_read_request,
  input  logic [8:0]  cov_read_address, // parity, slot, word
  output logic        cov_read_grant,
  input  logic        beam_read_request,
  input  logic [8:0]  beam_read_address,
  output logic        beam_read_grant,
  output logic [47:0] even_read_data,
  output logic [47:0] odd_read_data
);

  logic [3:0]  slot_free [2];

  logic        open_valid;
  logic [1:0]  open_slot;
  logic [17:0] open_info;
  logic [5:0]  open_count;
  logic        open_parity;

  logic [19:0] queue [8];
  logic [3:0]  queue_tail;
  logic [3:0]  queue_cov;
  logic [3:0]  queue_beam;

  logic        header_parity;
  logic [1:0]  header_slot;
  logic        header_fire;
  logic        sample_write;
  logic        record_done;
  logic        abort_fire;
  logic        beam_parity;
  logic [1:0]  beam_slot;

  // SLOT ALLOCATION
  assign header_parity = header_info[0];
  assign header_accept = (slot_free[header_parity] != 4'd0);
  assign header_fire   = header_valid && header_accept;

  always_comb begin
    header_slot = 2'd3;
    for (int slot = 2; slot >= 0; slot--) begin
      if (slot_free[header_parity][slot]) begin
        header_slot = 2'(slot);
      end
    end
  end

  assign sample_write = sample_valid && open_valid;
  assign record_done  = sample_write && sample_last;
  assign abort_fire   = abort_valid && open_valid;

  assign beam_parity = beam_gate[0];
  assign beam_slot   = beam_gate[19:18];

  for (genvar parity = 0; parity < 2; parity++) begin : g_slots
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        slot_free[parity] <= 4'hf;
      end else begin
        for (int slot = 0; slot < 4; slot++) begin
          if (header_fire && (header_parity == parity[0]) && (header_slot == slot[1:0])) begin
            slot_free[parity][slot] <= 1'b0;
          end
          if (abort_fire && (open_parity == parity[0]) && (open_slot == slot[1:0])) begin
            slot_free[parity][slot] <= 1'b1;
          end
          if (beam_gate_done && (beam_parity == parity[0]) && (beam_slot == slot[1:0])) begin
            slot_free[parity][slot] <= 1'b1;
          end
        end
      end
    end

    assign abort_freed[parity] = abort_fire && (open_parity == parity[0]);
    assign beam_freed[parity]  = beam_gate_done && (beam_parity == parity[0]);
  end

  // OPEN RECORD
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      open_valid <= 1'b0;
      open_slot  <= '0;
      open_info  <= '0;
      open_count <= '0;
    end else if (header_fire) begin
      open_valid <= 1'b1;
      open_slot  <= header_slot;
      open_info  <= header_info;
      open_count <= '0;
    end else if (record_done || abort_fire) begin
      open_valid <= 1'b0;
    end else if (sample_write) begin
      open_count <= open_count + 6'd1;
    end
  end

  assign open_parity = open_info[0];

  // GATE QUEUE
  // Gates leave in arrival order, first to the covariance unit and then to the beam unit.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_tail <= '0;
      queue_cov  <= '0;
      queue_beam <= '0;
      for (int entry = 0; entry < 8; entry++) begin
        queue[entry] <= '0;
      end
    end else begin
      if (record_done) begin
        queue[queue_tail[2:0]] <= {open_slot, open_info};
        queue_tail             <= queue_tail + 4'd1;
      end
      if (cov_gate_take) begin
        queue_cov <= queue_cov + 4'd1;
      end
      if (beam_gate_done) begin
        queue_beam <= queue_beam + 4'd1;
      end
    end
  end

  assign cov_gate_valid  = (queue_cov != queue_tail);
  assign cov_gate        = queue[queue_cov[2:0]];
  assign beam_gate_valid = (queue_beam != queue_cov);
  assign beam_gate       = queue[queue_beam[2:0]];

  // SRAM PORTS
  // Each SRAM has one port: the writer goes first, then the covariance reader, then the beam reader.
  logic [1:0]  port_write;
  logic [1:0]  port_enable;
  logic [7:0]  port_address [2];

  for (genvar parity = 0; parity < 2; parity++) begin : g_port
    logic cov_read;
    logic beam_read;

    assign port_write[parity]  = sample_write && (open_parity == parity[0]);
    assign cov_read            = cov_read_request && (cov_read_address[8] == parity[0]);
    assign beam_read           = beam_read_request && (beam_read_address[8] == parity[0]);
    assign port_enable[parity] = port_write[parity] || cov_read || beam_read;

    always_comb begin
      if (port_write[parity]) begin
        port_address[parity] = {open_slot, open_count};
      end else if (cov_read) begin
        port_address[parity] = cov_read_address[7:0];
      end else begin
        port_address[parity] = beam_read_address[7:0];
      end
    end
  end

  abf_sram_256x48 u_store_even (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (port_enable[0]),
    .write     (port_write[0]),
    .address   (port_address[0]),
    .write_data(sample_word),
    .write_mask({48{1'b1}}),
    .read_data (even_read_data)
  );

  abf_sram_256x48 u_store_odd (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (port_enable[1]),
    .write     (port_write[1]),
    .address   (port_address[1]),
    .write_data(sample_word),
    .write_mask({48{1'b1}}),
    .read_data (odd_read_data)
  );

  assign cov_read_grant  = cov_read_request && !(sample_write && (open_parity == cov_read_address[8]));
  assign beam_read_grant = beam_read_request
                        && !(sample_write && (open_parity == beam_read_address[8]))
                        && !(cov_read_request && (cov_read_address[8] == beam_read_address[8]));

endmodule
