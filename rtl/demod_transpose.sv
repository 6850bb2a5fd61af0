// =============================================================================
// demod_transpose.sv   Eight by eight transpose store
// =============================================================================

module demod_transpose #(
    parameter int WIDTH = 22
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    input  logic                  in_valid_next,
    input  logic                  in_valid,
    input  logic                  in_first,
    input  logic                  in_last,
    input  logic [7:0][WIDTH-1:0] in_data,
    output logic                  out_valid,
    output logic                  out_first,
    output logic                  out_last,
    output logic [2:0]            out_index,
    output logic [7:0][WIDTH-1:0] out_data,
    output logic                  busy
);

    // Vector p of a fill enters as row p or as column p, alternating from one
    // fill to the next. Every shift moves the whole array one place, takes
    // one vector of the new fill and pushes out element j of every vector of
    // the previous fill, so one array holds both fills without a second
    // store.
    logic [WIDTH-1:0] element [8][8];
    logic [WIDTH-1:0] entry [8];
    logic [2:0]       phase;
    logic             across;
    logic             output_across;
    logic             holding;
    logic             held_first;
    logic             held_last;
    logic             drain;
    logic             shift;

    // -------------------------------------------------------------------------
    // Control
    // -------------------------------------------------------------------------

    logic holding_next;
    logic held_last_next;
    logic shift_next;
    logic shift_enable;
    logic array_clk;

    // The last fill of a run leaves without new input behind it.
    assign drain = holding && held_last && !in_valid;
    assign shift = in_valid || drain;

    assign out_valid = shift && holding;
    assign out_first = held_first;
    assign out_last  = held_last;
    assign out_index = phase;
    assign busy      = holding || phase != 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase         <= '0;
            across        <= 1'b0;
            output_across <= 1'b0;
            holding       <= 1'b0;
            held_first    <= 1'b0;
            held_last     <= 1'b0;
        end else if (shift) begin
            phase <= phase + 3'd1;
            if (phase == 3'd7) begin
                across        <= !across;
                output_across <= !across;
                holding       <= in_valid;
                held_first    <= in_first;
                held_last     <= in_last;
            end
        end
    end

    // The array has a clock of its own that runs only in shifting cycles,
    // opened a cycle ahead from the next cycle's input and drain. It also
    // runs in reset, so that a reset without a falling edge clears the array.
    assign holding_next   = (shift && phase == 3'd7) ? in_valid : holding;
    assign held_last_next = (shift && phase == 3'd7) ? in_last : held_last;
    assign shift_next     = in_valid_next || (holding_next && held_last_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_enable <= 1'b0;
        end else begin
            shift_enable <= shift_next;
        end
    end

    demod_clock_gate u_array_gate (
        .clk       (clk),
        .enable    (!rst_n || shift_enable),
        .test_mode (test_mode),
        .gated_clk (array_clk)
    );

    // -------------------------------------------------------------------------
    // Array
    // -------------------------------------------------------------------------

    // Elements enter in reverse order, which brings the outputs out in
    // natural order. The output select has a copy of the direction register
    // of its own, away from the large fanout of the array.
    always_comb begin
        for (int index = 0; index < 8; index++) begin
            entry[index] = in_data[7 - index];
        end

        for (int index = 0; index < 8; index++) begin
            out_data[index] = output_across ? element[7 - index][7] : element[7][7 - index];
        end
    end

    always_ff @(posedge array_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int row = 0; row < 8; row++) begin
                for (int column = 0; column < 8; column++) begin
                    element[row][column] <= '0;
                end
            end
        end else begin
            for (int row = 0; row < 8; row++) begin
                for (int column = 0; column < 8; column++) begin
                    if (across) begin
                        element[row][column] <= (column == 0) ? entry[row] : element[row][(column+7)%8];
                    end else begin
                        element[row][column] <= (row == 0) ? entry[column] : element[(row+7)%8][column];
                    end
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    no_input_while_draining : assert property (
        @(posedge clk) disable iff (!rst_n)
        holding && held_last |-> !in_valid
    );

    array_clock_matches_shift : assert property (
        @(posedge clk) disable iff (!rst_n)
        shift_enable == shift
    );

endmodule
