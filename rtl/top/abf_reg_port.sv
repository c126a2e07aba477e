// Four-phase register port on clk_reg, carried into clk_core and back.
module abf_reg_port (
  input  logic        clk_reg,
  input  logic        reg_rst_n,         // register reset, synchronized into clk_reg
  input  logic        reg_core_rst_n,    // core reset, synchronized into clk_reg
  input  logic        reg_reset_pin_n,   // register reset pin, read as a level
  input  logic        clk_core,
  input  logic        core_run,          // core logic out of reset, from abf_core_reset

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
    LinkIdle    = 2'd0,
    LinkBusy    = 2'd1,
    LinkRelease = 2'd2
  } link_state_t;

  typedef enum logic [1:0] {
    CoreIdle   = 2'd0,
    CoreAccess = 2'd1,
    CoreAck    = 2'd2
  } core_state_t;

  link_state_t link_state;
  core_state_t core_state;

  logic        reg_live;
  logic        both_sampled;
  logic        port_clear;
  logic        port_running;     // register reset released and no clear being decided
  logic        core_clear;
  logic        before_reset;     // the request that the host holds was seen while the port ran
  logic        refused;          // that request was held over a clear
  logic        go;
  logic        go_synced;
  logic        core_step;
  logic        request_seen;
  logic        starting;
  logic        owned;            // the link's access belongs to the request that the host holds
  logic        done;
  logic        write_seen;
  logic [7:0]  address_seen;
  logic [31:0] write_data_seen;
  logic        core_request;
  logic        core_ack;
  logic        ack_synced;
  logic        request_synced;
  logic [31:0] read_data_held;

  // KEPT STATE
  // The handshake between the domains is cleared only when the core and register resets are
  // low together, as clk_reg sees them, and the core side only by this side's clear. Either
  // reset alone leaves it running, so that an access is performed once, and no reset clears a
  // command register while the other domain may sample it.
  abf_sync u_reset_level_sync (
    .clk     (clk_reg),
    .rst_n   (1'b1),
    .async_in(reg_reset_pin_n),
    .sync_out(reg_live)
  );

  // The core reset asserts into reg_core_rst_n at once, so the overlap takes one more flop
  always_ff @(posedge clk_reg) begin
    both_sampled <= !reg_core_rst_n && !reg_live;
    port_clear   <= both_sampled;
  end

  // reg_live rises up to two clk_reg edges before port_clear falls, so it alone does not mean
  // that the port runs
  assign port_running = reg_live && !both_sampled && !port_clear;

  // The core side waits while this side is in reset or clearing. The flag falls with the reset
  // pin, so that at power-up the core side waits before a short core reset has ended.
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      go <= 1'b0;
    end else begin
      go <= port_running;
    end
  end

  // REGISTER DOMAIN
  abf_sync u_ack_sync (
    .clk     (clk_reg),
    .rst_n   (1'b1),
    .async_in(core_ack),
    .sync_out(ack_synced)
  );

  // A request held over a clear from a cycle in which the port ran may have been performed
  // already, so it is not taken again. One raised more than a clk_reg cycle after rst_reg_n fell is taken.
  always_ff @(posedge clk_reg) begin
    request_seen <= reg_req;
    before_reset <= request_seen && (before_reset || port_running);
    refused      <= request_seen && (refused || (port_clear && before_reset));
  end

  assign starting = (link_state == LinkIdle) && port_running && !refused && request_seen && !done && !ack_synced;

  always_ff @(posedge clk_reg) begin
    if (port_clear) begin
      link_state   <= LinkIdle;
      core_request <= 1'b0;
      owned        <= 1'b0;
      done         <= 1'b0;
    end else begin
      case (link_state)
        LinkIdle: begin
          if (starting) begin
            link_state   <= LinkBusy;
            core_request <= 1'b1;
            owned        <= 1'b1;
          end
        end
        LinkBusy: begin
          if (ack_synced) begin
            link_state   <= LinkRelease;
            core_request <= 1'b0;
            done         <= owned && request_seen;
          end
        end
        default: begin
          if (!ack_synced) begin
            link_state <= LinkIdle;
          end
        end
      endcase

      // A request dropped during an access leaves that access to finish without an acknowledge
      if (!request_seen) begin
        owned <= 1'b0;
        done  <= 1'b0;
      end
    end
  end

  // The command is taken only as an access starts, while the core side is idle
  always_ff @(posedge clk_reg) begin
    if (port_clear) begin
      write_seen      <= 1'b0;
      address_seen    <= '0;
      write_data_seen <= '0;
    end else if (starting) begin
      write_seen      <= reg_we;
      address_seen    <= reg_addr;
      write_data_seen <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (port_clear) begin
      reg_rdata <= '0;
    end else if (link_state == LinkBusy && ack_synced && owned && request_seen) begin
      reg_rdata <= read_data_held;
    end
  end

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      // No acknowledge while a clear is being decided, since the clear may refuse the request
      reg_ack <= done && request_seen && port_running;
    end
  end

  // CORE DOMAIN
  // A core reset holds this side where it is. A performed access keeps its acknowledge until
  // the register side has taken it, and one not yet performed is performed after the reset.
  abf_sync u_request_sync (
    .clk     (clk_core),
    .rst_n   (1'b1),
    .async_in(core_request),
    .sync_out(request_synced)
  );

  abf_sync #(.WIDTH(2)) u_control_sync (
    .clk     (clk_core),
    .rst_n   (1'b1),
    .async_in({port_clear, go}),
    .sync_out({core_clear, go_synced})
  );

  assign core_step = core_run && go_synced;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      core_state <= CoreIdle;
      core_ack   <= 1'b0;
    end else if (core_step) begin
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

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      access_write      <= 1'b0;
      access_address    <= '0;
      access_write_data <= '0;
    end else if (core_step && core_state == CoreIdle && request_synced) begin
      access_write      <= write_seen;
      access_address    <= address_seen;
      access_write_data <= write_data_seen;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      read_data_held <= '0;
    end else if (core_step && core_state == CoreAccess && access_done) begin
      read_data_held <= access_read_data;
    end
  end

  assign access_request = core_step && (core_state == CoreAccess);

endmodule
