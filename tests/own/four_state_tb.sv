// Reset from an unknown start: every control output of the top and the lanes must be known.
`timescale 1ns/1ps
module four_state_tb;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic clk_reg = 1'b0;

  always #3.636 clk_core = !clk_core;
  always #5 clk_fabric = !clk_fabric;
  always #20 clk_reg = !clk_reg;

  // DESIGN
  logic        rst_core_n;
  logic        rst_fabric_n;
  logic        rst_reg_n;
  logic [63:0] snap_tdata;
  logic        snap_tvalid;
  logic        snap_tready;
  logic        snap_tlast;
  logic [1:0]  snap_tdest;
  logic [15:0] snap_tuser;
  logic [63:0] mom_tdata;
  logic        mom_tvalid;
  logic        mom_tready;
  logic        mom_tlast;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  abf_top dut (
    .clk_core    (clk_core),
    .clk_fabric  (clk_fabric),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .rst_reg_n   (rst_reg_n),
    .snap_tdata  (snap_tdata),
    .snap_tvalid (snap_tvalid),
    .snap_tready (snap_tready),
    .snap_tlast  (snap_tlast),
    .snap_tdest  (snap_tdest),
    .snap_tuser  (snap_tuser),
    .mom_tdata   (mom_tdata),
    .mom_tvalid  (mom_tvalid),
    .mom_tready  (mom_tready),
    .mom_tlast   (mom_tlast),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHECKS
  // Data buses are left unknown whenever their valid is low, so that only a
  // leak into control logic can make a control output unknown.
  logic  checking = 1'b0;
  logic  failed = 1'b0;
  string phase = "reset";

  task automatic expect_known(input string name, input logic [63:0] value, input int width,
                              input logic qualified);
    string bits;
    if (!failed && qualified && $isunknown(value)) begin
      failed = 1'b1;
      bits = "";
      for (int index = width - 1; index >= 0; index--) begin
        bits = {bits, value[index] === 1'bx ? "x" : value[index] === 1'bz ? "z" : value[index] ? "1" : "0"};
      end
      $display("FOUR-STATE FAIL: %s is %s at %0t ps (%s)", name, bits, $time, phase);
      $finish;
    end
  endtask

  task automatic check_outputs();
    expect_known("snap_tready", 64'(snap_tready), 1, 1'b1);
    expect_known("mom_tvalid", 64'(mom_tvalid), 1, 1'b1);
    expect_known("mom_tlast", 64'(mom_tlast), 1, 1'b1);
    expect_known("mom_tdata", mom_tdata, 64, mom_tvalid === 1'b1);
    expect_known("reg_ack", 64'(reg_ack), 1, 1'b1);
    expect_known("reg_rdata", 64'(reg_rdata), 32, reg_ack === 1'b1);

    expect_known("u_lane0.rx_ready", 64'(dut.u_lane0.rx_ready), 1, 1'b1);
    expect_known("u_lane0.rx_credit", 64'(dut.u_lane0.rx_credit), 2, 1'b1);
    expect_known("u_lane0.tx_valid", 64'(dut.u_lane0.tx_valid), 1, 1'b1);
    expect_known("u_lane0.tx_last", 64'(dut.u_lane0.tx_last), 1, 1'b1);
    expect_known("u_lane0.tx_type", 64'(dut.u_lane0.tx_type), 2, 1'b1);
    expect_known("u_lane1.rx_ready", 64'(dut.u_lane1.rx_ready), 1, 1'b1);
    expect_known("u_lane1.rx_credit", 64'(dut.u_lane1.rx_credit), 2, 1'b1);
    expect_known("u_lane1.tx_valid", 64'(dut.u_lane1.tx_valid), 1, 1'b1);
    expect_known("u_lane1.tx_last", 64'(dut.u_lane1.tx_last), 1, 1'b1);
    expect_known("u_lane1.tx_type", 64'(dut.u_lane1.tx_type), 2, 1'b1);
    expect_known("u_lane2.rx_ready", 64'(dut.u_lane2.rx_ready), 1, 1'b1);
    expect_known("u_lane2.rx_credit", 64'(dut.u_lane2.rx_credit), 2, 1'b1);
    expect_known("u_lane2.tx_valid", 64'(dut.u_lane2.tx_valid), 1, 1'b1);
    expect_known("u_lane2.tx_last", 64'(dut.u_lane2.tx_last), 1, 1'b1);
    expect_known("u_lane2.tx_type", 64'(dut.u_lane2.tx_type), 2, 1'b1);
    expect_known("u_lane3.rx_ready", 64'(dut.u_lane3.rx_ready), 1, 1'b1);
    expect_known("u_lane3.rx_credit", 64'(dut.u_lane3.rx_credit), 2, 1'b1);
    expect_known("u_lane3.tx_valid", 64'(dut.u_lane3.tx_valid), 1, 1'b1);
    expect_known("u_lane3.tx_last", 64'(dut.u_lane3.tx_last), 1, 1'b1);
    expect_known("u_lane3.tx_type", 64'(dut.u_lane3.tx_type), 2, 1'b1);

    expect_known("u_lane0.tx_data", dut.u_lane0.tx_data, 64, dut.u_lane0.tx_valid === 1'b1);
    expect_known("u_lane1.tx_data", dut.u_lane1.tx_data, 64, dut.u_lane1.tx_valid === 1'b1);
    expect_known("u_lane2.tx_data", dut.u_lane2.tx_data, 64, dut.u_lane2.tx_valid === 1'b1);
    expect_known("u_lane3.tx_data", dut.u_lane3.tx_data, 64, dut.u_lane3.tx_valid === 1'b1);
  endtask

  // Outputs are sampled between rising edges, after the flops have settled
  always @(negedge clk_core or negedge clk_fabric or negedge clk_reg) begin
    if (checking) begin
      check_outputs();
    end
  end

  // REGISTER ACCESS
  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    @(posedge clk_reg);
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= write ? data : 32'bx;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 200);
    if (reg_ack !== 1'b1) begin
      $display("FOUR-STATE FAIL: no reg_ack within 200 clk_reg cycles of a request to 0x%h", address);
      $finish;
    end
    read_data = reg_rdata;
    reg_req   <= 1'b0;
    reg_we    <= 1'bx;
    reg_addr  <= 8'bx;
    reg_wdata <= 32'bx;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < 200);
    if (reg_ack !== 1'b0) begin
      $display("FOUR-STATE FAIL: reg_ack stays high after the request to 0x%h fell", address);
      $finish;
    end
  endtask

  // SEQUENCE
  logic [31:0] read_data;

  initial begin
    #10;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    rst_reg_n    = 1'b0;
    snap_tvalid  = 1'b0;
    mom_tready   = 1'b1;
    reg_req      = 1'b0;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;

    if ($test$plusargs("minimum_resets")) begin
      // four clk_fabric cycles for the core and fabric resets, four clk_reg cycles for the register reset
      #40;
      phase = "after the core and fabric resets";
      rst_core_n = 1'b1;
      rst_fabric_n = 1'b1;
      checking = 1'b1;
      #120;
      rst_reg_n = 1'b1;
    end else begin
      repeat (4) @(posedge clk_reg);
      checking = 1'b1;
      repeat (4) @(posedge clk_reg);

      phase = "after reset";
      rst_core_n = 1'b1;
      repeat (3) @(posedge clk_fabric);
      #1 rst_fabric_n = 1'b1;
      repeat (2) @(posedge clk_reg);
      #1 rst_reg_n = 1'b1;
    end

    phase = "idle";
    repeat (400) @(posedge clk_core);

    phase = "register access";
    register_access(1'b0, 8'h00, 32'b0, read_data);
    if (read_data !== 32'h0ABF0100) begin
      $display("FOUR-STATE FAIL: ID reads 0x%h", read_data);
      $finish;
    end
    register_access(1'b1, 8'h02, 32'h0000_1234, read_data);
    register_access(1'b0, 8'h02, 32'b0, read_data);
    if (read_data !== 32'h0000_1234) begin
      $display("FOUR-STATE FAIL: DELTA reads 0x%h after a write of 0x00001234", read_data);
      $finish;
    end

    phase = "idle after access";
    repeat (100) @(posedge clk_core);
    $display("FOUR-STATE PASS: no control output unknown from reset to %0t ps", $time);
    $finish;
  end

endmodule
