// ============================================================================
// demod_queue_tb.sv   Testbench that fills a bank write queue
// ============================================================================

`timescale 1ns/1ps

module demod_queue_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int OPCODE_WRITE = 1;
    localparam int OPCODE_READ  = 2;

    localparam int REG_USER_CONTROL      = 8'h03;
    localparam int REG_VIOLATION         = 8'h04;
    localparam int REG_VIOLATION_COUNT   = 8'h07;
    localparam int REG_RESULT_DROP_COUNT = 8'h08;
    localparam int REG_OVERRUN_COUNT     = 8'h0A;
    localparam int REG_QUEUE_PEAK        = 8'h0C;

    localparam int TARGET_BANK = 3;
    localparam int W_CHIP      = 3;
    localparam int RESULTS     = 4;
    localparam int ENTRIES     = 4;

    // User W sends the well-behaved group whose bank 3 word waits at the
    // head of the queue. Each filler sends one word to bank 3 from ring
    // word 0. The stray user number is above 23, so its word is dropped
    // without status but still passes the chip write unit.
    localparam int USER_W     = 5;
    localparam int FILLER [4] = '{9, 10, 11, 12};
    localparam int STRAY_USER = 31;

    // Each early user sends one word to bank 3 and is disabled at once, so
    // that W's word moves on by one queue entry for each.
    localparam int EARLY_USER [3] = '{13, 14, 15};

    // In each case the noncoherent pass reads B's second symbol, whose
    // words wrap around the ring, while remodulation reads A's first
    // symbol, and bank 3 is then read in up to six cycles in a row. The gap
    // is the number of idle ingress cycles after the last group of A and B,
    // found in simulation, that brings W's bank 3 word just ahead of such a
    // run, so that the five words behind it arrive before the bank is free.
    // The gaps hold for the specified clock periods only. A case that misses
    // the full queue fails the run. The early words put W's word, and so
    // the tail of the full queue, on each of the four entries.
    localparam int CASES = 6;
    localparam int CASE_A     [CASES] = '{7, 2, 7, 6, 7, 7};
    localparam int CASE_B     [CASES] = '{0, 7, 0, 7, 0, 0};
    localparam int CASE_GAP   [CASES] = '{75, 83, 75, 82, 75, 75};
    localparam int CASE_EARLY [CASES] = '{0, 0, 1, 1, 2, 3};
    localparam int CASE_ENTRY [CASES] = '{3, 3, 0, 0, 1, 2};

    // ========================================================================
    // Clocks and the block
    // ========================================================================

    real core_period_ns = 8.333;
    real ing_period_ns  = 10.172;
    real ing_phase_ns   = 3.719;
    int  seed           = 1;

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

    // Both clocks stop during each reset and start again together, so every
    // run sees the same phase between them and meets the passes in the
    // same cycles.
    bit clocks_on = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever begin
            wait (clocks_on);
            while (clocks_on) begin
                #(core_period_ns / 2.0);
                core_clk = 1'b1;
                #(core_period_ns / 2.0);
                core_clk = 1'b0;
            end
        end
    end

    initial begin
        forever begin
            wait (clocks_on);
            #(ing_phase_ns);
            while (clocks_on) begin
                #(ing_period_ns / 2.0);
                ing_clk = 1'b1;
                #(ing_period_ns / 2.0);
                ing_clk = 1'b0;
            end
        end
    end

    // ========================================================================
    // Failures and watchdog
    // ========================================================================

    int failures = 0;

    function automatic void fail(string reason);
        failures++;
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

    initial begin
        #(150_000.0 * CASES);
        fail("watchdog: the run did not finish in time");
        finish_run();
    end

    // ========================================================================
    // Test data
    // ========================================================================

    function automatic int unsigned mix(int unsigned value);
        value = value ^ (value >> 16);
        value = value * 32'h7feb352d;
        value = value ^ (value >> 15);
        value = value * 32'h846ca68b;
        value = value ^ (value >> 16);
        return value;
    endfunction

    function automatic int unsigned draw(int user, int symbol, int index);
        return mix(mix(mix(seed) ^ (user << 8) ^ symbol) ^ index);
    endfunction

    function automatic int walsh_sign(int row, int column);
        return $countones(row & column) % 2 == 1 ? -1 : 1;
    endfunction

    function automatic logic [7:0] saturate(int value);
        if (value > 127)
            return 8'd127;
        if (value < -128)
            return 8'h80;
        return value[7:0];
    endfunction

    // W's stream that bank 3 takes at ring word 0
    function automatic int w_stream();
        return (TARGET_BANK - USER_W) & 7;
    endfunction

    // The first Walsh word of W has bit 1 set, so chips 1 and 3 of its sign
    // pattern differ, and the second word has the higher index.
    function automatic int w_word(int half);
        int first;
        first = ((draw(USER_W, 0, 1) % 31) * 2 + 2) | 2;
        if (half == 0)
            return first;
        return first + 1 + draw(USER_W, 0, 2) % (63 - first);
    endfunction

    // W's streams carry the two words in two halves of equal energy, so the
    // decision rests on the lower index. A wrong chip 1 on W's bank 3
    // stream lowers the first word's energy and turns the decision to the
    // second word, which changes the soft bits.
    function automatic logic [15:0] w_chip(int chip, int stream);
        int half;
        half = ((stream - w_stream()) & 7) < 4 ? 0 : 1;
        return {saturate(64 * walsh_sign(w_word(half), chip)), 8'h00};
    endfunction

    // Users A and B: one Walsh word per symbol, a gain per stream and noise
    function automatic logic [15:0] user_chip(int user, int symbol, int chip, int stream);
        int word;
        int gain_i;
        int gain_q;
        int noise;
        int sign;
        word   = draw(user, symbol, 0) % 64;
        gain_i = int'(draw(user, symbol, 16 + stream) % 81) - 40;
        gain_q = int'(draw(user, symbol, 32 + stream) % 81) - 40;
        noise  = draw(user, symbol, 1024 + 8 * chip + stream);
        sign   = walsh_sign(word, chip);
        return {saturate(gain_i * sign + int'(noise % 17) - 8),
                saturate(gain_q * sign + int'((noise >> 8) % 17) - 8)};
    endfunction

    // ========================================================================
    // Ingress
    // ========================================================================

    function automatic logic [24:0] config_word(int opcode, int address, int data);
        return {1'b1, 4'(opcode), 8'(address), 12'(data)};
    endfunction

    function automatic logic [24:0] data_word(int user, int stream, logic [15:0] chip);
        return {1'b0, 5'(user), 3'(stream), chip};
    endfunction

    // Words are driven at the falling edge of ing_clk, half a cycle from the
    // edge that samples them.
    task automatic send(logic [24:0] word);
        @(negedge ing_clk);
        ing_valid = 1'b1;
        ing_data  = word;
    endtask

    task automatic pause(int cycles);
        repeat (cycles) begin
            @(negedge ing_clk);
            ing_valid = 1'b0;
        end
    endtask

    task automatic write_register(int address, int data);
        send(config_word(OPCODE_WRITE, address, data));
    endtask

    function automatic int word_bank(int user, int position, int stream);
        return ((position / 4) % 21 + stream + user) % 8;
    endfunction

    // Words sent to bank 3 since the last reset
    int bank_words = 0;

    // One group in stream order with the bank 3 stream last
    task automatic send_group(int user, int symbol, int chip, bit is_w);
        int position;
        int order [8];
        int count;
        position = (64 * symbol + chip) % 84;
        count = 0;
        for (int stream = 0; stream < 8; stream++)
            if (word_bank(user, position, stream) != TARGET_BANK)
                order[count++] = stream;
        for (int stream = 0; stream < 8; stream++)
            if (word_bank(user, position, stream) == TARGET_BANK)
                order[count++] = stream;
        foreach (order[index])
            send(data_word(user, order[index],
                           is_w ? w_chip(chip, order[index]) : user_chip(user, symbol, chip, order[index])));
        bank_words++;
    endtask

    task automatic send_filler(int user);
        send(data_word(user, (TARGET_BANK - user) & 7, 16'h7f81));
        bank_words++;
    endtask

    // ========================================================================
    // Output
    // ========================================================================

    logic [43:0] results   [$];
    logic [43:0] reference [$];
    logic [23:0] replies   [$];

    always @(posedge core_clk) begin
        if (core_rst_n && dec_valid === 1'b1 && dec_ready) begin
            if (dec_data[43])
                replies.push_back(dec_data[23:0]);
            else
                results.push_back(dec_data);
        end
    end

    task automatic read_register(int address, output logic [23:0] value);
        int waited;
        replies.delete();
        send(config_word(OPCODE_READ, address, 0));
        pause(1);
        waited = 0;
        while (replies.size() == 0 && waited < 200) begin
            @(posedge core_clk);
            waited++;
        end
        if (replies.size() == 0) begin
            fail($sformatf("no reply to the read of register 0x%02h", address));
            value = 'x;
        end else begin
            value = replies.pop_front();
        end
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // The resets start high and fall 1 ns later, so that the block's
    // asynchronous resets see an edge at power-up too.
    task automatic reset_block();
        #(1.0);
        ing_valid  = 1'b0;
        ing_rst_n  = 1'b0;
        core_rst_n = 1'b0;
        #(100.0);
        clocks_on = 1'b0;
        #(40.0);
        clocks_on = 1'b1;
        #(240.0);
        core_rst_n = 1'b1;
        ing_rst_n  = 1'b1;
        #(450.0);
        bank_words = 0;
        results.delete();
    endtask

    // The well-behaved traffic is the same in both runs of a case. The
    // filled run adds the burst behind W's chip 3 group: three fillers fill
    // the queue behind W's word, the stray word clocks the tail entry, and
    // the last filler's word meets the full queue. A disabling write of the
    // last filler then closes its group, so that user is charged only if
    // its word found the queue full. W's group is closed before the first
    // filler arrives and the queue drains before W's next group, so the
    // results of A, B and W must not change.
    task automatic play(int user_a, int user_b, int gap, int early, bit filled, output int w_word_number);
        foreach (FILLER[index])
            write_register(REG_USER_CONTROL, 32 | FILLER[index]);
        write_register(REG_USER_CONTROL, 32 | user_a);
        write_register(REG_USER_CONTROL, 32 | user_b);
        write_register(REG_USER_CONTROL, 32 | USER_W);

        // Early words
        for (int index = 0; index < early; index++) begin
            write_register(REG_USER_CONTROL, 32 | EARLY_USER[index]);
            send_filler(EARLY_USER[index]);
            write_register(REG_USER_CONTROL, EARLY_USER[index]);
        end

        // W up to its chip 2, then B's first symbol
        for (int chip = 0; chip < W_CHIP; chip++)
            send_group(USER_W, 0, chip, 1'b1);
        for (int chip = 0; chip < 64; chip++)
            send_group(user_b, 0, chip, 1'b0);
        pause(100);

        // A's first symbol beside B's second
        for (int chip = 0; chip < 64; chip++) begin
            send_group(user_a, 0, chip, 1'b0);
            send_group(user_b, 1, chip, 1'b0);
        end
        pause(gap);

        // W's chip 3 and the burst
        send_group(USER_W, 0, W_CHIP, 1'b1);
        w_word_number = bank_words;
        if (filled) begin
            for (int index = 0; index < 3; index++)
                send_filler(FILLER[index]);
            send(data_word(STRAY_USER, 0, 16'h0000));
            send_filler(FILLER[3]);
            write_register(REG_USER_CONTROL, FILLER[3]);
        end
        pause(40);

        // Rest of W's symbol
        for (int chip = W_CHIP + 1; chip < 64; chip++)
            send_group(USER_W, 0, chip, 1'b1);
        pause(1);
    endtask

    task automatic wait_results();
        int waited;
        waited = 0;
        while (results.size() < RESULTS && waited < 20000) begin
            @(posedge core_clk);
            waited++;
        end
        repeat (500)
            @(posedge core_clk);
    endtask

    // Register checks. full tells that the last filler was charged, which
    // the block does only for a full bank 3 queue.
    task automatic check_registers(string run, int user_a, int user_b, bit filled, output bit full);
        logic [23:0] violation;
        logic [23:0] violation_count;
        logic [23:0] queue_peak;
        logic [23:0] overrun_count;
        logic [23:0] drop_count;
        logic [23:0] enabled;
        logic [23:0] expected_violation;
        logic [23:0] expected_enabled;

        read_register(REG_VIOLATION, violation);
        read_register(REG_VIOLATION_COUNT, violation_count);
        read_register(REG_QUEUE_PEAK, queue_peak);
        read_register(REG_OVERRUN_COUNT, overrun_count);
        read_register(REG_RESULT_DROP_COUNT, drop_count);
        read_register(REG_USER_CONTROL, enabled);
        $display("%s: %0d results, VIOLATION 0x%06h, VIOLATION_COUNT %0d, QUEUE_PEAK %0d, USER_CONTROL 0x%06h",
                 run, results.size(), violation, violation_count, queue_peak, enabled);

        full = filled && violation[FILLER[3]] === 1'b1;

        expected_violation = '0;
        expected_enabled   = '0;
        expected_enabled[user_a] = 1'b1;
        expected_enabled[user_b] = 1'b1;
        expected_enabled[USER_W] = 1'b1;
        foreach (FILLER[index]) begin
            if (!filled)
                expected_enabled[FILLER[index]] = 1'b1;
            else if (index < 3 || full)
                expected_violation[FILLER[index]] = 1'b1;
        end

        if (results.size() != RESULTS)
            fail($sformatf("%s: %0d results, expected %0d", run, results.size(), RESULTS));
        if (violation !== expected_violation || violation_count !== 24'(3 * filled + full))
            fail($sformatf("%s: VIOLATION 0x%06h and VIOLATION_COUNT %0d, expected 0x%06h and %0d", run,
                           violation, violation_count, expected_violation, 3 * filled + full));
        if (enabled !== expected_enabled)
            fail($sformatf("%s: USER_CONTROL 0x%06h, expected 0x%06h", run, enabled, expected_enabled));
        if (overrun_count !== '0 || drop_count !== '0)
            fail($sformatf("%s: OVERRUN_COUNT %0d and RESULT_DROP_COUNT %0d, expected 0", run, overrun_count,
                           drop_count));
        if (!filled && !(queue_peak < 4))
            fail($sformatf("%s: QUEUE_PEAK %0d under the contract", run, queue_peak));
        if (filled && queue_peak !== 24'd4)
            fail($sformatf("%s: QUEUE_PEAK %0d, expected 4", run, queue_peak));
    endtask

    // Each result of the filled run must equal the result of the same user
    // and count in the run alone, word for word.
    task automatic compare_results(string run);
        foreach (reference[index]) begin
            int found;
            found = -1;
            foreach (results[other])
                if (results[other][42:36] == reference[index][42:36])
                    found = other;
            if (found < 0)
                fail($sformatf("%s: no result of user %0d count %0d", run, reference[index][42:38],
                               reference[index][37:36]));
            else if (results[found] !== reference[index])
                fail($sformatf("%s: user %0d count %0d gives 0x%011h, 0x%011h alone", run,
                               reference[index][42:38], reference[index][37:36], results[found], reference[index]));
        end
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    int full_cases = 0;

    task automatic run_case(int index);
        int    user_a;
        int    user_b;
        int    w_word_number;
        int    entry;
        bit    full;
        string name;
        user_a = CASE_A[index];
        user_b = CASE_B[index];

        // Well-behaved traffic alone
        name = $sformatf("case %0d alone", index);
        reset_block();
        play(user_a, user_b, CASE_GAP[index], CASE_EARLY[index], 1'b0, w_word_number);
        wait_results();
        check_registers(name, user_a, user_b, 1'b0, full);
        reference = results;

        // The same traffic with the burst
        name = $sformatf("case %0d filled", index);
        reset_block();
        play(user_a, user_b, CASE_GAP[index], CASE_EARLY[index], 1'b1, w_word_number);
        wait_results();
        check_registers(name, user_a, user_b, 1'b1, full);
        compare_results(name);

        entry = (w_word_number - 1) % ENTRIES;
        if (entry != CASE_ENTRY[index])
            fail($sformatf("%s: W's chip %0d is bank 3 word %0d, which takes entry %0d, not %0d", name, W_CHIP,
                           w_word_number, entry, CASE_ENTRY[index]));
        if (full) begin
            full_cases++;
            $display("%s: bank 3 write queue full with W's chip %0d at the head and the tail at entry %0d (bank 3 words %0d to %0d), and a stray word passed before user %0d was refused",
                     name, W_CHIP, entry, w_word_number, w_word_number + 3, FILLER[3]);
        end else begin
            fail($sformatf("%s: user %0d was not refused, so the bank 3 queue was not full", name, FILLER[3]));
        end
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        $display("queue bench: seed %0d, core period %0.3f ns, W's Walsh words %0d and %0d", seed, core_period_ns,
                 w_word(0), w_word(1));

        for (int index = 0; index < CASES; index++)
            run_case(index);

        $display("queue bench: %0d of %0d cases filled the bank 3 queue", full_cases, CASES);
        finish_run();
    end

endmodule
