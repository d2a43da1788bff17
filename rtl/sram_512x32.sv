// ==============================================================================
// sram_512x32.sv  Event bank macro with registered read data
// ==============================================================================

module sram_512x32 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic        read_issued;
  logic [31:0] macro_data;
  logic [31:0] unused_port_0_data;

  // ----------------------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------------------

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port_0_data),
    .clk1   (read_clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (macro_data)
  );

  // ----------------------------------------------------------------------------
  // Read data register
  // ----------------------------------------------------------------------------

  // dout1 goes unknown after every rising edge, so the word is captured at the
  // edge after the read and held until the next read.

  always_ff @(posedge read_clk) begin
    read_issued <= read_enable;
  end

  always_ff @(posedge read_clk) begin
    if (read_issued) begin
      read_data <= macro_data;
    end
  end

endmodule
