// =============================================================================
// demod_output_queue.sv   Result and reply queues, decoder handshake
// =============================================================================

module demod_output_queue #(
    parameter int RESULT_DEPTH = 32,
    parameter int REPLY_DEPTH  = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        result_valid,
    input  logic [4:0]  result_user,
    input  logic [1:0]  result_count,
    input  logic [35:0] result_soft,
    output logic        result_dropped,

    input  logic        reply_valid,
    input  logic [7:0]  reply_address,
    input  logic [23:0] reply_data,
    output logic [1:0]  reply_count,
    output logic        empty,

    output logic        dec_valid,
    input  logic        dec_ready,
    output logic [43:0] dec_data,
    output logic        clock_request
);

    localparam int RESULT_BITS   = 43;
    localparam int REPLY_BITS    = 32;
    localparam int RESULT_INDEX  = $clog2(RESULT_DEPTH);
    localparam int RESULT_LEVEL  = $clog2(RESULT_DEPTH + 1);
    localparam int REPLY_INDEX   = $clog2(REPLY_DEPTH);
    localparam int REPLY_LEVEL   = $clog2(REPLY_DEPTH + 1);

    // -------------------------------------------------------------------------
    // Result capture
    // -------------------------------------------------------------------------

    logic                   capture_valid;
    logic [RESULT_BITS-1:0] capture_word;
    logic                   capture_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= result_valid;
        end
    end

    demod_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (!rst_n || result_valid),
        .test_mode (test_mode),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_word <= '0;
        end else if (result_valid) begin
            capture_word <= {result_user, result_count, result_soft};
        end
    end

    // -------------------------------------------------------------------------
    // Unit clock gate
    // -------------------------------------------------------------------------

    logic                    queue_clk;
    logic                    output_valid;
    logic                    output_is_reply;
    logic [43:0]             output_word;
    logic [RESULT_LEVEL-1:0] result_level;
    logic [REPLY_LEVEL-1:0]  reply_level;

    // The gate is also open in reset. A reset that is already low at power-up
    // has no falling edge, and then clears these flops only at clock edges.
    demod_clock_gate u_queue_gate (
        .clk       (clk),
        .enable    (!rst_n || capture_valid || reply_valid || output_valid || result_level != '0 || reply_level != '0),
        .test_mode (test_mode),
        .gated_clk (queue_clk)
    );

    // -------------------------------------------------------------------------
    // Occupancy
    // -------------------------------------------------------------------------

    logic output_has_result;
    logic output_has_reply;
    logic result_full;
    logic result_push;
    logic output_load;
    logic take_reply;
    logic take_result;

    // The output register counts as a result queue entry while it holds one.
    assign output_has_result = output_valid && !output_is_reply;
    assign output_has_reply  = output_valid && output_is_reply;
    assign result_full       = result_level + RESULT_LEVEL'(output_has_result) == RESULT_LEVEL'(RESULT_DEPTH);
    assign result_push       = capture_valid && !result_full;
    assign result_dropped    = capture_valid && result_full;

    assign output_load = !output_valid || dec_ready;
    assign take_reply  = output_load && reply_level != '0;
    assign take_result = output_load && reply_level == '0 && result_level != '0;

    assign reply_count   = 2'(reply_level) + 2'(output_has_reply);
    assign empty         = !capture_valid && !output_valid && result_level == '0 && reply_level == '0;
    assign clock_request = !empty || result_valid || reply_valid;

    // -------------------------------------------------------------------------
    // Result queue
    // -------------------------------------------------------------------------

    logic [RESULT_BITS-1:0]  result_entry [RESULT_DEPTH];
    logic [RESULT_INDEX-1:0] result_write_index;
    logic [RESULT_INDEX-1:0] result_read_index;

    always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < RESULT_DEPTH; index++) begin
                result_entry[index] <= '0;
            end
        end else if (result_push) begin
            result_entry[result_write_index] <= capture_word;
        end
    end

    always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_write_index <= '0;
            result_read_index  <= '0;
            result_level       <= '0;
        end else begin
            if (result_push) begin
                result_write_index <= result_write_index + 1'b1;
            end
            if (take_result) begin
                result_read_index <= result_read_index + 1'b1;
            end
            result_level <= result_level + RESULT_LEVEL'(result_push) - RESULT_LEVEL'(take_result);
        end
    end

    // -------------------------------------------------------------------------
    // Reply queue
    // -------------------------------------------------------------------------

    logic [REPLY_BITS-1:0]  reply_entry [REPLY_DEPTH];
    logic [REPLY_INDEX-1:0] reply_write_index;
    logic [REPLY_INDEX-1:0] reply_read_index;

    always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < REPLY_DEPTH; index++) begin
                reply_entry[index] <= '0;
            end
        end else if (reply_valid) begin
            reply_entry[reply_write_index] <= {reply_address, reply_data};
        end
    end

    always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_write_index <= '0;
            reply_read_index  <= '0;
            reply_level       <= '0;
        end else begin
            if (reply_valid) begin
                reply_write_index <= reply_write_index + 1'b1;
            end
            if (take_reply) begin
                reply_read_index <= reply_read_index + 1'b1;
            end
            reply_level <= reply_level + REPLY_LEVEL'(reply_valid) - REPLY_LEVEL'(take_reply);
        end
    end

    // -------------------------------------------------------------------------
    // Output register
    // -------------------------------------------------------------------------

    always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid    <= 1'b0;
            output_is_reply <= 1'b0;
            output_word     <= '0;
        end else if (output_load) begin
            output_valid    <= take_reply || take_result;
            output_is_reply <= take_reply;
            if (take_reply) begin
                output_word <= {1'b1, 11'd0, reply_entry[reply_read_index]};
            end else if (take_result) begin
                output_word <= {1'b0, result_entry[result_read_index]};
            end
        end
    end

    assign dec_valid = output_valid;
    assign dec_data  = output_word;

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    reply_space : assert property (
        @(posedge clk) disable iff (!rst_n || test_mode)
        reply_valid |-> reply_level != REPLY_LEVEL'(REPLY_DEPTH)
    );

endmodule
