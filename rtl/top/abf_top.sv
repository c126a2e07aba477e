// Adaptive beamformer top: input, four face lanes, shared solver, output and registers.
module abf_top #(
  parameter int SOLVER_MACS = 2
) (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,
  input  logic        rst_reg_n,

  input  logic [63:0] snap_tdata,
  input  logic        snap_tvalid,
  output logic        snap_tready,
  input  logic        snap_tlast,
  input  logic [1:0]  snap_tdest,
  input  logic [15:0] snap_tuser,

  output logic [63:0] mom_tdata,
  output logic        mom_tvalid,
  input  logic        mom_tready,
  output logic        mom_tlast,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  localparam int InputDepth = 8;
  localparam int InputAddr  = $clog2(InputDepth);

  // RESETS
  logic core_rst_n;
  logic core_run;
  logic fabric_core_rst_n;
  logic fabric_rst_n;
  logic fabric_running;
  logic reg_rst_n;
  logic reg_core_rst_n;

  // The core reset asserts on a clk_core edge as well, so that the steering memory and the
  // register port, which keep their state over it, never see a flop cleared between two edges.
  abf_core_reset u_core_reset (
    .clk        (clk_core),
    .async_rst_n(rst_core_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n),
    .run        (core_run)
  );

  // The core reset also empties the write side of the input FIFO
  abf_reset_sync u_fabric_core_reset (
    .clk        (clk_fabric),
    .async_rst_n(rst_core_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (fabric_core_rst_n)
  );

  // The fabric reset clears snap_tready at once. Everything else sees it
  // through a synchronizer on both edges and acts on clock edges only, so
  // nothing behind the input register sees it asynchronously.
  abf_reset_sync u_fabric_reset (
    .clk        (clk_fabric),
    .async_rst_n(rst_fabric_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (fabric_rst_n)
  );

  abf_sync u_fabric_reset_sync (
    .clk     (clk_fabric),
    .rst_n   (fabric_core_rst_n),
    .async_in(rst_fabric_n),
    .sync_out(fabric_running)
  );

  abf_reset_sync u_reg_reset (
    .clk        (clk_reg),
    .async_rst_n(rst_reg_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (reg_rst_n)
  );

  // The register port tells an overlap of the core and register resets from either alone
  abf_reset_sync u_reg_core_reset (
    .clk        (clk_reg),
    .async_rst_n(rst_core_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (reg_core_rst_n)
  );

  // RESET STAGES
  // Each unit on clk_core releases through a stage of its own, so that no reset net spans
  // the die. The lanes and the solver hold their stages inside and take the synchronized reset,
  // so every core flop still releases on the same edge.
  logic input_rst_n;
  logic demux_rst_n;
  logic collector_rst_n;
  logic output_rst_n;
  logic register_rst_n;

  abf_reset_stage u_input_reset (
    .clk      (clk_core),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(input_rst_n)
  );

  abf_reset_stage u_demux_reset (
    .clk      (clk_core),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(demux_rst_n)
  );

  abf_reset_stage u_collector_reset (
    .clk      (clk_core),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(collector_rst_n)
  );

  abf_reset_stage u_output_reset (
    .clk      (clk_core),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(output_rst_n)
  );

  abf_reset_stage u_register_reset (
    .clk      (clk_core),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(register_rst_n)
  );

  // Each side of the input FIFO learns that the other is running
  logic core_running;
  logic core_running_fabric;
  logic fabric_running_core;

  always_ff @(posedge clk_core or negedge input_rst_n) begin
    if (!input_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  abf_sync u_core_running_sync (
    .clk     (clk_fabric),
    .rst_n   (fabric_core_rst_n),
    .async_in(core_running),
    .sync_out(core_running_fabric)
  );

  abf_sync u_fabric_running_sync (
    .clk     (clk_core),
    .rst_n   (input_rst_n),
    .async_in(fabric_running),
    .sync_out(fabric_running_core)
  );

  // INPUT
  logic                 write_valid;
  logic [63:0]          write_data;
  logic [1:0]           write_dest;
  logic [15:0]          write_user;
  logic                 write_last;
  logic                 write_start;
  logic                 write_resumed;
  logic [InputAddr:0]   write_count;

  logic                 fifo_valid;
  logic                 fifo_ready;
  logic [84:0]          fifo_beat;

  abf_snap_in #(.DEPTH(InputDepth)) u_snap_in (
    .clk_fabric       (clk_fabric),
    .fabric_core_rst_n(fabric_core_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .fabric_running   (fabric_running),
    .core_running     (core_running_fabric),
    .snap_tdata       (snap_tdata),
    .snap_tvalid      (snap_tvalid),
    .snap_tready      (snap_tready),
    .snap_tlast       (snap_tlast),
    .snap_tdest       (snap_tdest),
    .snap_tuser       (snap_tuser),
    .write_count      (write_count),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .write_dest       (write_dest),
    .write_user       (write_user),
    .write_last       (write_last),
    .write_start      (write_start),
    .write_resumed    (write_resumed)
  );

  abf_async_fifo #(.DEPTH(InputDepth), .WIDTH(85)) u_input_fifo (
    .clk_fabric       (clk_fabric),
    .fabric_core_rst_n(fabric_core_rst_n),
    .write_valid      (write_valid),
    .write_beat       ({write_resumed, write_start, write_last, write_user, write_dest, write_data}),
    .write_count      (write_count),
    .clk_core         (clk_core),
    .core_rst_n       (input_rst_n),
    .read_valid       (fifo_valid),
    .read_ready       (fifo_ready),
    .read_beat        (fifo_beat)
  );

  // DEMULTIPLEXER
  logic [3:0][1:0] credit_return;
  logic            demux_valid;
  logic [1:0]      demux_lane;
  logic [1:0]      demux_type;
  logic [63:0]     demux_data;
  logic            demux_last;
  logic [3:0]      demux_ready;
  logic            abort_pulse;
  logic            input_enable;

  abf_demux u_demux (
    .clk_core      (clk_core),
    .core_rst_n    (demux_rst_n),
    .enable        (input_enable),
    .fabric_running(fabric_running_core),
    .in_valid      (fifo_valid),
    .in_ready      (fifo_ready),
    .in_data       (fifo_beat[63:0]),
    .in_dest       (fifo_beat[65:64]),
    .in_user       (fifo_beat[81:66]),
    .in_last       (fifo_beat[82]),
    .in_start      (fifo_beat[83]),
    .in_resumed    (fifo_beat[84]),
    .credit_return (credit_return),
    .out_valid     (demux_valid),
    .out_lane      (demux_lane),
    .out_type      (demux_type),
    .out_data      (demux_data),
    .out_last      (demux_last),
    .out_ready     (demux_ready),
    .abort_pulse   (abort_pulse)
  );

  // LANE LINKS
  logic [3:0]        rx_valid;
  logic [3:0]        rx_ready;
  logic [3:0][63:0]  rx_data;
  logic [3:0][1:0]   rx_type;
  logic [3:0]        rx_last;
  logic [3:0][1:0]   rx_credit;
  logic [3:0]        tx_valid;
  logic [3:0]        tx_ready;
  logic [3:0][63:0]  tx_data;
  logic [3:0][1:0]   tx_type;
  logic [3:0]        tx_last;

  logic [3:0]        cov_valid;
  logic [3:0]        cov_ready;
  logic [3:0][63:0]  cov_data;
  logic [3:0]        cov_last;
  logic [3:0]        weight_valid;
  logic [3:0]        weight_ready;
  logic [3:0][63:0]  weight_data;
  logic [3:0]        weight_last;

  logic [3:0]        moment_valid;
  logic [3:0]        moment_ready;
  logic [3:0][63:0]  moment_data;
  logic [3:0]        moment_last;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_link
    logic link_rst_n;

    abf_reset_stage u_link_reset (
      .clk      (clk_core),
      .rst_in_n (core_rst_n),
      .scan_mode(scan_mode),
      .rst_out_n(link_rst_n)
    );

    abf_link_arb u_arb (
      .clk_core     (clk_core),
      .core_rst_n   (link_rst_n),
      .snap_valid   (demux_valid && demux_lane == 2'(lane)),
      .snap_ready   (demux_ready[lane]),
      .snap_type    (demux_type),
      .snap_data    (demux_data),
      .snap_last    (demux_last),
      .weight_valid (weight_valid[lane]),
      .weight_ready (weight_ready[lane]),
      .weight_data  (weight_data[lane]),
      .weight_last  (weight_last[lane]),
      .rx_valid     (rx_valid[lane]),
      .rx_ready     (rx_ready[lane]),
      .rx_data      (rx_data[lane]),
      .rx_type      (rx_type[lane]),
      .rx_last      (rx_last[lane]),
      .rx_credit    (rx_credit[lane]),
      .credit_return(credit_return[lane])
    );

    abf_link_rx u_rx (
      .clk_core    (clk_core),
      .core_rst_n  (link_rst_n),
      .tx_valid    (tx_valid[lane]),
      .tx_ready    (tx_ready[lane]),
      .tx_data     (tx_data[lane]),
      .tx_type     (tx_type[lane]),
      .tx_last     (tx_last[lane]),
      .cov_valid   (cov_valid[lane]),
      .cov_ready   (cov_ready[lane]),
      .cov_data    (cov_data[lane]),
      .cov_last    (cov_last[lane]),
      .moment_valid(moment_valid[lane]),
      .moment_ready(moment_ready[lane]),
      .moment_data (moment_data[lane]),
      .moment_last (moment_last[lane])
    );
  end

  // LANES
  abf_lane u_lane0 (
    .clk_core  (clk_core),
    .rst_core_n(core_rst_n),
    .rx_valid  (rx_valid[0]),
    .rx_ready  (rx_ready[0]),
    .rx_data   (rx_data[0]),
    .rx_type   (rx_type[0]),
    .rx_last   (rx_last[0]),
    .rx_credit (rx_credit[0]),
    .tx_valid  (tx_valid[0]),
    .tx_ready  (tx_ready[0]),
    .tx_data   (tx_data[0]),
    .tx_type   (tx_type[0]),
    .tx_last   (tx_last[0]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  abf_lane u_lane1 (
    .clk_core  (clk_core),
    .rst_core_n(core_rst_n),
    .rx_valid  (rx_valid[1]),
    .rx_ready  (rx_ready[1]),
    .rx_data   (rx_data[1]),
    .rx_type   (rx_type[1]),
    .rx_last   (rx_last[1]),
    .rx_credit (rx_credit[1]),
    .tx_valid  (tx_valid[1]),
    .tx_ready  (tx_ready[1]),
    .tx_data   (tx_data[1]),
    .tx_type   (tx_type[1]),
    .tx_last   (tx_last[1]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  abf_lane u_lane2 (
    .clk_core  (clk_core),
    .rst_core_n(core_rst_n),
    .rx_valid  (rx_valid[2]),
    .rx_ready  (rx_ready[2]),
    .rx_data   (rx_data[2]),
    .rx_type   (rx_type[2]),
    .rx_last   (rx_last[2]),
    .rx_credit (rx_credit[2]),
    .tx_valid  (tx_valid[2]),
    .tx_ready  (tx_ready[2]),
    .tx_data   (tx_data[2]),
    .tx_type   (tx_type[2]),
    .tx_last   (tx_last[2]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  abf_lane u_lane3 (
    .clk_core  (clk_core),
    .rst_core_n(core_rst_n),
    .rx_valid  (rx_valid[3]),
    .rx_ready  (rx_ready[3]),
    .rx_data   (rx_data[3]),
    .rx_type   (rx_type[3]),
    .rx_last   (rx_last[3]),
    .rx_credit (rx_credit[3]),
    .tx_valid  (tx_valid[3]),
    .tx_ready  (tx_ready[3]),
    .tx_data   (tx_data[3]),
    .tx_type   (tx_type[3]),
    .tx_last   (tx_last[3]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[23:16] = '0;

  // SOLVER
  logic [15:0] delta;
  logic [3:0]  hold;
  logic [3:0]  held;
  logic [3:0]  fallback_pulse;
  logic        steer_request;
  logic        steer_write;
  logic [6:0]  steer_index;
  logic [31:0] steer_write_data;
  logic        steer_done;
  logic [31:0] steer_read_data;

  abf_solver #(.SOLVER_MACS(SOLVER_MACS)) u_solver (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .cov_valid       (cov_valid),
    .cov_ready       (cov_ready),
    .cov_data        (cov_data),
    .cov_last        (cov_last),
    .weight_valid    (weight_valid),
    .weight_ready    (weight_ready),
    .weight_data     (weight_data),
    .weight_last     (weight_last),
    .delta           (delta),
    .hold            (hold),
    .held            (held),
    .fallback_pulse  (fallback_pulse),
    .steer_live      (core_run),
    .steer_request   (steer_request),
    .steer_write     (steer_write),
    .steer_index     (steer_index),
    .steer_write_data(steer_write_data),
    .steer_done      (steer_done),
    .steer_read_data (steer_read_data)
  );

  // OUTPUT
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic        record_pulse;

  abf_collector u_collector (
    .clk_core    (clk_core),
    .core_rst_n  (collector_rst_n),
    .moment_valid(moment_valid),
    .moment_ready(moment_ready),
    .moment_data (moment_data),
    .moment_last (moment_last),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_data   (word_data)
  );

  // mom_tvalid falls as soon as rst_core_n does, as a stream master's valid must, while the
  // logic behind it enters reset on the third edge
  logic output_live;
  logic stream_valid;
  logic stream_ready;

  abf_reset_sync u_output_live (
    .clk        (clk_core),
    .async_rst_n(rst_core_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (output_live)
  );

  assign mom_tvalid   = stream_valid && output_live;
  assign stream_ready = mom_tready && output_live;

  abf_out_fifo u_out_fifo (
    .clk_core    (clk_core),
    .core_rst_n  (output_rst_n),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_data   (word_data),
    .mom_tdata   (mom_tdata),
    .mom_tvalid  (stream_valid),
    .mom_tready  (stream_ready),
    .mom_tlast   (mom_tlast),
    .record_pulse(record_pulse)
  );

  // REGISTERS
  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  abf_reg_port u_reg_port (
    .clk_reg          (clk_reg),
    .reg_rst_n        (reg_rst_n),
    .reg_core_rst_n   (reg_core_rst_n),
    .reg_reset_pin_n  (rst_reg_n),
    .clk_core         (clk_core),
    .core_run         (core_run),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  abf_regs u_regs (
    .clk_core         (clk_core),
    .core_rst_n       (register_rst_n),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .hold             (hold),
    .enable           (input_enable),
    .delta            (delta),
    .held             (held),
    .fallback_pulse   (fallback_pulse),
    .abort_pulse      (abort_pulse),
    .record_pulse     (record_pulse),
    .steer_request    (steer_request),
    .steer_write      (steer_write),
    .steer_index      (steer_index),
    .steer_write_data (steer_write_data),
    .steer_done       (steer_done),
    .steer_read_data  (steer_read_data)
  );

endmodule
