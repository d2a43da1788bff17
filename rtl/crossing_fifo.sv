// ==============================================================================
// crossing_fifo.sv  Gray-pointer FIFO between two clock domains
// ==============================================================================

module crossing_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic                     wr_clk,
  input  logic                     wr_rst_n,
  input  logic                     wr_enable,
  input  logic [WIDTH-1:0]         wr_data,
  output logic                     wr_full,
  output logic [$clog2(DEPTH):0]   wr_level,

  input  logic                     rd_clk,
  input  logic                     rd_rst_n,
  input  logic                     rd_enable,
  output logic [WIDTH-1:0]         rd_data,
  output logic                     rd_empty
);

  localparam int                       ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int                       POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam logic [POINTER_WIDTH-1:0] FULL_MASK     = POINTER_WIDTH'(3) << (POINTER_WIDTH - 2);

  logic [WIDTH-1:0]         held_memory [DEPTH];

  logic                     write_accept;
  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synchronized;
  logic [POINTER_WIDTH-1:0] read_binary_seen;

  logic                     read_accept;
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_synchronized;
  logic [POINTER_WIDTH-1:0] write_gray_seen;

  // ----------------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------------

  assign write_accept      = wr_enable & !wr_full;
  assign write_binary_next = write_binary + POINTER_WIDTH'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write_accept) begin
      held_memory[write_binary[ADDRESS_WIDTH-1:0]] <= wr_data;
    end
  end

  synchronizer #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_synchronized)
  );

  always_comb begin
    for (int i = 0; i < POINTER_WIDTH; i++) begin
      read_binary_seen[i] = ^(read_gray_synchronized >> i);
    end
  end

  assign wr_full  = (write_gray == (read_gray_synchronized ^ FULL_MASK));
  assign wr_level = write_binary - read_binary_seen;

  // ----------------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------------

  synchronizer #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_synchronized)
  );

  // The write pointer passes one more register here. A reset of the write
  // side then reaches this side through its reset_sync no later than the
  // cleared pointer, and a reader that keeps running never sees it jump.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_synchronized;
    end
  end

  assign rd_empty         = (read_gray == write_gray_seen);
  assign read_accept      = rd_enable & !rd_empty;
  assign read_binary_next = read_binary + POINTER_WIDTH'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign rd_data = held_memory[read_binary[ADDRESS_WIDTH-1:0]];

endmodule
