// ============================================================================
// reset_x_tb.sv   Control outputs known after reset, in four states
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CORE_PERIOD_NS    = 8.333;
    localparam real INGRESS_PERIOD_NS = 10.172;
    localparam real INGRESS_PHASE_NS  = 3.719;

    // The specification's minimum reset length
    localparam real RESET_NS          = 200.0;

    // Core cycles watched after both resets are released
    localparam int  WATCH_CYCLES      = 2000;

    // ========================================================================
    // Clocks and the block
    // ========================================================================

    logic        core_clk   = 1'b0;
    logic        ing_clk    = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        ing_rst_n  = 1'b1;
    wire         dec_valid;
    wire  [43:0] dec_data;
    wire  [7:0]  scan_out;

    // Functional mode with every input quiet
    demod dut (
        .ing_clk    (ing_clk),
        .ing_rst_n  (ing_rst_n),
        .ing_valid  (1'b0),
        .ing_data   (25'd0),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .dec_valid  (dec_valid),
        .dec_ready  (1'b1),
        .dec_data   (dec_data),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    always begin
        #(CORE_PERIOD_NS / 2.0);
        core_clk = ~core_clk;
    end

    initial begin
        #(INGRESS_PHASE_NS);
        forever begin
            #(INGRESS_PERIOD_NS / 2.0);
            ing_clk = ~ing_clk;
        end
    end

    // ========================================================================
    // Reset and watch
    // ========================================================================

    // Bit 0 is dec_valid, bits 1 to 8 are scan_out[0] to scan_out[7].
    localparam int OUTPUTS = 9;

    int  unknown_count [OUTPUTS];
    real first_unknown [OUTPUTS];
    bit  watching = 1'b0;

    function automatic string output_name(int index);
        return index == 0 ? "dec_valid" : $sformatf("scan_out[%0d]", index - 1);
    endfunction

    always @(negedge core_clk)
        if (watching) begin
            logic [OUTPUTS-1:0] sample;
            sample = {scan_out, dec_valid};
            for (int index = 0; index < OUTPUTS; index++)
                if ($isunknown(sample[index])) begin
                    if (unknown_count[index] == 0)
                        first_unknown[index] = $realtime;
                    unknown_count[index]++;
                end
        end

    initial begin
        int failed;

        // Both resets are asserted together at the start, from an unknown
        // state, and act asynchronously, so outputs are judged one core
        // cycle later, while the resets are still held.
        #1.0;
        core_rst_n = 1'b0;
        ing_rst_n  = 1'b0;
        #(CORE_PERIOD_NS);
        watching = 1'b1;
        #(RESET_NS - CORE_PERIOD_NS);
        core_rst_n = 1'b1;
        ing_rst_n  = 1'b1;

        repeat (WATCH_CYCLES)
            @(posedge core_clk);
        watching = 1'b0;

        failed = 0;
        for (int index = 0; index < OUTPUTS; index++)
            if (unknown_count[index] == 0)
                $display("CHECK output %s known", output_name(index));
            else begin
                failed++;
                $display("CHECK output %s unknown in %0d cycles from %0.3f ns", output_name(index),
                         unknown_count[index], first_unknown[index]);
            end

        if (failed == 0)
            $display("CHECK verdict pass: %0d control outputs known from reset to %0d cycles after release",
                     OUTPUTS, WATCH_CYCLES);
        else begin
            $display("CHECK verdict fail: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
            $error("control output unknown after reset");
        end
        $finish;
    end

endmodule
