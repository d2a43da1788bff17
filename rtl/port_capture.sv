// ==============================================================================
// port_capture.sv  TDC port pin registers, drops and counts
// ==============================================================================

module port_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        path_ready,
  input  logic [31:0] tdc_data,
  input  logic        tdc_valid,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [31:0] fifo_data,
  output logic [15:0] drop_count
);

  logic [31:0] pin_data;
  logic        pin_valid;

  logic        hit_arrives;
  logic        end_arrives;
  logic        waiting_write;
  logic        hit_write;
  logic        end_write;
  logic        hit_drop;

  logic        waiting_end;
  logic        waiting_lost;
  logic [7:0]  waiting_tag;
  logic        dropped_since_end;

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    pin_data <= tdc_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= tdc_valid;
    end
  end

  // ----------------------------------------------------------------------------
  // Write decision
  // ----------------------------------------------------------------------------

  assign hit_arrives   = pin_valid & !pin_data[31];
  assign end_arrives   = pin_valid &  pin_data[31];

  assign waiting_write = path_ready &  waiting_end & !fifo_full;
  assign hit_write     = path_ready & !waiting_end & !fifo_full & hit_arrives;
  assign end_write     = path_ready & !waiting_end & !fifo_full & end_arrives;
  assign hit_drop      = hit_arrives & !hit_write;

  assign fifo_write = waiting_write | hit_write | end_write;

  always_comb begin
    if (waiting_end) begin
      fifo_data = {1'b1, waiting_lost, 22'd0, waiting_tag};
    end else if (pin_data[31]) begin
      fifo_data = {1'b1, dropped_since_end, pin_data[29:0]};
    end else begin
      fifo_data = pin_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Waiting end-of-event word and lost flag
  // ----------------------------------------------------------------------------

  // Every word that arrives while an end-of-event word waits is dropped,
  // also in the cycle that writes the waiting word. The port then stores
  // nothing for the event of a dropped end-of-event word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_end       <= 1'b0;
      waiting_lost      <= 1'b0;
      waiting_tag       <= '0;
      dropped_since_end <= 1'b0;
    end else if (!path_ready) begin
      waiting_end       <= 1'b0;
      dropped_since_end <= hit_arrives | (dropped_since_end & !end_arrives);
    end else begin
      if (end_arrives & !waiting_end & fifo_full) begin
        waiting_end  <= 1'b1;
        waiting_lost <= dropped_since_end;
        waiting_tag  <= pin_data[7:0];
      end else if (waiting_write) begin
        waiting_end  <= 1'b0;
      end

      if (end_arrives) begin
        dropped_since_end <= 1'b0;
      end else if (hit_drop) begin
        dropped_since_end <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Drop counter
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (hit_drop && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
