// =============================================================================
// demod_bank_queue.sv   Write queue of one chip buffer bank
// =============================================================================

module demod_bank_queue #(
    parameter int WIDTH = 27
) (
    input  logic             clk,
    input  logic             rst_n,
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head      <= '0;
            tail      <= '0;
            occupancy <= '0;
            for (int index = 0; index < 4; index++) begin
                entry[index] <= '0;
            end
        end else begin
            if (push) begin
                entry[tail] <= push_entry;
                tail        <= tail + 2'd1;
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

endmodule
