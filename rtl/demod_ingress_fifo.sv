// =============================================================================
// demod_ingress_fifo.sv   Clock-crossing FIFO storage
// =============================================================================

module demod_ingress_fifo #(
    parameter int DEPTH = 8,
    parameter int WIDTH = 25
) (
    input  logic                     write_clk,
    input  logic                     test_mode,
    input  logic                     write_enable,
    input  logic [$clog2(DEPTH)-1:0] write_address,
    input  logic [WIDTH-1:0]         write_data,
    input  logic [$clog2(DEPTH)-1:0] read_address,
    output logic [WIDTH-1:0]         read_data
);

    // Packed, because with a clock for each entry an unpacked array reads in
    // Yosys as a memory of eight write clocks, which sign-off's rtl and
    // mutant checks cannot model.
    logic                        storage_clk;
    logic [DEPTH-1:0][WIDTH-1:0] entry;

    demod_clock_gate u_storage_gate (
        .clk       (write_clk),
        .enable    (write_enable),
        .test_mode (test_mode),
        .gated_clk (storage_clk)
    );

    // The entries have no reset. An ingress reset must never change an entry
    // that the core may be reading in the same cycle, and no entry is read
    // before the write pointer has passed it.
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic entry_clk;

        // Behind the storage gate, so the write address alone selects
        demod_clock_gate u_entry_gate (
            .clk       (storage_clk),
            .enable    (write_address == ($clog2(DEPTH))'(index)),
            .test_mode (test_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (write_enable && write_address == ($clog2(DEPTH))'(index)) begin
                entry[index] <= write_data;
            end
        end
    end

    assign read_data = entry[read_address];

endmodule
