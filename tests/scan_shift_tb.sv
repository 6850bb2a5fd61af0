// ============================================================================
// scan_shift_tb.sv   Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS    = 8;
    localparam real PERIOD_NS = 40.0;

    // Bits shifted beyond each chain's length
    localparam int  EXTRA     = 256;

    // ========================================================================
    // Clocks and the block
    // ========================================================================

    // Both clocks run at 25 MHz in phase, as the tester drives them.
    logic        core_clk   = 1'b0;
    logic        ing_clk    = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        ing_rst_n  = 1'b1;
    logic        scan_en    = 1'b1;
    logic        test_mode  = 1'b1;
    logic [7:0]  scan_in    = '0;
    wire         dec_valid;
    wire  [43:0] dec_data;
    wire  [7:0]  scan_out;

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
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always begin
        #(PERIOD_NS / 2.0);
        core_clk = ~core_clk;
        ing_clk  = ~ing_clk;
    end

    // ========================================================================
    // Shift
    // ========================================================================

    int length [CHAINS];
    int longest = 0;
    bit pattern  [CHAINS][$];
    bit observed [CHAINS][$];
    bit unknown  [CHAINS][$];

    // The shift delay at which the observed stream repeats the pattern, or
    // -1 if there is none within the run.
    function automatic int measured_length(int chain);
        for (int delay = 1; delay + pattern[chain].size() <= observed[chain].size(); delay++) begin
            bit match = 1'b1;
            for (int bit_index = 0; bit_index < pattern[chain].size() && match; bit_index++)
                match = !unknown[chain][delay + bit_index] &&
                        observed[chain][delay + bit_index] == pattern[chain][bit_index];
            if (match)
                return delay;
        end
        return -1;
    endfunction

    initial begin
        int seed;
        int cycles;
        int failed;

        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $display("CHECK verdict fail: no length given for chain %0d", chain);
                $error("no length for chain %0d", chain);
                $finish;
            end
            if (length[chain] > longest)
                longest = length[chain];
            for (int bit_index = 0; bit_index < length[chain] + EXTRA; bit_index++)
                pattern[chain].push_back($urandom_range(1, 0));
        end

        // Each chain sees its pattern and then zeros. The run is long enough
        // for a chain of up to twice the longest length to be measured.
        cycles = 3 * longest + EXTRA + 1;
        @(negedge core_clk);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain].push_back(scan_out[chain] === 1'b1);
                unknown[chain].push_back($isunknown(scan_out[chain]));
                scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;
            end
            @(negedge core_clk);
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int found;
            found = measured_length(chain);
            if (found == length[chain])
                $display("CHECK chain %0d length %0d measured %0d bits %0d intact", chain, length[chain], found,
                         pattern[chain].size());
            else begin
                failed++;
                if (found < 0)
                    $display("CHECK chain %0d length %0d measured none bits %0d broken", chain, length[chain],
                             pattern[chain].size());
                else
                    $display("CHECK chain %0d length %0d measured %0d bits %0d length differs", chain,
                             length[chain], found, pattern[chain].size());
            end
        end

        if (failed == 0)
            $display("CHECK verdict pass: %0d chains shifted intact in %0d cycles at %0.1f ns", CHAINS, cycles,
                     PERIOD_NS);
        else begin
            $display("CHECK verdict fail: %0d of %0d chains broken or of the wrong length", failed, CHAINS);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
