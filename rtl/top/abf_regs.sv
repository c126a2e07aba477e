// Register file in the core domain.
module abf_regs (
  input  logic        clk_core,
  input  logic        core_rst_n,

  // Access from the register port
  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,

  // Controls
  output logic [3:0]  hold,
  output logic        enable,
  output logic [15:0] delta,

  // Status and events
  input  logic [3:0]  held,
  input  logic [3:0]  fallback_pulse,
  input  logic        abort_pulse,
  input  logic        record_pulse,

  // Steering memory, through the solver
  output logic        steer_request,
  output logic        steer_write,
  output logic [6:0]  steer_index,
  output logic [31:0] steer_write_data,
  input  logic        steer_done,
  input  logic [31:0] steer_read_data
);

  localparam logic [7:0] AddressId        = 8'h00;
  localparam logic [7:0] AddressControl   = 8'h01;
  localparam logic [7:0] AddressDelta     = 8'h02;
  localparam logic [7:0] AddressStatus    = 8'h03;
  localparam logic [7:0] AddressFlags     = 8'h04;
  localparam logic [7:0] AddressAborts    = 8'h05;
  localparam logic [7:0] AddressRecords   = 8'h06;
  localparam logic [7:0] AddressSteerAddr = 8'h08;
  localparam logic [7:0] AddressSteerData = 8'h09;

  localparam logic [31:0] BlockId = 32'h0ABF_0100;

  logic [3:0]  flags;
  logic [31:0] aborts;
  logic [31:0] records;
  logic [6:0]  steer_address;

  logic steering;
  logic write_now;

  assign steering  = (access_address == AddressSteerData);
  assign write_now = access_request && access_write && !steering;

  assign access_done = access_request && (!steering || steer_done);

  // STEERING PORT
  assign steer_request    = access_request && steering;
  assign steer_write      = access_write;
  assign steer_index      = steer_address;
  assign steer_write_data = access_write_data;

  // CONTROL REGISTERS
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold   <= '0;
      enable <= 1'b0;
      delta  <= '0;
    end else if (write_now) begin
      if (access_address == AddressControl) begin
        hold   <= access_write_data[3:0];
        enable <= access_write_data[8];
      end
      if (access_address == AddressDelta) begin
        delta <= access_write_data[15:0];
      end
    end
  end

  // Every steering access moves the index on, so a face's entries go in one run
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      steer_address <= '0;
    end else if (write_now && access_address == AddressSteerAddr) begin
      steer_address <= access_write_data[6:0];
    end else if (steer_request && steer_done) begin
      steer_address <= steer_address + 7'd1;
    end
  end

  // STICKY FLAGS
  // A new fallback in the cycle of a clearing write keeps its flag.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flags <= '0;
    end else if (write_now && access_address == AddressFlags) begin
      flags <= (flags & ~access_write_data[3:0]) | fallback_pulse;
    end else begin
      flags <= flags | fallback_pulse;
    end
  end

  // COUNTERS
  // A clearing write wins over an increment in the same cycle.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aborts <= '0;
    end else if (write_now && access_address == AddressAborts) begin
      aborts <= '0;
    end else if (abort_pulse && aborts != '1) begin
      aborts <= aborts + 32'd1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      records <= '0;
    end else if (write_now && access_address == AddressRecords) begin
      records <= '0;
    end else if (record_pulse && records != '1) begin
      records <= records + 32'd1;
    end
  end

  // READ
  always_comb begin
    case (access_address)
      AddressId:        access_read_data = BlockId;
      AddressControl:   access_read_data = {23'd0, enable, 4'd0, hold};
      AddressDelta:     access_read_data = {16'd0, delta};
      AddressStatus:    access_read_data = {28'd0, held};
      AddressFlags:     access_read_data = {28'd0, flags};
      AddressAborts:    access_read_data = aborts;
      AddressRecords:   access_read_data = records;
      AddressSteerAddr: access_read_data = {25'd0, steer_address};
      AddressSteerData: access_read_data = steer_read_data;
      default:          access_read_data = '0;
    endcase
  end

endmodule
