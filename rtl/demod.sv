// =============================================================================
// demod.sv   Reverse-link Walsh demodulator block top
// =============================================================================

module demod (
    input  logic        ing_clk,
    input  logic        ing_rst_n,
    input  logic        ing_valid,
    input  logic [24:0] ing_data,

    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        dec_valid,
    input  logic        dec_ready,
    output logic [43:0] dec_data,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int FIFO_DEPTH = 8;
    localparam int FIFO_INDEX = $clog2(FIFO_DEPTH);

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    logic ing_reset_n;
    logic core_reset_n;

    demod_reset_sync u_ing_reset_sync (
        .clk       (ing_clk),
        .rst_n_pin (ing_rst_n),
        .test_mode (test_mode),
        .rst_n     (ing_reset_n)
    );

    demod_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_pin (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_reset_n)
    );

    // -------------------------------------------------------------------------
    // Ingress and clock-crossing FIFO
    // -------------------------------------------------------------------------

    logic                  fifo_write_enable;
    logic [FIFO_INDEX-1:0] fifo_write_address;
    logic [24:0]           fifo_write_data;
    logic [FIFO_INDEX:0]   fifo_write_gray;
    logic [FIFO_INDEX-1:0] fifo_read_address;
    logic [24:0]           fifo_read_data;
    logic                  ingress_hold;
    logic                  ingress_ack;
    logic                  core_hold;
    logic                  core_hold_ack;

    demod_ingress #(
        .DEPTH (FIFO_DEPTH)
    ) u_ingress (
        .clk           (ing_clk),
        .rst_n         (ing_reset_n),
        .ing_valid     (ing_valid),
        .ing_data      (ing_data),
        .write_enable  (fifo_write_enable),
        .write_address (fifo_write_address),
        .write_data    (fifo_write_data),
        .write_gray    (fifo_write_gray),
        .core_hold     (core_hold),
        .ingress_ack   (ingress_ack),
        .ingress_hold  (ingress_hold),
        .core_hold_ack (core_hold_ack)
    );

    demod_ingress_fifo #(
        .DEPTH (FIFO_DEPTH),
        .WIDTH (25)
    ) u_fifo (
        .write_clk     (ing_clk),
        .test_mode     (test_mode),
        .write_enable  (fifo_write_enable),
        .write_address (fifo_write_address),
        .write_data    (fifo_write_data),
        .read_address  (fifo_read_address),
        .read_data     (fifo_read_data)
    );

    logic        word_valid;
    logic        config_valid;
    logic [23:0] fifo_word;
    logic        disable_all;
    logic        ingress_reset;

    demod_ingress_read #(
        .DEPTH (FIFO_DEPTH)
    ) u_ingress_read (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .test_mode     (test_mode),
        .write_gray    (fifo_write_gray),
        .read_address  (fifo_read_address),
        .read_data     (fifo_read_data),
        .ingress_hold  (ingress_hold),
        .core_hold_ack (core_hold_ack),
        .core_hold     (core_hold),
        .ingress_ack   (ingress_ack),
        .data_valid    (word_valid),
        .config_valid  (config_valid),
        .word          (fifo_word),
        .disable_all   (disable_all),
        .ingress_reset (ingress_reset)
    );

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    logic [2:0]  gain_shift;
    logic [3:0]  soft_shift;
    logic        user_cmd_valid;
    logic        user_cmd_enable;
    logic [4:0]  user_cmd_user;
    logic [23:0] user_enabled;
    logic        violation_valid;
    logic [4:0]  violation_user;
    logic        overrun_valid;
    logic        read_stall;
    logic [2:0]  queue_peak;
    logic        queue_peak_clear;
    logic        datapath_idle;
    logic        result_dropped;
    logic        output_empty;
    logic        reply_valid;
    logic [7:0]  reply_address;
    logic [23:0] reply_data;
    logic [1:0]  reply_count;
    logic        bist_start;
    logic        bist_running;
    logic        bist_done;
    logic        bist_pass;
    logic [12:0] bist_fail;
    logic        block_clk;
    logic        config_request;
    logic        bist_request;
    logic        datapath_request;
    logic        output_request;

    demod_config u_config (
        .clk              (block_clk),
        .rst_n            (core_reset_n),
        .test_mode        (test_mode),
        .config_valid     (config_valid),
        .config_opcode    (fifo_word[23:20]),
        .config_address   (fifo_word[19:12]),
        .config_data      (fifo_word[5:0]),
        .gain_shift       (gain_shift),
        .soft_shift       (soft_shift),
        .user_cmd_valid   (user_cmd_valid),
        .user_cmd_enable  (user_cmd_enable),
        .user_cmd_user    (user_cmd_user),
        .user_enabled     (user_enabled),
        .violation_valid  (violation_valid),
        .violation_user   (violation_user),
        .overrun_valid    (overrun_valid),
        .read_stall       (read_stall),
        .queue_peak       (queue_peak),
        .queue_peak_clear (queue_peak_clear),
        .result_dropped   (result_dropped),
        .ingress_reset    (ingress_reset),
        .datapath_idle    (datapath_idle),
        .output_empty     (output_empty),
        .reply_valid      (reply_valid),
        .reply_address    (reply_address),
        .reply_data       (reply_data),
        .reply_count      (reply_count),
        .bist_start       (bist_start),
        .bist_running     (bist_running),
        .bist_done        (bist_done),
        .bist_pass        (bist_pass),
        .bist_fail        (bist_fail),
        .clock_request    (config_request)
    );

    // -------------------------------------------------------------------------
    // Memory BIST
    // -------------------------------------------------------------------------

    logic       bist_sel;
    logic       bist_port_b;
    logic       bist_men_1p;
    logic       bist_men_2p;
    logic       bist_wen;
    logic       bist_ren;
    logic [8:0] bist_addr;
    logic       bist_value;
    logic       bist_fail_clear;
    logic       function_test;
    logic       function_men;
    logic       function_check;
    logic [3:0] function_lanes;
    logic [3:0] function_expect;
    logic       function_expect_full;

    demod_bist u_bist (
        .clk                  (block_clk),
        .rst_n                (core_reset_n),
        .test_mode            (test_mode),
        .start                (bist_start),
        .running              (bist_running),
        .done                 (bist_done),
        .pass                 (bist_pass),
        .bist_fail            (bist_fail),
        .bist_sel             (bist_sel),
        .bist_port_b          (bist_port_b),
        .bist_men_1p          (bist_men_1p),
        .bist_men_2p          (bist_men_2p),
        .bist_wen             (bist_wen),
        .bist_ren             (bist_ren),
        .bist_addr            (bist_addr),
        .bist_value           (bist_value),
        .bist_fail_clear      (bist_fail_clear),
        .function_test        (function_test),
        .function_men         (function_men),
        .function_check       (function_check),
        .function_lanes       (function_lanes),
        .function_expect      (function_expect),
        .function_expect_full (function_expect_full),
        .clock_request        (bist_request)
    );

    // -------------------------------------------------------------------------
    // Datapath
    // -------------------------------------------------------------------------

    logic        result_valid;
    logic [4:0]  result_user;
    logic [1:0]  result_count;
    logic [35:0] result_soft;

    demod_datapath u_datapath (
        .clk                  (block_clk),
        .rst_n                (core_reset_n),
        .test_mode            (test_mode),
        .word_valid           (word_valid),
        .word_data            (fifo_word),
        .user_cmd_valid       (user_cmd_valid),
        .user_cmd_enable      (user_cmd_enable),
        .user_cmd_user        (user_cmd_user),
        .disable_all          (disable_all),
        .gain_shift           (gain_shift),
        .soft_shift           (soft_shift),
        .user_enabled         (user_enabled),
        .violation_valid      (violation_valid),
        .violation_user       (violation_user),
        .overrun_valid        (overrun_valid),
        .read_stall           (read_stall),
        .queue_peak           (queue_peak),
        .queue_peak_clear     (queue_peak_clear),
        .idle                 (datapath_idle),
        .result_valid         (result_valid),
        .result_user          (result_user),
        .result_count         (result_count),
        .result_soft          (result_soft),
        .bist_sel             (bist_sel),
        .bist_port_b          (bist_port_b),
        .bist_men_1p          (bist_men_1p),
        .bist_men_2p          (bist_men_2p),
        .bist_wen             (bist_wen),
        .bist_ren             (bist_ren),
        .bist_addr            (bist_addr),
        .bist_value           (bist_value),
        .bist_fail_clear      (bist_fail_clear),
        .function_test        (function_test),
        .function_men         (function_men),
        .function_check       (function_check),
        .function_lanes       (function_lanes),
        .function_expect      (function_expect),
        .function_expect_full (function_expect_full),
        .bist_fail            (bist_fail),
        .clock_request        (datapath_request)
    );

    // -------------------------------------------------------------------------
    // Output queue
    // -------------------------------------------------------------------------

    demod_output_queue u_output_queue (
        .clk            (block_clk),
        .rst_n          (core_reset_n),
        .test_mode      (test_mode),
        .result_valid   (result_valid),
        .result_user    (result_user),
        .result_count   (result_count),
        .result_soft    (result_soft),
        .result_dropped (result_dropped),
        .reply_valid    (reply_valid),
        .reply_address  (reply_address),
        .reply_data     (reply_data),
        .reply_count    (reply_count),
        .empty          (output_empty),
        .dec_valid      (dec_valid),
        .dec_ready      (dec_ready),
        .dec_data       (dec_data),
        .clock_request  (output_request)
    );

    // -------------------------------------------------------------------------
    // Block clock gate
    // -------------------------------------------------------------------------

    // Only the FIFO read side and the reset synchronizer run on the free
    // core clock. Everything else, memories included, takes this gate near
    // the root, which opens in every cycle in which some unit asks for the
    // clock, so an idle block stops its whole core tree below the gate.
    demod_clock_gate u_block_gate (
        .clk       (core_clk),
        .enable    (!core_reset_n || config_request || bist_request || datapath_request || output_request),
        .test_mode (test_mode),
        .gated_clk (block_clk)
    );

    // -------------------------------------------------------------------------
    // Spare cells
    // -------------------------------------------------------------------------

    demod_spare_cells u_spare_cells (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .test_mode (test_mode)
    );

    // -------------------------------------------------------------------------
    // Scan
    // -------------------------------------------------------------------------

    // The chains are stitched in the layout, which replaces this tie.
    assign scan_out = '0;

endmodule
