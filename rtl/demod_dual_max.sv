// =============================================================================
// demod_dual_max.sv   Dual-max soft bits from the coherent spectrum
// =============================================================================

module demod_dual_max (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             in_valid,
    input  logic [2:0]       in_index,
    input  logic [7:0][21:0] in_data,
    input  logic [3:0]       soft_shift,
    output logic             result_valid,
    output logic [35:0]      result_soft
);

    localparam logic signed [21:0] LOWEST = 22'sh200000;

    function automatic logic signed [21:0] larger(input logic signed [21:0] first,
                                                  input logic signed [21:0] second);
        return (first >= second) ? first : second;
    endfunction

    // Input k of a cycle holds bin 8k + in_index, so bits 0 to 2 of the bin
    // number come from in_index and bits 3 to 5 from k.
    logic signed [21:0] bin [8];
    logic signed [21:0] pair_max [8];
    logic signed [21:0] group_max [3][2];
    logic signed [21:0] group_max_q [3][2];
    logic               group_valid;
    logic [2:0]         group_index;
    logic signed [21:0] column_max;
    logic signed [21:0] best_zero [6];
    logic signed [21:0] best_one  [6];
    logic               best_done;

    // -------------------------------------------------------------------------
    // Maxima over halves of the eight bins
    // -------------------------------------------------------------------------

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            bin[index] = $signed(in_data[index]);
        end

        // Pairs differing in bit 0 of k, then pairs differing in bit 1
        pair_max[0] = larger(bin[0], bin[1]);
        pair_max[1] = larger(bin[2], bin[3]);
        pair_max[2] = larger(bin[4], bin[5]);
        pair_max[3] = larger(bin[6], bin[7]);
        pair_max[4] = larger(bin[0], bin[2]);
        pair_max[5] = larger(bin[1], bin[3]);
        pair_max[6] = larger(bin[4], bin[6]);
        pair_max[7] = larger(bin[5], bin[7]);

        group_max[0][0] = larger(pair_max[4], pair_max[6]);
        group_max[0][1] = larger(pair_max[5], pair_max[7]);
        group_max[1][0] = larger(pair_max[0], pair_max[2]);
        group_max[1][1] = larger(pair_max[1], pair_max[3]);
        group_max[2][0] = larger(pair_max[0], pair_max[1]);
        group_max[2][1] = larger(pair_max[2], pair_max[3]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
            group_index <= '0;
        end else begin
            group_valid <= in_valid;
            group_index <= in_index;
        end
    end

    // Only maxima taken with in_valid are ever used.
    logic group_clk;

    demod_clock_gate u_group_gate (
        .clk       (clk),
        .enable    (!rst_n || in_valid),
        .test_mode (test_mode),
        .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int bit_index = 0; bit_index < 3; bit_index++) begin
                group_max_q[bit_index][0] <= '0;
                group_max_q[bit_index][1] <= '0;
            end
        end else begin
            for (int bit_index = 0; bit_index < 3; bit_index++) begin
                group_max_q[bit_index][0] <= group_max[bit_index][0];
                group_max_q[bit_index][1] <= group_max[bit_index][1];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Running maxima per index bit
    // -------------------------------------------------------------------------

    logic signed [21:0] side_best [3];
    logic signed [21:0] side_larger [3];

    assign column_max = larger(group_max_q[2][0], group_max_q[2][1]);

    // Bits 0 to 2 of the bin number are those of the column, so one side
    // takes the whole column and the other waits.
    always_comb begin
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
            side_best[bit_index]   = group_index[bit_index] ? best_one[bit_index] : best_zero[bit_index];
            side_larger[bit_index] = larger(side_best[bit_index], column_max);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_done <= 1'b0;
        end else begin
            best_done <= group_valid && group_index == 3'd7;
        end
    end

    logic best_clk;

    demod_clock_gate u_best_gate (
        .clk       (clk),
        .enable    (!rst_n || group_valid),
        .test_mode (test_mode),
        .gated_clk (best_clk)
    );

    always_ff @(posedge best_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int bit_index = 0; bit_index < 6; bit_index++) begin
                best_zero[bit_index] <= '0;
                best_one[bit_index]  <= '0;
            end
        end else if (group_valid) begin
            for (int bit_index = 0; bit_index < 3; bit_index++) begin
                if (group_index == 3'd0) begin
                    best_zero[bit_index] <= column_max;
                    best_one[bit_index]  <= LOWEST;
                end else if (group_index[bit_index]) begin
                    best_one[bit_index] <= side_larger[bit_index];
                end else begin
                    best_zero[bit_index] <= side_larger[bit_index];
                end
            end

            // Bits 3 to 5 come from the position within the column.
            for (int bit_index = 0; bit_index < 3; bit_index++) begin
                if (group_index == 3'd0) begin
                    best_zero[bit_index + 3] <= group_max_q[bit_index][0];
                    best_one[bit_index + 3]  <= group_max_q[bit_index][1];
                end else begin
                    best_zero[bit_index + 3] <= larger(best_zero[bit_index + 3], group_max_q[bit_index][0]);
                    best_one[bit_index + 3]  <= larger(best_one[bit_index + 3], group_max_q[bit_index][1]);
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Soft bits
    // -------------------------------------------------------------------------

    // One soft bit per cycle, the difference in one cycle and the shift and
    // saturation in the next, filling the result from the top. The index
    // rests at 0 between symbols, so the first difference needs no select.
    logic [2:0]         soft_index;
    logic               soft_busy;
    logic               difference_valid;
    logic               difference_last;
    logic signed [22:0] difference;
    logic signed [22:0] scaled;
    logic [5:0]         soft_value;

    always_comb begin
        scaled = difference >>> soft_shift;
        if (scaled > 23'sd31) begin
            soft_value = 6'd31;
        end else if (scaled < -23'sd32) begin
            soft_value = 6'h20;
        end else begin
            soft_value = scaled[5:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_index       <= '0;
            soft_busy        <= 1'b0;
            difference_valid <= 1'b0;
            difference_last  <= 1'b0;
            result_valid     <= 1'b0;
        end else begin
            if (best_done) begin
                soft_busy  <= 1'b1;
                soft_index <= 3'd1;
            end else if (soft_busy) begin
                soft_busy  <= soft_index != 3'd5;
                soft_index <= (soft_index == 3'd5) ? 3'd0 : soft_index + 3'd1;
            end

            difference_valid <= best_done || soft_busy;
            difference_last  <= soft_busy && soft_index == 3'd5;
            result_valid     <= difference_last;
        end
    end

    logic soft_clk;

    demod_clock_gate u_soft_gate (
        .clk       (clk),
        .enable    (!rst_n || best_done || soft_busy || difference_valid),
        .test_mode (test_mode),
        .gated_clk (soft_clk)
    );

    always_ff @(posedge soft_clk or negedge rst_n) begin
        if (!rst_n) begin
            difference  <= '0;
            result_soft <= '0;
        end else begin
            if (best_done || soft_busy) begin
                difference <= 23'(best_zero[soft_index]) - 23'(best_one[soft_index]);
            end

            if (difference_valid) begin
                result_soft <= {soft_value, result_soft[35:6]};
            end
        end
    end

endmodule
