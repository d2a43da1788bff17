// ==============================================================================
// time_offset.sv  Port offset addition and tree word format
// ==============================================================================

module time_offset #(
    parameter int PORT = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    // Bits 28 and 27 carry no field in either word type.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] in_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [20:0] in_offset,
    output logic        out_valid,
    output logic [31:0] out_data,
    output logic        active
);

    localparam logic [2:0] PORT_NUMBER = 3'(PORT);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    // Hit time wraps modulo 2^21. End-of-event words keep lost, missing and tag.
    always_ff @(posedge clk) begin
        if (in_data[31]) begin
            out_data <= {1'b1, in_data[30], in_data[29], 21'b0, in_data[7:0]};
        end else begin
            out_data <= {2'b00, PORT_NUMBER, in_data[26:21], in_data[20:0] + in_offset};
        end
    end

    assign active = in_valid || out_valid;

endmodule
