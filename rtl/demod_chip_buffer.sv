// =============================================================================
// demod_chip_buffer.sv   Chip buffer banks, arbitration and read capture
// =============================================================================

module demod_chip_buffer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             noncoherent_valid,
    input  logic [7:0]       noncoherent_bank_a,
    input  logic [7:0]       noncoherent_bank_b,
    input  logic [8:0]       noncoherent_address_a,
    input  logic [8:0]       noncoherent_address_b,
    output logic             noncoherent_grant,
    input  logic [2:0]       noncoherent_select_a,
    input  logic [2:0]       noncoherent_select_b,
    output logic [1:0][63:0] noncoherent_data,
    input  logic             second_valid,
    input  logic [7:0]       second_bank_a,
    input  logic [7:0]       second_bank_b,
    input  logic [8:0]       second_address_a,
    input  logic [8:0]       second_address_b,
    input  logic [2:0]       second_select_a,
    input  logic [2:0]       second_select_b,
    output logic [1:0][63:0] second_data,
    input  logic [7:0]       write_valid,
    input  logic [7:0][26:0] write_entry,
    output logic [7:0]       write_grant,
    output logic             read_stall,
    input  logic             bist_sel,
    input  logic             bist_men,
    input  logic             bist_wen,
    input  logic             bist_ren,
    input  logic [8:0]       bist_addr,
    input  logic             bist_value,
    input  logic             bist_fail_clear,
    input  logic             function_test,
    input  logic             function_men,
    input  logic             function_check,
    input  logic [3:0]       function_lanes,
    input  logic [3:0]       function_expect,
    output logic [7:0]       bist_fail,
    output logic             clock_request
);

    // =========================================================================
    // Arbitration
    // =========================================================================

    // The second reader (remodulation or the coherent pass) always wins. The
    // noncoherent pass reads both of its banks or neither, and waits a cycle
    // on any overlap. Writes take the banks that no pass reads.
    logic [7:0] second_banks;
    logic [7:0] noncoherent_banks;
    logic [7:0] read_banks;

    assign second_banks      = second_valid ? (second_bank_a | second_bank_b) : 8'h00;
    assign noncoherent_banks = noncoherent_bank_a | noncoherent_bank_b;
    assign noncoherent_grant = noncoherent_valid && (noncoherent_banks & second_banks) == 8'h00;
    assign read_banks        = second_banks | (noncoherent_grant ? noncoherent_banks : 8'h00);
    assign write_grant       = write_valid & ~read_banks;

    // The second reader would wait only if both of its words fell in one
    // bank, which the addressing rules out.
    assign read_stall = second_valid && (second_bank_a & second_bank_b) != 8'h00;

    // =========================================================================
    // Banks
    // =========================================================================

    logic [63:0] bank_dout [8];
    logic [63:0] capture   [8];
    logic        read_any;
    logic [7:0]  bank_read_q;
    logic        bist_read_q;
    logic [7:0]  bank_request;

    for (genvar index = 0; index < 8; index++) begin : bank
        logic        second_a;
        logic        second_b;
        logic        noncoherent_a;
        logic        noncoherent_b;
        logic [8:0]  read_address;
        logic [8:0]  write_address;
        logic [1:0]  write_lane;
        logic [15:0] write_chip;
        logic [1:0]  held_lane;
        logic [15:0] held_chip;
        logic [1:0]  data_lane;
        logic [15:0] data_chip;
        logic [63:0] write_data;
        logic [63:0] write_mask;
        logic        hold_clk;
        logic        capture_clk;

        assign second_a      = second_valid && second_bank_a[index];
        assign second_b      = second_valid && second_bank_b[index];
        assign noncoherent_a = noncoherent_grant && noncoherent_bank_a[index];
        assign noncoherent_b = noncoherent_grant && noncoherent_bank_b[index];

        assign read_address = ({9{second_a}} & second_address_a) |
                              ({9{second_b}} & second_address_b) |
                              ({9{noncoherent_a}} & noncoherent_address_a) |
                              ({9{noncoherent_b}} & noncoherent_address_b);

        assign {write_address, write_lane, write_chip} = write_entry[index];

        // ---------------------------------------------------------------------
        // Held write data and mask
        // ---------------------------------------------------------------------

        // Between writes the data and mask pins keep the last write's chip
        // and lane, and only the lane that the mask selects carries the
        // chip, so a bank that is not written sees no toggle on these pins.
        // The hold is taken ahead of the wrapper's test selection from the
        // functional write, so that scan still controls every pin.
        demod_clock_gate u_hold_gate (
            .clk       (clk),
            .enable    (!rst_n || write_valid[index]),
            .test_mode (test_mode),
            .gated_clk (hold_clk)
        );

        always_ff @(posedge hold_clk or negedge rst_n) begin
            if (!rst_n) begin
                held_lane <= '0;
                held_chip <= '0;
            end else if (write_grant[index]) begin
                held_lane <= write_lane;
                held_chip <= write_chip;
            end
        end

        assign data_lane = write_valid[index] ? write_lane : held_lane;
        assign data_chip = write_valid[index] ? write_chip : held_chip;

        for (genvar lane = 0; lane < 4; lane++) begin : lane_data
            assign write_data[16*lane +: 16] = (data_lane == lane) ? data_chip : 16'h0000;
        end

        assign write_mask = 64'hFFFF << {data_lane, 4'b0000};

        // ---------------------------------------------------------------------
        // Memory
        // ---------------------------------------------------------------------

        demod_sram_512x64 u_sram (
            .clk             (clk),
            .rst_n           (rst_n),
            .test_mode       (test_mode),
            .men             (read_banks[index] || write_grant[index]),
            .wen             (write_grant[index]),
            .ren             (read_banks[index]),
            .addr            (write_grant[index] ? write_address : read_address),
            .din             (write_data),
            .bm              (write_mask),
            .dout            (bank_dout[index]),
            .captured_dout   (capture[index]),
            .bist_sel        (bist_sel),
            .bist_men        (bist_men),
            .bist_wen        (bist_wen),
            .bist_ren        (bist_ren),
            .bist_addr       (bist_addr),
            .bist_value      (bist_value),
            .bist_fail_clear (bist_fail_clear),
            .function_test   (function_test),
            .function_men    (function_men),
            .function_check  (function_check),
            .function_lanes  (function_lanes),
            .function_expect (function_expect),
            .bist_fail       (bist_fail[index]),
            .clock_request   (bank_request[index])
        );

        // ---------------------------------------------------------------------
        // Read capture
        // ---------------------------------------------------------------------

        // The capture word clocks only in the cycle after a read of its own
        // bank. BIST compares through these registers, so a BIST read opens
        // the gate as well, and the functional-input test and reset keep it
        // open.
        demod_clock_gate u_capture_gate (
            .clk       (clk),
            .enable    (!rst_n || bank_read_q[index] || bist_read_q || function_test),
            .test_mode (test_mode),
            .gated_clk (capture_clk)
        );

        always_ff @(posedge capture_clk or negedge rst_n) begin
            if (!rst_n) begin
                capture[index] <= '0;
            end else begin
                capture[index] <= bank_dout[index];
            end
        end

        one_reader_per_bank : assert property (
            @(posedge clk) disable iff (!rst_n)
            !(second_a && second_b) && !(noncoherent_a && noncoherent_b) &&
            !((second_a || second_b) && (noncoherent_a || noncoherent_b))
        );

        no_write_on_read : assert property (
            @(posedge clk) disable iff (!rst_n)
            !(write_grant[index] && read_banks[index])
        );
    end

    // =========================================================================
    // Read strobes
    // =========================================================================

    logic [1:0] noncoherent_read_q;
    logic [1:0] second_read_q;

    assign read_any = read_banks != 8'h00;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_q        <= '0;
            bist_read_q        <= 1'b0;
            noncoherent_read_q <= '0;
            second_read_q      <= '0;
        end else begin
            bank_read_q        <= read_banks;
            bist_read_q        <= bist_men && bist_ren;
            noncoherent_read_q <= {noncoherent_read_q[0], noncoherent_grant};
            second_read_q      <= {second_read_q[0], second_valid};
        end
    end

    assign clock_request = read_any || bank_read_q != '0 || bist_read_q || noncoherent_read_q != '0 ||
                           second_read_q != '0 || bist_sel || function_test || bank_request != '0;

    // =========================================================================
    // Select
    // =========================================================================

    // Each reader's words are selected from the capture registers two cycles
    // after its read, and its output registers clock in that cycle only.
    logic noncoherent_clk;
    logic second_clk;

    demod_clock_gate u_noncoherent_data_gate (
        .clk       (clk),
        .enable    (!rst_n || noncoherent_read_q[1]),
        .test_mode (test_mode),
        .gated_clk (noncoherent_clk)
    );

    demod_clock_gate u_second_data_gate (
        .clk       (clk),
        .enable    (!rst_n || second_read_q[1]),
        .test_mode (test_mode),
        .gated_clk (second_clk)
    );

    always_ff @(posedge noncoherent_clk or negedge rst_n) begin
        if (!rst_n) begin
            noncoherent_data <= '0;
        end else begin
            noncoherent_data[0] <= capture[noncoherent_select_a];
            noncoherent_data[1] <= capture[noncoherent_select_b];
        end
    end

    always_ff @(posedge second_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_data <= '0;
        end else begin
            second_data[0] <= capture[second_select_a];
            second_data[1] <= capture[second_select_b];
        end
    end

    // =========================================================================
    // Assertions
    // =========================================================================

    read_stall_never_set : assert property (
        @(posedge clk) disable iff (!rst_n)
        !read_stall
    );

endmodule
