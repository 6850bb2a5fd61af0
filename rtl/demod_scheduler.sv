// =============================================================================
// demod_scheduler.sv   Ready order, passes in flight and removal
// =============================================================================

module demod_scheduler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        completion_valid,
    input  logic [4:0]  completion_user,
    input  logic [4:0]  completion_start_word,
    input  logic [3:0]  completion_peak_bits,
    input  logic [1:0]  completion_count,
    input  logic        command_valid,
    input  logic [4:0]  command_user,
    input  logic        violation_valid,
    input  logic [4:0]  violation_user,
    input  logic        guard_valid,
    input  logic [4:0]  guard_user,
    input  logic [4:0]  guard_word,
    input  logic        disable_all,
    output logic        noncoherent_active,
    output logic        noncoherent_start,
    output logic [8:0]  noncoherent_base,
    output logic [2:0]  noncoherent_user_low,
    output logic [4:0]  noncoherent_start_word,
    output logic [3:0]  noncoherent_peak_bits,
    input  logic        decision_valid,
    input  logic [5:0]  decision,
    output logic        remodulation_active,
    output logic        remodulation_start,
    output logic [4:0]  second_user,
    output logic [8:0]  second_base,
    output logic [4:0]  second_start_word,
    output logic [5:0]  second_decision,
    output logic        second_direct,
    input  logic        remodulation_reads_done,
    input  logic        remodulation_gains_done,
    output logic        coherent_active,
    output logic        coherent_start,
    input  logic        coherent_reads_done,
    input  logic        coherent_result_valid,
    input  logic [35:0] coherent_result_soft,
    output logic        commit_start,
    output logic [4:0]  commit_user,
    input  logic        commit_done,
    output logic        overrun_valid,
    output logic        result_valid,
    output logic [4:0]  result_user,
    output logic [1:0]  result_count,
    output logic [35:0] result_soft,
    output logic        busy,
    output logic        clock_request
);

    localparam int USERS = 24;
    localparam int DEPTH = 24;

    // A disabling or enabling write, a violation and an ingress reset remove
    // a user's symbols wherever they are. The margin guard removes only a
    // symbol whose buffer words are still to be read.
    logic [31:0] removed;

    always_comb begin
        for (int user = 0; user < 32; user++) begin
            removed[user] = disable_all ||
                            (command_valid && command_user == 5'(user)) ||
                            (violation_valid && violation_user == 5'(user));
        end
    end

    function automatic logic same_symbol(input logic [4:0] user, input logic [4:0] start_word,
                                         input logic [4:0] other_user, input logic [4:0] other_word);
        return user == other_user && start_word == other_word;
    endfunction

    function automatic logic [8:0] user_base(input logic [4:0] user);
        return 9'(user) * 9'd21;
    endfunction

    // =========================================================================
    // Unit clock gate
    // =========================================================================

    // With no symbol in flight and no input event, no register here can
    // change, so the gate follows the state and the input flags of this
    // cycle. It is also open in reset, which may have no falling edge.
    logic scheduler_clk;
    logic gate_enable;

    assign gate_enable = !rst_n || busy || completion_valid || command_valid || violation_valid ||
                         guard_valid || disable_all || decision_valid || remodulation_reads_done ||
                         remodulation_gains_done || coherent_reads_done || coherent_result_valid ||
                         commit_done;

    assign clock_request = gate_enable;

    demod_clock_gate u_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .test_mode (test_mode),
        .gated_clk (scheduler_clk)
    );

    // =========================================================================
    // Ready queue
    // =========================================================================

    // Completions arrive one per cycle at most, in the order of the groups
    // that ended their symbols, so a plain queue keeps the ready order.
    // Removed entries stay in place and are skipped at the head.
    logic [DEPTH-1:0] ready_valid;
    logic [4:0]       ready_user       [DEPTH];
    logic [4:0]       ready_start_word [DEPTH];
    logic [3:0]       ready_peak_bits  [DEPTH];
    logic [1:0]       ready_count      [DEPTH];
    logic [4:0]       ready_head;
    logic [4:0]       ready_tail;
    logic [4:0]       ready_occupancy;
    logic [DEPTH-1:0] ready_keep;
    logic [DEPTH-1:0] ready_guarded;
    logic             ready_push;
    logic             ready_pop;
    logic             head_present;
    logic             head_keep;
    logic [4:0]       head_user;
    logic [4:0]       head_start_word;
    logic [3:0]       head_peak_bits;
    logic [1:0]       head_count;

    always_comb begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            ready_guarded[entry] = guard_valid &&
                                   same_symbol(guard_user, guard_word, ready_user[entry], ready_start_word[entry]);
            ready_keep[entry]    = ready_valid[entry] && !removed[ready_user[entry]] && !ready_guarded[entry];
        end

        head_keep       = 1'b0;
        head_user       = '0;
        head_start_word = '0;
        head_peak_bits  = '0;
        head_count      = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (ready_head == 5'(entry)) begin
                head_keep       = ready_keep[entry];
                head_user       = ready_user[entry];
                head_start_word = ready_start_word[entry];
                head_peak_bits  = ready_peak_bits[entry];
                head_count      = ready_count[entry];
            end
        end
        head_present = ready_occupancy != 5'd0;
    end

    // =========================================================================
    // Noncoherent pass and decision queue
    // =========================================================================

    logic       noncoherent_valid;
    logic [4:0] noncoherent_user;
    logic [1:0] noncoherent_count;
    logic       noncoherent_keep;
    logic       noncoherent_guarded;
    logic       noncoherent_free;
    logic       noncoherent_launch;

    logic [1:0] decided_valid;
    logic [4:0] decided_user       [2];
    logic [4:0] decided_start_word [2];
    logic [1:0] decided_count      [2];
    logic [5:0] decided_word       [2];
    logic       decided_head;
    logic [1:0] decided_occupancy;
    logic [1:0] decided_occupancy_next;
    logic [1:0] decided_keep;
    logic [1:0] decided_guarded;
    logic       decided_push;
    logic       decided_pop;
    logic       decided_head_keep;

    logic       second_active;
    logic       second_valid;
    logic [1:0] second_count;
    logic       second_keep;
    logic       second_guarded;
    logic       second_free;
    logic       second_launch;

    always_comb begin
        noncoherent_guarded = guard_valid &&
                              same_symbol(guard_user, guard_word, noncoherent_user, noncoherent_start_word);
        noncoherent_keep    = noncoherent_valid && !removed[noncoherent_user] && !noncoherent_guarded;

        for (int entry = 0; entry < 2; entry++) begin
            decided_guarded[entry] = guard_valid &&
                                     same_symbol(guard_user, guard_word, decided_user[entry], decided_start_word[entry]);
            decided_keep[entry]    = decided_valid[entry] && !removed[decided_user[entry]] && !decided_guarded[entry];
        end
        decided_head_keep = decided_keep[decided_head];

        second_guarded = guard_valid && same_symbol(guard_user, guard_word, second_user, second_start_word);
        second_keep    = second_valid && !removed[second_user] && !second_guarded;

        // The second reader takes the next decision in the cycle in which
        // the coherent pass issues its last read.
        second_free   = !second_active || coherent_reads_done;
        second_launch = decided_occupancy != 2'd0 && decided_head_keep && second_free;
        decided_pop   = decided_occupancy != 2'd0 && (!decided_head_keep || second_launch);
        decided_push  = decision_valid && noncoherent_keep;
        decided_occupancy_next = decided_occupancy + 2'(decided_push) - 2'(decided_pop);

        // A new noncoherent pass starts only with room for its decision.
        noncoherent_free   = !noncoherent_active || decision_valid;
        noncoherent_launch = head_present && head_keep && noncoherent_free && decided_occupancy_next <= 2'd1;
        ready_pop          = head_present && (!head_keep || noncoherent_launch);
        ready_push         = completion_valid && !removed[completion_user];
    end

    always_ff @(posedge scheduler_clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_valid     <= '0;
            ready_head      <= '0;
            ready_tail      <= '0;
            ready_occupancy <= '0;
            for (int entry = 0; entry < DEPTH; entry++) begin
                ready_user[entry]       <= '0;
                ready_start_word[entry] <= '0;
                ready_peak_bits[entry]  <= '0;
                ready_count[entry]      <= '0;
            end
        end else begin
            ready_valid <= ready_keep;
            if (ready_pop) begin
                ready_valid[ready_head] <= 1'b0;
            end
            if (ready_push) begin
                ready_valid[ready_tail]      <= 1'b1;
                ready_user[ready_tail]       <= completion_user;
                ready_start_word[ready_tail] <= completion_start_word;
                ready_peak_bits[ready_tail]  <= completion_peak_bits;
                ready_count[ready_tail]      <= completion_count;
                ready_tail                   <= (ready_tail == 5'(DEPTH - 1)) ? 5'd0 : ready_tail + 5'd1;
            end
            if (ready_pop) begin
                ready_head <= (ready_head == 5'(DEPTH - 1)) ? 5'd0 : ready_head + 5'd1;
            end
            ready_occupancy <= ready_occupancy + 5'(ready_push) - 5'(ready_pop);
        end
    end

    always_ff @(posedge scheduler_clk or negedge rst_n) begin
        if (!rst_n) begin
            noncoherent_active     <= 1'b0;
            noncoherent_start      <= 1'b0;
            noncoherent_valid      <= 1'b0;
            noncoherent_user       <= '0;
            noncoherent_base       <= '0;
            noncoherent_user_low   <= '0;
            noncoherent_start_word <= '0;
            noncoherent_peak_bits  <= '0;
            noncoherent_count      <= '0;
        end else begin
            noncoherent_start <= noncoherent_launch;
            if (noncoherent_launch) begin
                noncoherent_active     <= 1'b1;
                noncoherent_valid      <= 1'b1;
                noncoherent_user       <= head_user;
                noncoherent_base       <= user_base(head_user);
                noncoherent_user_low   <= head_user[2:0];
                noncoherent_start_word <= head_start_word;
                noncoherent_peak_bits  <= head_peak_bits;
                noncoherent_count      <= head_count;
            end else if (decision_valid) begin
                noncoherent_active <= 1'b0;
                noncoherent_valid  <= 1'b0;
            end else begin
                noncoherent_valid <= noncoherent_keep;
            end
        end
    end

    always_ff @(posedge scheduler_clk or negedge rst_n) begin
        if (!rst_n) begin
            decided_valid     <= '0;
            decided_head      <= 1'b0;
            decided_occupancy <= '0;
            for (int entry = 0; entry < 2; entry++) begin
                decided_user[entry]       <= '0;
                decided_start_word[entry] <= '0;
                decided_count[entry]      <= '0;
                decided_word[entry]       <= '0;
            end
        end else begin
            decided_valid <= decided_keep;
            if (decided_pop) begin
                decided_valid[decided_head] <= 1'b0;
            end
            if (decided_push) begin
                logic tail;
                tail = decided_head ^ (decided_occupancy == 2'd1);
                decided_valid[tail]      <= 1'b1;
                decided_user[tail]       <= noncoherent_user;
                decided_start_word[tail] <= noncoherent_start_word;
                decided_count[tail]      <= noncoherent_count;
                decided_word[tail]       <= decision;
            end
            if (decided_pop) begin
                decided_head <= !decided_head;
            end
            decided_occupancy <= decided_occupancy_next;
        end
    end

    // =========================================================================
    // Second reader: remodulation, then the coherent pass
    // =========================================================================

    logic [USERS-1:0] gains_loaded;
    logic             remodulation_busy;
    logic             remodulation_busy_next;
    logic             commit_active;
    logic             commit_active_next;
    logic             commit_launch;
    logic             tail_active;
    logic             tail_valid;
    logic [4:0]       tail_user;
    logic [1:0]       tail_count;
    logic             tail_keep;

    logic head_loaded;

    assign commit_launch = coherent_reads_done && second_keep;

    always_comb begin
        head_loaded = 1'b0;
        for (int user = 0; user < USERS; user++) begin
            if (decided_user[decided_head] == 5'(user)) begin
                head_loaded = gains_loaded[user];
            end
        end
    end
    assign tail_keep     = tail_valid && !removed[tail_user];

    always_comb begin
        remodulation_busy_next = remodulation_busy;
        if (remodulation_gains_done) begin
            remodulation_busy_next = 1'b0;
        end
        if (second_launch) begin
            remodulation_busy_next = 1'b1;
        end

        commit_active_next = commit_active;
        if (commit_done) begin
            commit_active_next = 1'b0;
        end
        if (commit_launch) begin
            commit_active_next = 1'b1;
        end
    end

    always_ff @(posedge scheduler_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_active       <= 1'b0;
            second_valid        <= 1'b0;
            second_user         <= '0;
            second_base         <= '0;
            second_start_word   <= '0;
            second_count        <= '0;
            second_decision     <= '0;
            second_direct       <= 1'b0;
            remodulation_start  <= 1'b0;
            remodulation_busy   <= 1'b0;
            remodulation_active <= 1'b0;
            coherent_start      <= 1'b0;
            coherent_active     <= 1'b0;
            commit_start        <= 1'b0;
            commit_active       <= 1'b0;
            commit_user         <= '0;
        end else begin
            remodulation_start  <= second_launch;
            remodulation_busy   <= remodulation_busy_next;
            remodulation_active <= remodulation_busy_next || commit_active_next;
            coherent_start      <= remodulation_reads_done;
            commit_start        <= commit_launch;
            commit_active       <= commit_active_next;

            if (commit_launch) begin
                commit_user <= second_user;
            end

            if (second_launch) begin
                second_active     <= 1'b1;
                second_valid      <= 1'b1;
                second_user       <= decided_user[decided_head];
                second_base       <= user_base(decided_user[decided_head]);
                second_start_word <= decided_start_word[decided_head];
                second_count      <= decided_count[decided_head];
                second_decision   <= decided_word[decided_head];
                second_direct     <= !head_loaded;
            end else if (coherent_reads_done) begin
                second_active <= 1'b0;
                second_valid  <= 1'b0;
            end else begin
                second_valid <= second_keep;
            end

            if (remodulation_reads_done) begin
                coherent_active <= 1'b1;
            end else if (coherent_result_valid) begin
                coherent_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge scheduler_clk or negedge rst_n) begin
        if (!rst_n) begin
            gains_loaded <= '0;
        end else begin
            for (int user = 0; user < USERS; user++) begin
                if (removed[user]) begin
                    gains_loaded[user] <= 1'b0;
                end else if (commit_launch && second_user == 5'(user)) begin
                    gains_loaded[user] <= 1'b1;
                end
            end
        end
    end

    // =========================================================================
    // Second transform, dual-max and result
    // =========================================================================

    always_ff @(posedge scheduler_clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_active  <= 1'b0;
            tail_valid   <= 1'b0;
            tail_user    <= '0;
            tail_count   <= '0;
            result_valid <= 1'b0;
            result_user  <= '0;
            result_count <= '0;
            result_soft  <= '0;
        end else begin
            if (coherent_reads_done) begin
                tail_active <= 1'b1;
                tail_valid  <= second_keep;
                tail_user   <= second_user;
                tail_count  <= second_count;
            end else begin
                if (coherent_result_valid) begin
                    tail_active <= 1'b0;
                end
                tail_valid <= tail_keep;
            end

            result_valid <= coherent_result_valid && tail_keep;
            if (coherent_result_valid) begin
                result_user  <= tail_user;
                result_count <= tail_count;
                result_soft  <= coherent_result_soft;
            end
        end
    end

    // =========================================================================
    // Margin guard report and activity
    // =========================================================================

    logic guard_hit;

    assign guard_hit = (ready_valid & ready_guarded) != '0 || (decided_valid & decided_guarded) != '0 ||
                       (noncoherent_valid && noncoherent_guarded) || (second_valid && second_guarded);

    always_ff @(posedge scheduler_clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_valid <= 1'b0;
        end else begin
            overrun_valid <= guard_hit;
        end
    end

    assign busy = ready_occupancy != 5'd0 || noncoherent_active || decided_occupancy != 2'd0 ||
                  second_active || remodulation_busy || coherent_active || commit_active ||
                  tail_active || result_valid || overrun_valid;

    // =========================================================================
    // Assertions
    // =========================================================================

    ready_queue_never_overflows : assert property (
        @(posedge clk) disable iff (!rst_n)
        ready_push && !ready_pop |-> ready_occupancy != 5'(DEPTH)
    );

    decision_queue_never_overflows : assert property (
        @(posedge clk) disable iff (!rst_n)
        decided_push && !decided_pop |-> decided_occupancy != 2'd2
    );

    decision_only_in_pass : assert property (
        @(posedge clk) disable iff (!rst_n)
        decision_valid |-> noncoherent_active
    );

    coherent_after_tail : assert property (
        @(posedge clk) disable iff (!rst_n)
        remodulation_reads_done |-> !tail_active || coherent_result_valid
    );

    remodulation_idle_at_launch : assert property (
        @(posedge clk) disable iff (!rst_n)
        second_launch |-> !remodulation_busy || remodulation_gains_done
    );

    commit_idle_at_launch : assert property (
        @(posedge clk) disable iff (!rst_n)
        commit_launch |-> !commit_active || commit_done
    );

endmodule
