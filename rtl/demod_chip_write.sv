// =============================================================================
// demod_chip_write.sv   User table, group checks and bank write queues
// =============================================================================

module demod_chip_write (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             word_valid,
    input  logic [23:0]      word_data,
    input  logic             user_cmd_valid,
    input  logic             user_cmd_enable,
    input  logic [4:0]       user_cmd_user,
    input  logic             disable_all,
    input  logic             queue_peak_clear,
    output logic [7:0]       write_valid,
    output logic [7:0][26:0] write_entry,
    input  logic [7:0]       write_grant,
    output logic [23:0]      user_enabled,
    output logic             violation_valid,
    output logic [4:0]       violation_user,
    output logic [2:0]       queue_peak,
    output logic             command_valid,
    output logic [4:0]       command_user,
    output logic             disable_all_now,
    output logic             completion_valid,
    output logic [4:0]       completion_user,
    output logic [4:0]       completion_start_word,
    output logic [3:0]       completion_peak_bits,
    output logic [1:0]       completion_count,
    output logic             guard_valid,
    output logic [4:0]       guard_user,
    output logic [4:0]       guard_word,
    output logic             idle,
    output logic             clock_request
);

    localparam int USERS = 24;
    localparam int SLOTS = 4;

    function automatic logic [3:0] bit_length(input logic [7:0] value);
        logic [3:0] length;
        length = '0;
        for (int index = 0; index < 8; index++) begin
            if (value[index]) begin
                length = 4'(index + 1);
            end
        end
        return length;
    endfunction

    function automatic logic [7:0] magnitude(input logic [7:0] value);
        return value[7] ? 8'(-value) : value;
    endfunction

    // =========================================================================
    // Input registers
    // =========================================================================

    // Data words take one register more than user commands. A USER_CONTROL
    // write reaches this unit two cycles after its configuration word, so a
    // data word right behind that word arrives in the same cycle as the
    // command and is handled after it, in ingress order.
    logic        arrival_valid;
    logic [23:0] arrival_data;
    logic        word_valid_q;
    logic [4:0]  word_user;
    logic [2:0]  word_stream;
    logic [15:0] word_chip;
    logic [8:0]  word_base;
    logic [2:0]  word_bank_offset;
    logic [3:0]  word_peak_bits;
    logic        command_enable;
    logic        peak_clear_q;
    logic        gate_enable;
    logic        busy_next;
    logic        write_clk;
    logic        input_clk;

    // The data registers take an edge only when a word is passing, so they
    // have a gate of their own, opened by the two valid flags.
    demod_clock_gate u_input_gate (
        .clk       (clk),
        .enable    (!rst_n || word_valid || arrival_valid),
        .test_mode (test_mode),
        .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_data     <= '0;
            word_user        <= '0;
            word_stream      <= '0;
            word_chip        <= '0;
            word_base        <= '0;
            word_bank_offset <= '0;
            word_peak_bits   <= '0;
        end else begin
            if (word_valid) begin
                arrival_data <= word_data;
            end

            if (arrival_valid) begin
                word_user        <= arrival_data[23:19];
                word_stream      <= arrival_data[18:16];
                word_chip        <= arrival_data[15:0];
                word_base        <= 9'(arrival_data[23:19]) * 9'd21;
                word_bank_offset <= arrival_data[21:19] + arrival_data[18:16];
                word_peak_bits   <= bit_length(magnitude(arrival_data[15:8]) > magnitude(arrival_data[7:0]) ?
                                               magnitude(arrival_data[15:8]) : magnitude(arrival_data[7:0]));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_valid    <= 1'b0;
            word_valid_q     <= 1'b0;
            command_valid    <= 1'b0;
            command_enable   <= 1'b0;
            command_user     <= '0;
            disable_all_now  <= 1'b0;
            peak_clear_q     <= 1'b0;
            gate_enable      <= 1'b0;
        end else begin
            arrival_valid <= word_valid;
            word_valid_q  <= arrival_valid;

            command_valid   <= user_cmd_valid;
            if (user_cmd_valid) begin
                command_enable <= user_cmd_enable;
                command_user   <= user_cmd_user;
            end
            disable_all_now <= disable_all;
            peak_clear_q    <= queue_peak_clear;
            gate_enable     <= arrival_valid || user_cmd_valid || disable_all || queue_peak_clear || busy_next;
        end
    end

    // The registers above change only with these flags set, so the block's
    // own gate may stop them otherwise.
    assign clock_request = word_valid || arrival_valid || word_valid_q || user_cmd_valid || command_valid ||
                           disable_all || disable_all_now || queue_peak_clear || peak_clear_q || gate_enable;

    // The gate is also open in reset. A reset that is low from power-up has
    // no falling edge, and the user table and queues would keep their
    // power-up state.
    demod_clock_gate u_gate (
        .clk       (clk),
        .enable    (!rst_n || gate_enable),
        .test_mode (test_mode),
        .gated_clk (write_clk)
    );

    // =========================================================================
    // User table lookup
    // =========================================================================

    logic [USERS-1:0] enabled;
    logic [6:0]       position    [USERS];
    logic [5:0]       symbol_chip [USERS];
    logic [3:0]       peak_bits   [USERS];
    logic [1:0]       symbol_count [USERS];

    logic       group_open;
    logic [4:0] group_user;
    logic [7:0] group_mask;

    logic       row_enabled;
    logic [6:0] row_position;
    logic [5:0] row_chip;
    logic [3:0] row_peak_bits;
    logic [1:0] row_count;
    logic       command_hits_word;

    always_comb begin
        row_enabled   = 1'b0;
        row_position  = '0;
        row_chip      = '0;
        row_peak_bits = '0;
        row_count     = '0;
        for (int user = 0; user < USERS; user++) begin
            if (word_user == 5'(user)) begin
                row_enabled   = enabled[user];
                row_position  = position[user];
                row_chip      = symbol_chip[user];
                row_peak_bits = peak_bits[user];
                row_count     = symbol_count[user];
            end
        end

        // A command in the same cycle acts first.
        command_hits_word = command_valid && command_user == word_user;
        if (command_hits_word) begin
            row_enabled   = command_enable;
            row_position  = '0;
            row_chip      = '0;
            row_peak_bits = '0;
            row_count     = '0;
        end
        if (disable_all_now) begin
            row_enabled = 1'b0;
        end
    end

    // =========================================================================
    // Group and contract checks
    // =========================================================================

    logic [7:0] queue_full;
    logic [2:0] queue_occupancy      [8];
    logic [2:0] queue_occupancy_next [8];

    logic       group_cleared;
    logic       group_live;
    logic       word_active;
    logic       interloper;
    logic       own_group;
    logic       repeated;
    logic [2:0] bank;
    logic       bank_full;
    logic       accept;
    logic       word_violation;
    logic [7:0] new_mask;
    logic       close;
    logic       symbol_end;
    logic [3:0] merged_peak_bits;
    logic [4:0] ring_word;

    always_comb begin
        group_cleared = disable_all_now || (command_valid && command_user == group_user);
        group_live    = group_open && !group_cleared;
        word_active   = word_valid_q && row_enabled;

        // A word of another user ends the open group and charges its user.
        // The word then starts a group of its own.
        interloper = word_active && group_live && group_user != word_user;
        own_group  = group_live && group_user == word_user;
        repeated   = own_group && group_mask[word_stream];

        ring_word = row_position[6:2];
        bank      = ring_word[2:0] + word_bank_offset;
        bank_full = queue_full[bank];

        accept         = word_active && !repeated && !bank_full;
        word_violation = word_active && (repeated || bank_full);

        new_mask         = (own_group ? group_mask : 8'h00) | (8'h01 << word_stream);
        close            = accept && new_mask == 8'hFF;
        symbol_end       = row_chip == 6'd63;
        merged_peak_bits = (word_peak_bits > row_peak_bits) ? word_peak_bits : row_peak_bits;
    end

    // =========================================================================
    // Violation reports
    // =========================================================================

    // An interloping word whose own bank queue is full charges two users in
    // one cycle. The second report waits in a register for the next cycle.
    logic       pending_valid;
    logic [4:0] pending_user;
    logic       violation_next;

    assign violation_next = interloper || word_violation || pending_valid;

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            violation_valid <= 1'b0;
            violation_user  <= '0;
            pending_valid   <= 1'b0;
            pending_user    <= '0;
        end else begin
            violation_valid <= violation_next;
            if (interloper) begin
                violation_user <= group_user;
            end else if (word_violation) begin
                violation_user <= word_user;
            end else begin
                violation_user <= pending_user;
            end

            if (interloper && word_violation) begin
                pending_valid <= 1'b1;
                pending_user  <= word_user;
            end else if (!interloper && !word_violation) begin
                pending_valid <= 1'b0;
            end
        end
    end

    // =========================================================================
    // User table update
    // =========================================================================

    logic [31:0] removed_now;

    always_comb begin
        for (int user = 0; user < 32; user++) begin
            removed_now[user] = disable_all_now ||
                                (command_valid && command_user == 5'(user)) ||
                                (interloper && group_user == 5'(user)) ||
                                (word_violation && word_user == 5'(user));
        end
    end

    // Enabled flags, open group and guard fields
    logic table_clk;

    demod_clock_gate u_table_gate (
        .clk       (write_clk),
        .enable    (!rst_n || word_valid_q || command_valid || disable_all_now),
        .test_mode (test_mode),
        .gated_clk (table_clk)
    );

    always_ff @(posedge table_clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= '0;
        end else begin
            for (int user = 0; user < USERS; user++) begin
                if (command_valid && command_user == 5'(user)) begin
                    enabled[user] <= command_enable;
                end

                // A violation or an ingress reset in the same cycle wins over
                // an enabling command.
                if (disable_all_now ||
                    (interloper && group_user == 5'(user)) ||
                    (word_violation && word_user == 5'(user))) begin
                    enabled[user] <= 1'b0;
                end
            end
        end
    end

    // User rows
    for (genvar user = 0; user < USERS; user++) begin : g_row
        logic row_clk;

        demod_clock_gate u_row_gate (
            .clk       (write_clk),
            .enable    (!rst_n || (word_valid_q && word_user == 5'(user)) ||
                        (command_valid && command_user == 5'(user))),
            .test_mode (test_mode),
            .gated_clk (row_clk)
        );

        always_ff @(posedge row_clk or negedge rst_n) begin
            if (!rst_n) begin
                position[user]     <= '0;
                symbol_chip[user]  <= '0;
                peak_bits[user]    <= '0;
                symbol_count[user] <= '0;
            end else begin
                if (command_valid && command_user == 5'(user) && command_enable) begin
                    position[user]     <= '0;
                    symbol_chip[user]  <= '0;
                    peak_bits[user]    <= '0;
                    symbol_count[user] <= '0;
                end

                if (accept && word_user == 5'(user)) begin
                    peak_bits[user] <= (close && symbol_end) ? 4'd0 : merged_peak_bits;
                    if (close) begin
                        position[user]    <= (row_position == 7'd83) ? 7'd0 : row_position + 7'd1;
                        symbol_chip[user] <= row_chip + 6'd1;
                        if (symbol_end) begin
                            symbol_count[user] <= row_count + 2'd1;
                        end
                    end
                end
            end
        end
    end

    // Open group
    always_ff @(posedge table_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_open <= 1'b0;
            group_user <= '0;
            group_mask <= '0;
        end else if (accept) begin
            group_open <= !close;
            group_user <= word_user;
            group_mask <= close ? 8'h00 : new_mask;
        end else if (group_cleared || word_active) begin
            group_open <= 1'b0;
            group_mask <= '0;
        end
    end

    // Register reads see a command from the cycle it arrives, as they would
    // in ingress order.
    always_comb begin
        user_enabled = enabled;
        if (command_valid) begin
            user_enabled[command_user] = command_enable;
        end
        if (user_cmd_valid) begin
            user_enabled[user_cmd_user] = user_cmd_enable;
        end
    end

    // =========================================================================
    // Bank write queues
    // =========================================================================

    logic [26:0] push_entry;
    logic [7:0]  queue_empty_next;

    assign push_entry = {word_base + 9'(ring_word), row_position[1:0], word_chip};

    for (genvar index = 0; index < 8; index++) begin : g_queue
        demod_bank_queue #(
            .WIDTH (27)
        ) u_queue (
            .clk            (write_clk),
            .rst_n          (rst_n),
            .test_mode      (test_mode),
            .push_possible  (word_valid_q),
            .push           (accept && bank == 3'(index)),
            .push_entry     (push_entry),
            .pop            (write_grant[index]),
            .head_valid     (write_valid[index]),
            .head_entry     (write_entry[index]),
            .full           (queue_full[index]),
            .occupancy      (queue_occupancy[index]),
            .occupancy_next (queue_occupancy_next[index])
        );
        assign queue_empty_next[index] = queue_occupancy_next[index] == 3'd0;
    end

    // Largest occupancy seen since the last clear, from one threshold per
    // level so that the eight queues are compared side by side
    logic [4:1] level_reached;
    logic [2:0] cycle_peak;

    always_comb begin
        for (int level = 1; level <= 4; level++) begin
            level_reached[level] = queue_peak >= 3'(level);
            for (int index = 0; index < 8; index++) begin
                if (queue_occupancy[index] >= 3'(level)) begin
                    level_reached[level] = 1'b1;
                end
            end
        end

        if (level_reached[4]) begin
            cycle_peak = 3'd4;
        end else if (level_reached[3]) begin
            cycle_peak = 3'd3;
        end else if (level_reached[2]) begin
            cycle_peak = 3'd2;
        end else if (level_reached[1]) begin
            cycle_peak = 3'd1;
        end else begin
            cycle_peak = 3'd0;
        end
    end

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_peak <= '0;
        end else begin
            queue_peak <= peak_clear_q ? 3'd0 : cycle_peak;
        end
    end

    // =========================================================================
    // Symbol completion
    // =========================================================================

    // A symbol completes when the eight words of its last chip are written
    // into the banks. At the close of that group each slot copies the queue
    // occupancies, which count exactly the writes still ahead of the group's
    // words, and counts them down. Queues are first in, first out, so slots
    // finish in the order of their groups, at most one per cycle.
    logic [SLOTS-1:0] slot_busy;
    logic [SLOTS-1:0] slot_busy_next;
    logic [SLOTS-1:0] slot_valid;
    logic [4:0]       slot_user       [SLOTS];
    logic [4:0]       slot_start_word [SLOTS];
    logic [3:0]       slot_peak_bits  [SLOTS];
    logic [1:0]       slot_count      [SLOTS];
    logic [2:0]       slot_remaining  [SLOTS][8];
    logic [1:0]       slot_head;
    logic [1:0]       slot_tail;
    logic             allocate;
    logic             slot_done;
    logic [4:0]       start_word;
    logic [5:0]       start_sum;

    assign allocate  = close && symbol_end;
    assign start_sum = 6'(ring_word) + 6'd6;
    assign start_word = (start_sum >= 6'd21) ? 5'(start_sum - 6'd21) : start_sum[4:0];

    always_comb begin
        slot_done = slot_busy[slot_head];
        for (int index = 0; index < 8; index++) begin
            if (slot_remaining[slot_head][index] != 3'd0) begin
                slot_done = 1'b0;
            end
        end
    end

    always_comb begin
        slot_busy_next = slot_busy;
        if (slot_done) begin
            slot_busy_next[slot_head] = 1'b0;
        end
        if (allocate) begin
            slot_busy_next[slot_tail] = 1'b1;
        end
    end

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy  <= '0;
            slot_valid <= '0;
            slot_head  <= '0;
            slot_tail  <= '0;
        end else begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (removed_now[slot_user[slot]]) begin
                    slot_valid[slot] <= 1'b0;
                end
            end

            slot_busy <= slot_busy_next;
            if (slot_done) begin
                slot_head <= slot_head + 2'd1;
            end

            if (allocate) begin
                slot_valid[slot_tail] <= 1'b1;
                slot_tail             <= slot_tail + 2'd1;
            end
        end
    end

    // Slot contents
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        logic slot_clk;

        // A count is nonzero only while its slot is busy, so the busy flag
        // covers the count-down, and a word at the tail covers allocation.
        demod_clock_gate u_slot_gate (
            .clk       (write_clk),
            .enable    (!rst_n || slot_busy[slot] || (word_valid_q && slot_tail == 2'(slot))),
            .test_mode (test_mode),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_user[slot]       <= '0;
                slot_start_word[slot] <= '0;
                slot_peak_bits[slot]  <= '0;
                slot_count[slot]      <= '0;
                for (int index = 0; index < 8; index++) begin
                    slot_remaining[slot][index] <= '0;
                end
            end else begin
                for (int index = 0; index < 8; index++) begin
                    if (write_grant[index] && slot_remaining[slot][index] != 3'd0) begin
                        slot_remaining[slot][index] <= slot_remaining[slot][index] - 3'd1;
                    end
                end

                if (allocate && slot_tail == 2'(slot)) begin
                    slot_user[slot]       <= word_user;
                    slot_start_word[slot] <= start_word;
                    slot_peak_bits[slot]  <= merged_peak_bits;
                    slot_count[slot]      <= row_count;
                    for (int index = 0; index < 8; index++) begin
                        slot_remaining[slot][index] <= queue_occupancy_next[index];
                    end
                end
            end
        end
    end

    // =========================================================================
    // Reports to the scheduler
    // =========================================================================

    logic completion_next;
    logic guard_next;

    assign completion_next = slot_done && slot_valid[slot_head] && !removed_now[slot_user[slot_head]];
    assign guard_next      = close && row_position[1:0] == 2'd0;

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            completion_valid <= 1'b0;
            guard_valid      <= 1'b0;
        end else begin
            completion_valid <= completion_next;
            guard_valid      <= guard_next;
        end
    end

    // Completion fields
    logic completion_clk;

    demod_clock_gate u_completion_gate (
        .clk       (write_clk),
        .enable    (!rst_n || slot_busy != '0),
        .test_mode (test_mode),
        .gated_clk (completion_clk)
    );

    always_ff @(posedge completion_clk or negedge rst_n) begin
        if (!rst_n) begin
            completion_user       <= '0;
            completion_start_word <= '0;
            completion_peak_bits  <= '0;
            completion_count      <= '0;
        end else if (slot_done) begin
            completion_user       <= slot_user[slot_head];
            completion_start_word <= slot_start_word[slot_head];
            completion_peak_bits  <= slot_peak_bits[slot_head];
            completion_count      <= slot_count[slot_head];
        end
    end

    // Guard fields
    always_ff @(posedge table_clk or negedge rst_n) begin
        if (!rst_n) begin
            guard_user <= '0;
            guard_word <= '0;
        end else if (guard_next) begin
            guard_user <= word_user;
            guard_word <= ring_word;
        end
    end

    // =========================================================================
    // Clock gate look-ahead and idle
    // =========================================================================

    assign busy_next = queue_empty_next != 8'hFF || slot_busy_next != '0 || completion_next || guard_next ||
                       violation_next;

    // A data word counts only if it will be written. One in the first stage
    // meets the commands ahead of it in user_enabled, as it will in the next.
    logic [4:0] arrival_user;
    logic       arrival_written;

    assign arrival_user    = arrival_data[23:19];
    assign arrival_written = arrival_valid && arrival_user < 5'(USERS) && user_enabled[arrival_user] &&
                             !disable_all;

    assign idle = !arrival_written && !word_active && !group_open && slot_busy == '0 && write_valid == '0 &&
                  !completion_valid && !guard_valid && !violation_valid && !pending_valid;

    // =========================================================================
    // Assertions
    // =========================================================================

    slot_available : assert property (
        @(posedge write_clk) disable iff (!rst_n)
        allocate |-> !slot_busy[slot_tail] || slot_done && slot_head == slot_tail
    );

    full_queue_is_reported : assert property (
        @(posedge write_clk) disable iff (!rst_n)
        word_active && !repeated && bank_full |-> word_violation && !accept
    );

    // The slot gates rely on this.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_check
        for (genvar index = 0; index < 8; index++) begin : g_bank
            free_slot_is_drained : assert property (
                @(posedge write_clk) disable iff (!rst_n)
                !slot_busy[slot] |-> slot_remaining[slot][index] == 3'd0
            );
        end
    end

endmodule
