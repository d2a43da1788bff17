// ==============================================================================
// event_buffer.sv  Ping-pong event banks behind the merge root
// ==============================================================================

module event_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_clk,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        merge_stall,

  input  logic        record_valid,
  input  logic [28:0] record,
  output logic        record_retire,

  output logic [1:0]  bank_full,
  output logic [83:0] bank_descriptor,
  input  logic [1:0]  read_enable,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data,
  input  logic [1:0]  bank_release,

  output logic [15:0] truncated_count
);

  // ----------------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------------

  logic        accept;
  logic        close;
  logic        store;
  logic [1:0]  write_enable;

  logic        write_bank;
  logic [9:0]  hit_count;
  logic        truncated;
  logic [41:0] descriptor;

  logic [1:0]  bank_full_next;
  logic        write_bank_next;

  // ----------------------------------------------------------------------------
  // Root input
  // ----------------------------------------------------------------------------

  assign accept        = in_valid && in_ready;
  assign close         = accept && in_data[31];
  assign store         = accept && !in_data[31] && !hit_count[9];
  assign record_retire = close;
  assign merge_stall   = in_valid && !in_ready;

  // Root word and record belong to the same event
  always_ff @(posedge clk) begin
    if (close) begin
      assert (record_valid && in_data[7:0] == record[7:0]);
    end
  end

  // ----------------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------------

  assign write_enable = {store && write_bank, store && !write_bank};

  sram_512x32 u_bank_0 (
    .write_clk     (clk),
    .write_enable  (write_enable[0]),
    .write_address (hit_count[8:0]),
    .write_data    (in_data),
    .read_clk      (read_clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[31:0])
  );

  sram_512x32 u_bank_1 (
    .write_clk     (clk),
    .write_enable  (write_enable[1]),
    .write_address (hit_count[8:0]),
    .write_data    (in_data),
    .read_clk      (read_clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[63:32])
  );

  // ----------------------------------------------------------------------------
  // Hit count and truncation
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count <= '0;
      truncated <= 1'b0;
    end else if (close) begin
      hit_count <= '0;
      truncated <= 1'b0;
    end else if (accept && hit_count[9]) begin
      truncated <= 1'b1;
    end else if (accept) begin
      hit_count <= hit_count + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      truncated_count <= '0;
    end else if (close && truncated && truncated_count != 16'hFFFF) begin
      truncated_count <= truncated_count + 16'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Descriptors
  // ----------------------------------------------------------------------------

  // Bunch and event ID in 41:14, trailer flags and hit count in 13:0
  assign descriptor = {record[27:0], in_data[30], in_data[29], truncated, record[28], hit_count};

  always_ff @(posedge clk) begin
    if (close && !write_bank) begin
      bank_descriptor[41:0] <= descriptor;
    end
    if (close && write_bank) begin
      bank_descriptor[83:42] <= descriptor;
    end
  end

  // ----------------------------------------------------------------------------
  // Bank ownership
  // ----------------------------------------------------------------------------

  assign bank_full_next[0] = (bank_full[0] && !bank_release[0]) || (close && !write_bank);
  assign bank_full_next[1] = (bank_full[1] && !bank_release[1]) || (close && write_bank);
  assign write_bank_next   = write_bank ^ close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full  <= 2'b00;
      write_bank <= 1'b0;
      in_ready   <= 1'b1;
    end else begin
      bank_full  <= bank_full_next;
      write_bank <= write_bank_next;
      in_ready   <= !bank_full_next[write_bank_next];
    end
  end

endmodule
