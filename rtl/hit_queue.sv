// ==============================================================================
// hit_queue.sv  Eight-entry leaf queue behind the read credits
// ==============================================================================

module hit_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    output logic        out_valid,
    output logic [31:0] out_data,
    input  logic        out_ready,
    output logic        credit_return,
    output logic        active
);

    logic [31:0] entry [8];
    logic [2:0]  write_index;
    logic [2:0]  read_index;
    logic [3:0]  count;
    logic        pop;

    // The input buffer reads only against a free credit, so a word never finds
    // the queue full and there is no input ready.
    assign out_valid     = count != 4'd0;
    assign out_data      = entry[read_index];
    assign pop           = out_valid && out_ready;
    assign credit_return = pop;
    assign active        = in_valid || pop;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            entry[write_index] <= in_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 3'd0;
            read_index  <= 3'd0;
            count       <= 4'd0;
        end else begin
            if (in_valid) begin
                write_index <= write_index + 3'd1;
            end
            if (pop) begin
                read_index <= read_index + 3'd1;
            end
            if (in_valid && !pop) begin
                count <= count + 4'd1;
            end else if (pop && !in_valid) begin
                count <= count - 4'd1;
            end
        end
    end

endmodule
