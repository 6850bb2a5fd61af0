// =============================================================================
// demod_config_counter.sv   Saturating 16-bit event counter
// =============================================================================

module demod_config_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        increment,
    output logic [15:0] count
);

    // An event in the cycle of a clearing write is counted after the clear.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (clear) begin
            count <= 16'(increment);
        end else if (increment && count != 16'hFFFF) begin
            count <= count + 1'b1;
        end
    end

endmodule
