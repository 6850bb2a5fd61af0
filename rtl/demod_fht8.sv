// =============================================================================
// demod_fht8.sv   Eight-point Walsh-Hadamard butterfly, natural order
// =============================================================================

module demod_fht8 #(
    parameter int WIDTH = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic [7:0][WIDTH-1:0] data_in,
    output logic [7:0][WIDTH+2:0] data_out
);

    logic signed [WIDTH-1:0] value        [8];
    logic signed [WIDTH:0]   first_level  [8];
    logic signed [WIDTH+1:0] second_level [8];
    logic signed [WIDTH+1:0] second_level_q [8];
    logic signed [WIDTH+2:0] third_level  [8];

    // -------------------------------------------------------------------------
    // Spans one and two
    // -------------------------------------------------------------------------

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            value[index] = $signed(data_in[index]);
        end

        for (int base = 0; base < 8; base += 2) begin
            first_level[base]     = value[base] + value[base+1];
            first_level[base + 1] = value[base] - value[base+1];
        end

        for (int base = 0; base < 8; base += 4) begin
            for (int low = base; low < base + 2; low++) begin
                second_level[low]     = first_level[low] + first_level[low+2];
                second_level[low + 2] = first_level[low] - first_level[low+2];
            end
        end
    end

    // The register sits after the second span, so the third span and the
    // caller's own logic share the next cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 8; index++) begin
                second_level_q[index] <= '0;
            end
        end else begin
            for (int index = 0; index < 8; index++) begin
                second_level_q[index] <= second_level[index];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Span four
    // -------------------------------------------------------------------------

    always_comb begin
        for (int low = 0; low < 4; low++) begin
            third_level[low]     = second_level_q[low] + second_level_q[low+4];
            third_level[low + 4] = second_level_q[low] - second_level_q[low+4];
        end

        for (int index = 0; index < 8; index++) begin
            data_out[index] = third_level[index];
        end
    end

endmodule
