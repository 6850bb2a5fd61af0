// =============================================================================
// demod_ingress.sv   Ingress input register and FIFO write side
// =============================================================================

module demod_ingress #(
    parameter int DEPTH = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,

    input  logic                     ing_valid,
    input  logic [24:0]              ing_data,

    output logic                     write_enable,
    output logic [$clog2(DEPTH)-1:0] write_address,
    output logic [24:0]              write_data,
    output logic [$clog2(DEPTH):0]   write_gray,

    input  logic                     core_hold,
    input  logic                     ingress_ack,
    output logic                     ingress_hold,
    output logic                     core_hold_ack
);

    localparam int POINTER_BITS = $clog2(DEPTH) + 1;

    logic                    input_valid;
    logic [24:0]             input_data;
    logic                    core_hold_seen;
    logic                    ingress_ack_seen;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] write_pointer_next;

    // -------------------------------------------------------------------------
    // Input register
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_data  <= '0;
        end else begin
            input_valid <= ing_valid;
            input_data  <= ing_data;
        end
    end

    // -------------------------------------------------------------------------
    // Reset handshake
    // -------------------------------------------------------------------------

    demod_sync_bit #(
        .STAGES (2)
    ) u_core_hold_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_hold),
        .q     (core_hold_seen)
    );

    demod_sync_bit #(
        .STAGES (2)
    ) u_ingress_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ingress_ack),
        .q     (ingress_ack_seen)
    );

    // ingress_hold is set by this domain's reset and stays set until the core
    // has acknowledged it, so that even a short reset is seen by the core.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ingress_hold  <= 1'b1;
            core_hold_ack <= 1'b0;
        end else begin
            if (ingress_ack_seen) begin
                ingress_hold <= 1'b0;
            end
            core_hold_ack <= core_hold_seen;
        end
    end

    // -------------------------------------------------------------------------
    // Write pointer
    // -------------------------------------------------------------------------

    // Words that arrive while either side holds are dropped.
    assign write_enable       = input_valid && !ingress_hold && !ingress_ack_seen && !core_hold_seen && !core_hold_ack;
    assign write_pointer_next = write_pointer + 1'b1;

    // The pointer is cleared at the first clock edge of the reset rather than
    // asynchronously. An asynchronous clear would move the write address while
    // the reset edge may still clock the storage, and so could overwrite an
    // entry that the core is reading.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (write_enable) begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    assign write_address = write_pointer[POINTER_BITS-2:0];
    assign write_data    = input_data;

endmodule
