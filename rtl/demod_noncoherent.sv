// =============================================================================
// demod_noncoherent.sv   Noncoherent pass, bin energies and decision
// =============================================================================

module demod_noncoherent (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             active,
    input  logic             start,
    input  logic [8:0]       user_base,
    input  logic [2:0]       user_low,
    input  logic [4:0]       start_word,
    input  logic [3:0]       peak_bits,
    output logic             request_valid,
    output logic [7:0]       request_bank_a,
    output logic [7:0]       request_bank_b,
    output logic [8:0]       request_address_a,
    output logic [8:0]       request_address_b,
    input  logic             grant,
    output logic [2:0]       select_a,
    output logic [2:0]       select_b,
    input  logic [1:0][63:0] buffer_data,
    output logic             decision_valid,
    output logic [5:0]       decision,
    input  logic             bist_sel,
    input  logic             bist_port_b,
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
    output logic [3:0]       bist_fail,
    output logic             clock_request
);

    logic       unit_clk;
    logic [3:0] energy_request;

    // The gate is also open in reset, so that a reset without a falling edge
    // still clears the pass at the clock edges.
    demod_clock_gate u_gate (
        .clk       (clk),
        .enable    (!rst_n || active),
        .test_mode (test_mode),
        .gated_clk (unit_clk)
    );

    assign clock_request = active || bist_sel || function_test || energy_request != '0;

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
        .user_low          (user_low),
        .start_word        (start_word),
        .grant             (grant),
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

    // Stage 1: macro access, 2: capture, 3: select, 4: first butterfly spans
    logic       read_valid  [1:4];
    logic [2:0] read_stream [1:4];
    logic [2:0] read_index_a [1:2];
    logic [2:0] read_index_b [1:2];

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= 4; stage++) begin
                read_valid[stage]  <= 1'b0;
                read_stream[stage] <= '0;
            end
            for (int stage = 1; stage <= 2; stage++) begin
                read_index_a[stage] <= '0;
                read_index_b[stage] <= '0;
            end
        end else begin
            read_valid[1]   <= request_valid && grant;
            read_stream[1]  <= request_stream[2:0];
            read_index_a[1] <= request_index_a;
            read_index_b[1] <= request_index_b;
            for (int stage = 2; stage <= 4; stage++) begin
                read_valid[stage]  <= read_valid[stage - 1];
                read_stream[stage] <= read_stream[stage - 1];
            end
            read_index_a[2] <= read_index_a[1];
            read_index_b[2] <= read_index_b[1];
        end
    end

    assign select_a = read_valid[2] ? read_index_a[2] : 3'd0;
    assign select_b = read_valid[2] ? read_index_b[2] : 3'd0;

    // =========================================================================
    // First transform stage, over the eight chips of one read
    // =========================================================================

    logic [7:0][7:0]  chip_i;
    logic [7:0][7:0]  chip_q;
    logic [7:0][10:0] partial_i;
    logic [7:0][10:0] partial_q;
    logic [7:0][21:0] partial;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            chip_i[lane]     = buffer_data[0][16*lane+8 +: 8];
            chip_q[lane]     = buffer_data[0][16*lane +: 8];
            chip_i[lane + 4] = buffer_data[1][16*lane+8 +: 8];
            chip_q[lane + 4] = buffer_data[1][16*lane +: 8];
        end
    end

    demod_fht8 #(
        .WIDTH (8)
    ) u_first_i (
        .clk      (unit_clk),
        .rst_n    (rst_n),
        .data_in  (chip_i),
        .data_out (partial_i)
    );

    demod_fht8 #(
        .WIDTH (8)
    ) u_first_q (
        .clk      (unit_clk),
        .rst_n    (rst_n),
        .data_in  (chip_q),
        .data_out (partial_q)
    );

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            partial[index] = {partial_i[index], partial_q[index]};
        end
    end

    // =========================================================================
    // Transpose and second transform stage
    // =========================================================================

    logic             column_valid;
    logic             column_first;
    logic             column_last;
    logic [2:0]       column_index;
    logic [7:0][21:0] column;
    logic             transpose_busy;
    logic [7:0][10:0] column_i;
    logic [7:0][10:0] column_q;
    logic [7:0][13:0] spectrum_i;
    logic [7:0][13:0] spectrum_q;

    demod_transpose #(
        .WIDTH (22)
    ) u_transpose (
        .clk           (unit_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .in_valid_next (read_valid[3]),
        .in_valid      (read_valid[4]),
        .in_first      (read_stream[4] == 3'd0),
        .in_last       (read_stream[4] == 3'd7),
        .in_data       (partial),
        .out_valid     (column_valid),
        .out_first     (column_first),
        .out_last      (column_last),
        .out_index     (column_index),
        .out_data      (column),
        .busy          (transpose_busy),
        .holding       ()
    );

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            column_i[index] = column[index][21:11];
            column_q[index] = column[index][10:0];
        end
    end

    demod_fht8 #(
        .WIDTH (11)
    ) u_second_i (
        .clk      (unit_clk),
        .rst_n    (rst_n),
        .data_in  (column_i),
        .data_out (spectrum_i)
    );

    demod_fht8 #(
        .WIDTH (11)
    ) u_second_q (
        .clk      (unit_clk),
        .rst_n    (rst_n),
        .data_in  (column_q),
        .data_out (spectrum_q)
    );

    // Stage 1: second butterfly spans, 2: magnitude, 3: products, 4: energy,
    // 5: sum, 6: decision candidates
    logic       bin_valid [1:6];
    logic       bin_first [1:6];
    logic       bin_last  [1:6];
    logic [2:0] bin_index [1:6];

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= 6; stage++) begin
                bin_valid[stage] <= 1'b0;
                bin_first[stage] <= 1'b0;
                bin_last[stage]  <= 1'b0;
                bin_index[stage] <= '0;
            end
        end else begin
            bin_valid[1] <= column_valid;
            bin_first[1] <= column_first;
            bin_last[1]  <= column_last;
            bin_index[1] <= column_index;
            for (int stage = 2; stage <= 6; stage++) begin
                bin_valid[stage] <= bin_valid[stage - 1];
                bin_first[stage] <= bin_first[stage - 1];
                bin_last[stage]  <= bin_last[stage - 1];
                bin_index[stage] <= bin_index[stage - 1];
            end
        end
    end

    // =========================================================================
    // Bin energies
    // =========================================================================

    // |X| is at most 8,192. With |X| = 128h + l the square is
    // 2^14 h^2 + 2^8 hl + l^2, and the three sums of I and Q are registered
    // between the multipliers and the final add. The shift by sh follows in
    // the accumulation stage.
    logic [13:0] magnitude_i [8];
    logic [13:0] magnitude_q [8];
    logic [13:0] high_sum    [8];
    logic [13:0] cross_sum   [8];
    logic [14:0] low_sum     [8];
    logic [27:0] bin_energy  [8];
    logic [15:0] term        [8];
    logic [4:0]  energy_shift;

    assign energy_shift = {peak_bits, 1'b0};

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 8; index++) begin
                magnitude_i[index] <= '0;
                magnitude_q[index] <= '0;
                high_sum[index]    <= '0;
                cross_sum[index]   <= '0;
                low_sum[index]     <= '0;
                bin_energy[index]      <= '0;
            end
        end else begin
            for (int index = 0; index < 8; index++) begin
                logic [13:0] value_i;
                logic [13:0] value_q;

                value_i = spectrum_i[index];
                value_q = spectrum_q[index];
                magnitude_i[index] <= value_i[13] ? 14'(-value_i) : value_i;
                magnitude_q[index] <= value_q[13] ? 14'(-value_q) : value_q;

                high_sum[index]  <= 14'(magnitude_i[index][13:7] * magnitude_i[index][13:7]) +
                                    14'(magnitude_q[index][13:7] * magnitude_q[index][13:7]);
                cross_sum[index] <= 14'(magnitude_i[index][13:7] * magnitude_i[index][6:0]) +
                                    14'(magnitude_q[index][13:7] * magnitude_q[index][6:0]);
                low_sum[index]   <= 15'(magnitude_i[index][6:0] * magnitude_i[index][6:0]) +
                                    15'(magnitude_q[index][6:0] * magnitude_q[index][6:0]);

                bin_energy[index] <= (28'(high_sum[index]) << 14) + (28'(cross_sum[index]) << 8) + 28'(low_sum[index]);
            end
        end
    end

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            logic [27:0] shifted;
            shifted = bin_energy[index] >> energy_shift;
            term[index] = (shifted > 28'd65535) ? 16'hFFFF : shifted[15:0];
        end
    end

    // =========================================================================
    // Accumulation in the energy memories
    // =========================================================================

    // Bins 8k + c of output column c go to memory k / 2 at address c, bin
    // 8k + c in the lower half for even k. The first stream writes without
    // reading, so the memories need no clearing.
    logic        energy_read_valid;
    logic [2:0]  energy_read_address;
    logic [31:0] energy_dout    [4];
    logic [31:0] energy_capture [4];
    logic [15:0] energy_sum     [8];
    logic [16:0] energy_total   [8];
    logic [3:0]  energy_carry;

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            energy_total[index] = 17'(energy_capture[index / 2][16*(index%2) +: 16]) + 17'(term[index]);
        end
    end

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
            for (int memory = 0; memory < 4; memory++) begin
                energy_capture[memory] <= '0;
            end
        end else begin
            for (int memory = 0; memory < 4; memory++) begin
                energy_capture[memory] <= energy_dout[memory];
            end
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_read_valid   <= 1'b0;
            energy_read_address <= '0;
            for (int index = 0; index < 8; index++) begin
                energy_sum[index] <= '0;
            end
        end else begin
            energy_read_valid   <= bin_valid[1] && !bin_first[1];
            energy_read_address <= bin_index[1];
            for (int index = 0; index < 8; index++) begin
                if (bin_first[4]) begin
                    energy_sum[index] <= term[index];
                end else if (energy_total[index][16]) begin
                    energy_sum[index] <= 16'hFFFF;
                end else begin
                    energy_sum[index] <= energy_total[index][15:0];
                end
            end
        end
    end

    for (genvar memory = 0; memory < 4; memory++) begin : energy
        demod_sram_2p256x32 u_sram (
            .clk             (clk),
            .rst_n           (rst_n),
            .test_mode       (test_mode),
            .rd_en           (energy_read_valid),
            .rd_addr         ({5'd0, energy_read_address}),
            .rd_data         (energy_dout[memory]),
            .rd_capture      (energy_capture[memory]),
            .wr_en           (bin_valid[5]),
            .wr_addr         ({5'd0, bin_index[5]}),
            .wr_data         ({energy_sum[2*memory+1], energy_sum[2*memory]}),
            .bist_sel        (bist_sel),
            .bist_port_b     (bist_port_b),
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
            .bist_fail       (bist_fail[memory]),
            .clock_request   (energy_request[memory])
        );

        assign energy_carry[memory] = bin_valid[4] && !bin_first[4] &&
                                      (energy_total[2*memory][16] || energy_total[2*memory+1][16]);
    end

    // =========================================================================
    // Decision
    // =========================================================================

    // A key is the energy above 63 minus the bin number, so the largest key
    // is the largest energy with ties to the lowest bin.
    function automatic logic [21:0] larger_key(input logic [21:0] first, input logic [21:0] second);
        return (first >= second) ? first : second;
    endfunction

    logic [21:0] key [8];
    logic [21:0] candidate [2];
    logic [21:0] column_best;
    logic [21:0] best;
    logic [21:0] final_best;

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            key[index] = {energy_sum[index], 6'(6'd63 - {3'(index), bin_index[5]})};
        end
    end

    assign column_best = larger_key(candidate[0], candidate[1]);
    assign final_best  = larger_key(best, column_best);

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate[0]   <= '0;
            candidate[1]   <= '0;
            best           <= '0;
            decision_valid <= 1'b0;
            decision       <= '0;
        end else begin
            candidate[0] <= larger_key(larger_key(key[0], key[1]), larger_key(key[2], key[3]));
            candidate[1] <= larger_key(larger_key(key[4], key[5]), larger_key(key[6], key[7]));

            if (bin_valid[6] && bin_last[6]) begin
                best <= (bin_index[6] == 3'd0) ? column_best : larger_key(best, column_best);
            end

            decision_valid <= bin_valid[6] && bin_last[6] && bin_index[6] == 3'd7;
            decision       <= 6'd63 - final_best[5:0];
        end
    end

    // =========================================================================
    // Assertions
    // =========================================================================

    energy_carry_never_set : assert property (
        @(posedge unit_clk) disable iff (!rst_n)
        energy_carry == 4'd0
    );

    // Stream s + 1 reads a bin address at least eight cycles after stream s
    // wrote it, so port A and port B never meet on one address.
    energy_ports_apart : assert property (
        @(posedge unit_clk) disable iff (!rst_n)
        energy_read_valid && bin_valid[5] |-> energy_read_address != bin_index[5]
    );

    last_read_is_stream_seven : assert property (
        @(posedge unit_clk) disable iff (!rst_n)
        request_valid && request_last |-> request_stream == 4'd7 && request_pair == 3'd7
    );

    no_start_while_busy : assert property (
        @(posedge unit_clk) disable iff (!rst_n)
        start |-> !transpose_busy && !column_valid
    );

endmodule
