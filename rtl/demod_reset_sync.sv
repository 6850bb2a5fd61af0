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
    // control it.
    assign rst_n = test_mode ? rst_n_pin : sync_stage[1];

endmodule
