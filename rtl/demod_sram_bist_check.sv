// =============================================================================
// demod_sram_bist_check.sv   BIST port select, guard and read compare
// =============================================================================

module demod_sram_bist_check #(
    parameter int WIDTH = 64,
    parameter int LANES = WIDTH / 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             bist_sel,
    input  logic             function_request,
    input  logic             bist_request,
    input  logic             bist_read,
    input  logic             bist_value,
    input  logic             function_test,
    input  logic             function_compare,
    input  logic [LANES-1:0] function_expect,
    input  logic [WIDTH-1:0] captured_data,
    input  logic             bist_fail_clear,
    output logic             bist_enable,
    output logic             access_allowed,
    output logic             bist_fail,
    output logic             clock_request
);

    // -------------------------------------------------------------------------
    // Port select and guard cycles
    // -------------------------------------------------------------------------

    logic bist_changed;
    logic guard;
    logic compare_clk;
    logic reset_seen;
    logic enable_rst_n;

    // The gate is also open in reset and until the delayed copy of the reset
    // below has seen its release. A reset that is already low at power-up
    // has no falling edge, and then clears these flops only at clock edges.
    demod_clock_gate u_compare_gate (
        .clk       (clk),
        .enable    (!rst_n || !reset_seen || bist_sel || bist_enable || bist_changed || function_test),
        .test_mode (test_mode),
        .gated_clk (compare_clk)
    );

    assign clock_request = !reset_seen || bist_sel || bist_enable || bist_changed || function_test;

    // A core reset drops the BIST enables at once, and the guard then holds
    // the functional enable low. BIST_EN is not cleared with them: it takes
    // the dropped select at the next clock edge, as in operation, so that the
    // memory sees no enable in the cycle before and the cycle after its
    // change. A copy of the reset delayed by two edges clears it as well, for
    // power-up. The core clock runs through a reset of the minimum length,
    // and the gate stays open from the reset's assertion until the copy has
    // seen its release, so the copy is high before BIST can start again. In
    // test mode the reset acts alone.
    demod_sync_bit u_reset_seen (
        .clk   (compare_clk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (reset_seen)
    );

    assign enable_rst_n = test_mode ? rst_n : (rst_n || reset_seen);

    always_ff @(posedge compare_clk or negedge enable_rst_n) begin
        if (!enable_rst_n) begin
            bist_enable <= 1'b0;
        end else begin
            bist_enable <= bist_sel;
        end
    end

    always_ff @(posedge compare_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_changed <= 1'b0;
        end else begin
            bist_changed <= bist_sel != bist_enable;
        end
    end

    // The memory must see no enable in the cycle before and the cycle after
    // a change of BIST_EN.
    assign guard          = (bist_sel != bist_enable) || bist_changed;
    assign access_allowed = !guard && !test_mode;

    // -------------------------------------------------------------------------
    // Read compare
    // -------------------------------------------------------------------------

    logic             read_pending;
    logic [LANES-1:0] expected_lanes;
    logic             check_valid;
    logic [LANES-1:0] check_lanes;
    logic [WIDTH-1:0] check_word;
    logic             mismatch;

    // The macro output arrives too late in the cycle for any logic, so the
    // compare takes the datapath's own capture of it, one cycle after the
    // read data leaves the macro. March LR expects a solid word, the
    // functional-input test one level for each 16-bit lane.
    always_ff @(posedge compare_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending   <= 1'b0;
            expected_lanes <= '0;
            check_valid    <= 1'b0;
            check_lanes    <= '0;
        end else begin
            read_pending   <= ((bist_read && bist_enable) || (function_compare && function_test && !bist_enable)) && access_allowed;
            expected_lanes <= function_test ? function_expect : {LANES{bist_value}};
            check_valid    <= read_pending;
            check_lanes    <= expected_lanes;
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            check_word[16*lane +: 16] = {16{check_lanes[lane]}};
        end
    end

    assign mismatch = check_valid && captured_data != check_word;

    always_ff @(posedge compare_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_fail_clear) begin
            bist_fail <= 1'b0;
        end else if (mismatch) begin
            bist_fail <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    no_function_access_in_guard : assert property (
        @(posedge clk) disable iff (!rst_n || test_mode)
        guard |-> !function_request
    );

    no_bist_access_in_guard : assert property (
        @(posedge clk) disable iff (!rst_n || test_mode)
        guard |-> !bist_request
    );

endmodule
