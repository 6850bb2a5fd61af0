// =============================================================================
// demod_coherent.sv   Coherent pass, combining and second transform
// =============================================================================

module demod_coherent (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             active,
    input  logic             start,
    input  logic [8:0]       user_base,
    input  logic [2:0]       user_low,
    input  logic [4:0]       start_word,
    input  logic [3:0]       soft_shift,
    input  logic [7:0][31:0] gains,
    input  logic [7:0]       gains_ready,
    output logic             request_valid,
    output logic [7:0]       request_bank_a,
    output logic [7:0]       request_bank_b,
    output logic [8:0]       request_address_a,
    output logic [8:0]       request_address_b,
    output logic             reads_done,
    output logic [2:0]       select_a,
    output logic [2:0]       select_b,
    input  logic [1:0][63:0] buffer_data,
    output logic             result_valid,
    output logic [35:0]      result_soft
);

    logic unit_clk;

    // The gate is also open in reset, so that a reset without a falling edge
    // still clears the pass at the clock edges.
    demod_clock_gate u_gate (
        .clk       (clk),
        .enable    (!rst_n || active),
        .test_mode (test_mode),
        .gated_clk (unit_clk)
    );

    // =========================================================================
    // Buffer reads
    // =========================================================================

    logic       request_last;
    logic [2:0] request_index_a;
    logic [2:0] request_index_b;
    logic [3:0] request_word;
    logic [2:0] request_pair;

    demod_buffer_reader #(
        .WORD_MAJOR (1'b1)
    ) u_reader (
        .clk               (unit_clk),
        .rst_n             (rst_n),
        .start             (start),
        .user_base         (user_base),
        .user_low          (user_low),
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
        .request_outer     (request_word),
        .request_inner     (request_pair)
    );

    assign reads_done = request_valid && request_last;

    // Stage 1: macro access, 2: capture, 3: select, 4: stream sums,
    // 5: nibble sums
    logic       read_valid [1:5];
    logic [3:0] read_word  [1:5];
    logic [1:0] read_pair  [1:5];
    logic [2:0] read_index_a [1:2];
    logic [2:0] read_index_b [1:2];
    logic [3:0] shift_amount;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= 5; stage++) begin
                read_valid[stage] <= 1'b0;
                read_word[stage]  <= '0;
                read_pair[stage]  <= '0;
            end
            for (int stage = 1; stage <= 2; stage++) begin
                read_index_a[stage] <= '0;
                read_index_b[stage] <= '0;
            end
            shift_amount <= '0;
        end else begin
            read_valid[1]   <= request_valid;
            read_word[1]    <= request_word;
            read_pair[1]    <= request_pair[1:0];
            read_index_a[1] <= request_index_a;
            read_index_b[1] <= request_index_b;
            for (int stage = 2; stage <= 5; stage++) begin
                read_valid[stage] <= read_valid[stage - 1];
                read_word[stage]  <= read_word[stage - 1];
                read_pair[stage]  <= read_pair[stage - 1];
            end
            read_index_a[2] <= read_index_a[1];
            read_index_b[2] <= read_index_b[1];
            if (start) begin
                shift_amount <= soft_shift;
            end
        end
    end

    assign select_a = read_valid[2] ? read_index_a[2] : 3'd0;
    assign select_b = read_valid[2] ? read_index_b[2] : 3'd0;

    // =========================================================================
    // Weighting and combining
    // =========================================================================

    // Gains stay within plus or minus 8,192, so their lower 15 bits carry
    // the full value. The 15 x 8 products are split at bit 4 of the chip.
    // One cycle sums the I and Q products of each nibble within a stream,
    // the next adds the two streams of a read, and the third adds the
    // halves into the running sum.
    logic [31:0]        gain_a;
    logic [31:0]        gain_b;
    logic signed [19:0] high_stream_a [4];
    logic signed [19:0] high_stream_b [4];
    logic signed [20:0] low_stream_a  [4];
    logic signed [20:0] low_stream_b  [4];
    logic signed [20:0] high_sum      [4];
    logic signed [21:0] low_sum       [4];
    logic signed [25:0] total       [4];
    logic signed [25:0] accumulator [4];
    logic               combined_valid;
    logic               combined_odd;
    logic [15:0]        combined    [4];
    logic [15:0]        even_half   [4];

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_a <= '0;
            gain_b <= '0;
            for (int lane = 0; lane < 4; lane++) begin
                high_stream_a[lane] <= '0;
                high_stream_b[lane] <= '0;
                low_stream_a[lane]  <= '0;
                low_stream_b[lane]  <= '0;
                high_sum[lane]      <= '0;
                low_sum[lane]       <= '0;
            end
        end else begin
            gain_a <= gains[{read_pair[2], 1'b0}];
            gain_b <= gains[{read_pair[2], 1'b1}];

            for (int lane = 0; lane < 4; lane++) begin
                logic [7:0] value_ai;
                logic [7:0] value_aq;
                logic [7:0] value_bi;
                logic [7:0] value_bq;
                value_ai = buffer_data[0][16*lane+8 +: 8];
                value_aq = buffer_data[0][16*lane +: 8];
                value_bi = buffer_data[1][16*lane+8 +: 8];
                value_bq = buffer_data[1][16*lane +: 8];
                high_stream_a[lane] <= 20'($signed(gain_a[30:16]) * $signed(value_ai[7:4])) +
                                       20'($signed(gain_a[14:0]) * $signed(value_aq[7:4]));
                high_stream_b[lane] <= 20'($signed(gain_b[30:16]) * $signed(value_bi[7:4])) +
                                       20'($signed(gain_b[14:0]) * $signed(value_bq[7:4]));
                low_stream_a[lane]  <= 21'($signed(gain_a[30:16]) * $signed({1'b0, value_ai[3:0]})) +
                                       21'($signed(gain_a[14:0]) * $signed({1'b0, value_aq[3:0]}));
                low_stream_b[lane]  <= 21'($signed(gain_b[30:16]) * $signed({1'b0, value_bi[3:0]})) +
                                       21'($signed(gain_b[14:0]) * $signed({1'b0, value_bq[3:0]}));

                high_sum[lane] <= 21'(high_stream_a[lane]) + 21'(high_stream_b[lane]);
                low_sum[lane]  <= 22'(low_stream_a[lane]) + 22'(low_stream_b[lane]);
            end
        end
    end

    // Four reads cover one buffer word of all eight streams, which gives
    // four combined chips.
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            total[lane] = ((read_pair[5] == 2'd0) ? 26'sd0 : accumulator[lane]) +
                          (26'(high_sum[lane]) <<< 4) + 26'(low_sum[lane]);
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            combined_valid <= 1'b0;
            combined_odd   <= 1'b0;
            for (int lane = 0; lane < 4; lane++) begin
                accumulator[lane] <= '0;
            end
        end else begin
            combined_valid <= read_valid[5] && read_pair[5] == 2'd3;
            combined_odd   <= read_word[5][0];
            for (int lane = 0; lane < 4; lane++) begin
                if (read_valid[5]) begin
                    accumulator[lane] <= total[lane];
                end
            end
        end
    end

    // Combined chips and the even half
    logic combined_clk;
    logic even_half_clk;

    demod_clock_gate u_combined_gate (
        .clk       (unit_clk),
        .enable    (!rst_n || (read_valid[5] && read_pair[5] == 2'd3)),
        .test_mode (test_mode),
        .gated_clk (combined_clk)
    );

    demod_clock_gate u_even_half_gate (
        .clk       (unit_clk),
        .enable    (!rst_n || (combined_valid && !combined_odd)),
        .test_mode (test_mode),
        .gated_clk (even_half_clk)
    );

    always_ff @(posedge combined_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int lane = 0; lane < 4; lane++) begin
                combined[lane] <= '0;
            end
        end else if (read_valid[5] && read_pair[5] == 2'd3) begin
            for (int lane = 0; lane < 4; lane++) begin
                combined[lane] <= total[lane][25:10];
            end
        end
    end

    always_ff @(posedge even_half_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int lane = 0; lane < 4; lane++) begin
                even_half[lane] <= '0;
            end
        end else if (combined_valid && !combined_odd) begin
            for (int lane = 0; lane < 4; lane++) begin
                even_half[lane] <= combined[lane];
            end
        end
    end

    // =========================================================================
    // Second transform
    // =========================================================================

    logic [7:0][15:0] row;
    logic [7:0][18:0] row_spectrum;
    logic             row_valid;
    logic             column_valid;
    logic [2:0]       column_index;
    logic [7:0][18:0] column;
    logic             column_first;
    logic             column_last;
    logic             transpose_busy;
    logic             transpose_holding;
    logic             first_clk;
    logic             second_clk;
    logic             spectrum_clk;
    logic [7:0][21:0] spectrum;
    logic [7:0][21:0] spectrum_q;
    logic             spectrum_stage_valid;
    logic [2:0]       spectrum_stage_index;
    logic             spectrum_valid;
    logic [2:0]       spectrum_index;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            row[lane]     = even_half[lane];
            row[lane + 4] = combined[lane];
        end
    end

    // The first transform takes a row once both halves are in.
    demod_clock_gate u_first_gate (
        .clk       (unit_clk),
        .enable    (!rst_n || (combined_valid && combined_odd)),
        .test_mode (test_mode),
        .gated_clk (first_clk)
    );

    demod_fht8 #(
        .WIDTH (16)
    ) u_first (
        .clk      (first_clk),
        .rst_n    (rst_n),
        .data_in  (row),
        .data_out (row_spectrum)
    );

    demod_transpose #(
        .WIDTH   (19),
        .OVERLAP (1'b0)
    ) u_transpose (
        .clk           (unit_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .in_valid_next (combined_valid && combined_odd),
        .in_valid      (row_valid),
        .in_first      (1'b1),
        .in_last       (1'b1),
        .in_data       (row_spectrum),
        .out_valid     (column_valid),
        .out_first     (column_first),
        .out_last      (column_last),
        .out_index     (column_index),
        .out_data      (column),
        .busy          (transpose_busy),
        .holding       (transpose_holding)
    );

    // Columns leave the transpose only while it holds a fill.
    demod_clock_gate u_second_gate (
        .clk       (unit_clk),
        .enable    (!rst_n || transpose_holding),
        .test_mode (test_mode),
        .gated_clk (second_clk)
    );

    demod_fht8 #(
        .WIDTH (19)
    ) u_second (
        .clk      (second_clk),
        .rst_n    (rst_n),
        .data_in  (column),
        .data_out (spectrum)
    );

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid            <= 1'b0;
            spectrum_stage_valid <= 1'b0;
            spectrum_stage_index <= '0;
            spectrum_valid       <= 1'b0;
            spectrum_index       <= '0;
        end else begin
            row_valid            <= combined_valid && combined_odd;
            spectrum_stage_valid <= column_valid;
            spectrum_stage_index <= column_index;
            spectrum_valid       <= spectrum_stage_valid;
            spectrum_index       <= spectrum_stage_index;
        end
    end

    demod_clock_gate u_spectrum_gate (
        .clk       (unit_clk),
        .enable    (!rst_n || spectrum_stage_valid),
        .test_mode (test_mode),
        .gated_clk (spectrum_clk)
    );

    always_ff @(posedge spectrum_clk or negedge rst_n) begin
        if (!rst_n) begin
            spectrum_q <= '0;
        end else begin
            spectrum_q <= spectrum;
        end
    end

    demod_dual_max u_dual_max (
        .clk          (unit_clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .in_valid     (spectrum_valid),
        .in_index     (spectrum_index),
        .in_data      (spectrum_q),
        .soft_shift   (shift_amount),
        .result_valid (result_valid),
        .result_soft  (result_soft)
    );

    // =========================================================================
    // Assertions
    // =========================================================================

    gains_ready_when_used : assert property (
        @(posedge unit_clk) disable iff (!rst_n)
        read_valid[2] |-> gains_ready[{read_pair[2], 1'b0}] && gains_ready[{read_pair[2], 1'b1}]
    );

    gains_within_range : assert property (
        @(posedge unit_clk) disable iff (!rst_n)
        read_valid[3] |-> gain_a[31] == gain_a[30] && gain_a[15] == gain_a[14] &&
                          gain_b[31] == gain_b[30] && gain_b[15] == gain_b[14]
    );

    one_fill_at_a_time : assert property (
        @(posedge unit_clk) disable iff (!rst_n)
        start |-> !transpose_busy && !spectrum_stage_valid && !spectrum_valid
    );

endmodule
