// =============================================================================
// demod_buffer_reader.sv   Chip buffer read address sequence of one pass
// =============================================================================

module demod_buffer_reader #(
    parameter bit WORD_MAJOR = 1'b0
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    input  logic [8:0] user_base,
    input  logic [2:0] user_low,
    input  logic [4:0] start_word,
    input  logic       grant,
    output logic       request_valid,
    output logic       request_last,
    output logic [7:0] request_bank_a,
    output logic [7:0] request_bank_b,
    output logic [2:0] request_index_a,
    output logic [2:0] request_index_b,
    output logic [8:0] request_address_a,
    output logic [8:0] request_address_b,
    output logic [3:0] request_outer,
    output logic [2:0] request_inner
);

    // Stream-major order (WORD_MAJOR = 0) reads words 2i and 2i + 1 of one
    // stream per cycle, i = 0 to 7, stream after stream. Word-major order
    // reads word w of streams 2j and 2j + 1 per cycle, j = 0 to 3, word
    // after word. Words count from the symbol's first word, modulo 21.
    localparam logic [3:0] OUTER_LAST = WORD_MAJOR ? 4'd15 : 4'd7;
    localparam logic [2:0] INNER_LAST = WORD_MAJOR ? 3'd3 : 3'd7;

    function automatic logic [4:0] ring_step(input logic [4:0] word, input logic [1:0] step);
        logic [5:0] sum;
        sum = 6'(word) + 6'(step);
        return (sum >= 6'd21) ? 5'(sum - 6'd21) : sum[4:0];
    endfunction

    logic       advance;
    logic [3:0] load_outer;
    logic [2:0] load_inner;
    logic [4:0] load_word_a;
    logic [4:0] load_word_b;
    logic [2:0] load_stream_a;
    logic [2:0] load_stream_b;
    logic [2:0] load_bank_a;
    logic [2:0] load_bank_b;
    logic       load_valid;
    logic [4:0] word_a;
    logic [4:0] word_b;

    // -------------------------------------------------------------------------
    // Next position
    // -------------------------------------------------------------------------

    assign advance = request_valid && grant;

    always_comb begin
        if (start) begin
            load_outer  = '0;
            load_inner  = '0;
            load_word_a = start_word;
            load_word_b = WORD_MAJOR ? start_word : ring_step(start_word, 2'd1);
        end else if (request_inner == INNER_LAST) begin
            load_outer  = request_outer + 4'd1;
            load_inner  = '0;
            load_word_a = WORD_MAJOR ? ring_step(word_a, 2'd1) : start_word;
            load_word_b = WORD_MAJOR ? ring_step(word_a, 2'd1) : ring_step(start_word, 2'd1);
        end else begin
            load_outer  = request_outer;
            load_inner  = request_inner + 3'd1;
            load_word_a = WORD_MAJOR ? word_a : ring_step(word_b, 2'd1);
            load_word_b = WORD_MAJOR ? word_a : ring_step(word_b, 2'd2);
        end

        if (WORD_MAJOR) begin
            load_stream_a = {load_inner[1:0], 1'b0};
            load_stream_b = {load_inner[1:0], 1'b1};
        end else begin
            load_stream_a = load_outer[2:0];
            load_stream_b = load_outer[2:0];
        end

        load_bank_a = load_word_a[2:0] + load_stream_a + user_low;
        load_bank_b = load_word_b[2:0] + load_stream_b + user_low;
        load_valid  = start || (request_valid && !request_last);
    end

    // -------------------------------------------------------------------------
    // Request register
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid     <= 1'b0;
            request_last      <= 1'b0;
            request_bank_a    <= '0;
            request_bank_b    <= '0;
            request_index_a   <= '0;
            request_index_b   <= '0;
            request_address_a <= '0;
            request_address_b <= '0;
            request_outer     <= '0;
            request_inner     <= '0;
            word_a            <= '0;
            word_b            <= '0;
        end else if (start || advance) begin
            request_valid     <= load_valid;
            request_last      <= load_outer == OUTER_LAST && load_inner == INNER_LAST;
            request_bank_a    <= load_valid ? 8'(1) << load_bank_a : '0;
            request_bank_b    <= load_valid ? 8'(1) << load_bank_b : '0;
            request_index_a   <= load_bank_a;
            request_index_b   <= load_bank_b;
            request_address_a <= user_base + 9'(load_word_a);
            request_address_b <= user_base + 9'(load_word_b);
            request_outer     <= load_outer;
            request_inner     <= load_inner;
            word_a            <= load_word_a;
            word_b            <= load_word_b;
        end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    two_banks_differ : assert property (
        @(posedge clk) disable iff (!rst_n)
        request_valid |-> request_index_a != request_index_b
    );

    no_start_while_reading : assert property (
        @(posedge clk) disable iff (!rst_n)
        start |-> !request_valid
    );

endmodule
