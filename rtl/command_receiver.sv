// ==============================================================================
// command_receiver.sv  Link command decoder
// ==============================================================================

module command_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] link_data,
  input  logic        link_valid,

  output logic        link_write,
  output logic [4:0]  link_write_address,
  output logic [31:0] link_write_data,

  output logic        trigger_write,
  output logic [28:0] trigger_data,
  input  logic        trigger_full,
  input  logic        path_ready,
  output logic [15:0] trigger_lost_count
);

  localparam logic [3:0] COMMAND_WRITE   = 4'h1;
  localparam logic [3:0] COMMAND_BURST   = 4'h2;
  localparam logic [3:0] COMMAND_TRIGGER = 4'h3;

  logic [31:0] pin_data;
  logic        pin_valid;

  logic [5:0]  data_remaining;
  logic [5:0]  data_address;
  logic        data_word;
  logic        command_word;
  logic        write_command;
  logic        burst_command;
  logic        trigger_command;
  logic        trigger_lost;
  logic        trigger_dropped;

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    pin_data <= link_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= link_valid;
    end
  end

  // ----------------------------------------------------------------------------
  // Command decode
  // ----------------------------------------------------------------------------

  assign data_word       = pin_valid & (data_remaining != 6'd0);
  assign command_word    = pin_valid & (data_remaining == 6'd0);
  assign write_command   = command_word & (pin_data[31:28] == COMMAND_WRITE);
  assign burst_command   = command_word & (pin_data[31:28] == COMMAND_BURST);
  assign trigger_command = command_word & (pin_data[31:28] == COMMAND_TRIGGER);

  // ----------------------------------------------------------------------------
  // Register writes and bursts
  // ----------------------------------------------------------------------------

  // The address counter has a sixth bit. Burst words past register 31 set it
  // and are taken off the link without a write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_remaining <= '0;
      data_address   <= '0;
    end else if (write_command) begin
      data_remaining <= 6'd1;
      data_address   <= {1'b0, pin_data[4:0]};
    end else if (burst_command) begin
      data_remaining <= {1'b0, pin_data[12:8]} + 6'd1;
      data_address   <= {1'b0, pin_data[4:0]};
    end else if (data_word) begin
      data_remaining <= data_remaining - 6'd1;
      data_address   <= data_address + 6'd1;
    end
  end

  assign link_write         = data_word & !data_address[5];
  assign link_write_address = data_address[4:0];
  assign link_write_data    = pin_data;

  // ----------------------------------------------------------------------------
  // Trigger accepts
  // ----------------------------------------------------------------------------

  assign trigger_write   = trigger_command & path_ready & !trigger_full;
  assign trigger_dropped = trigger_command & !trigger_write;
  assign trigger_data    = {trigger_lost, pin_data[27:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_lost <= 1'b0;
    end else if (trigger_dropped) begin
      trigger_lost <= 1'b1;
    end else if (trigger_write) begin
      trigger_lost <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_lost_count <= '0;
    end else if (trigger_dropped && trigger_lost_count != 16'hFFFF) begin
      trigger_lost_count <= trigger_lost_count + 16'd1;
    end
  end

endmodule
