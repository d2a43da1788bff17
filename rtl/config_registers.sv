// ==============================================================================
// config_registers.sv  Configuration and status register file
// ==============================================================================

module config_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         orbit_rst_n,

  input  logic         link_write,
  input  logic [4:0]   link_write_address,
  input  logic [31:0]  link_write_data,

  input  logic         port_request,
  input  logic         port_write,
  input  logic [4:0]   port_address,
  input  logic [31:0]  port_write_data,
  output logic         port_done,
  output logic [31:0]  port_read_data,

  input  logic [127:0] drop_counts,
  input  logic [15:0]  trigger_lost_count,
  input  logic [79:0]  core_status,
  input  logic         busy,
  input  logic         transfer_pending,

  output logic [7:0]   port_enable,
  output logic [15:0]  event_timeout,
  output logic [8:0]   buffer_threshold,
  output logic [4:0]   trigger_threshold,
  output logic [11:0]  orbit_length,
  output logic [167:0] port_offset,
  output logic         shadow_changed
);

  // ----------------------------------------------------------------------------
  // Map
  // ----------------------------------------------------------------------------

  localparam logic [4:0]  ADDRESS_PORT_ENABLE       = 5'h00;
  localparam logic [4:0]  ADDRESS_EVENT_TIMEOUT     = 5'h01;
  localparam logic [4:0]  ADDRESS_BUFFER_THRESHOLD  = 5'h02;
  localparam logic [4:0]  ADDRESS_TRIGGER_THRESHOLD = 5'h03;
  localparam logic [4:0]  ADDRESS_ORBIT_LENGTH      = 5'h04;
  localparam logic [4:0]  ADDRESS_SCRATCH           = 5'h05;
  localparam logic [1:0]  GROUP_PORT_OFFSET         = 2'b01;
  localparam logic [1:0]  GROUP_DROP_COUNT          = 2'b10;
  localparam logic [4:0]  ADDRESS_TRIGGER_LOST      = 5'h18;
  localparam logic [4:0]  ADDRESS_MISSING_COUNT     = 5'h19;
  localparam logic [4:0]  ADDRESS_TIMEOUT_COUNT     = 5'h1A;
  localparam logic [4:0]  ADDRESS_UNMATCHED_COUNT   = 5'h1B;
  localparam logic [4:0]  ADDRESS_TRUNCATED_COUNT   = 5'h1C;
  localparam logic [4:0]  ADDRESS_OVERFLOW_COUNT    = 5'h1D;
  localparam logic [4:0]  ADDRESS_STATUS            = 5'h1E;
  localparam logic [4:0]  ADDRESS_IDENT             = 5'h1F;

  localparam logic [7:0]  RESET_PORT_ENABLE         = 8'hFF;
  localparam logic [15:0] RESET_EVENT_TIMEOUT       = 16'h0400;
  localparam logic [8:0]  RESET_BUFFER_THRESHOLD    = 9'h0A0;
  localparam logic [4:0]  RESET_TRIGGER_THRESHOLD   = 5'h0B;
  localparam logic [11:0] RESET_ORBIT_LENGTH        = 12'hDEB;
  localparam logic [31:0] IDENT                     = 32'h544F4643;

  logic        accepted;
  logic        port_read_accept;
  logic        port_write_accept;
  logic        write_enable;
  logic [4:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] scratch;

  // ----------------------------------------------------------------------------
  // Write path
  // ----------------------------------------------------------------------------

  // A port write yields to a link write and takes the next cycle without one.
  // A port read is taken at once and returns the value after that cycle.
  assign port_read_accept  = port_request & !accepted & !port_write;
  assign port_write_accept = port_request & !accepted &  port_write & !link_write;

  assign write_enable  = link_write | port_write_accept;
  assign write_address = link_write ? link_write_address : port_address;
  assign write_data    = link_write ? link_write_data    : port_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted  <= 1'b0;
      port_done <= 1'b0;
    end else begin
      accepted  <= port_request & (accepted | port_read_accept | port_write_accept);
      port_done <= port_read_accept | port_write_accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable       <= RESET_PORT_ENABLE;
      event_timeout     <= RESET_EVENT_TIMEOUT;
      buffer_threshold  <= RESET_BUFFER_THRESHOLD;
      trigger_threshold <= RESET_TRIGGER_THRESHOLD;
      scratch           <= '0;
      port_offset       <= '0;
    end else if (write_enable) begin
      case (write_address)
        ADDRESS_PORT_ENABLE:       port_enable       <= write_data[7:0];
        ADDRESS_EVENT_TIMEOUT:     event_timeout     <= write_data[15:0];
        ADDRESS_BUFFER_THRESHOLD:  buffer_threshold  <= write_data[8:0];
        ADDRESS_TRIGGER_THRESHOLD: trigger_threshold <= write_data[4:0];
        ADDRESS_SCRATCH:           scratch           <= write_data;
        default:                   ;
      endcase

      for (int k = 0; k < 8; k++) begin
        if (write_address == {GROUP_PORT_OFFSET, 3'(k)}) begin
          port_offset[21*k +: 21] <= write_data[20:0];
        end
      end
    end
  end

  // ORBIT_LENGTH is cleared with the bunch counter's own reset, whose
  // assertion is synchronous, so the counter never reads a value that changes
  // between clk_bc edges while it runs. A write that the reset pin cuts short
  // leaves the register a whole clk_bc cycle to settle before the counter
  // reads it, as a synchronizer's first stage has.
  always_ff @(posedge clk or negedge orbit_rst_n) begin
    if (!orbit_rst_n) begin
      orbit_length <= RESET_ORBIT_LENGTH;
    end else if (write_enable && write_address == ADDRESS_ORBIT_LENGTH) begin
      orbit_length <= write_data[11:0];
    end
  end

  assign shadow_changed = write_enable & (write_address == ADDRESS_PORT_ENABLE      |
                                          write_address == ADDRESS_EVENT_TIMEOUT    |
                                          write_address == ADDRESS_BUFFER_THRESHOLD |
                                          write_address[4:3] == GROUP_PORT_OFFSET);

  // ----------------------------------------------------------------------------
  // Read path
  // ----------------------------------------------------------------------------

  always_comb begin
    port_read_data = '0;
    if (port_address[4:3] == GROUP_PORT_OFFSET) begin
      port_read_data[20:0] = port_offset[21*port_address[2:0] +: 21];
    end else if (port_address[4:3] == GROUP_DROP_COUNT) begin
      port_read_data[15:0] = drop_counts[16*port_address[2:0] +: 16];
    end else begin
      case (port_address)
        ADDRESS_PORT_ENABLE:       port_read_data[7:0]  = port_enable;
        ADDRESS_EVENT_TIMEOUT:     port_read_data[15:0] = event_timeout;
        ADDRESS_BUFFER_THRESHOLD:  port_read_data[8:0]  = buffer_threshold;
        ADDRESS_TRIGGER_THRESHOLD: port_read_data[4:0]  = trigger_threshold;
        ADDRESS_ORBIT_LENGTH:      port_read_data[11:0] = orbit_length;
        ADDRESS_SCRATCH:           port_read_data       = scratch;
        ADDRESS_TRIGGER_LOST:      port_read_data[15:0] = trigger_lost_count;
        ADDRESS_MISSING_COUNT:     port_read_data[15:0] = core_status[15:0];
        ADDRESS_TIMEOUT_COUNT:     port_read_data[15:0] = core_status[31:16];
        ADDRESS_UNMATCHED_COUNT:   port_read_data[15:0] = core_status[47:32];
        ADDRESS_TRUNCATED_COUNT:   port_read_data[15:0] = core_status[63:48];
        ADDRESS_OVERFLOW_COUNT:    port_read_data[15:0] = core_status[79:64];
        ADDRESS_STATUS:            port_read_data[1:0]  = {transfer_pending, busy};
        ADDRESS_IDENT:             port_read_data       = IDENT;
        default:                   ;
      endcase
    end
  end

endmodule
