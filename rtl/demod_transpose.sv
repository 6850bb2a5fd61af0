// =============================================================================
// demod_transpose.sv   Eight by eight transpose store
// =============================================================================

module demod_transpose #(
    parameter int WIDTH   = 22,
    parameter bit OVERLAP = 1'b1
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
    output logic                  busy,
    output logic                  holding
);

    // Vector p of a fill is written into row p, and output p is read from
    // column p, which holds element p of every vector. Where a fill can enter
    // while the previous one leaves (OVERLAP), fills alternate between rows
    // and columns, and the row or column that is read is written in the same
    // cycle. Either way only eight elements load in a cycle.
    logic [WIDTH-1:0] element [8][8];
    logic [2:0]       phase;
    logic             across;
    logic             output_across;
    logic             held_first;
    logic             held_last;
    logic             drain;
    logic             shift;

    // -------------------------------------------------------------------------
    // Control
    // -------------------------------------------------------------------------

    logic       holding_next;
    logic       held_last_next;
    logic       shift_next;
    logic       shift_enable;
    logic       array_clk;
    logic [2:0] phase_next;
    logic       across_next;
    logic [7:0] row_open;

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
            phase      <= '0;
            holding    <= 1'b0;
            held_first <= 1'b0;
            held_last  <= 1'b0;
        end else if (shift) begin
            phase <= phase + 3'd1;
            if (phase == 3'd7) begin
                holding    <= in_valid;
                held_first <= in_first;
                held_last  <= in_last;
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

    // Row of the next write
    assign phase_next  = shift ? phase + 3'd1 : phase;
    assign across_next = (shift && phase == 3'd7) ? !across : across;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_open <= '0;
        end else begin
            for (int index = 0; index < 8; index++) begin
                row_open[index] <= in_valid_next && !(OVERLAP && across_next) && phase_next == 3'(index);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Array
    // -------------------------------------------------------------------------

    // The gates sit behind the array gate and open on the row or column that
    // the cycle writes, registered a cycle ahead like the array gate. They
    // pass exactly the writes, so the elements take no enable of their own,
    // and the assertions below hold them to it. Drain cycles write nothing.
    if (OVERLAP) begin : g_overlap
        logic [7:0] column_open;

        // The output select has a copy of the direction register of its own,
        // away from the large fanout of the array.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                across        <= 1'b0;
                output_across <= 1'b0;
            end else if (shift && phase == 3'd7) begin
                across        <= !across;
                output_across <= !across;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                column_open <= '0;
            end else begin
                for (int index = 0; index < 8; index++) begin
                    column_open[index] <= in_valid_next && across_next && phase_next == 3'(index);
                end
            end
        end

        for (genvar row = 0; row < 8; row++) begin : g_row
            for (genvar column = 0; column < 8; column++) begin : g_column
                logic element_clk;

                demod_clock_gate u_element_gate (
                    .clk       (array_clk),
                    .enable    (!rst_n || row_open[row] || column_open[column]),
                    .test_mode (test_mode),
                    .gated_clk (element_clk)
                );

                always_ff @(posedge element_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        element[row][column] <= '0;
                    end else begin
                        element[row][column] <= across ? in_data[row] : in_data[column];
                    end
                end
            end
        end

        always_comb begin
            for (int index = 0; index < 8; index++) begin
                out_data[index] = output_across ? element[index][phase] : element[phase][index];
            end
        end

        element_clocks_match_writes : assert property (
            @(posedge clk) disable iff (!rst_n)
            row_open == (in_valid && !across ? 8'(1) << phase : 8'd0) &&
            column_open == (in_valid && across ? 8'(1) << phase : 8'd0)
        );
    end else begin : g_apart
        // Rows only: the direction never changes
        assign across        = 1'b0;
        assign output_across = 1'b0;

        for (genvar row = 0; row < 8; row++) begin : g_row
            logic row_clk;

            demod_clock_gate u_row_gate (
                .clk       (array_clk),
                .enable    (!rst_n || row_open[row]),
                .test_mode (test_mode),
                .gated_clk (row_clk)
            );

            always_ff @(posedge row_clk or negedge rst_n) begin
                if (!rst_n) begin
                    for (int column = 0; column < 8; column++) begin
                        element[row][column] <= '0;
                    end
                end else begin
                    for (int column = 0; column < 8; column++) begin
                        element[row][column] <= in_data[column];
                    end
                end
            end
        end

        always_comb begin
            for (int index = 0; index < 8; index++) begin
                out_data[index] = element[index][phase];
            end
        end

        row_clocks_match_writes : assert property (
            @(posedge clk) disable iff (!rst_n)
            row_open == (in_valid ? 8'(1) << phase : 8'd0)
        );

        no_input_while_holding : assert property (
            @(posedge clk) disable iff (!rst_n)
            holding |-> !in_valid
        );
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
