// ==============================================================================
// register_port.sv  Slow-control handshake from clk_cfg into clk_bc
// ==============================================================================

module register_port (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [4:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk_bc,
  input  logic        bc_rst_n,
  output logic        port_request,
  output logic        port_write,
  output logic [4:0]  port_address,
  output logic [31:0] port_write_data,
  input  logic        port_done,
  input  logic [31:0] port_read_data
);

  logic        pin_request;
  logic        pin_write;
  logic [4:0]  pin_address;
  logic [31:0] pin_write_data;

  logic        request_level;
  logic        held_write;
  logic [4:0]  held_address;
  logic [31:0] held_write_data;
  logic        acknowledge_synchronized;
  logic        request_start;

  logic        acknowledge_level;
  logic [31:0] held_read_data;
  logic        request_synchronized;

  // ----------------------------------------------------------------------------
  // clk_cfg side
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_cfg) begin
    pin_write      <= reg_write;
    pin_address    <= reg_addr;
    pin_write_data <= reg_wdata;
  end

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      pin_request <= 1'b0;
    end else begin
      pin_request <= reg_req;
    end
  end

  synchronizer u_acknowledge_sync (
    .clk   (clk_cfg),
    .rst_n (cfg_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_synchronized)
  );

  assign request_start = pin_request & !request_level & !reg_ack & !acknowledge_synchronized;

  // The request fields are loaded with the rising request and stay put
  // until the acknowledge has come back low.
  always_ff @(posedge clk_cfg) begin
    if (request_start) begin
      held_write      <= pin_write;
      held_address    <= pin_address;
      held_write_data <= pin_write_data;
    end
  end

  // Handshake phases
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      case ({request_level, reg_ack})
        2'b00: begin
          request_level <= request_start;
        end
        2'b10: begin
          if (acknowledge_synchronized) begin
            reg_ack <= 1'b1;
            if (!held_write) begin
              reg_rdata <= held_read_data;
            end
          end
        end
        2'b11: begin
          if (!pin_request) begin
            request_level <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_synchronized) begin
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // clk_bc side
  // ----------------------------------------------------------------------------

  synchronizer u_request_sync (
    .clk   (clk_bc),
    .rst_n (bc_rst_n),
    .d     (request_level),
    .q     (request_synchronized)
  );

  assign port_request    = request_synchronized;
  assign port_write      = held_write;
  assign port_address    = held_address;
  assign port_write_data = held_write_data;

  // A done that comes after the request has gone, from an access cut short
  // by a reset of the other side, is ignored.
  always_ff @(posedge clk_bc or negedge bc_rst_n) begin
    if (!bc_rst_n) begin
      acknowledge_level <= 1'b0;
    end else if (port_request && port_done) begin
      acknowledge_level <= 1'b1;
    end else if (!request_synchronized) begin
      acknowledge_level <= 1'b0;
    end
  end

  always_ff @(posedge clk_bc) begin
    if (port_request && port_done) begin
      held_read_data <= port_read_data;
    end
  end

endmodule
