// ============================================================================
// scan_capture_tb.sv   Scan load, capture and unload of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_capture_tb;

    localparam int  CHAINS    = 8;
    localparam real PERIOD_NS = 40.0;

    // Findings printed one by one before only their count is given
    localparam int  SHOWN     = 20;

    // ========================================================================
    // Clocks and the block
    // ========================================================================

    // Both clocks come from one 25 MHz source, as the tester drives them,
    // and pulse together in shift. A capture pulses core_clk alone and then
    // ing_clk alone, because hold between the two trees is not timed. The
    // enables change only while the source is low.
    logic        test_clock     = 1'b0;
    logic        core_enable    = 1'b1;
    logic        ingress_enable = 1'b1;
    wire         core_clk       = test_clock & core_enable;
    wire         ing_clk        = test_clock & ingress_enable;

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

    always #(PERIOD_NS / 2.0) test_clock = ~test_clock;

    // ========================================================================
    // Patterns and observation registers
    // ========================================================================

    // The include is written for the netlist by the preparation script. It
    // gives SHIFT_CYCLES, PATTERNS, OBSERVERS and PINNED, the chain, unload
    // cycle and polarity of each observation register, and pin_parity(),
    // which reads the parity of each group at the memories' pins. A group
    // with a member behind no pin is marked in observe_pinned and is not
    // compared.
    `include "scan_capture_setup.svh"

    logic [CHAINS-1:0] load     [PATTERNS * SHIFT_CYCLES];
    logic [CHAINS-1:0] unloaded [PATTERNS * SHIFT_CYCLES];
    logic [OBSERVERS-1:0] parity [PATTERNS];

    // ========================================================================
    // Load, capture, unload
    // ========================================================================

    // Capture pulses, read 1 ns after each rising edge of the source
    int core_pulses    = 0;
    int ingress_pulses = 0;
    int shared_pulses  = 0;

    always @(posedge test_clock)
        if (!scan_en) begin
            #1.0;
            core_pulses    += core_clk && !ing_clk;
            ingress_pulses += ing_clk && !core_clk;
            shared_pulses  += core_clk && ing_clk;
        end

    initial begin
        string load_file;
        string unload_file;
        int    dump;
        int    parity_wrong;
        int    parity_unknown;
        int    captured_unknown;
        int    stuck;
        int    shown;
        int    failed;
        int    misclocked;

        if (!$value$plusargs("load=%s", load_file) || !$value$plusargs("unload=%s", unload_file)) begin
            $display("CHECK verdict fail: +load and +unload name no files");
            $error("no pattern files");
            $finish;
        end
        for (int index = 0; index < PATTERNS * SHIFT_CYCLES; index++)
            load[index] = 'x;
        $readmemb(load_file, load);
        for (int index = 0; index < PATTERNS * SHIFT_CYCLES; index++)
            if ($isunknown(load[index])) begin
                $display("CHECK verdict fail: %s holds no full pattern set at line %0d", load_file, index + 1);
                $error("short pattern file");
                $finish;
            end

        // Every input changes on the falling edge. The pins are read 1 ns
        // ahead of the core capture edge, when the last shift has settled.
        @(negedge test_clock);
        for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
            for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
                if (pattern > 0)
                    unloaded[(pattern - 1) * SHIFT_CYCLES + cycle] = scan_out;
                scan_in = pattern < PATTERNS ? load[pattern * SHIFT_CYCLES + cycle] : '0;
                @(negedge test_clock);
            end
            if (pattern == PATTERNS)
                break;

            // Core capture
            scan_en        = 1'b0;
            ingress_enable = 1'b0;
            #(PERIOD_NS / 2.0 - 1.0);
            parity[pattern] = pin_parity();
            @(negedge test_clock);

            // Ingress capture
            core_enable    = 1'b0;
            ingress_enable = 1'b1;
            @(negedge test_clock);
            core_enable = 1'b1;
            scan_en     = 1'b1;
        end

        dump = $fopen(unload_file, "w");
        for (int index = 0; index < PATTERNS * SHIFT_CYCLES; index++)
            $fdisplay(dump, "%b", unloaded[index]);
        $fclose(dump);

        // ====================================================================
        // Observation registers against their pins
        // ====================================================================

        parity_wrong     = 0;
        parity_unknown   = 0;
        captured_unknown = 0;
        stuck            = 0;
        shown            = 0;
        for (int observer = 0; observer < OBSERVERS; observer++) begin
            bit seen [2];
            seen = '{1'b0, 1'b0};
            for (int pattern = 0; pattern < PATTERNS; pattern++) begin
                logic captured;
                captured = unloaded[pattern * SHIFT_CYCLES + observe_cycle[observer]][observe_chain[observer]]
                           ^ observe_inverted[observer];
                if ($isunknown(captured)) begin
                    captured_unknown++;
                    if (shown++ < SHOWN)
                        $display("CHECK pattern %0d %s captured an unknown value", pattern, observe_name[observer]);
                end else if (observe_pinned[observer] && $isunknown(parity[pattern][observer])) begin
                    parity_unknown++;
                    if (shown++ < SHOWN)
                        $display("CHECK pattern %0d %s pins unknown at the capture edge", pattern,
                                 observe_name[observer]);
                end else if (observe_pinned[observer] && captured !== parity[pattern][observer]) begin
                    parity_wrong++;
                    if (shown++ < SHOWN)
                        $display("CHECK pattern %0d %s captured %b, its pins' parity is %b", pattern,
                                 observe_name[observer], captured, parity[pattern][observer]);
                end
                if (!$isunknown(captured))
                    seen[captured] = 1'b1;
            end
            if (!(seen[0] && seen[1])) begin
                stuck++;
                if (shown++ < SHOWN)
                    $display("CHECK %s captured %s in all %0d patterns", observe_name[observer],
                             seen[1] ? "1" : seen[0] ? "0" : "no known value", PATTERNS);
            end
        end

        $display("CHECK %0d patterns, %0d observation registers, %0d of them compared with their pins",
                 PATTERNS, OBSERVERS, PINNED);
        $display("CHECK %0d captured unknown, %0d with unknown pins, %0d off their pins' parity, %0d never toggled",
                 captured_unknown, parity_unknown, parity_wrong, stuck);
        $display("CHECK %0d capture pulses of core_clk alone, %0d of ing_clk alone, %0d of both",
                 core_pulses, ingress_pulses, shared_pulses);
        failed     = captured_unknown + parity_unknown + parity_wrong + stuck;
        misclocked = (core_pulses != PATTERNS) + (ingress_pulses != PATTERNS) + shared_pulses;
        if (failed == 0 && misclocked == 0)
            $display("CHECK verdict pass: %0d patterns captured by core_clk and then ing_clk, %0d %s, %0d %s",
                     PATTERNS, OBSERVERS, "observation registers known and toggling", PINNED,
                     "of them equal to their pins' parity");
        else begin
            $display("CHECK verdict fail: %0d observation register and %0d capture clock findings in %0d patterns",
                     failed, misclocked, PATTERNS);
            $error("scan capture failed");
        end
        $finish;
    end

endmodule
