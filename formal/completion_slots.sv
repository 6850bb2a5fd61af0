// ============================================================================
// completion_slots.sv   Completion slot bound of the chip write unit
// ============================================================================

module completion_slots #(
    parameter WAIT_LIMIT = 6,
    parameter BUSY_LIMIT = 1,
    parameter CONTRACT   = 1
) (
    input        word_valid,
    input [23:0] word_data,
    input        user_cmd_valid,
    input        user_cmd_enable,
    input [4:0]  user_cmd_user,
    input        disable_all,
    input        queue_peak_clear,
    input [7:0]  read_banks
);

    // ========================================================================
    // Clock, reset and registered inputs
    // ========================================================================

    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    // The unit's inputs come from registers on its own clock, so they change
    // only just after a rising edge.
    reg        rst_n = 1'b0;
    reg        word_valid_q;
    reg [23:0] word_data_q;
    reg        user_cmd_valid_q;
    reg        user_cmd_enable_q;
    reg [4:0]  user_cmd_user_q;
    reg        disable_all_q;
    reg        queue_peak_clear_q;
    reg [7:0]  read_banks_q;

    always @(posedge clk) begin
        rst_n              <= 1'b1;
        word_valid_q       <= word_valid;
        word_data_q        <= word_data;
        user_cmd_valid_q   <= user_cmd_valid;
        user_cmd_enable_q  <= user_cmd_enable;
        user_cmd_user_q    <= user_cmd_user;
        disable_all_q      <= disable_all;
        queue_peak_clear_q <= queue_peak_clear;
        read_banks_q       <= read_banks;
    end

    // ========================================================================
    // Unit
    // ========================================================================

    wire [7:0]   write_valid;
    wire [7:0]   write_grant = write_valid & ~read_banks_q;
    wire         command_valid;
    wire [4:0]   command_user;
    wire         disable_all_now;
    wire [3:0]   slot_busy;
    wire [1:0]   slot_head;
    wire [1:0]   slot_tail;
    wire [95:0]  slot_remaining;
    wire [23:0]  queue_occupancy;
    wire         allocate;
    wire         close;
    wire         group_open;
    wire [4:0]   group_user;
    wire [7:0]   group_mask;
    wire         gate_enable;
    wire         word_valid_stage;
    wire [4:0]   word_user;
    wire [2:0]   word_stream;
    wire [2:0]   word_bank_offset;
    wire         command_enable;
    wire [167:0] positions;
    wire [23:0]  enabled;

    // The ports after clock_request are internal signals, which the script
    // exposes. Unpacked arrays come flattened with element 0 in the top
    // bits.
    demod_chip_write u_unit (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_mode             (1'b0),
        .word_valid            (word_valid_q),
        .word_data             (word_data_q),
        .user_cmd_valid        (user_cmd_valid_q),
        .user_cmd_enable       (user_cmd_enable_q),
        .user_cmd_user         (user_cmd_user_q),
        .disable_all           (disable_all_q),
        .queue_peak_clear      (queue_peak_clear_q),
        .write_valid           (write_valid),
        .write_entry           (),
        .write_grant           (write_grant),
        .user_enabled          (),
        .violation_valid       (),
        .violation_user        (),
        .queue_peak            (),
        .command_valid         (command_valid),
        .command_user          (command_user),
        .disable_all_now       (disable_all_now),
        .completion_valid      (),
        .completion_user       (),
        .completion_start_word (),
        .completion_peak_bits  (),
        .completion_count      (),
        .guard_valid           (),
        .guard_user            (),
        .guard_word            (),
        .idle                  (),
        .clock_request         (),
        .slot_busy             (slot_busy),
        .slot_head             (slot_head),
        .slot_tail             (slot_tail),
        .slot_remaining        (slot_remaining),
        .queue_occupancy       (queue_occupancy),
        .allocate              (allocate),
        .close                 (close),
        .group_open            (group_open),
        .group_user            (group_user),
        .group_mask            (group_mask),
        .gate_enable           (gate_enable),
        .word_valid_q          (word_valid_stage),
        .word_user             (word_user),
        .word_stream           (word_stream),
        .word_bank_offset      (word_bank_offset),
        .command_enable        (command_enable),
        .position              (positions),
        .enabled               (enabled)
    );

    // ========================================================================
    // Bank write waits
    // ========================================================================

    // For each bank, the cycles that the head of its write queue has waited
    // so far. No head waits longer than WAIT_LIMIT cycles.
    reg [31:0] wait_counts = 32'd0;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_wait
            wire [3:0] wait_count = wait_counts[4 * bank +: 4];
            wire       waiting    = write_valid[bank] && !write_grant[bank];

            always @(posedge clk)
                wait_counts[4 * bank +: 4] <= (rst_n && waiting) ? wait_count + 4'd1 : 4'd0;

            always @* begin
                assume (wait_count <= WAIT_LIMIT);
                if (wait_count == WAIT_LIMIT)
                    assume (!waiting);
            end
        end
    endgenerate

    // ========================================================================
    // Configuration commands
    // ========================================================================

    // A user number above 23 is refused by the configuration decoder.
    always @* begin
        if (user_cmd_valid_q)
            assume (user_cmd_user_q < 5'd24);
    end

    // ========================================================================
    // Ingress ordering contract
    // ========================================================================

    // With CONTRACT set, the words at the word stage come in groups of eight
    // words of one user with eight different streams, no user is enabled
    // inside its own group, and no ingress reset occurs.
    reg [2:0] contract_count   = 3'd0;
    reg [4:0] contract_user    = 5'd0;
    reg [7:0] contract_streams = 8'd0;
    reg [2:0] contract_ring    = 3'd0;

    wire [2:0]  ring_low        = (command_valid && command_user == word_user) ? 3'd0 :
                                  positions[165 - 7 * word_user -: 3];
    wire [2:0]  contract_shift  = contract_ring + contract_user[2:0];
    wire [15:0] streams_doubled = {contract_streams, contract_streams} << contract_shift;
    wire [7:0]  contract_banks  = streams_doubled[15:8];

    always @(posedge clk) begin
        if (!rst_n) begin
            contract_count   <= 3'd0;
            contract_streams <= 8'd0;
        end else if (word_valid_stage) begin
            contract_count   <= contract_count + 3'd1;
            contract_user    <= word_user;
            contract_streams <= (contract_count == 3'd7) ? 8'd0 : contract_streams | (8'd1 << word_stream);
            if (contract_count == 3'd0)
                contract_ring <= ring_low;
        end
    end

    always @* begin
        if (CONTRACT) begin
            assume (!disable_all_q);
            if (rst_n && contract_count != 3'd0) begin
                if (word_valid_stage)
                    assume (word_user == contract_user && !contract_streams[word_stream]);
                if (command_valid && command_enable)
                    assume (command_user != contract_user);
            end
        end
    end

    // ========================================================================
    // Slot ages
    // ========================================================================

    reg [23:0] ages        = 24'd0;
    reg [3:0]  since_close = 4'd0;

    always @(posedge clk)
        since_close <= (rst_n && close) ? 4'd0 : (since_close == 4'd15) ? 4'd15 : since_close + 4'd1;

    // ========================================================================
    // Slot bound
    // ========================================================================

    wire [2:0] busy_count = slot_busy[0] + slot_busy[1] + slot_busy[2] + slot_busy[3];

    always @* begin
        if (rst_n)
            assert (busy_count <= BUSY_LIMIT);
    end

    // ========================================================================
    // Invariants for the induction step
    // ========================================================================

    wire [3:0] mask_count   = group_mask[0] + group_mask[1] + group_mask[2] + group_mask[3] +
                              group_mask[4] + group_mask[5] + group_mask[6] + group_mask[7];
    wire [3:0] stream_count = contract_streams[0] + contract_streams[1] + contract_streams[2] +
                              contract_streams[3] + contract_streams[4] + contract_streams[5] +
                              contract_streams[6] + contract_streams[7];

    // Unit state
    always @* begin
        if (rst_n) begin
            assert (slot_tail == slot_head + busy_count[1:0]);
            assert (mask_count <= since_close);
            assert (word_bank_offset == word_user[2:0] + word_stream);
            if (slot_busy != 4'd0 || write_valid != 8'd0 || word_valid_stage)
                assert (gate_enable);
            if (!group_open)
                assert (group_mask == 8'd0);
            if (group_open)
                assert (group_user < 5'd24 && enabled[group_user]);
        end
    end

    // Unit state against the contract
    always @* begin
        if (rst_n && CONTRACT) begin
            assert (stream_count == contract_count);
            if (contract_count != 3'd0 && contract_user < 5'd24 && enabled[contract_user]) begin
                assert (positions[165 - 7 * contract_user -: 3] == contract_ring);
                assert (group_open && group_mask == contract_streams);
            end
            if (group_open)
                assert (group_user == contract_user && contract_count != 3'd0 &&
                        (group_mask & ~contract_streams) == 8'd0);
        end
    end

    // (WAIT_LIMIT + 1) * occupancy - wait is the most cycles that a queue
    // needs to drain. It grows by WAIT_LIMIT + 1 with each write and falls
    // by at least one in every cycle in which the queue is not empty. Under
    // the contract a bank gets one write per group.
    genvar slot;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_queue
            wire [2:0] occupancy  = queue_occupancy[23 - 3 * bank -: 3];
            wire [3:0] wait_count = wait_counts[4 * bank +: 4];

            always @* begin
                if (rst_n) begin
                    assert (occupancy <= 3'd4);
                    if (wait_count != 4'd0)
                        assert (occupancy != 3'd0);
                    if (CONTRACT && contract_banks[bank])
                        assert ((WAIT_LIMIT + 1) * occupancy + contract_count <=
                                2 * (WAIT_LIMIT + 1) + 1 + wait_count);
                    if (CONTRACT && !contract_banks[bank])
                        assert ((WAIT_LIMIT + 1) * occupancy + contract_count + 7 <=
                                2 * (WAIT_LIMIT + 1) + wait_count);
                end
            end
        end

        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            wire [1:0] position = slot - slot_head;
            wire [1:0] next     = slot + 1;
            wire [6:0] age      = {1'b0, ages[6 * slot +: 6]};
            wire [6:0] next_age = {1'b0, ages[6 * next +: 6]};

            always @(posedge clk)
                ages[6 * slot +: 6] <= (rst_n && allocate && slot_tail == slot) ? 6'd0 :
                                       (age == 7'd63) ? 6'd63 : age[5:0] + 6'd1;

            always @* begin
                if (rst_n) begin
                    assert (slot_busy[slot] == (position < busy_count));
                    if (slot_busy[slot] && slot_busy[next] && next != slot_head)
                        assert (age >= next_age + 7'd8);
                    if (slot_busy[slot] && next == slot_tail)
                        assert (age >= since_close);
                end
            end

            for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
                wire [2:0] remaining      = slot_remaining[95 - 3 * (8 * slot + bank) -: 3];
                wire [2:0] next_remaining = slot_remaining[95 - 3 * (8 * next + bank) -: 3];
                wire [3:0] wait_count     = wait_counts[4 * bank +: 4];

                always @* begin
                    if (rst_n) begin
                        assert (remaining <= g_queue[bank].occupancy);
                        if (!slot_busy[slot])
                            assert (remaining == 3'd0);
                        if (slot_busy[slot] && slot_busy[next] && next != slot_head)
                            assert (remaining <= next_remaining);
                        if (remaining != 3'd0)
                            assert ((WAIT_LIMIT + 1) * remaining + age <= 4 * (WAIT_LIMIT + 1) + wait_count);
                        if (CONTRACT && remaining != 3'd0)
                            assert ((WAIT_LIMIT + 1) * remaining + age + 7 <= 2 * (WAIT_LIMIT + 1) + wait_count);
                    end
                end
            end
        end
    endgenerate

endmodule
