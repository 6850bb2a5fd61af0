// ============================================================================
// demod_reset_tb.sv   Testbench of the reset release times
// ============================================================================

`timescale 1ns/1ps

module demod_reset_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int OPCODE_WRITE = 1;
    localparam int OPCODE_READ  = 2;

    localparam int REG_GAIN_SHIFT         = 8'h01;
    localparam int REG_USER_CONTROL       = 8'h03;
    localparam int REG_STATUS             = 8'h05;
    localparam int REG_READ_REFUSED_COUNT = 8'h09;

    localparam int GAIN_SHIFT_RESET = 3;
    localparam int GAIN_SHIFT_SET   = 5;
    localparam int STATUS_INGRESS   = 9;

    localparam int  USERS    = 24;
    localparam real RESET_NS = 200.0;

    // Reads of unlisted addresses from this one up number the words that
    // must be dropped.
    localparam int TAG_ADDRESS = 8'h80;

    localparam int CASES = 6;

    localparam int CORE_ALONE     = 0;
    localparam int INGRESS_ALONE  = 1;
    localparam int CORE_LAST      = 2;
    localparam int INGRESS_LAST   = 3;
    localparam int CORE_DURING    = 4;
    localparam int INGRESS_DURING = 5;

    localparam string CASE_NAME [CASES] = '{
        "core reset alone",
        "ingress reset alone",
        "both, core released last or together",
        "both, ingress released last",
        "core reset during ingress handshake",
        "ingress reset during core handshake"
    };

    // Interface specification limits in ns
    localparam real LIMIT_EARLIEST [CASES] = '{110.0, 130.0, 110.0, 110.0, 110.0, 110.0};
    localparam real LIMIT_LATEST   [CASES] = '{139.0, 183.0, 213.0, 213.0, 213.0, 213.0};

    // Float rounding of the edge times only
    localparam real TOLERANCE_NS = 0.001;

    // ========================================================================
    // Clocks and the block
    // ========================================================================

    real core_period_ns = 8.333;
    real ing_period_ns  = 10.172;
    real ing_phase_ns   = 3.719;
    int  grid           = 32;
    string group        = "all";

    logic        core_clk   = 1'b0;
    logic        ing_clk    = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        ing_rst_n  = 1'b1;
    logic        ing_valid  = 1'b0;
    logic [24:0] ing_data   = '0;
    logic        dec_ready  = 1'b1;
    logic        scan_en    = 1'b0;
    logic        test_mode  = 1'b0;
    logic [7:0]  scan_in    = '0;
    wire         dec_valid;
    wire  [43:0] dec_data;
    wire  [7:0]  scan_out;

    demod dut (
        .ing_clk    (ing_clk),
        .ing_rst_n  (ing_rst_n),
        .ing_valid  (ing_valid),
        .ing_data   (ing_data),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .dec_valid  (dec_valid),
        .dec_ready  (dec_ready),
        .dec_data   (dec_data),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // The high phase is rounded to the picosecond and the low phase takes
    // the rest, so that both periods stay exact and the release phases can
    // be computed ahead.
    initial begin
        real high_ns;
        void'($value$plusargs("period_ns=%f", core_period_ns));
        high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
        forever begin
            #(high_ns);
            core_clk = 1'b1;
            #(core_period_ns - high_ns);
            core_clk = 1'b0;
        end
    end

    initial begin
        real high_ns;
        high_ns = $floor(ing_period_ns * 500.0 + 0.5) / 1000.0;
        #(ing_phase_ns);
        forever begin
            #(high_ns);
            ing_clk = 1'b1;
            #(ing_period_ns - high_ns);
            ing_clk = 1'b0;
        end
    end

    real core_rise_ns = 0.0;
    real ing_rise_ns  = 0.0;

    always @(posedge core_clk)
        core_rise_ns = $realtime;

    always @(posedge ing_clk)
        ing_rise_ns = $realtime;

    // ========================================================================
    // Failures and watchdog
    // ========================================================================

    int failures = 0;

    function automatic void fail(string reason);
        failures++;
        if (failures <= 20)
            $display("BENCH FAIL %0.3f ns: %s", $realtime, reason);
    endfunction

    task automatic finish_run();
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d failed checks", failures);
            $error("%0d failed checks", failures);
        end
        $finish;
    endtask

    real watchdog_ns = 1.0e6;

    initial begin
        #(1.0);
        #(watchdog_ns);
        fail("watchdog: the run did not finish in time");
        finish_run();
    end

    // ========================================================================
    // Ingress and output
    // ========================================================================

    function automatic logic [24:0] config_word(int opcode, int address, int data);
        return {1'b1, 4'(opcode), 8'(address), 12'(data)};
    endfunction

    // Words are driven at the falling edge of ing_clk, half a cycle from the
    // edge that samples them.
    task automatic send(logic [24:0] word);
        @(negedge ing_clk);
        ing_valid = 1'b1;
        ing_data  = word;
    endtask

    task automatic write_register(int address, int data);
        send(config_word(OPCODE_WRITE, address, data));
    endtask

    task automatic pause(int cycles);
        repeat (cycles) begin
            @(negedge ing_clk);
            ing_valid = 1'b0;
        end
    endtask

    logic [43:0] replies [$];

    always @(posedge core_clk) begin
        if (!core_rst_n && dec_valid !== 1'b0)
            fail("dec_valid is not low during a core reset");
        if (core_rst_n && dec_valid === 1'b1 && dec_ready) begin
            if (dec_data[43] === 1'b1)
                replies.push_back(dec_data);
            else
                fail($sformatf("result word 0x%011h without data words", dec_data));
        end
    end

    // Reads three ingress cycles apart, so that the reply queue never refuses
    // one, and their replies in order
    task automatic read_registers(int addresses [], output logic [23:0] values []);
        int waited;
        values = new[addresses.size()];
        foreach (addresses[index]) begin
            send(config_word(OPCODE_READ, addresses[index], 0));
            pause(2);
        end
        waited = 0;
        while (replies.size() < addresses.size() && waited < 400) begin
            @(posedge core_clk);
            waited++;
        end
        foreach (addresses[index]) begin
            logic [43:0] reply;
            values[index] = 'x;
            if (replies.size() == 0) begin
                fail($sformatf("no reply to the read of register 0x%02h", addresses[index]));
            end else begin
                reply = replies.pop_front();
                if (reply[31:24] != 8'(addresses[index]))
                    fail($sformatf("reply of address 0x%02h to the read of register 0x%02h", reply[31:24],
                                   addresses[index]));
                else
                    values[index] = reply[23:0];
            end
        end
    endtask

    // ========================================================================
    // Release timing
    // ========================================================================

    function automatic real fraction(real value);
        return value - $floor(value);
    endfunction

    // Derived earliest and latest times of each case, in ns
    function automatic real derived_earliest(int kind);
        case (kind)
            CORE_ALONE, CORE_DURING:   return 11.0 * core_period_ns + 2.0 * ing_period_ns;
            INGRESS_ALONE,
            INGRESS_DURING:            return 13.0 * ing_period_ns;
            CORE_LAST:                 return 4.0 * core_period_ns + 12.0 * ing_period_ns;
            default:                   return 14.0 * ing_period_ns;
        endcase
    endfunction

    function automatic real round_trip_lag();
        return 5.0 * core_period_ns - 2.0 * ing_period_ns;
    endfunction

    function automatic real derived_latest(int kind, real lag_ns);
        case (kind)
            CORE_ALONE:     return 12.0 * core_period_ns + 3.0 * ing_period_ns;
            INGRESS_ALONE:  return 15.0 * ing_period_ns;
            INGRESS_LAST:   return lag_ns < round_trip_lag() ? 18.0 * core_period_ns + 3.0 * ing_period_ns
                                                             : 16.0 * ing_period_ns;
            INGRESS_DURING: return 16.0 * ing_period_ns;
            default:        return 18.0 * core_period_ns + 3.0 * ing_period_ns;
        endcase
    endfunction

    // Lag between the two releases, or from the first release to the
    // second assertion, drawn evenly over the case's span. A quarter of the
    // trials of the core released last release both together.
    function automatic real trial_lag(int kind, int trial);
        real spread;
        spread = fraction(0.5 + trial * 0.6180339887);
        case (kind)
            CORE_LAST:      return trial % 4 == 0 ? 0.0 : 100.0 * (1.0 - spread);
            INGRESS_LAST:   return 100.0 * (1.0 - spread);
            CORE_DURING:    return 13.0 * ing_period_ns * spread;
            INGRESS_DURING: return (11.0 * core_period_ns + 2.0 * ing_period_ns) * spread;
            default:        return 0.0;
        endcase
    endfunction

    // Time from the first assertion to the later release
    function automatic real lead_time(int kind, real lag_ns);
        case (kind)
            CORE_ALONE, INGRESS_ALONE: return RESET_NS;
            CORE_LAST, INGRESS_LAST:   return RESET_NS + lag_ns;
            default:                   return 2.0 * RESET_NS + lag_ns;
        endcase
    endfunction

    // The later release falls at the centre of core phase cell row and
    // inside ingress phase cell column, at least 10 ps from an ingress edge,
    // and no earlier than earliest_ns.
    function automatic real release_time(int row, int column, real earliest_ns);
        real release_ns;
        real phase;
        release_ns = core_rise_ns + (row + 0.5) / grid * core_period_ns;
        while (release_ns < earliest_ns)
            release_ns += core_period_ns;
        forever begin
            phase = fraction((release_ns - ing_rise_ns) / ing_period_ns);
            if (phase >= real'(column) / grid && phase < real'(column + 1) / grid &&
                phase * ing_period_ns > 0.01 && (1.0 - phase) * ing_period_ns > 0.01)
                return release_ns;
            release_ns += core_period_ns;
        end
    endfunction

    task automatic wait_until(real time_ns);
        if (time_ns > $realtime)
            #(time_ns - $realtime);
    endtask

    // Both resets in the order of the case, with the later release at
    // release_ns
    task automatic apply_resets(int kind, real lag_ns, real release_ns);
        real first_ns;
        first_ns = release_ns - lead_time(kind, lag_ns);
        wait_until(first_ns);
        case (kind)
            CORE_ALONE: begin
                core_rst_n = 1'b0;
                wait_until(release_ns);
                core_rst_n = 1'b1;
            end
            INGRESS_ALONE: begin
                ing_rst_n = 1'b0;
                wait_until(release_ns);
                ing_rst_n = 1'b1;
            end
            CORE_LAST: begin
                core_rst_n = 1'b0;
                ing_rst_n  = 1'b0;
                wait_until(release_ns - lag_ns);
                ing_rst_n = 1'b1;
                wait_until(release_ns);
                core_rst_n = 1'b1;
            end
            INGRESS_LAST: begin
                core_rst_n = 1'b0;
                ing_rst_n  = 1'b0;
                wait_until(release_ns - lag_ns);
                core_rst_n = 1'b1;
                wait_until(release_ns);
                ing_rst_n = 1'b1;
            end
            CORE_DURING: begin
                ing_rst_n = 1'b0;
                wait_until(first_ns + RESET_NS);
                ing_rst_n = 1'b1;
                wait_until(release_ns - RESET_NS);
                core_rst_n = 1'b0;
                wait_until(release_ns);
                core_rst_n = 1'b1;
            end
            INGRESS_DURING: begin
                core_rst_n = 1'b0;
                wait_until(first_ns + RESET_NS);
                core_rst_n = 1'b1;
                wait_until(release_ns - RESET_NS);
                ing_rst_n = 1'b0;
                wait_until(release_ns);
                ing_rst_n = 1'b1;
            end
        endcase
    endtask

    // From the first assertion on a word is sent in every ingress cycle.
    // Up to the later release each is a read of an unlisted address, which
    // must be dropped. From the release on, word j enables user j, so that
    // USER_CONTROL afterwards shows which of them were taken.
    real sampled_ns [USERS];

    task automatic drive_stream(real first_ns, real release_ns);
        int tag;
        int user;
        real rise_ns;
        tag  = 0;
        user = 0;
        wait_until(first_ns);
        while (user < USERS) begin
            @(negedge ing_clk);
            rise_ns = ing_rise_ns + ing_period_ns;
            ing_valid = 1'b1;
            if (rise_ns < release_ns) begin
                ing_data = config_word(OPCODE_READ, TAG_ADDRESS + tag % 128, 0);
                tag++;
            end else begin
                ing_data = config_word(OPCODE_WRITE, REG_USER_CONTROL, 32 | user);
                sampled_ns[user] = rise_ns;
                user++;
            end
        end
        pause(1);
    endtask

    // ========================================================================
    // Trials
    // ========================================================================

    real shortest    [CASES];
    real longest     [CASES];
    int  trials      [CASES];
    int  flagged     [CASES];
    real flag_lag    [2][2];
    real split_range [2][2];

    // One release of a case at one phase cell
    task automatic run_trial(int kind, int row, int column);
        int          trial;
        real         lag_ns;
        real         release_ns;
        real         delay_ns;
        real         earliest_ns;
        real         latest_ns;
        int          first;
        bit          flag;
        logic [23:0] values [];
        logic [23:0] enabled;
        logic [23:0] expected_enabled;
        string       where;

        trial  = row * grid + column;
        lag_ns = trial_lag(kind, trial);

        // Known state ahead of the reset. STATUS is left as it is before a
        // core reset alone, which follows an ingress reset and must clear the
        // flag that it set.
        write_register(REG_GAIN_SHIFT, GAIN_SHIFT_SET);
        write_register(REG_READ_REFUSED_COUNT, 0);
        if (kind != CORE_ALONE)
            write_register(REG_STATUS, 0);
        pause(1);
        replies.delete();

        release_ns = release_time(row, column, $realtime + 200.0 + lead_time(kind, lag_ns));
        where = $sformatf("%s, lag %0.2f ns, release at core phase %0.3f, ingress phase %0.3f", CASE_NAME[kind],
                          lag_ns, fraction((release_ns - core_rise_ns) / core_period_ns),
                          fraction((release_ns - ing_rise_ns) / ing_period_ns));
        fork
            apply_resets(kind, lag_ns, release_ns);
            drive_stream(release_ns - lead_time(kind, lag_ns), release_ns);
        join

        // Words up to the release
        foreach (replies[index])
            fail($sformatf("%s: read 0x%02h ahead of the release was taken", where, replies[index][31:24]));
        replies.delete();
        read_registers('{REG_USER_CONTROL, REG_STATUS, REG_GAIN_SHIFT, REG_READ_REFUSED_COUNT}, values);
        if (values[3] !== 24'd0)
            fail($sformatf("%s: %0d reads refused", where, values[3]));

        // First word taken after the release
        enabled = values[0];
        first = -1;
        for (int user = USERS - 1; user >= 0; user--)
            if (enabled[user] === 1'b1)
                first = user;
        expected_enabled = '0;
        if (first >= 0)
            for (int user = first; user < USERS; user++)
                expected_enabled[user] = 1'b1;
        if (first < 0) begin
            fail($sformatf("%s: no word taken within %0d ingress cycles of the release", where, USERS));
            return;
        end
        if (enabled !== expected_enabled)
            fail($sformatf("%s: USER_CONTROL 0x%06h, words are not taken from the first one on", where, enabled));

        delay_ns    = sampled_ns[first] - release_ns;
        earliest_ns = derived_earliest(kind);
        latest_ns   = derived_latest(kind, lag_ns);
        if (delay_ns < LIMIT_EARLIEST[kind] || delay_ns > LIMIT_LATEST[kind])
            fail($sformatf("%s: first word taken after %0.3f ns, outside the interface limits of %0.0f to %0.0f ns",
                           where, delay_ns, LIMIT_EARLIEST[kind], LIMIT_LATEST[kind]));
        if (delay_ns < earliest_ns - TOLERANCE_NS || delay_ns > latest_ns + TOLERANCE_NS)
            fail($sformatf("%s: first word taken after %0.3f ns, outside the derived %0.3f to %0.3f ns", where,
                           delay_ns, earliest_ns, latest_ns));

        // Registers and the ingress reset flag. An ingress reset during the
        // core handshake is reported only when the core had opened already,
        // and then takes the path of an ingress reset alone.
        flag = values[1][STATUS_INGRESS];
        if (values[2] !== 24'(kind == INGRESS_ALONE ? GAIN_SHIFT_SET : GAIN_SHIFT_RESET))
            fail($sformatf("%s: GAIN_SHIFT %0d after the reset", where, values[2]));
        if (kind == INGRESS_DURING) begin
            if (values[1] & ~(24'd1 << STATUS_INGRESS))
                fail($sformatf("%s: STATUS 0x%03h", where, values[1]));
            if (flag && (delay_ns < derived_earliest(INGRESS_ALONE) - TOLERANCE_NS ||
                         delay_ns > derived_latest(INGRESS_ALONE, 0.0) + TOLERANCE_NS))
                fail($sformatf("%s: STATUS.ingress_reset set, but the first word taken after %0.3f ns", where,
                               delay_ns));
            if (!flag && (delay_ns < derived_earliest(INGRESS_LAST) - TOLERANCE_NS ||
                          delay_ns > derived_latest(INGRESS_LAST, RESET_NS) + TOLERANCE_NS))
                fail($sformatf("%s: STATUS.ingress_reset clear, but the first word taken after %0.3f ns", where,
                               delay_ns));
            if (flag_lag[flag][0] > lag_ns)
                flag_lag[flag][0] = lag_ns;
            if (flag_lag[flag][1] < lag_ns)
                flag_lag[flag][1] = lag_ns;
        end else if (values[1] !== 24'(kind == INGRESS_ALONE) << STATUS_INGRESS) begin
            fail($sformatf("%s: STATUS 0x%03h, expected 0x%03h", where, values[1],
                           24'(kind == INGRESS_ALONE) << STATUS_INGRESS));
        end

        // Range of the case
        trials[kind]++;
        flagged[kind] += flag;
        if (delay_ns < shortest[kind])
            shortest[kind] = delay_ns;
        if (delay_ns > longest[kind])
            longest[kind] = delay_ns;
        if (kind == INGRESS_LAST) begin
            int side;
            side = lag_ns < round_trip_lag() ? 0 : 1;
            if (delay_ns < split_range[side][0])
                split_range[side][0] = delay_ns;
            if (delay_ns > split_range[side][1])
                split_range[side][1] = delay_ns;
        end
        if ($test$plusargs("verbose"))
            $display("%s: %0.3f ns, STATUS.ingress_reset %0d", where, delay_ns, flag);
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    function automatic string label(int kind);
        string text;
        text = {CASE_NAME[kind], ":"};
        while (text.len() < 38)
            text = {text, " "};
        return text;
    endfunction

    // The cases of a group run in turn at each phase cell. The ingress reset
    // alone comes first, so that the core reset alone after it starts with
    // STATUS.ingress_reset set.
    initial begin
        int selected [$];

        void'($value$plusargs("grid=%d", grid));
        void'($value$plusargs("group=%s", group));
        case (group)
            "alone":  selected = '{INGRESS_ALONE, CORE_ALONE};
            "both":   selected = '{CORE_LAST, INGRESS_LAST};
            "during": selected = '{CORE_DURING, INGRESS_DURING};
            "all":    selected = '{INGRESS_ALONE, CORE_ALONE, CORE_LAST, INGRESS_LAST, CORE_DURING, INGRESS_DURING};
            default: begin
                fail($sformatf("unknown group %s", group));
                finish_run();
            end
        endcase
        watchdog_ns = 6000.0 * grid * grid * selected.size();
        $display("reset bench: %s, %0d x %0d phase cells, core period %0.3f ns, ingress period %0.3f ns", group,
                 grid, grid, core_period_ns, ing_period_ns);

        foreach (shortest[kind]) begin
            shortest[kind] = 1.0e9;
            longest[kind]  = -1.0;
        end
        foreach (flag_lag[flag]) begin
            flag_lag[flag][0]    = 1.0e9;
            flag_lag[flag][1]    = -1.0;
            split_range[flag][0] = 1.0e9;
            split_range[flag][1] = -1.0;
        end

        // Power-up
        core_rst_n = 1'b0;
        ing_rst_n  = 1'b0;
        #(RESET_NS + 100.0);
        core_rst_n = 1'b1;
        ing_rst_n  = 1'b1;
        #(600.0);

        for (int row = 0; row < grid; row++)
            for (int column = 0; column < grid; column++)
                foreach (selected[index])
                    run_trial(selected[index], row, column);

        // Ranges of the cases
        foreach (selected[index]) begin
            int kind;
            kind = selected[index];
            $display("resets: %s %5.1f to %5.1f ns, derived %5.1f to %5.1f ns, limits %3.0f to %3.0f ns, %0d releases, STATUS.ingress_reset in %0d",
                     label(kind), shortest[kind], longest[kind], derived_earliest(kind),
                     derived_latest(kind, 0.0), LIMIT_EARLIEST[kind], LIMIT_LATEST[kind], trials[kind],
                     flagged[kind]);
            if (kind == INGRESS_LAST)
                $display("resets: %s %5.1f to %5.1f ns below a lag of %0.1f ns, %0.1f to %0.1f ns from it (derived latest %0.1f ns)",
                         label(kind), split_range[0][0], split_range[0][1], round_trip_lag(),
                         split_range[1][0], split_range[1][1], derived_latest(kind, RESET_NS));
            if (kind == INGRESS_DURING) begin
                $display("resets: %s STATUS.ingress_reset clear at lags %0.1f to %0.1f ns, set at %0.1f to %0.1f ns",
                         label(kind), flag_lag[0][0], flag_lag[0][1], flag_lag[1][0], flag_lag[1][1]);
                if (flagged[kind] == 0 || flagged[kind] == trials[kind])
                    fail($sformatf("%s: the core was %s in every release", CASE_NAME[kind],
                                   flagged[kind] == 0 ? "still holding" : "already open"));
            end
        end
        finish_run();
    end

endmodule
