// =============================================================================
// demod_spare_cells.sv   Spare cell clusters for metal-only changes
// =============================================================================

module demod_spare_cells #(
    parameter int CLUSTERS = 76
) (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode
);

    // -------------------------------------------------------------------------
    // Spare flop clock
    // -------------------------------------------------------------------------

    // The gate opens during the core reset as well as in test mode. A gate
    // that only test_mode opens would be constant in func and bist, and the
    // spare flops would be unclocked there for timing.
    logic spare_clk;

    demod_clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (!rst_n),
        .test_mode (test_mode),
        .gated_clk (spare_clk)
    );

    // -------------------------------------------------------------------------
    // Clusters
    // -------------------------------------------------------------------------

    // Nothing reads these cells, so each is kept by attribute. Every input is
    // tied low and every output is open. Three tie cells keep each tie net
    // within the library's fanout limit of eight.
    for (genvar index = 0; index < CLUSTERS; index++) begin : cluster
        logic [2:0] low;

        (* keep *) sg13g2_tielo u_tie_0 (
            .L_LO (low[0])
        );

        (* keep *) sg13g2_tielo u_tie_1 (
            .L_LO (low[1])
        );

        (* keep *) sg13g2_tielo u_tie_2 (
            .L_LO (low[2])
        );

        (* keep *) sg13g2_nand2_1 u_nand_0 (
            .Y (),
            .A (low[0]),
            .B (low[0])
        );

        (* keep *) sg13g2_nand2_1 u_nand_1 (
            .Y (),
            .A (low[0]),
            .B (low[0])
        );

        (* keep *) sg13g2_nor2_1 u_nor_0 (
            .Y (),
            .A (low[0]),
            .B (low[0])
        );

        (* keep *) sg13g2_nor2_1 u_nor_1 (
            .Y (),
            .A (low[0]),
            .B (low[0])
        );

        (* keep *) sg13g2_inv_1 u_inv_0 (
            .Y (),
            .A (low[1])
        );

        (* keep *) sg13g2_inv_1 u_inv_1 (
            .Y (),
            .A (low[1])
        );

        (* keep *) sg13g2_mux2_1 u_mux (
            .X  (),
            .A0 (low[1]),
            .A1 (low[1]),
            .S  (low[1])
        );

        (* keep *) sg13g2_buf_1 u_buf (
            .X (),
            .A (low[1])
        );

        (* keep *) sg13g2_a21o_1 u_and_or (
            .X  (),
            .A1 (low[2]),
            .A2 (low[2]),
            .B1 (low[2])
        );

        // Scan insertion turns this register into a scan flop and stitching
        // gives its output a load.
        (* keep *) logic spare_q;

        always_ff @(posedge spare_clk or negedge rst_n) begin
            if (!rst_n) begin
                spare_q <= 1'b0;
            end else begin
                spare_q <= low[2];
            end
        end
    end

endmodule
