// =============================================================================
// demod_remodulation.sv   Remodulation, gain filter and gain memory
// =============================================================================

module demod_remodulation (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             active,
    input  logic             start,
    input  logic [4:0]       user,
    input  logic [8:0]       user_base,
    input  logic [4:0]       start_word,
    input  logic [5:0]       decision,
    input  logic             direct,
    input  logic [2:0]       gain_shift,
    output logic             request_valid,
    output logic [7:0]       request_bank_a,
    output logic [7:0]       request_bank_b,
    output logic [8:0]       request_address_a,
    output logic [8:0]       request_address_b,
    output logic             reads_done,
    output logic [2:0]       select_a,
    output logic [2:0]       select_b,
    input  logic [1:0][63:0] buffer_data,
    output logic             gains_done,
    output logic [7:0][31:0] gains,
    output logic [7:0]       gains_ready,
    input  logic             commit_start,
    input  logic [4:0]       commit_user,
    output logic             commit_done,
    input  logic             bist_sel,
    input  logic             bist_men,
    input  logic             bist_wen,
    input  logic             bist_ren,
    input  logic [8:0]       bist_addr,
    input  logic             bist_value,
    input  logic             bist_fail_clear,
    input  logic             function_test,
    input  logic             function_men,
    input  logic             function_check,
    input  logic             function_expect,
    output logic             bist_fail,
    output logic             clock_request
);

    logic unit_clk;
    logic gain_request;

    // The gate is also open in reset, so that a reset without a falling edge
    // still clears the pass at the clock edges.
    demod_clock_gate u_gate (
        .clk       (clk),
        .enable    (!rst_n || active),
        .test_mode (test_mode),
        .gated_clk (unit_clk)
    );

    assign clock_request = active || bist_sel || function_test || gain_request;

    // =========================================================================
    // Buffer reads
    // =========================================================================

    logic       request_last;
    logic [2:0] request_index_a;
    logic [2:0] request_index_b;
    logic [3:0] request_stream;
    logic [2:0] request_pair;

    demod_buffer_reader #(
        .WORD_MAJOR (1'b0)
    ) u_reader (
        .clk               (unit_clk),
        .rst_n             (rst_n),
        .start             (start),
        .user_base         (user_base),
        .user_low          (user[2:0]),
        .start_word        (start_word),
        .grant             (1'b1),
        .request_valid     (request_valid),
        .request_last      (request_last),
        .request_bank_a    (request_bank_a),
        .request_bank_b    (request_bank_b),
        .request_index_a   (request_index_a),
        .request_index_b   (request_index_b),
        .request_address_a (request_address_a),
        .request_address_b (request_address_b),
        .request_outer     (request_stream),
        .request_inner     (request_pair)
    );

    assign reads_done = request_valid && request_last;

    // Stage 1: macro access, 2: capture, 3: select, 4: partial sums
    logic       read_valid  [1:4];
    logic [2:0] read_stream [1:4];
    logic [2:0] read_pair   [1:4];
    logic [2:0] read_index_a [1:2];
    logic [2:0] read_index_b [1:2];

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= 4; stage++) begin
                read_valid[stage]  <= 1'b0;
                read_stream[stage] <= '0;
                read_pair[stage]   <= '0;
            end
            for (int stage = 1; stage <= 2; stage++) begin
                read_index_a[stage] <= '0;
                read_index_b[stage] <= '0;
            end
        end else begin
            read_valid[1]   <= request_valid;
            read_stream[1]  <= request_stream[2:0];
            read_pair[1]    <= request_pair;
            read_index_a[1] <= request_index_a;
            read_index_b[1] <= request_index_b;
            for (int stage = 2; stage <= 4; stage++) begin
                read_valid[stage]  <= read_valid[stage - 1];
                read_stream[stage] <= read_stream[stage - 1];
                read_pair[stage]   <= read_pair[stage - 1];
            end
            read_index_a[2] <= read_index_a[1];
            read_index_b[2] <= read_index_b[1];
        end
    end

    assign select_a = read_valid[2] ? read_index_a[2] : 3'd0;
    assign select_b = read_valid[2] ? read_index_b[2] : 3'd0;

    // =========================================================================
    // Correlation with the decided word
    // =========================================================================

    // Row 8r + c of the 64-point matrix is row r of the eight-point matrix
    // over the reads of a stream times row c over the chips of one read.
    function automatic logic walsh_negative(input logic [2:0] row, input logic [2:0] column);
        return ^(row & column);
    endfunction

    logic signed [10:0] partial_i;
    logic signed [10:0] partial_q;
    logic signed [14:0] correlation_i;
    logic signed [14:0] correlation_q;
    logic               correlation_valid;
    logic [2:0]         correlation_stream;
    logic signed [10:0] partial_sum_i;
    logic signed [10:0] partial_sum_q;
    logic [7:0]         chip_negative;
    logic [7:0]         read_negative;

    always_comb begin
        partial_sum_i = '0;
        partial_sum_q = '0;
        for (int chip = 0; chip < 8; chip++) begin
            logic signed [7:0] value_i;
            logic signed [7:0] value_q;
            value_i = $signed(buffer_data[chip / 4][16*(chip%4)+8 +: 8]);
            value_q = $signed(buffer_data[chip / 4][16*(chip%4) +: 8]);
            if (chip_negative[chip]) begin
                partial_sum_i = partial_sum_i - 11'(value_i);
                partial_sum_q = partial_sum_q - 11'(value_q);
            end else begin
                partial_sum_i = partial_sum_i + 11'(value_i);
                partial_sum_q = partial_sum_q + 11'(value_q);
            end
        end
    end

    // The signs of the decided row are taken once, at the start of the pass.
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_negative <= '0;
            read_negative <= '0;
        end else if (start) begin
            for (int index = 0; index < 8; index++) begin
                chip_negative[index] <= walsh_negative(decision[2:0], 3'(index));
                read_negative[index] <= walsh_negative(decision[5:3], 3'(index));
            end
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_i          <= '0;
            partial_q          <= '0;
            correlation_i      <= '0;
            correlation_q      <= '0;
            correlation_valid  <= 1'b0;
            correlation_stream <= '0;
        end else begin
            partial_i <= partial_sum_i;
            partial_q <= partial_sum_q;

            if (read_valid[4]) begin
                logic signed [14:0] base_i;
                logic signed [14:0] base_q;
                base_i = (read_pair[4] == 3'd0) ? 15'sd0 : correlation_i;
                base_q = (read_pair[4] == 3'd0) ? 15'sd0 : correlation_q;
                if (read_negative[read_pair[4]]) begin
                    correlation_i <= base_i - 15'(partial_i);
                    correlation_q <= base_q - 15'(partial_q);
                end else begin
                    correlation_i <= base_i + 15'(partial_i);
                    correlation_q <= base_q + 15'(partial_q);
                end
            end
            correlation_valid  <= read_valid[4] && read_pair[4] == 3'd7;
            correlation_stream <= read_stream[4];
        end
    end

    // =========================================================================
    // Gain filter
    // =========================================================================

    // The old gain of stream s is read while stream s is halfway through,
    // and the memory holds its output until the next read, one stream later.
    logic               gain_read_valid;
    logic [7:0]         gain_read_address;
    logic [31:0]        gain_dout;
    logic [31:0]        old_gain;
    logic               load_direct;
    logic [2:0]         filter_shift;
    logic               step_valid;
    logic [2:0]         step_stream;
    logic signed [16:0] step_i;
    logic signed [16:0] step_q;
    logic signed [14:0] estimate_i;
    logic signed [14:0] estimate_q;
    logic signed [15:0] old_gain_i;
    logic signed [15:0] old_gain_q;

    assign old_gain_i = $signed(old_gain[31:16]);
    assign old_gain_q = $signed(old_gain[15:0]);

    // The capture also runs through BIST, whose read compare takes it.
    logic capture_clk;

    demod_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (!rst_n || active || bist_sel || function_test),
        .test_mode (test_mode),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            old_gain <= '0;
        end else begin
            old_gain <= gain_dout;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_read_valid   <= 1'b0;
            gain_read_address <= '0;
            load_direct       <= 1'b0;
            filter_shift      <= '0;
            step_valid        <= 1'b0;
            step_stream       <= '0;
            gains_ready       <= '0;
            gains_done        <= 1'b0;
        end else begin
            if (start) begin
                load_direct  <= direct;
                filter_shift <= gain_shift;
            end

            // A stream's gain is taken as stale from its first read on.
            if (request_valid && request_pair == 3'd0) begin
                gains_ready[request_stream[2:0]] <= 1'b0;
            end

            gain_read_valid   <= request_valid && request_pair == 3'd4;
            gain_read_address <= {user, request_stream[2:0]};

            step_valid  <= correlation_valid;
            step_stream <= correlation_stream;

            if (step_valid) begin
                gains_ready[step_stream] <= 1'b1;
            end
            gains_done <= step_valid && step_stream == 3'd7;
        end
    end

    // Filter step, used only in the cycle after correlation_valid
    logic step_clk;

    demod_clock_gate u_step_gate (
        .clk       (unit_clk),
        .enable    (!rst_n || correlation_valid),
        .test_mode (test_mode),
        .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_i     <= '0;
            step_q     <= '0;
            estimate_i <= '0;
            estimate_q <= '0;
        end else begin
            step_i     <= (17'(correlation_i) - 17'(old_gain_i)) >>> filter_shift;
            step_q     <= (17'(correlation_q) - 17'(old_gain_q)) >>> filter_shift;
            estimate_i <= correlation_i;
            estimate_q <= correlation_q;
        end
    end

    // One gate for each stream's gain
    for (genvar stream = 0; stream < 8; stream++) begin : g_gain
        logic gain_clk;

        demod_clock_gate u_gain_gate (
            .clk       (unit_clk),
            .enable    (!rst_n || (step_valid && step_stream == 3'(stream))),
            .test_mode (test_mode),
            .gated_clk (gain_clk)
        );

        always_ff @(posedge gain_clk or negedge rst_n) begin
            if (!rst_n) begin
                gains[stream] <= '0;
            end else if (step_valid && step_stream == 3'(stream)) begin
                if (load_direct) begin
                    gains[stream] <= {16'(estimate_i), 16'(estimate_q)};
                end else begin
                    gains[stream] <= {16'(old_gain_i + step_i), 16'(old_gain_q + step_q)};
                end
            end
        end
    end

    // =========================================================================
    // Gain commit and gain memory
    // =========================================================================

    // The new gains go to the memory only once the coherent pass has read
    // the symbol, because the margin guard may still remove it until then.
    // The writes take the cycles that gain reads leave free.
    logic       commit_pending;
    logic [2:0] commit_index;
    logic       commit_write;

    assign commit_write = commit_pending && !gain_read_valid;
    assign commit_done  = commit_write && commit_index == 3'd7;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending <= 1'b0;
            commit_index   <= '0;
        end else if (commit_start) begin
            commit_pending <= 1'b1;
            commit_index   <= '0;
        end else if (commit_write) begin
            commit_pending <= !commit_done;
            commit_index   <= commit_index + 3'd1;
        end
    end

    demod_sram_256x32 u_gain (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .men             (gain_read_valid || commit_write),
        .wen             (commit_write),
        .ren             (gain_read_valid),
        .addr            (commit_write ? {commit_user, commit_index} : gain_read_address),
        .din             (gains[commit_index]),
        .bm              ({32{1'b1}}),
        .dout            (gain_dout),
        .captured_dout   (old_gain),
        .bist_sel        (bist_sel),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_value      (bist_value),
        .bist_fail_clear (bist_fail_clear),
        .function_test   (function_test),
        .function_men    (function_men),
        .function_check  (function_check),
        .function_expect (function_expect),
        .bist_fail       (bist_fail),
        .clock_request   (gain_request)
    );

    // =========================================================================
    // Assertions
    // =========================================================================

    commit_ahead_of_filter : assert property (
        @(posedge unit_clk) disable iff (!rst_n)
        step_valid && commit_pending |-> commit_index > step_stream
    );

    commit_not_restarted : assert property (
        @(posedge unit_clk) disable iff (!rst_n)
        commit_start |-> !commit_pending
    );

endmodule
