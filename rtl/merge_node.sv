// ==============================================================================
// merge_node.sv  Two-input merge of event streams by hit time
// ==============================================================================

module merge_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_valid,
  input  logic [31:0] a_data,
  output logic        a_ready,

  input  logic        b_valid,
  input  logic [31:0] b_data,
  output logic        b_ready,

  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_ready,

  output logic        active
);

  // ----------------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------------

  logic        a_push;
  logic        a_pop;
  logic        a_head_valid;
  logic [31:0] a_head;
  logic [31:0] a_tail;

  logic        b_push;
  logic        b_pop;
  logic        b_head_valid;
  logic [31:0] b_head;
  logic [31:0] b_tail;

  logic        a_end;
  logic        b_end;
  logic        a_first;
  logic        take_b;
  logic        output_free;
  logic        pop;
  logic [31:0] next_word;

  // ----------------------------------------------------------------------------
  // Input queues
  // ----------------------------------------------------------------------------

  // Each queue is a head and a tail register. The tail is occupied exactly
  // when ready is low, so the ready flop also serves as the tail flag.

  assign a_push = a_valid && a_ready;
  assign b_push = b_valid && b_ready;

  // Queue a
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_head_valid <= 1'b0;
      a_ready      <= 1'b1;
    end else begin
      a_head_valid <= !a_ready || a_push || (a_head_valid && !a_pop);
      a_ready      <= a_pop || (a_ready && !(a_push && a_head_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (a_pop || !a_head_valid) begin
      a_head <= a_ready ? a_data : a_tail;
    end
    if (a_push) begin
      a_tail <= a_data;
    end
  end

  // Queue b
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_head_valid <= 1'b0;
      b_ready      <= 1'b1;
    end else begin
      b_head_valid <= !b_ready || b_push || (b_head_valid && !b_pop);
      b_ready      <= b_pop || (b_ready && !(b_push && b_head_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (b_pop || !b_head_valid) begin
      b_head <= b_ready ? b_data : b_tail;
    end
    if (b_push) begin
      b_tail <= b_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Compare and pop
  // ----------------------------------------------------------------------------

  assign a_end = a_head[31];
  assign b_end = b_head[31];

  // a precedes b when bit 20 of (b - a) is clear. That bit is the top bits'
  // difference XOR the borrow out of the low 20 bits, so ties go to a.
  assign a_first = (a_head[20] ^ b_head[20]) == (b_head[19:0] < a_head[19:0]);

  // A hit always leaves ahead of an end-of-event word
  assign take_b = a_end || (!b_end && !a_first);

  assign output_free = !out_valid || out_ready;
  assign pop         = a_head_valid && b_head_valid && output_free;
  assign a_pop       = pop && (a_end ? b_end : !take_b);
  assign b_pop       = pop && (b_end ? a_end : take_b);

  // Next output word, two end-of-event words joined into one
  always_comb begin
    if (a_end && b_end) begin
      next_word = {1'b1, a_head[30] || b_head[30], a_head[29] || b_head[29], 21'b0, a_head[7:0]};
    end else if (take_b) begin
      next_word = b_head;
    end else begin
      next_word = a_head;
    end
  end

  // ----------------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= next_word;
    end
  end

  // ----------------------------------------------------------------------------
  // Clock request
  // ----------------------------------------------------------------------------

  // Both heads present also requests an edge while the output is stalled.
  // That edge is wasted but harmless, and the term stays two gates deep.
  assign active = a_push || b_push || (a_head_valid && b_head_valid) || (out_valid && out_ready);

endmodule
