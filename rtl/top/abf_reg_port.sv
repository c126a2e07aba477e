// Four-phase register port on clk_reg, carried into clk_core and back.
module abf_reg_port (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        reg_core_rst_n,    // core reset, synchronized into clk_reg
  input  logic        clk_core,
  input  logic        core_rst_n,

  // Port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Access in the core domain
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  typedef enum logic [1:0] {
    PortIdle = 2'd0,
    PortWait = 2'd1,
    PortDone = 2'd2
  } port_state_t;

  typedef enum logic [1:0] {
    CoreIdle   = 2'd0,
    CoreAccess = 2'd1,
    CoreAck    = 2'd2
  } core_state_t;

  port_state_t port_state;
  core_state_t core_state;

  logic        request_seen;
  logic        write_seen;
  logic [7:0]  address_seen;
  logic [31:0] write_data_seen;
  logic        confirm_rst_n;
  logic        ack_taken;
  logic        core_request;
  logic        core_ack;
  logic        ack_synced;
  logic        request_synced;
  logic [31:0] read_data_held;

  // REGISTER DOMAIN
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= reg_req;
    end
  end

  // The command registers freeze while an access is under way, so the core
  // domain samples stable values.
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      write_seen      <= 1'b0;
      address_seen    <= '0;
      write_data_seen <= '0;
    end else if (port_state == PortIdle) begin
      write_seen      <= reg_we;
      address_seen    <= reg_addr;
      write_data_seen <= reg_wdata;
    end
  end

  abf_sync u_ack_sync (
    .clk     (clk_reg),
    .rst_n   (reg_rst_n),
    .async_in(core_ack),
    .sync_out(ack_synced)
  );

  // A core reset undoes an access whose acknowledge may still be in the
  // synchronizer. The acknowledge therefore counts only once it has been seen
  // on two edges with no core reset between, and the request stays raised
  // until then, so the core performs the access again after the reset.
  assign confirm_rst_n = reg_rst_n & reg_core_rst_n;

  always_ff @(posedge clk_reg or negedge confirm_rst_n) begin
    if (!confirm_rst_n) begin
      ack_taken <= 1'b0;
    end else begin
      ack_taken <= (port_state == PortWait) && ack_synced;
    end
  end

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_state   <= PortIdle;
      core_request <= 1'b0;
      reg_ack      <= 1'b0;
    end else begin
      case (port_state)
        PortIdle: begin
          if (request_seen && !ack_synced) begin
            port_state   <= PortWait;
            core_request <= 1'b1;
          end
        end
        PortWait: begin
          if (ack_taken && ack_synced) begin
            port_state   <= PortDone;
            core_request <= 1'b0;
            reg_ack      <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            port_state <= PortIdle;
            reg_ack    <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (port_state == PortWait && ack_synced && !ack_taken) begin
      reg_rdata <= read_data_held;
    end
  end

  // CORE DOMAIN
  // A core reset drops the access, and the request that is still raised
  // starts it again once the reset ends.
  abf_sync u_request_sync (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .async_in(core_request),
    .sync_out(request_synced)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CoreIdle;
      core_ack   <= 1'b0;
    end else begin
      case (core_state)
        CoreIdle: begin
          if (request_synced) begin
            core_state <= CoreAccess;
          end
        end
        CoreAccess: begin
          if (access_done) begin
            core_state <= CoreAck;
            core_ack   <= 1'b1;
          end
        end
        default: begin
          if (!request_synced) begin
            core_state <= CoreIdle;
            core_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_write      <= 1'b0;
      access_address    <= '0;
      access_write_data <= '0;
    end else if (core_state == CoreIdle && request_synced) begin
      access_write      <= write_seen;
      access_address    <= address_seen;
      access_write_data <= write_data_seen;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data_held <= '0;
    end else if (core_state == CoreAccess && access_done) begin
      read_data_held <= access_read_data;
    end
  end

  assign access_request = (core_state == CoreAccess);

endmodule
