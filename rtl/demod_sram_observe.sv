// =============================================================================
// demod_sram_observe.sv   Scan observation of a group of memory input pins
// =============================================================================

// One observation register of a memory wrapper. It captures the parity of
// a group of the memory's functional input pins, as the pins see them
// behind the test selection. It loads only in test mode, so it holds its
// reset value in operation, where timing sees the parity tree held off by
// the mode, and it is read through the scan chains.
// The module keeps its borders in synthesis and its parity tree is made of
// library cells, so that the parity is taken from the selected values and
// not rebuilt from the sources ahead of the selection. The layout connects
// these cells to the nets that reach the memory's pins, behind any buffer
// there, and finds them by the instance name u_observe_*.

(* keep_hierarchy *)
module demod_sram_observe #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic [WIDTH-1:0] pins,
    output logic             observed
);

    // Nothing in the design reads the register: scan stitching after
    // synthesis gives it its load, so synthesis is told to keep it.
    (* keep *) logic observed_q;
    logic            parity;

    assign observed = observed_q;

    // The parity tree is built of library cells, so that each pin drives an
    // input of its own, which synthesis cannot share between pins that
    // carry one signal. Node 0 is the root and the pins are the leaves.
    if (WIDTH == 1) begin : single
        assign parity = pins[0];
    end else begin : tree
        logic [2*WIDTH-2:0] node;

        assign node[2*WIDTH-2:WIDTH-1] = pins;

        for (genvar index = 0; index < WIDTH - 1; index++) begin : level
            sg13g2_xor2_1 u_xor (
                .A (node[2*index+1]),
                .B (node[2*index+2]),
                .X (node[index])
            );
        end

        assign parity = node[0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            observed_q <= 1'b0;
        end else if (test_mode) begin
            observed_q <= parity;
        end
    end

endmodule
