// =============================================================================
// demod_reset_sync.sv   Reset synchronizer with test bypass
// =============================================================================

module demod_reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic test_mode,
    output logic rst_n
);

    logic [1:0] sync_stage;

    always_ff @(posedge clk or negedge rst_n_pin) begin
        if (!rst_n_pin) begin
            sync_stage <= '0;
        end else begin
            sync_stage <= {sync_stage[0], 1'b1};
        end
    end

    // In test mode the pin drives every reset directly, so that scan can
    // control it. The bypass is a kit mux cell because synthesis would build
    // it of gates that can glitch ahead of the asynchronous clears.
    sg13g2_mux2_1 u_bypass (
        .X  (rst_n),
        .A0 (sync_stage[1]),
        .A1 (rst_n_pin),
        .S  (test_mode)
    );

endmodule
