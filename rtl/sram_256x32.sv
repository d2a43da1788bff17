// ==============================================================================
// sram_256x32.sv  Input-buffer SRAM with registered read data
// ==============================================================================

module sram_256x32 (
    input  logic        write_clk,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_clk,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    logic [31:0] macro_data;
    logic        read_issued;

    // --------------------------------------------------------------------------
    // Macro
    // --------------------------------------------------------------------------

    // Port 0 only writes, so dout0 stays open.
    /* verilator lint_off PINCONNECTEMPTY */
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (write_clk),
        .csb0   (!write_enable),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (read_clk),
        .csb1   (!read_enable),
        .addr1  (read_address),
        .dout1  (macro_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // --------------------------------------------------------------------------
    // Read data register
    // --------------------------------------------------------------------------

    // dout1 is unknown from each rising edge until after the falling edge and is
    // not held, so it is captured with no logic in front, only after a read.
    always_ff @(posedge read_clk) begin
        read_issued <= read_enable;
    end

    always_ff @(posedge read_clk) begin
        if (read_issued) begin
            read_data <= macro_data;
        end
    end

endmodule
