// =============================================================================
// demod_bank_queue.sv   Write queue of one chip buffer bank
// =============================================================================

module demod_bank_queue #(
    parameter int WIDTH = 27
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             push_possible,
    input  logic             push,
    input  logic [WIDTH-1:0] push_entry,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_entry,
    output logic             full,
    output logic [2:0]       occupancy,
    output logic [2:0]       occupancy_next
);

    logic [WIDTH-1:0] entry [4];
    logic [1:0]       head;
    logic [1:0]       tail;

    assign head_valid     = occupancy != 3'd0;
    assign head_entry     = entry[head];
    assign full           = occupancy == 3'd4;
    assign occupancy_next = occupancy + 3'(push) - 3'(pop);

    // -------------------------------------------------------------------------
    // Entries
    // -------------------------------------------------------------------------

    // Each entry gate opens on push_possible at the tail, not on push,
    // because push is decided late in the cycle from the user table lookup.
    for (genvar index = 0; index < 4; index++) begin : g_entry
        logic entry_clk;

        demod_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (!rst_n || (push_possible && tail == 2'(index))),
            .test_mode (test_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry[index] <= '0;
            end else if (push && tail == 2'(index)) begin
                entry[index] <= push_entry;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Pointers and occupancy
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head      <= '0;
            tail      <= '0;
            occupancy <= '0;
        end else begin
            if (push) begin
                tail <= tail + 2'd1;
            end
            if (pop) begin
                head <= head + 2'd1;
            end
            occupancy <= occupancy_next;
        end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    no_push_when_full : assert property (
        @(posedge clk) disable iff (!rst_n)
        push |-> !full
    );

    no_pop_when_empty : assert property (
        @(posedge clk) disable iff (!rst_n)
        pop |-> head_valid
    );

    push_is_possible : assert property (
        @(posedge clk) disable iff (!rst_n)
        push |-> push_possible
    );

endmodule
