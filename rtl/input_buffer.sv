// ==============================================================================
// input_buffer.sv  Port input buffer, event list and leaf controller
// ==============================================================================

module input_buffer #(
    parameter int PORT = 0
) (
    input  logic          clk,
    input  logic          rst_n,
    output logic          clock_request,

    input  logic          fifo_empty,
    output logic          fifo_read,
    input  logic [31:0]   fifo_data,

    // Every buffer takes the common leaf buses and uses its own slice.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]    leaf_record_valid,
    input  logic [63:0]   leaf_record_tag,
    input  logic [7:0]    leaf_next_valid,
    input  logic [63:0]   leaf_next_tag,
    input  logic [7:0]    leaf_enable,
    input  logic [167:0]  leaf_offset,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]    leaf_timer_run,
    input  logic          leaf_hold,
    input  logic [15:0]   event_timeout,
    output logic          leaf_advance,
    output logic          leaf_start,
    output logic          leaf_act,

    output logic          out_valid,
    output logic [31:0]   out_data,
    output logic [20:0]   out_offset,
    input  logic          credit_return,
    output logic          merge_request,

    output logic [8:0]    level,
    output logic          overflow_pulse,
    output logic          unmatched_pulse,
    output logic          missing_pulse,
    output logic          timeout_pulse
);

    localparam logic [8:0] RING_SPAN = 9'h100;
    localparam logic [3:0] CREDITS   = 4'd8;

    // --------------------------------------------------------------------------
    // Leaf interface
    // --------------------------------------------------------------------------

    logic        record_valid;
    logic [7:0]  record_tag;
    logic        next_valid;
    logic [7:0]  next_tag;
    logic        enable;
    logic [20:0] offset;
    logic        timer_run;

    assign record_valid = leaf_record_valid[PORT];
    assign record_tag   = leaf_record_tag[8*PORT +: 8];
    assign next_valid   = leaf_next_valid[PORT];
    assign next_tag     = leaf_next_tag[8*PORT +: 8];
    assign enable       = leaf_enable[PORT];
    assign offset       = leaf_offset[21*PORT +: 21];
    assign timer_run    = leaf_timer_run[PORT];

    // --------------------------------------------------------------------------
    // State
    // --------------------------------------------------------------------------

    logic [8:0]  write_pointer;
    logic [8:0]  write_next;
    logic [8:0]  read_pointer;
    logic [8:0]  read_next;
    logic        lost_pending;

    // One entry for each record that can wait for this port: the 16 of the
    // trigger FIFO and the four that the sequencer lets run ahead of it.
    localparam int LIST_DEPTH = 20;

    logic [8:0]  list_start [LIST_DEPTH];
    logic [7:0]  list_tag   [LIST_DEPTH];
    logic [4:0]  list_count;

    logic        decision_valid;
    logic        decision_match;
    logic        decision_newer;

    logic [3:0]  credits;
    logic [15:0] timer_count;
    logic        timer_expired;

    logic        read_pending;
    logic        inject_pending;
    logic        inject_missing;
    logic [7:0]  inject_tag;
    logic        out_inject;
    logic        out_missing;
    logic [7:0]  out_tag;
    logic [31:0] read_data;
    logic        level_stale;

    // --------------------------------------------------------------------------
    // Writer
    // --------------------------------------------------------------------------

    logic        fifo_is_end;
    logic        buffer_full;
    logic        buffer_last_word;
    logic        list_full;
    logic        store;
    logic        hit_drop;
    logic        list_push;
    logic [31:0] write_word;

    // Both fill checks compare pointers that sit exactly 256 apart, so they need
    // no subtractor: full when level is 256, one word free when level is 255.
    assign fifo_is_end      = fifo_data[31];
    assign buffer_full      = (write_pointer ^ read_pointer) == RING_SPAN;
    assign buffer_last_word = (write_next ^ read_pointer) == RING_SPAN;
    assign list_full        = list_count == 5'(LIST_DEPTH);

    assign fifo_read = !fifo_empty && (!fifo_is_end || (!buffer_full && !list_full));
    assign store     = fifo_read && (fifo_is_end || (!buffer_full && !buffer_last_word));
    assign hit_drop  = fifo_read && !fifo_is_end && (buffer_full || buffer_last_word);
    assign list_push = fifo_read && fifo_is_end;

    assign write_word = fifo_is_end ? {1'b1, fifo_data[30] || lost_pending, 22'b0, fifo_data[7:0]} : fifo_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 9'd0;
            write_next    <= 9'd1;
            lost_pending  <= 1'b0;
        end else begin
            if (store) begin
                write_pointer <= write_next;
                write_next    <= write_next + 9'd1;
            end
            if (hit_drop) begin
                lost_pending <= 1'b1;
            end else if (list_push) begin
                lost_pending <= 1'b0;
            end
        end
    end

    // --------------------------------------------------------------------------
    // Event list
    // --------------------------------------------------------------------------

    logic        list_pop;
    logic        head_present;
    logic        second_present;
    logic        list_empty;

    assign head_present   = list_count != 5'd0;
    assign second_present = list_count > 5'd1;
    assign list_empty     = !head_present;

    // Entry 0 is always the head, so a pop shifts the list down by one.
    always_ff @(posedge clk) begin
        for (int i = 0; i < LIST_DEPTH; i++) begin
            if (list_push && (list_pop ? (i + 1 == int'(list_count)) : (i == int'(list_count)))) begin
                list_start[i] <= write_next;
                list_tag[i]   <= fifo_data[7:0];
            end else if (list_pop && i < LIST_DEPTH - 1) begin
                list_start[i] <= list_start[i + 1];
                list_tag[i]   <= list_tag[i + 1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_count <= 5'd0;
        end else if (list_push && !list_pop) begin
            list_count <= list_count + 5'd1;
        end else if (list_pop && !list_push) begin
            list_count <= list_count - 5'd1;
        end
    end

    // --------------------------------------------------------------------------
    // Tag classification
    // --------------------------------------------------------------------------

    // A distance of exactly 128 counts as older, so such an event is discarded.
    function automatic logic tag_newer(input logic [7:0] event_tag, input logic [7:0] trigger_tag);
        logic [7:0] ahead;
        ahead = event_tag - trigger_tag;
        return ahead != 8'd0 && !ahead[7];
    endfunction

    logic        head_equal;
    logic        head_newer;
    logic        second_equal;
    logic        second_newer;

    assign head_equal   = list_tag[0] == record_tag;
    assign head_newer   = tag_newer(list_tag[0], record_tag);
    assign second_equal = list_tag[1] == next_tag;
    assign second_newer = tag_newer(list_tag[1], next_tag);

    // --------------------------------------------------------------------------
    // Leaf decisions
    // --------------------------------------------------------------------------

    logic        ready;
    logic        credit_available;
    logic        is_last;
    logic        read_issue;
    logic        read_last;
    logic        discard;
    logic        inject_wanted;
    logic        inject;
    logic        waiting;
    logic        timeout_enabled;

    assign ready            = record_valid && !leaf_hold;
    assign credit_available = credits != 4'd0;
    assign is_last          = read_next == list_start[0];

    assign read_issue = ready && enable && decision_valid && decision_match && credit_available;
    assign read_last  = read_issue && is_last;
    assign discard    = ready && decision_valid && !decision_newer && (!decision_match || !enable);

    assign waiting         = record_valid && enable && list_empty;
    assign timeout_enabled = event_timeout != 16'd0;

    assign inject_wanted = (decision_valid && decision_newer) || (list_empty && (!enable || timer_expired));
    assign inject        = ready && inject_wanted && credit_available;

    assign list_pop     = read_last || discard;
    assign leaf_advance = read_last || inject;
    assign leaf_start   = enable && (read_issue || inject);
    assign leaf_act     = read_issue || inject || discard;

    assign overflow_pulse  = hit_drop;
    assign unmatched_pulse = discard && enable;
    assign missing_pulse   = inject && enable && !list_empty;
    assign timeout_pulse   = inject && enable && list_empty;

    // After the last word of a matched event the next pair is already known, so
    // the following event starts with no gap. Other moves wait one cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_valid <= 1'b0;
            decision_match <= 1'b0;
            decision_newer <= 1'b0;
        end else if (read_last) begin
            decision_valid <= next_valid && second_present;
            decision_match <= second_equal;
            decision_newer <= second_newer;
        end else begin
            decision_valid <= record_valid && head_present && !discard && !inject;
            decision_match <= head_equal;
            decision_newer <= head_newer;
        end
    end

    // --------------------------------------------------------------------------
    // Read pointer
    // --------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 9'd0;
            read_next    <= 9'd1;
        end else if (discard) begin
            read_pointer <= list_start[0];
            read_next    <= list_start[0] + 9'd1;
        end else if (read_issue) begin
            read_pointer <= read_next;
            read_next    <= read_next + 9'd1;
        end
    end

    // --------------------------------------------------------------------------
    // Credits
    // --------------------------------------------------------------------------

    logic credit_take;

    assign credit_take = read_issue || inject;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= CREDITS;
        end else if (credit_take && !credit_return) begin
            credits <= credits - 4'd1;
        end else if (credit_return && !credit_take) begin
            credits <= credits + 4'd1;
        end
    end

    // --------------------------------------------------------------------------
    // Timeout
    // --------------------------------------------------------------------------

    logic timer_counting;

    assign timer_counting = waiting && timer_run && timeout_enabled && !timer_expired;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer_count   <= 16'd0;
            timer_expired <= 1'b0;
        end else if (leaf_advance) begin
            timer_count   <= 16'd0;
            timer_expired <= 1'b0;
        end else begin
            if (timer_counting) begin
                timer_count <= timer_count + 16'd1;
            end
            timer_expired <= timeout_enabled && timer_count >= event_timeout;
        end
    end

    // --------------------------------------------------------------------------
    // Memory
    // --------------------------------------------------------------------------

    sram_256x32 u_memory (
        .write_clk     (clk),
        .write_enable  (store),
        .write_address (write_pointer[7:0]),
        .write_data    (write_word),
        .read_clk      (clk),
        .read_enable   (read_issue),
        .read_address  (read_pointer[7:0]),
        .read_data     (read_data)
    );

    // --------------------------------------------------------------------------
    // Output pipeline
    // --------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending   <= 1'b0;
            inject_pending <= 1'b0;
            out_valid      <= 1'b0;
            out_inject     <= 1'b0;
        end else begin
            read_pending   <= read_issue;
            inject_pending <= inject;
            out_valid      <= read_pending || inject_pending;
            out_inject     <= inject_pending;
        end
    end

    // The offset is sampled one edge after the read. It changes only at the edge
    // that reads or injects an end-of-event word, so every hit keeps its own set.
    always_ff @(posedge clk) begin
        if (inject) begin
            inject_tag     <= record_tag;
            inject_missing <= enable;
        end
        if (inject_pending) begin
            out_tag     <= inject_tag;
            out_missing <= inject_missing;
        end
        out_offset <= offset;
    end

    // Bits 28 to 8 carry no field in an injected word, so they are not muxed.
    assign out_data[31:29] = out_inject ? {1'b1, 1'b0, out_missing} : read_data[31:29];
    assign out_data[28:8]  = read_data[28:8];
    assign out_data[7:0]   = out_inject ? out_tag : read_data[7:0];

    // --------------------------------------------------------------------------
    // Level
    // --------------------------------------------------------------------------

    // The level lags the pointers by one edge, so that edge is requested even
    // when nothing else is left to do.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level       <= 9'd0;
            level_stale <= 1'b0;
        end else begin
            level       <= write_pointer - read_pointer;
            level_stale <= store || read_issue || discard;
        end
    end

    // --------------------------------------------------------------------------
    // Clock requests
    // --------------------------------------------------------------------------

    logic decision_due;

    assign decision_due = record_valid && head_present && !decision_valid;

    assign merge_request = read_pending || inject_pending || out_valid;

    // The sequencer runs on the ungated clock and acts on every strobe from this
    // buffer, so every strobe is also a clock request.
    //
    // The FIFO term is the synchronized empty flag alone and not fifo_read:
    // fifo_read also depends on the word under the read pointer, which the
    // clk_bc side may write while the FIFO is empty, and a hazard in that logic
    // could reach the gate latch near a clk_core edge. The term is conservative,
    // since fifo_read implies !fifo_empty.

    assign clock_request = !fifo_empty
                        || read_issue
                        || discard
                        || inject
                        || decision_due
                        || timer_counting
                        || credit_return
                        || merge_request
                        || level_stale;

endmodule
