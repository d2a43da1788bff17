// ==============================================================================
// event_sequencer.sv  Trigger records, leaf records and configuration epochs
// ==============================================================================

module event_sequencer (
    input  logic          clk,
    input  logic          rst_n,

    output logic          rd_enable,
    input  logic [28:0]   rd_data,
    input  logic          rd_empty,

    input  logic [7:0]    cfg_port_enable,
    input  logic [167:0]  cfg_port_offset,
    input  logic          cfg_update,
    input  logic          cfg_loaded,
    output logic          cfg_accept,

    output logic [7:0]    leaf_record_valid,
    output logic [63:0]   leaf_record_tag,
    output logic [7:0]    leaf_next_valid,
    output logic [63:0]   leaf_next_tag,
    output logic [7:0]    leaf_enable,
    output logic [167:0]  leaf_offset,
    output logic [7:0]    leaf_timer_run,
    output logic          leaf_hold,
    input  logic [7:0]    leaf_advance,
    input  logic [7:0]    leaf_start,
    input  logic [7:0]    leaf_act,
    input  logic          merge_stall,

    input  logic [7:0]    overflow_pulse,
    input  logic [7:0]    unmatched_pulse,
    input  logic [7:0]    missing_pulse,
    input  logic [7:0]    timeout_pulse,
    output logic [15:0]   missing_count,
    output logic [15:0]   timeout_count,
    output logic [15:0]   unmatched_count,
    output logic [15:0]   overflow_count,

    output logic          record_valid,
    output logic [28:0]   record,
    input  logic          record_retire
);

    // --------------------------------------------------------------------------
    // Record table
    // --------------------------------------------------------------------------

    logic [28:0] table_record [8];
    logic [7:0]  table_epoch;
    logic [7:0]  table_started;
    logic [3:0]  write_pointer;
    logic [3:0]  retire_pointer;
    logic [3:0]  stored;
    logic        table_full;
    logic        leaf_lagging;
    logic        arrival;

    logic        newest_epoch;
    logic        loaded;
    logic        apply;

    logic        arrival_possible;
    logic        update_pending;

    // A record retires when the event buffer takes its end-of-event word, about
    // 12 clk_core cycles after it enters. Eight entries keep enough records in
    // flight for empty packets to follow each other every 2 cycles (n + 2).
    // No more than four of them may lie ahead of any port. The port's event
    // list of 20 then holds an event for each of them and for each of the 16
    // records that the trigger FIFO can hold.
    //
    // No record enters between a set reaching the sequencer and its epoch
    // switch, so the switch always finds the state that cfg_accept relied on.
    assign stored           = write_pointer - retire_pointer;
    assign table_full       = stored[3] || leaf_lagging;
    assign arrival_possible = !rd_empty && !table_full && loaded;
    assign arrival          = arrival_possible && !update_pending;
    assign rd_enable        = arrival;

    assign record_valid = stored != 4'd0;
    assign record       = table_record[retire_pointer[2:0]];

    always_ff @(posedge clk) begin
        if (arrival) begin
            table_record[write_pointer[2:0]] <= rd_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer  <= 4'd0;
            retire_pointer <= 4'd0;
        end else begin
            if (arrival) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (record_retire) begin
                retire_pointer <= retire_pointer + 4'd1;
            end
        end
    end

    // --------------------------------------------------------------------------
    // Leaf records
    // --------------------------------------------------------------------------

    logic [3:0]  leaf_pointer  [8];
    logic [3:0]  available     [8];
    logic [2:0]  current_index [8];
    logic [2:0]  next_index    [8];

    always_comb begin
        leaf_lagging = 1'b0;
        for (int k = 0; k < 8; k++) begin
            available[k]              = write_pointer - leaf_pointer[k];
            leaf_lagging              = leaf_lagging || available[k] >= 4'd4;
            current_index[k]          = leaf_pointer[k][2:0];
            next_index[k]             = leaf_pointer[k][2:0] + 3'd1;
            leaf_record_valid[k]      = available[k] != 4'd0;
            leaf_next_valid[k]        = available[k] > 4'd1;
            leaf_record_tag[8*k +: 8] = table_record[current_index[k]][7:0];
            leaf_next_tag[8*k +: 8]   = table_record[next_index[k]][7:0];
            leaf_timer_run[k]         = leaf_record_valid[k] && table_started[current_index[k]] && !merge_stall;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 8; k++) begin
                leaf_pointer[k] <= 4'd0;
            end
        end else begin
            for (int k = 0; k < 8; k++) begin
                if (leaf_advance[k]) begin
                    leaf_pointer[k] <= leaf_pointer[k] + 4'd1;
                end
            end
        end
    end

    // Started flags drive the timeouts of the ports still waiting on a record.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_started <= 8'b0;
        end else begin
            for (int i = 0; i < 8; i++) begin
                if (arrival && write_pointer[2:0] == 3'(i)) begin
                    table_started[i] <= 1'b0;
                end
            end
            for (int k = 0; k < 8; k++) begin
                if (leaf_start[k]) begin
                    table_started[current_index[k]] <= 1'b1;
                end
            end
        end
    end

    // --------------------------------------------------------------------------
    // Configuration sets
    // --------------------------------------------------------------------------

    logic [7:0]  newest_enable;
    logic [20:0] newest_offset  [8];
    logic [7:0]  applied_epoch;
    logic [7:0]  applied_enable;
    logic [20:0] applied_offset [8];
    logic [7:0]  taken;
    logic        all_taken;
    logic        none_taken;
    logic        newest_stored;
    logic        update_waiting;
    logic        hold;
    logic [7:0]  begin_record;
    logic [7:0]  begin_epoch;
    logic [7:0]  reload;
    logic [7:0]  entry_valid;
    logic [7:0]  entry_begun;
    logic [7:0]  acted;
    logic        epoch_next;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            taken[k] = applied_epoch[k] == newest_epoch;
        end
    end

    assign all_taken      = &taken;
    assign none_taken     = ~|taken;
    assign newest_stored  = |(entry_valid & ~(table_epoch ^ {8{newest_epoch}}));
    assign update_pending = cfg_update || update_waiting;
    assign apply          = hold;
    assign leaf_hold      = hold;

    // While no port holds the newest set, a new one may replace it only if no
    // port can take it before the switch, so no record of that epoch is stored
    // and none can arrive.
    assign cfg_accept = !update_pending && (all_taken || (none_taken && !newest_stored && !arrival_possible));

    // A port begins a record when it moves onto one that exists or arrives at
    // that edge. It loads the newest set when the record's epoch differs from
    // the one it holds.
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            if (leaf_advance[k] && leaf_next_valid[k]) begin
                begin_record[k] = 1'b1;
                begin_epoch[k]  = table_epoch[next_index[k]];
            end else begin
                begin_record[k] = arrival && (leaf_advance[k] ? available[k] == 4'd1 : available[k] == 4'd0);
                begin_epoch[k]  = newest_epoch;
            end
        end
    end

    // The newest set is copied only at an edge where no port can begin a record,
    // so a port never takes a set that changes under it.
    always_ff @(posedge clk) begin
        if (apply) begin
            newest_enable <= cfg_port_enable;
            for (int k = 0; k < 8; k++) begin
                newest_offset[k] <= cfg_port_offset[21*k +: 21];
            end
        end
        for (int k = 0; k < 8; k++) begin
            if (reload[k]) begin
                applied_offset[k] <= cfg_port_offset[21*k +: 21];
            end else if (begin_record[k] && begin_epoch[k] != applied_epoch[k]) begin
                applied_offset[k] <= newest_offset[k];
            end
        end
    end

    // A port that stands on a record without having acted on it (a read, an
    // injected word or a discard) has not begun it, so a set applied now
    // reaches that record too. The port takes the new set at the apply edge,
    // while every port is held. A discard counts as an action, since it has
    // already applied the old set's enable to the record's data.
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            reload[k] = apply && available[k] != 4'd0 && !entry_begun[current_index[k]];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acted <= 8'b0;
        end else begin
            acted <= (acted | leaf_act) & ~leaf_advance;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            applied_epoch  <= 8'b0;
            applied_enable <= 8'b0;
        end else begin
            for (int k = 0; k < 8; k++) begin
                if (reload[k]) begin
                    applied_epoch[k]  <= epoch_next;
                    applied_enable[k] <= cfg_port_enable[k];
                end else if (begin_record[k] && begin_epoch[k] != applied_epoch[k]) begin
                    applied_epoch[k]  <= begin_epoch[k];
                    applied_enable[k] <= newest_enable[k];
                end
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            leaf_offset[21*k +: 21] = applied_offset[k];
        end
    end

    assign leaf_enable = applied_enable;

    // --------------------------------------------------------------------------
    // Epoch switching
    // --------------------------------------------------------------------------

    logic [3:0] leaf_position [8];

    // The newest epoch flips only when every port holds it. When no port holds
    // it yet, a later set simply replaces its values.
    assign epoch_next = all_taken ? !newest_epoch : newest_epoch;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            leaf_position[k] = leaf_pointer[k] - retire_pointer;
        end
        for (int i = 0; i < 8; i++) begin
            entry_valid[i] = {1'b0, 3'(i) - retire_pointer[2:0]} < stored;
            entry_begun[i] = 1'b0;
            for (int k = 0; k < 8; k++) begin
                if ({1'b0, 3'(i) - retire_pointer[2:0]} < leaf_position[k]) begin
                    entry_begun[i] = 1'b1;
                end
                if ({1'b0, 3'(i) - retire_pointer[2:0]} == leaf_position[k] && (acted[k] || leaf_act[k])) begin
                    entry_begun[i] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_epoch    <= 8'b0;
            newest_epoch   <= 1'b0;
            update_waiting <= 1'b0;
            hold           <= 1'b0;
            loaded         <= 1'b0;
        end else begin
            for (int i = 0; i < 8; i++) begin
                if (arrival && write_pointer[2:0] == 3'(i)) begin
                    table_epoch[i] <= newest_epoch;
                end else if (apply && entry_valid[i] && !entry_begun[i]) begin
                    table_epoch[i] <= epoch_next;
                end
            end
            if (apply) begin
                newest_epoch <= epoch_next;
                loaded       <= 1'b1;
            end
            if (cfg_update || (cfg_loaded && !loaded && !apply)) begin
                update_waiting <= 1'b1;
            end else if (apply) begin
                update_waiting <= 1'b0;
            end
            hold <= update_waiting && !hold;
        end
    end

    // --------------------------------------------------------------------------
    // Status counters
    // --------------------------------------------------------------------------

    function automatic logic [3:0] count_ones(input logic [7:0] bits);
        logic [3:0] total;
        total = 4'd0;
        for (int k = 0; k < 8; k++) begin
            total = total + {3'd0, bits[k]};
        end
        return total;
    endfunction

    function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [3:0] increment);
        logic [16:0] sum;
        sum = {1'b0, count} + {13'd0, increment};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    logic [7:0] missing_seen;
    logic [7:0] timeout_seen;
    logic [7:0] unmatched_seen;
    logic [7:0] overflow_seen;
    logic [3:0] missing_sum;
    logic [3:0] timeout_sum;
    logic [3:0] unmatched_sum;
    logic [3:0] overflow_sum;

    // Pulses, their sum and the count take one register stage each.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            missing_seen    <= 8'b0;
            timeout_seen    <= 8'b0;
            unmatched_seen  <= 8'b0;
            overflow_seen   <= 8'b0;
            missing_sum     <= 4'd0;
            timeout_sum     <= 4'd0;
            unmatched_sum   <= 4'd0;
            overflow_sum    <= 4'd0;
            missing_count   <= 16'd0;
            timeout_count   <= 16'd0;
            unmatched_count <= 16'd0;
            overflow_count  <= 16'd0;
        end else begin
            missing_seen    <= missing_pulse;
            timeout_seen    <= timeout_pulse;
            unmatched_seen  <= unmatched_pulse;
            overflow_seen   <= overflow_pulse;
            missing_sum     <= count_ones(missing_seen);
            timeout_sum     <= count_ones(timeout_seen);
            unmatched_sum   <= count_ones(unmatched_seen);
            overflow_sum    <= count_ones(overflow_seen);
            missing_count   <= saturating_add(missing_count, missing_sum);
            timeout_count   <= saturating_add(timeout_count, timeout_sum);
            unmatched_count <= saturating_add(unmatched_count, unmatched_sum);
            overflow_count  <= saturating_add(overflow_count, overflow_sum);
        end
    end

endmodule
