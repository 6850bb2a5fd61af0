// =============================================================================
// demod_datapath.sv   Chip buffer, scheduler and the three passes
// =============================================================================

module demod_datapath #(
    parameter int POINTS_PER_CYCLE = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        word_valid,
    input  logic [23:0] word_data,
    input  logic        user_cmd_valid,
    input  logic        user_cmd_enable,
    input  logic [4:0]  user_cmd_user,
    input  logic        disable_all,
    input  logic [2:0]  gain_shift,
    input  logic [3:0]  soft_shift,
    output logic [23:0] user_enabled,
    output logic        violation_valid,
    output logic [4:0]  violation_user,
    output logic        overrun_valid,
    output logic        read_stall,
    output logic [2:0]  queue_peak,
    input  logic        queue_peak_clear,
    output logic        idle,
    output logic        result_valid,
    output logic [4:0]  result_user,
    output logic [1:0]  result_count,
    output logic [35:0] result_soft,
    input  logic        bist_sel,
    input  logic        bist_port_b,
    input  logic        bist_men_1p,
    input  logic        bist_men_2p,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_value,
    input  logic        bist_fail_clear,
    input  logic        function_test,
    input  logic        function_men,
    input  logic        function_check,
    input  logic [3:0]  function_lanes,
    input  logic [3:0]  function_expect,
    input  logic        function_expect_full,
    output logic [12:0] bist_fail,
    output logic        clock_request
);

    // =========================================================================
    // Chip write
    // =========================================================================

    logic [7:0]       write_valid;
    logic [7:0][26:0] write_entry;
    logic [7:0]       write_grant;
    logic             command_valid;
    logic [4:0]       command_user;
    logic             disable_all_now;
    logic             completion_valid;
    logic [4:0]       completion_user;
    logic [4:0]       completion_start_word;
    logic [3:0]       completion_peak_bits;
    logic [1:0]       completion_count;
    logic             guard_valid;
    logic [4:0]       guard_user;
    logic [4:0]       guard_word;
    logic             write_idle;
    logic             write_request;

    demod_chip_write u_chip_write (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_mode             (test_mode),
        .word_valid            (word_valid),
        .word_data             (word_data),
        .user_cmd_valid        (user_cmd_valid),
        .user_cmd_enable       (user_cmd_enable),
        .user_cmd_user         (user_cmd_user),
        .disable_all           (disable_all),
        .queue_peak_clear      (queue_peak_clear),
        .write_valid           (write_valid),
        .write_entry           (write_entry),
        .write_grant           (write_grant),
        .user_enabled          (user_enabled),
        .violation_valid       (violation_valid),
        .violation_user        (violation_user),
        .queue_peak            (queue_peak),
        .command_valid         (command_valid),
        .command_user          (command_user),
        .disable_all_now       (disable_all_now),
        .completion_valid      (completion_valid),
        .completion_user       (completion_user),
        .completion_start_word (completion_start_word),
        .completion_peak_bits  (completion_peak_bits),
        .completion_count      (completion_count),
        .guard_valid           (guard_valid),
        .guard_user            (guard_user),
        .guard_word            (guard_word),
        .idle                  (write_idle),
        .clock_request         (write_request)
    );

    // =========================================================================
    // Scheduler
    // =========================================================================

    logic        noncoherent_active;
    logic        noncoherent_start;
    logic [8:0]  noncoherent_base;
    logic [2:0]  noncoherent_user_low;
    logic [4:0]  noncoherent_start_word;
    logic [3:0]  noncoherent_peak_bits;
    logic        decision_valid;
    logic [5:0]  decision;
    logic        remodulation_active;
    logic        remodulation_start;
    logic [4:0]  second_user;
    logic [8:0]  second_base;
    logic [4:0]  second_start_word;
    logic [5:0]  second_decision;
    logic        second_direct;
    logic        remodulation_reads_done;
    logic        remodulation_gains_done;
    logic        coherent_active;
    logic        coherent_start;
    logic        coherent_reads_done;
    logic        coherent_result_valid;
    logic [35:0] coherent_result_soft;
    logic        commit_start;
    logic [4:0]  commit_user;
    logic        commit_done;
    logic        scheduler_busy;
    logic        scheduler_request;

    demod_scheduler u_scheduler (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .test_mode               (test_mode),
        .completion_valid        (completion_valid),
        .completion_user         (completion_user),
        .completion_start_word   (completion_start_word),
        .completion_peak_bits    (completion_peak_bits),
        .completion_count        (completion_count),
        .command_valid           (command_valid),
        .command_user            (command_user),
        .violation_valid         (violation_valid),
        .violation_user          (violation_user),
        .guard_valid             (guard_valid),
        .guard_user              (guard_user),
        .guard_word              (guard_word),
        .disable_all             (disable_all_now),
        .noncoherent_active      (noncoherent_active),
        .noncoherent_start       (noncoherent_start),
        .noncoherent_base        (noncoherent_base),
        .noncoherent_user_low    (noncoherent_user_low),
        .noncoherent_start_word  (noncoherent_start_word),
        .noncoherent_peak_bits   (noncoherent_peak_bits),
        .decision_valid          (decision_valid),
        .decision                (decision),
        .remodulation_active     (remodulation_active),
        .remodulation_start      (remodulation_start),
        .second_user             (second_user),
        .second_base             (second_base),
        .second_start_word       (second_start_word),
        .second_decision         (second_decision),
        .second_direct           (second_direct),
        .remodulation_reads_done (remodulation_reads_done),
        .remodulation_gains_done (remodulation_gains_done),
        .coherent_active         (coherent_active),
        .coherent_start          (coherent_start),
        .coherent_reads_done     (coherent_reads_done),
        .coherent_result_valid   (coherent_result_valid),
        .coherent_result_soft    (coherent_result_soft),
        .commit_start            (commit_start),
        .commit_user             (commit_user),
        .commit_done             (commit_done),
        .overrun_valid           (overrun_valid),
        .result_valid            (result_valid),
        .result_user             (result_user),
        .result_count            (result_count),
        .result_soft             (result_soft),
        .busy                    (scheduler_busy),
        .clock_request           (scheduler_request)
    );

    assign idle = write_idle && !scheduler_busy;

    // =========================================================================
    // Chip buffer
    // =========================================================================

    logic             noncoherent_valid;
    logic [7:0]       noncoherent_bank_a;
    logic [7:0]       noncoherent_bank_b;
    logic [8:0]       noncoherent_address_a;
    logic [8:0]       noncoherent_address_b;
    logic             noncoherent_grant;
    logic [2:0]       noncoherent_select_a;
    logic [2:0]       noncoherent_select_b;
    logic [1:0][63:0] noncoherent_data;

    logic             remodulation_valid;
    logic [7:0]       remodulation_bank_a;
    logic [7:0]       remodulation_bank_b;
    logic [8:0]       remodulation_address_a;
    logic [8:0]       remodulation_address_b;
    logic [2:0]       remodulation_select_a;
    logic [2:0]       remodulation_select_b;

    logic             coherent_valid;
    logic [7:0]       coherent_bank_a;
    logic [7:0]       coherent_bank_b;
    logic [8:0]       coherent_address_a;
    logic [8:0]       coherent_address_b;
    logic [2:0]       coherent_select_a;
    logic [2:0]       coherent_select_b;

    logic [1:0][63:0] second_data;
    logic             buffer_request;
    logic             noncoherent_request;
    logic             remodulation_request;

    // Remodulation and the coherent pass never read in the same cycle, and
    // an idle reader drives zeros, so their requests merge by OR.
    demod_chip_buffer u_chip_buffer (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_mode             (test_mode),
        .noncoherent_valid     (noncoherent_valid),
        .noncoherent_bank_a    (noncoherent_bank_a),
        .noncoherent_bank_b    (noncoherent_bank_b),
        .noncoherent_address_a (noncoherent_address_a),
        .noncoherent_address_b (noncoherent_address_b),
        .noncoherent_grant     (noncoherent_grant),
        .noncoherent_select_a  (noncoherent_select_a),
        .noncoherent_select_b  (noncoherent_select_b),
        .noncoherent_data      (noncoherent_data),
        .second_valid          (remodulation_valid || coherent_valid),
        .second_bank_a         (remodulation_bank_a | coherent_bank_a),
        .second_bank_b         (remodulation_bank_b | coherent_bank_b),
        .second_address_a      ((remodulation_valid ? remodulation_address_a : 9'd0) |
                                (coherent_valid ? coherent_address_a : 9'd0)),
        .second_address_b      ((remodulation_valid ? remodulation_address_b : 9'd0) |
                                (coherent_valid ? coherent_address_b : 9'd0)),
        .second_select_a       (remodulation_select_a | coherent_select_a),
        .second_select_b       (remodulation_select_b | coherent_select_b),
        .second_data           (second_data),
        .write_valid           (write_valid),
        .write_entry           (write_entry),
        .write_grant           (write_grant),
        .read_stall            (read_stall),
        .bist_sel              (bist_sel),
        .bist_men              (bist_men_1p),
        .bist_wen              (bist_wen),
        .bist_ren              (bist_ren),
        .bist_addr             (bist_addr),
        .bist_value            (bist_value),
        .bist_fail_clear       (bist_fail_clear),
        .function_test         (function_test),
        .function_men          (function_men),
        .function_check        (function_check),
        .function_lanes        (function_lanes),
        .function_expect       (function_expect),
        .bist_fail             (bist_fail[7:0]),
        .clock_request         (buffer_request)
    );

    // =========================================================================
    // Noncoherent pass
    // =========================================================================

    demod_noncoherent u_noncoherent (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .active            (noncoherent_active),
        .start             (noncoherent_start),
        .user_base         (noncoherent_base),
        .user_low          (noncoherent_user_low),
        .start_word        (noncoherent_start_word),
        .peak_bits         (noncoherent_peak_bits),
        .request_valid     (noncoherent_valid),
        .request_bank_a    (noncoherent_bank_a),
        .request_bank_b    (noncoherent_bank_b),
        .request_address_a (noncoherent_address_a),
        .request_address_b (noncoherent_address_b),
        .grant             (noncoherent_grant),
        .select_a          (noncoherent_select_a),
        .select_b          (noncoherent_select_b),
        .buffer_data       (noncoherent_data),
        .decision_valid    (decision_valid),
        .decision          (decision),
        .bist_sel          (bist_sel),
        .bist_port_b       (bist_port_b),
        .bist_men          (bist_men_2p),
        .bist_wen          (bist_wen),
        .bist_ren          (bist_ren),
        .bist_addr         (bist_addr),
        .bist_value        (bist_value),
        .bist_fail_clear   (bist_fail_clear),
        .function_test     (function_test),
        .function_men      (function_men),
        .function_check    (function_check),
        .function_expect   (function_expect_full),
        .bist_fail         (bist_fail[11:8]),
        .clock_request     (noncoherent_request)
    );

    // =========================================================================
    // Remodulation
    // =========================================================================

    logic [7:0][31:0] gains;
    logic [7:0]       gains_ready;

    demod_remodulation u_remodulation (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .active            (remodulation_active),
        .start             (remodulation_start),
        .user              (second_user),
        .user_base         (second_base),
        .start_word        (second_start_word),
        .decision          (second_decision),
        .direct            (second_direct),
        .gain_shift        (gain_shift),
        .request_valid     (remodulation_valid),
        .request_bank_a    (remodulation_bank_a),
        .request_bank_b    (remodulation_bank_b),
        .request_address_a (remodulation_address_a),
        .request_address_b (remodulation_address_b),
        .reads_done        (remodulation_reads_done),
        .select_a          (remodulation_select_a),
        .select_b          (remodulation_select_b),
        .buffer_data       (second_data),
        .gains_done        (remodulation_gains_done),
        .gains             (gains),
        .gains_ready       (gains_ready),
        .commit_start      (commit_start),
        .commit_user       (commit_user),
        .commit_done       (commit_done),
        .bist_sel          (bist_sel),
        .bist_men          (bist_men_1p),
        .bist_wen          (bist_wen),
        .bist_ren          (bist_ren),
        .bist_addr         (bist_addr),
        .bist_value        (bist_value),
        .bist_fail_clear   (bist_fail_clear),
        .function_test     (function_test),
        .function_men      (function_men),
        .function_check    (function_check),
        .function_expect   (function_expect_full),
        .bist_fail         (bist_fail[12]),
        .clock_request     (remodulation_request)
    );

    // =========================================================================
    // Coherent pass
    // =========================================================================

    demod_coherent u_coherent (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .active            (coherent_active),
        .start             (coherent_start),
        .user_base         (second_base),
        .user_low          (second_user[2:0]),
        .start_word        (second_start_word),
        .soft_shift        (soft_shift),
        .gains             (gains),
        .gains_ready       (gains_ready),
        .request_valid     (coherent_valid),
        .request_bank_a    (coherent_bank_a),
        .request_bank_b    (coherent_bank_b),
        .request_address_a (coherent_address_a),
        .request_address_b (coherent_address_b),
        .reads_done        (coherent_reads_done),
        .select_a          (coherent_select_a),
        .select_b          (coherent_select_b),
        .buffer_data       (second_data),
        .result_valid      (coherent_result_valid),
        .result_soft       (coherent_result_soft)
    );

    // =========================================================================
    // Clock request
    // =========================================================================

    // The block's gate stops every register and memory of the datapath. A
    // unit asks for the clock in each cycle in which its own gates are open,
    // its flags outside them may change, or one of its memories is accessed.
    assign clock_request = write_request || scheduler_request || buffer_request || noncoherent_request ||
                           remodulation_request || coherent_active;

    // =========================================================================
    // Assertions
    // =========================================================================

    // The passes are built for eight points per cycle only.
    eight_points_per_cycle : assert property (
        @(posedge clk) POINTS_PER_CYCLE == 8
    );

    one_second_reader : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(remodulation_valid && coherent_valid)
    );

endmodule
