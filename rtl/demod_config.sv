// =============================================================================
// demod_config.sv   Configuration decoder, registers and replies
// =============================================================================

module demod_config (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        config_valid,
    input  logic [3:0]  config_opcode,
    input  logic [7:0]  config_address,
    input  logic [5:0]  config_data,

    output logic [2:0]  gain_shift,
    output logic [3:0]  soft_shift,
    output logic        user_cmd_valid,
    output logic        user_cmd_enable,
    output logic [4:0]  user_cmd_user,
    input  logic [23:0] user_enabled,

    input  logic        violation_valid,
    input  logic [4:0]  violation_user,
    input  logic        overrun_valid,
    input  logic        read_stall,
    input  logic [2:0]  queue_peak,
    output logic        queue_peak_clear,
    input  logic        result_dropped,
    input  logic        ingress_reset,

    input  logic        datapath_idle,
    input  logic        output_empty,

    output logic        reply_valid,
    output logic [7:0]  reply_address,
    output logic [23:0] reply_data,
    input  logic [1:0]  reply_count,

    output logic        bist_start,
    input  logic        bist_running,
    input  logic        bist_done,
    input  logic        bist_pass,
    input  logic [12:0] bist_fail,
    output logic        clock_request
);

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam int ADDRESS_ID                 = 'h00;
    localparam int ADDRESS_GAIN_SHIFT         = 'h01;
    localparam int ADDRESS_SOFT_SHIFT         = 'h02;
    localparam int ADDRESS_USER_CONTROL       = 'h03;
    localparam int ADDRESS_VIOLATION          = 'h04;
    localparam int ADDRESS_STATUS             = 'h05;
    localparam int ADDRESS_BIST_CONTROL       = 'h06;
    localparam int ADDRESS_VIOLATION_COUNT    = 'h07;
    localparam int ADDRESS_RESULT_DROP_COUNT  = 'h08;
    localparam int ADDRESS_READ_REFUSED_COUNT = 'h09;
    localparam int ADDRESS_OVERRUN_COUNT      = 'h0A;
    localparam int ADDRESS_READ_STALL_COUNT   = 'h0B;
    localparam int ADDRESS_QUEUE_PEAK         = 'h0C;
    localparam int ADDRESS_CONFIG_ERROR_COUNT = 'h0D;
    localparam int REGISTERS                  = 14;

    localparam logic [23:0] BLOCK_ID           = 24'h0D3001;
    localparam logic [2:0]  GAIN_SHIFT_RESET   = 3'd3;
    localparam logic [3:0]  SOFT_SHIFT_RESET   = 4'd8;
    localparam logic [3:0]  OPCODE_WRITE       = 4'd1;
    localparam logic [3:0]  OPCODE_READ        = 4'd2;
    localparam int          USERS              = 24;

    // -------------------------------------------------------------------------
    // Event capture
    // -------------------------------------------------------------------------

    logic       violation_event;
    logic [4:0] violation_event_user;
    logic       overrun_event;
    logic       stall_event;
    logic       drop_event;
    logic       ingress_reset_event;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            violation_event      <= 1'b0;
            violation_event_user <= '0;
            overrun_event        <= 1'b0;
            stall_event          <= 1'b0;
            drop_event           <= 1'b0;
            ingress_reset_event  <= 1'b0;
        end else begin
            violation_event      <= violation_valid;
            if (violation_valid) begin
                violation_event_user <= violation_user;
            end
            overrun_event        <= overrun_valid;
            stall_event          <= read_stall;
            drop_event           <= result_dropped;
            ingress_reset_event  <= ingress_reset;
        end
    end

    // -------------------------------------------------------------------------
    // Unit clock gate
    // -------------------------------------------------------------------------

    logic config_clk;
    logic decode_valid;
    logic enable_recent;
    logic gate_enable;

    // The gate is also open in reset. A reset that is already low at power-up
    // has no falling edge, and then clears these flops only at clock edges.
    assign gate_enable = !rst_n || config_valid || decode_valid || violation_event || overrun_event ||
                         stall_event || drop_event || ingress_reset_event || reply_valid ||
                         user_cmd_valid || enable_recent || queue_peak_clear || bist_start;

    assign clock_request = gate_enable || violation_valid || overrun_valid || read_stall || result_dropped ||
                           ingress_reset;

    demod_clock_gate u_config_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .test_mode (test_mode),
        .gated_clk (config_clk)
    );

    // -------------------------------------------------------------------------
    // Decode stage
    // -------------------------------------------------------------------------

    logic                 decode_write;
    logic                 decode_read;
    logic                 decode_opcode_error;
    logic                 decode_known;
    logic [REGISTERS-1:0] decode_select;
    logic [7:0]           decode_address;
    logic [5:0]           decode_data;
    logic                 decode_user_error;

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_valid        <= 1'b0;
            decode_write        <= 1'b0;
            decode_read         <= 1'b0;
            decode_opcode_error <= 1'b0;
            decode_known        <= 1'b0;
            decode_select       <= '0;
            decode_address      <= '0;
            decode_data         <= '0;
            decode_user_error   <= 1'b0;
        end else begin
            decode_valid        <= config_valid;
            decode_write        <= config_valid && config_opcode == OPCODE_WRITE;
            decode_read         <= config_valid && config_opcode == OPCODE_READ;
            decode_opcode_error <= config_valid && config_opcode != OPCODE_WRITE &&
                                   config_opcode != OPCODE_READ;
            decode_known        <= config_address < 8'(REGISTERS);
            for (int index = 0; index < REGISTERS; index++) begin
                decode_select[index] <= config_address == 8'(index);
            end
            decode_address      <= config_address;
            decode_data         <= config_data;
            decode_user_error   <= config_data[4:0] >= 5'(USERS);
        end
    end

    // -------------------------------------------------------------------------
    // Execute stage decisions
    // -------------------------------------------------------------------------

    logic                 read_refused;
    logic                 read_accepted;
    logic [REGISTERS-1:0] write_select;
    logic                 address_error;
    logic                 user_error;
    logic                 config_error;
    logic                 bist_active;
    logic                 bist_allowed;
    logic                 bist_request;
    logic                 bist_refused;
    logic                 enable_request;
    logic                 enable_refused;
    logic                 user_command;

    // A reply counts as unanswered from the read until the decoder takes it.
    assign read_refused  = decode_read && 3'(reply_count) + 3'(reply_valid) >= 3'd2;
    assign read_accepted = decode_read && !read_refused;
    assign write_select  = decode_write ? decode_select : '0;
    assign address_error = !decode_known && (decode_write || read_accepted);

    // An enabling command shows in user_enabled two cycles after it leaves,
    // so a start is also refused while one is on its way. Words still in the
    // FIFO lie behind the start and do not count.
    assign bist_active  = bist_start || bist_running;
    assign bist_allowed = !bist_active && user_enabled == '0 && !(user_cmd_valid && user_cmd_enable) &&
                          !enable_recent && datapath_idle && output_empty;
    assign bist_request = write_select[ADDRESS_BIST_CONTROL] && decode_data[0];
    assign bist_refused = bist_request && !bist_allowed;

    assign user_error     = write_select[ADDRESS_USER_CONTROL] && decode_user_error;
    assign enable_request = write_select[ADDRESS_USER_CONTROL] && !decode_user_error && decode_data[5];
    assign enable_refused = enable_request && bist_active;
    assign user_command   = write_select[ADDRESS_USER_CONTROL] && !decode_user_error && !enable_refused;

    assign config_error = decode_opcode_error || address_error || user_error;

    // -------------------------------------------------------------------------
    // Control registers and commands
    // -------------------------------------------------------------------------

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_shift       <= GAIN_SHIFT_RESET;
            soft_shift       <= SOFT_SHIFT_RESET;
            user_cmd_valid   <= 1'b0;
            user_cmd_enable  <= 1'b0;
            user_cmd_user    <= '0;
            enable_recent    <= 1'b0;
            queue_peak_clear <= 1'b0;
            bist_start       <= 1'b0;
        end else begin
            if (write_select[ADDRESS_GAIN_SHIFT]) begin
                gain_shift <= decode_data[2:0];
            end
            if (write_select[ADDRESS_SOFT_SHIFT]) begin
                soft_shift <= decode_data[3:0];
            end
            user_cmd_valid   <= user_command;
            user_cmd_enable  <= decode_data[5];
            user_cmd_user    <= decode_data[4:0];
            enable_recent    <= user_cmd_valid && user_cmd_enable;
            queue_peak_clear <= write_select[ADDRESS_QUEUE_PEAK];
            bist_start       <= bist_request && bist_allowed;
        end
    end

    // -------------------------------------------------------------------------
    // Status and violation flags
    // -------------------------------------------------------------------------

    logic [9:3]       status_sticky;
    logic [9:3]       status_set;
    logic [USERS-1:0] violation_flags;

    assign status_set = {ingress_reset_event, enable_refused, drop_event, overrun_event,
                         config_error, read_refused, bist_refused};

    // An event in the cycle of a clearing write is kept, so that no event is
    // lost.
    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_sticky   <= '0;
            violation_flags <= '0;
        end else begin
            if (write_select[ADDRESS_STATUS]) begin
                status_sticky <= status_set;
            end else begin
                status_sticky <= status_sticky | status_set;
            end
            for (int user = 0; user < USERS; user++) begin
                if (violation_event && violation_event_user == 5'(user)) begin
                    violation_flags[user] <= 1'b1;
                end else if (write_select[ADDRESS_VIOLATION]) begin
                    violation_flags[user] <= 1'b0;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    logic [15:0] violation_count;
    logic [15:0] result_drop_count;
    logic [15:0] read_refused_count;
    logic [15:0] overrun_count;
    logic [15:0] read_stall_count;
    logic [15:0] config_error_count;

    demod_config_counter u_violation_count (
        .clk       (config_clk),
        .rst_n     (rst_n),
        .clear     (write_select[ADDRESS_VIOLATION_COUNT]),
        .increment (violation_event),
        .count     (violation_count)
    );

    demod_config_counter u_result_drop_count (
        .clk       (config_clk),
        .rst_n     (rst_n),
        .clear     (write_select[ADDRESS_RESULT_DROP_COUNT]),
        .increment (drop_event),
        .count     (result_drop_count)
    );

    demod_config_counter u_read_refused_count (
        .clk       (config_clk),
        .rst_n     (rst_n),
        .clear     (write_select[ADDRESS_READ_REFUSED_COUNT]),
        .increment (read_refused),
        .count     (read_refused_count)
    );

    demod_config_counter u_overrun_count (
        .clk       (config_clk),
        .rst_n     (rst_n),
        .clear     (write_select[ADDRESS_OVERRUN_COUNT]),
        .increment (overrun_event),
        .count     (overrun_count)
    );

    demod_config_counter u_read_stall_count (
        .clk       (config_clk),
        .rst_n     (rst_n),
        .clear     (write_select[ADDRESS_READ_STALL_COUNT]),
        .increment (stall_event),
        .count     (read_stall_count)
    );

    demod_config_counter u_config_error_count (
        .clk       (config_clk),
        .rst_n     (rst_n),
        .clear     (write_select[ADDRESS_CONFIG_ERROR_COUNT]),
        .increment (config_error),
        .count     (config_error_count)
    );

    // -------------------------------------------------------------------------
    // Read data and reply
    // -------------------------------------------------------------------------

    logic [23:0] read_value [REGISTERS];
    logic [23:0] read_data;

    assign read_value[ADDRESS_ID]                 = BLOCK_ID;
    assign read_value[ADDRESS_GAIN_SHIFT]         = 24'(gain_shift);
    assign read_value[ADDRESS_SOFT_SHIFT]         = 24'(soft_shift);
    assign read_value[ADDRESS_USER_CONTROL]       = user_enabled;
    assign read_value[ADDRESS_VIOLATION]          = violation_flags;
    assign read_value[ADDRESS_STATUS]             = 24'({status_sticky, bist_pass, bist_done, bist_running});
    assign read_value[ADDRESS_BIST_CONTROL]       = 24'(bist_fail);
    assign read_value[ADDRESS_VIOLATION_COUNT]    = 24'(violation_count);
    assign read_value[ADDRESS_RESULT_DROP_COUNT]  = 24'(result_drop_count);
    assign read_value[ADDRESS_READ_REFUSED_COUNT] = 24'(read_refused_count);
    assign read_value[ADDRESS_OVERRUN_COUNT]      = 24'(overrun_count);
    assign read_value[ADDRESS_READ_STALL_COUNT]   = 24'(read_stall_count);
    assign read_value[ADDRESS_QUEUE_PEAK]         = 24'(queue_peak);
    assign read_value[ADDRESS_CONFIG_ERROR_COUNT] = 24'(config_error_count);

    // An unlisted address selects nothing and reads as zero.
    always_comb begin
        read_data = '0;
        for (int index = 0; index < REGISTERS; index++) begin
            read_data = read_data | (decode_select[index] ? read_value[index] : 24'd0);
        end
    end

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_valid   <= 1'b0;
            reply_address <= '0;
            reply_data    <= '0;
        end else begin
            reply_valid <= read_accepted;
            if (read_accepted) begin
                reply_address <= decode_address;
                reply_data    <= read_data;
            end
        end
    end

endmodule
