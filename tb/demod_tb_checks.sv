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
// Synchronizer delay
// ============================================================================

// The output must follow the input exactly STAGES edges later, and be 0
// while the reset is low. The delayed input below is cleared with the
// synchronizer, so the edges after a reset expect 0. An instance with its
// reset tied high is compared once its delayed input is known.
module demod_sync_bit_checks
    import demod_tb_checks_pkg::*;
#(
    parameter int STAGES = 2
) (
    input logic clk,
    input logic rst_n,
    input logic d,
    input logic q
);

    logic [STAGES-1:0] delayed_input = 'x;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delayed_input <= '0;
        end else begin
            delayed_input <= {delayed_input[STAGES-2:0], d};
        end
    end

    always @(posedge clk) begin
        if (!$isunknown(delayed_input[STAGES-1]) && q !== delayed_input[STAGES-1]) begin
            if (rst_n === 1'b0)
                check_failed($sformatf("%m: synchronizer output is %b in reset", q));
            else
                check_failed($sformatf("%m: synchronizer output is %b, its input %0d edges before was %b", q,
                                       STAGES, delayed_input[STAGES-1]));
        end
    end

endmodule

// ============================================================================
// Bank queue entries
// ============================================================================

// An entry between head and tail must keep its value until it is popped.
// The entry gates open on push_possible at the tail, so a queue that is full
// clocks its head entry without a push.
module demod_bank_queue_checks
    import demod_tb_checks_pkg::*;
#(
    parameter int WIDTH = 27
) (
    input logic             clk,
    input logic             rst_n,
    input logic [1:0]       head,
    input logic [2:0]       occupancy,
    input logic [WIDTH-1:0] entry [4]
);

    logic [WIDTH-1:0] kept [4];
    logic [3:0]       kept_valid = '0;

    // An entry that was occupied at the edge before and still is was neither
    // pushed nor popped in between, because a push goes to the tail, which
    // is free unless the queue is full.
    always @(posedge clk) begin
        logic [3:0] occupied;
        occupied = '0;
        if (rst_n === 1'b1)
            for (int offset = 0; offset < 4; offset++)
                if (offset < occupancy)
                    occupied[2'(head + offset)] = 1'b1;

        for (int index = 0; index < 4; index++) begin
            if (occupied[index] && kept_valid[index] && entry[index] !== kept[index])
                check_failed($sformatf("%m: occupied entry %0d changed from %h to %h before its pop", index,
                                       kept[index], entry[index]));
            kept[index] = entry[index];
        end
        kept_valid = occupied;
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

bind demod_sync_bit demod_sync_bit_checks #(
    .STAGES (STAGES)
) u_tb_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
);

bind demod_bank_queue demod_bank_queue_checks #(
    .WIDTH (WIDTH)
) u_tb_checks (
    .clk       (clk),
    .rst_n     (rst_n),
    .head      (head),
    .occupancy (occupancy),
    .entry     (entry)
);
