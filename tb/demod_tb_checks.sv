// ============================================================================
// demod_tb_checks.sv   Bench checks bound into the RTL units
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Failure report
// ============================================================================

package demod_tb_checks_pkg;

    // The same BENCH FAIL line as the bench's own failures, then $error,
    // which ends a run in either simulator.
    function automatic void check_failed(string reason);
        string test;
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        $display("BENCH FAIL %s: %0.3f ns: %s", test, $realtime, reason);
        $error("%s", reason);
    endfunction

endpackage

// ============================================================================
// Ready queue peak bits
// ============================================================================

// An entry's peak bits reach the noncoherent pass only when a launch takes
// the entry at the head, which needs a push since reset. Until that push the
// entry must still hold its reset value.
module demod_scheduler_checks
    import demod_tb_checks_pkg::*;
#(
    parameter int DEPTH = 24
) (
    input logic       clk,
    input logic       rst_n,
    input logic       ready_push,
    input logic [4:0] ready_tail,
    input logic       noncoherent_launch,
    input logic [4:0] ready_head,
    input logic [3:0] ready_peak_bits [DEPTH]
);

    logic             cleared = 1'b0;
    logic [DEPTH-1:0] written = '0;

    always @(posedge clk) begin
        if (cleared) begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                if (!written[entry] && ready_peak_bits[entry] !== 4'd0)
                    check_failed($sformatf("ready_peak_bits[%0d] is %b before its first write", entry,
                                           ready_peak_bits[entry]));
            end

            if (rst_n && noncoherent_launch && !written[ready_head])
                check_failed($sformatf("ready_peak_bits[%0d] is read before its first write", ready_head));
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cleared <= 1'b1;
            written <= '0;
        end else if (ready_push) begin
            written[ready_tail] <= 1'b1;
        end
    end

endmodule

// ============================================================================
// Output register kind
// ============================================================================

// The kind flag is used only while output_valid is set, and output_valid is
// set only by a load, which writes the flag in the same edge. Until that load
// the flag must still hold its reset value.
module demod_output_queue_checks
    import demod_tb_checks_pkg::*;
(
    input logic clk,
    input logic rst_n,
    input logic output_load,
    input logic output_valid,
    input logic output_is_reply
);

    logic cleared = 1'b0;
    logic written = 1'b0;

    always @(posedge clk) begin
        if (cleared) begin
            if (!written && output_is_reply !== 1'b0)
                check_failed($sformatf("output_is_reply is %b before its first write", output_is_reply));

            if (rst_n && output_valid && !written)
                check_failed("output_is_reply is read before its first write");
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cleared <= 1'b1;
            written <= 1'b0;
        end else if (output_load) begin
            written <= 1'b1;
        end
    end

endmodule

// ============================================================================
// Bank write waits and completion slots
// ============================================================================

// The completion slot proof assumes that no bank write waits more than
// WAIT_LIMIT cycles, and shows that fewer than four slots are ever busy. The
// bench runs show waits of up to six cycles, so the limit is six.
module demod_chip_write_checks
    import demod_tb_checks_pkg::*;
#(
    parameter int WAIT_LIMIT = 6
) (
    input logic       clk,
    input logic       rst_n,
    input logic [7:0] write_valid,
    input logic [7:0] write_grant,
    input logic [3:0] slot_busy
);

    int wait_cycles [8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int bank = 0; bank < 8; bank++)
                wait_cycles[bank] <= 0;
        end else begin
            for (int bank = 0; bank < 8; bank++) begin
                if (write_valid[bank] && !write_grant[bank]) begin
                    if (wait_cycles[bank] == WAIT_LIMIT)
                        check_failed($sformatf("a write to bank %0d waits more than %0d cycles", bank, WAIT_LIMIT));
                    wait_cycles[bank] <= wait_cycles[bank] + 1;
                end else begin
                    wait_cycles[bank] <= 0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && slot_busy == 4'hF)
            check_failed("all four completion slots are busy");
    end

endmodule

// ============================================================================
// Bindings
// ============================================================================

bind demod_scheduler demod_scheduler_checks u_tb_checks (
    .clk                (scheduler_clk),
    .rst_n              (rst_n),
    .ready_push         (ready_push),
    .ready_tail         (ready_tail),
    .noncoherent_launch (noncoherent_launch),
    .ready_head         (ready_head),
    .ready_peak_bits    (ready_peak_bits)
);

bind demod_output_queue demod_output_queue_checks u_tb_checks (
    .clk             (queue_clk),
    .rst_n           (rst_n),
    .output_load     (output_load),
    .output_valid    (output_valid),
    .output_is_reply (output_is_reply)
);

bind demod_chip_write demod_chip_write_checks u_tb_checks (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (write_valid),
    .write_grant (write_grant),
    .slot_busy   (slot_busy)
);
