// ==============================================================================
// framer.sv  Packet header, hits and trailer from the event banks
// ==============================================================================

module framer (
  input  logic        clk,
  input  logic        rst_n,
  output logic        clock_request,

  input  logic [1:0]  bank_full,
  input  logic [83:0] bank_descriptor,
  output logic [1:0]  read_enable,
  output logic [8:0]  read_address,
  input  logic [63:0] read_data,
  output logic [1:0]  bank_release,

  input  logic        output_ready,
  input  logic        wr_full,
  output logic        wr_enable,
  output logic [31:0] wr_data
);

  // ----------------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------------

  logic        packet_bank;
  logic        in_packet;
  logic        released;
  logic [9:0]  hits_left;
  logic        trailer_due;
  logic [13:0] trailer_fields;
  logic [15:0] crc;

  logic        read_bank;
  logic [9:0]  read_index;
  logic        read_pending;
  logic        pending_bank;
  logic        data_valid;
  logic        data_bank;
  logic        skid_valid;
  logic [31:0] skid;

  logic [41:0] packet_descriptor;
  logic [9:0]  read_count;
  logic [31:0] header;
  logic [31:0] trailer;
  logic [31:0] bank_word;
  logic [31:0] hit_word;
  logic        hit_available;

  logic        empty_packet;
  logic        header_ready;
  logic        can_write;
  logic        write_header;
  logic        write_hit;
  logic        write_trailer;
  logic        abort;
  logic        release_now;

  logic        read_ahead;
  logic        reads_left;
  logic        pipeline_full;
  logic        read_issue;
  logic        reader_move;
  logic        move_to_skid;

  // ----------------------------------------------------------------------------
  // CRC-16, polynomial 0x1021, 32 bits per word
  // ----------------------------------------------------------------------------

  function automatic logic [15:0] crc_update(input logic [15:0] seed, input logic [31:0] word);
    logic [15:0] value;
    value = seed;
    for (int i = 31; i >= 0; i--) begin
      value = {value[14:0], 1'b0} ^ ((value[15] ^ word[i]) ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  // ----------------------------------------------------------------------------
  // Words
  // ----------------------------------------------------------------------------

  assign packet_descriptor = packet_bank ? bank_descriptor[83:42] : bank_descriptor[41:0];
  assign header            = {4'b0100, packet_descriptor[41:14]};
  assign trailer           = {2'b10, trailer_fields, crc};

  assign bank_word     = data_bank ? read_data[63:32] : read_data[31:0];
  assign hit_word      = skid_valid ? skid : bank_word;
  assign hit_available = skid_valid || data_valid;

  // The header waits for the first hit to be one cycle away, so that a packet
  // leaves without gaps also when the framer starts from idle.
  assign empty_packet = packet_descriptor[9:0] == 10'd0;
  assign header_ready = bank_full[packet_bank] && (empty_packet || read_pending || hit_available);

  assign wr_data   = !in_packet ? header : (trailer_due ? trailer : hit_word);
  assign wr_enable = output_ready && (in_packet ? (trailer_due || hit_available) : header_ready);

  // ----------------------------------------------------------------------------
  // Writer
  // ----------------------------------------------------------------------------

  assign can_write     = output_ready && !wr_full;
  assign write_header  = !in_packet && header_ready && can_write;
  assign write_hit     = in_packet && !trailer_due && hit_available && can_write;
  assign write_trailer = in_packet && trailer_due && can_write;
  assign abort         = in_packet && !output_ready;

  // A bank is freed as soon as its last read has been issued, because the
  // wrapper register holds the word and the trailer fields are kept here. The
  // merge then starts the next event two cycles before the trailer is written.
  assign release_now  = in_packet && !released && (read_ahead || reader_move || !output_ready);
  assign bank_release = {release_now && packet_bank, release_now && !packet_bank};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet   <= 1'b0;
      packet_bank <= 1'b0;
      released    <= 1'b0;
      hits_left   <= '0;
      trailer_due <= 1'b0;
    end else if (write_header) begin
      in_packet   <= 1'b1;
      hits_left   <= packet_descriptor[9:0];
      trailer_due <= empty_packet;
    end else if (write_trailer || abort) begin
      in_packet   <= 1'b0;
      packet_bank <= !packet_bank;
      released    <= 1'b0;
    end else begin
      if (write_hit) begin
        hits_left   <= hits_left - 10'd1;
        trailer_due <= hits_left == 10'd1;
      end
      if (release_now) begin
        released <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_header) begin
      trailer_fields <= packet_descriptor[13:0];
    end
    if (write_header || write_hit) begin
      crc <= crc_update(in_packet ? crc : 16'hFFFF, wr_data);
    end
  end

  // ----------------------------------------------------------------------------
  // Reader
  // ----------------------------------------------------------------------------

  // The wrapper register is overwritten one edge after each read, so at most
  // two words may be outstanding: one in the wrapper and one in the skid.

  assign read_ahead    = read_bank != packet_bank;
  assign read_count    = read_bank ? bank_descriptor[51:42] : bank_descriptor[9:0];
  assign reads_left    = read_index != read_count;
  assign pipeline_full = (skid_valid && data_valid) || (skid_valid && read_pending) || (data_valid && read_pending);

  assign read_issue   = output_ready && bank_full[read_bank] && reads_left && (!pipeline_full || write_hit);
  assign reader_move  = output_ready && !read_ahead && bank_full[read_bank] && !reads_left;
  assign move_to_skid = !skid_valid && data_valid && read_pending && !write_hit;

  assign read_enable  = {read_issue && read_bank, read_issue && !read_bank};
  assign read_address = read_index[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank    <= 1'b0;
      read_index   <= '0;
      read_pending <= 1'b0;
      pending_bank <= 1'b0;
      data_valid   <= 1'b0;
      data_bank    <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (!output_ready) begin
      read_bank    <= packet_bank ^ in_packet;
      read_index   <= '0;
      read_pending <= 1'b0;
      data_valid   <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      read_pending <= read_issue;
      data_valid   <= read_pending || (data_valid && !(write_hit && !skid_valid));
      skid_valid   <= (skid_valid && !write_hit) || move_to_skid;
      if (read_issue) begin
        read_index   <= read_index + 10'd1;
        pending_bank <= read_bank;
      end
      if (reader_move) begin
        read_bank  <= !read_bank;
        read_index <= '0;
      end
      if (read_pending) begin
        data_bank <= pending_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_to_skid) begin
      skid <= bank_word;
    end
  end

  // ----------------------------------------------------------------------------
  // Clock request
  // ----------------------------------------------------------------------------

  // While the output FIFO is full only the read pipeline and the release can
  // change state, so the clock stops once they settle. A pending read keeps
  // the clock for one more edge, because dout1 must be captured at the edge
  // after the read.
  assign clock_request = !output_ready
                      || ((in_packet || bank_full[packet_bank])
                          && (!wr_full || read_issue || read_pending || reader_move || release_now));

endmodule
