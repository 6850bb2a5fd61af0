// =============================================================================
// demod_ingress_read.sv   FIFO read side, flush and reset handshake
// =============================================================================

module demod_ingress_read #(
    parameter int DEPTH = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     test_mode,

    input  logic [$clog2(DEPTH):0]   write_gray,
    output logic [$clog2(DEPTH)-1:0] read_address,
    input  logic [24:0]              read_data,

    input  logic                     ingress_hold,
    input  logic                     core_hold_ack,
    output logic                     core_hold,
    output logic                     ingress_ack,

    output logic                     data_valid,
    output logic                     config_valid,
    output logic [23:0]              word,
    output logic                     disable_all,
    output logic                     ingress_reset
);

    localparam int POINTER_BITS = $clog2(DEPTH) + 1;
    localparam int SETTLE_LAST  = 7;

    logic                    ingress_hold_seen;
    logic                    core_hold_ack_seen;
    logic [POINTER_BITS-1:0] write_gray_seen;
    logic [POINTER_BITS-1:0] write_pointer_seen;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] read_gray;
    logic [2:0]              settle_count;
    logic                    settle_done;
    logic                    block;
    logic                    discard;
    logic                    word_available;
    logic                    word_valid;
    logic                    word_taken;
    logic                    word_tag;
    logic                    word_clk;

    // -------------------------------------------------------------------------
    // Synchronizers
    // -------------------------------------------------------------------------

    demod_sync_bit #(
        .STAGES (2)
    ) u_ingress_hold_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ingress_hold),
        .q     (ingress_hold_seen)
    );

    demod_sync_bit #(
        .STAGES (2)
    ) u_core_hold_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_hold_ack),
        .q     (core_hold_ack_seen)
    );

    // The pointer takes two stages more than the hold flag, so a pointer
    // that an ingress reset clears is seen only after the flag.
    for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_gray_sync
        demod_sync_bit #(
            .STAGES (4)
        ) u_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (write_gray[bit_index]),
            .q     (write_gray_seen[bit_index])
        );
    end

    always_comb begin
        for (int index = 0; index < POINTER_BITS; index++) begin
            write_pointer_seen[index] = ^(write_gray_seen >> index);
        end
    end

    // -------------------------------------------------------------------------
    // Reset handshake
    // -------------------------------------------------------------------------

    // The FIFO is discarded while a hold is seen and for eight cycles after,
    // so the copied pointer has passed every synchronizer stage.
    assign block       = ingress_hold_seen || (core_hold && !core_hold_ack_seen);
    assign settle_done = settle_count == 3'(SETTLE_LAST);
    assign discard     = core_hold || ingress_ack || ingress_hold_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= '0;
        end else if (block) begin
            settle_count <= '0;
        end else if (!settle_done) begin
            settle_count <= settle_count + 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_hold     <= 1'b1;
            ingress_ack   <= 1'b0;
            disable_all   <= 1'b0;
            ingress_reset <= 1'b0;
        end else begin
            if (!block && settle_done) begin
                core_hold <= 1'b0;
            end
            if (ingress_hold_seen) begin
                ingress_ack <= 1'b1;
            end else if (settle_done) begin
                ingress_ack <= 1'b0;
            end
            disable_all <= ingress_hold_seen || ingress_ack;
            // An ingress reset that overlaps the core's own reset is not
            // reported, because the core reset has cleared the users anyway.
            ingress_reset <= ingress_hold_seen && !core_hold;
        end
    end

    // -------------------------------------------------------------------------
    // Read pointer and word register
    // -------------------------------------------------------------------------

    assign read_gray      = read_pointer ^ (read_pointer >> 1);
    assign word_available = read_gray != write_gray_seen;
    assign read_address   = read_pointer[POINTER_BITS-2:0];
    assign word_taken     = !discard && word_available;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
        end else if (discard) begin
            read_pointer <= write_pointer_seen;
        end else if (word_available) begin
            read_pointer <= read_pointer + 1'b1;
        end
    end

    // The word is taken only when the synchronized pointer shows it written,
    // and its tag is decoded after the register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= !discard && word_available;
        end
    end

    demod_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (!rst_n || word_taken),
        .test_mode (test_mode),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_tag <= 1'b0;
            word     <= '0;
        end else if (word_taken) begin
            word_tag <= read_data[24];
            word     <= read_data[23:0];
        end
    end

    assign data_valid   = word_valid && !word_tag;
    assign config_valid = word_valid && word_tag;

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    // Outside a discard the write pointer may only step forward by one.
    write_pointer_steps : assert property (
        @(posedge clk) disable iff (!rst_n)
        !discard && !$past(discard) |->
            write_pointer_seen == $past(write_pointer_seen) ||
            write_pointer_seen == $past(write_pointer_seen) + 1'b1
    );

    no_overflow : assert property (
        @(posedge clk) disable iff (!rst_n)
        !discard |-> POINTER_BITS'(write_pointer_seen - read_pointer) <= POINTER_BITS'(DEPTH)
    );

endmodule
