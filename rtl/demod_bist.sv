// =============================================================================
// demod_bist.sv   March LR memory BIST sequencer
// =============================================================================

module demod_bist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        start,
    output logic        running,
    output logic        done,
    output logic        pass,
    input  logic [12:0] bist_fail,

    output logic        bist_sel,
    output logic        bist_port_b,
    output logic        bist_men_1p,
    output logic        bist_men_2p,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [8:0]  bist_addr,
    output logic        bist_value,
    output logic        bist_fail_clear,
    output logic        function_test,
    output logic        function_men,
    output logic        function_check,
    output logic [3:0]  function_lanes,
    output logic [3:0]  function_expect,
    output logic        function_expect_full,
    output logic        clock_request
);

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_ENTER,
        STATE_RUN,
        STATE_DRAIN,
        STATE_SWITCH,
        STATE_FUNCTION,
        STATE_EXIT
    } state_t;

    // Enter and switch cover the two idle cycles around each BIST_EN change,
    // drain lets the last compare finish before the port or BIST_EN changes,
    // and exit covers the idle cycles and the fail flags' path back.
    localparam logic [2:0] ENTER_LAST         = 3'd2;
    localparam logic [2:0] DRAIN_LAST         = 3'd3;
    localparam logic [2:0] EXIT_LAST          = 3'd5;
    localparam logic [2:0] ELEMENTS           = 3'd6;
    localparam logic [2:0] FUNCTION_ELEMENTS  = 3'd3;

    state_t     state;
    logic [2:0] wait_count;
    logic [2:0] element;
    logic [3:0] operation;
    logic [8:0] address;
    logic       port_b;
    logic       function_phase;

    // -------------------------------------------------------------------------
    // Unit clock gate
    // -------------------------------------------------------------------------

    logic bist_clk;

    // The gate is also open in reset. A reset that is already low at power-up
    // has no falling edge, and then clears these flops only at clock edges.
    assign clock_request = start || state != STATE_IDLE;

    demod_clock_gate u_bist_gate (
        .clk       (clk),
        .enable    (!rst_n || clock_request),
        .test_mode (test_mode),
        .gated_clk (bist_clk)
    );

    // -------------------------------------------------------------------------
    // March LR table
    // -------------------------------------------------------------------------

    // Elements: up (w0); down (r0, w1); up (r1, w0, r0, r0, w1); up (r1, w0);
    // up (r0, w1, r1, r1, w0); up (r0).
    logic [3:0] element_last;
    logic       element_down;
    logic       operation_read;
    logic       operation_value;

    always_comb begin
        element_last    = 4'd0;
        element_down    = 1'b0;
        operation_read  = 1'b0;
        operation_value = 1'b0;
        case (element)
            3'd0: begin
                element_last    = 4'd0;
                operation_read  = 1'b0;
                operation_value = 1'b0;
            end
            3'd1: begin
                element_last    = 4'd1;
                element_down    = 1'b1;
                operation_read  = operation == 4'd0;
                operation_value = operation == 4'd1;
            end
            3'd2: begin
                element_last    = 4'd4;
                operation_read  = operation == 4'd0 || operation == 4'd2 || operation == 4'd3;
                operation_value = operation == 4'd0 || operation == 4'd4;
            end
            3'd3: begin
                element_last    = 4'd1;
                operation_read  = operation == 4'd0;
                operation_value = operation == 4'd0;
            end
            3'd4: begin
                element_last    = 4'd4;
                operation_read  = operation == 4'd0 || operation == 4'd2 || operation == 4'd3;
                operation_value = operation == 4'd1 || operation == 4'd2 || operation == 4'd3;
            end
            default: begin
                element_last    = 4'd0;
                operation_read  = 1'b1;
                operation_value = 1'b0;
            end
        endcase
    end

    // -------------------------------------------------------------------------
    // Functional-input test table
    // -------------------------------------------------------------------------

    // Elements: up (w D); up (r D, w not D); up (r not D, w0 D, r, w1 D, r,
    // w2 D, r, w3 D, r, w1 not D, r). D is bit 0 of the address. Values and
    // expected lanes are held relative to D and turned into levels below.
    // The read data must still hold the word of the read before w1 not D,
    // which is checked after that write as well.
    logic [3:0] function_last;
    logic       function_read;
    logic       function_held;
    logic [3:0] function_write_lanes;
    logic       function_write_value;
    logic [3:0] function_lane_expect;
    logic       function_full_expect;

    always_comb begin
        function_last        = 4'd0;
        function_read        = 1'b0;
        function_held        = 1'b0;
        function_write_lanes = 4'hF;
        function_write_value = 1'b0;
        function_lane_expect = 4'h0;
        function_full_expect = 1'b0;
        case (element)
            3'd0: begin
                function_last = 4'd0;
            end
            3'd1: begin
                function_last        = 4'd1;
                function_read        = operation == 4'd0;
                function_write_value = 1'b1;
            end
            default: begin
                function_last = 4'd10;
                function_read = !operation[0];
                case (operation)
                    4'd0: begin
                        function_lane_expect = 4'hF;
                        function_full_expect = 1'b1;
                    end
                    4'd1:    function_write_lanes = 4'h1;
                    4'd2:    function_lane_expect = 4'hE;
                    4'd3:    function_write_lanes = 4'h2;
                    4'd4:    function_lane_expect = 4'hC;
                    4'd5:    function_write_lanes = 4'h4;
                    4'd6:    function_lane_expect = 4'h8;
                    4'd7:    function_write_lanes = 4'h8;
                    4'd8:    function_lane_expect = 4'h0;
                    4'd9: begin
                        function_held        = 1'b1;
                        function_write_lanes = 4'h2;
                        function_write_value = 1'b1;
                    end
                    default: begin
                        function_lane_expect = 4'h2;
                        function_full_expect = 1'b1;
                    end
                endcase
            end
        endcase
    end

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    logic operation_end;
    logic address_end;
    logic next_element_down;
    logic function_operation_end;

    assign operation_end          = operation == element_last;
    assign address_end            = element_down ? address == 9'd0 : address == 9'd511;
    assign next_element_down      = element == 3'd0;
    assign function_operation_end = operation == function_last;

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= STATE_IDLE;
            wait_count <= '0;
            element    <= '0;
            operation  <= '0;
            address    <= '0;
            port_b         <= 1'b0;
            function_phase <= 1'b0;
            running        <= 1'b0;
            done           <= 1'b0;
            pass           <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state          <= STATE_ENTER;
                        wait_count     <= '0;
                        port_b         <= 1'b0;
                        function_phase <= 1'b0;
                        running        <= 1'b1;
                        done       <= 1'b0;
                        pass       <= 1'b0;
                    end
                end
                STATE_ENTER: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == ENTER_LAST) begin
                        state     <= STATE_RUN;
                        element   <= '0;
                        operation <= '0;
                        address   <= '0;
                    end
                end
                STATE_RUN: begin
                    if (!operation_end) begin
                        operation <= operation + 1'b1;
                    end else begin
                        operation <= '0;
                        if (!address_end) begin
                            address <= element_down ? address - 1'b1 : address + 1'b1;
                        end else if (element != ELEMENTS - 1'b1) begin
                            element <= element + 1'b1;
                            address <= next_element_down ? 9'd511 : 9'd0;
                        end else begin
                            state      <= STATE_DRAIN;
                            wait_count <= '0;
                        end
                    end
                end
                STATE_DRAIN: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == DRAIN_LAST) begin
                        wait_count <= '0;
                        if (function_phase) begin
                            state <= STATE_EXIT;
                        end else if (!port_b) begin
                            state     <= STATE_RUN;
                            port_b    <= 1'b1;
                            element   <= '0;
                            operation <= '0;
                            address   <= '0;
                        end else begin
                            state          <= STATE_SWITCH;
                            function_phase <= 1'b1;
                        end
                    end
                end
                STATE_SWITCH: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == ENTER_LAST) begin
                        state     <= STATE_FUNCTION;
                        element   <= '0;
                        operation <= '0;
                        address   <= '0;
                    end
                end
                STATE_FUNCTION: begin
                    if (!function_operation_end) begin
                        operation <= operation + 1'b1;
                    end else begin
                        operation <= '0;
                        if (address != 9'd511) begin
                            address <= address + 1'b1;
                        end else if (element != FUNCTION_ELEMENTS - 1'b1) begin
                            element <= element + 1'b1;
                            address <= '0;
                        end else begin
                            state      <= STATE_DRAIN;
                            wait_count <= '0;
                        end
                    end
                end
                default: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == EXIT_LAST) begin
                        state   <= STATE_IDLE;
                        running <= 1'b0;
                        done    <= 1'b1;
                        pass    <= bist_fail == '0;
                    end
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Memory bus registers
    // -------------------------------------------------------------------------

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_sel        <= 1'b0;
            bist_port_b     <= 1'b0;
            bist_men_1p     <= 1'b0;
            bist_men_2p     <= 1'b0;
            bist_wen        <= 1'b0;
            bist_ren        <= 1'b0;
            bist_addr       <= '0;
            bist_value      <= 1'b0;
            bist_fail_clear <= 1'b0;
        end else begin
            bist_sel        <= state == STATE_ENTER || state == STATE_RUN || (state == STATE_DRAIN && !function_phase);
            bist_port_b     <= port_b && !function_phase;
            bist_men_1p     <= state == STATE_RUN && !port_b;
            bist_men_2p     <= state == STATE_RUN;
            bist_addr       <= address;
            bist_fail_clear <= state == STATE_ENTER;
            if (state == STATE_FUNCTION) begin
                bist_wen   <= !function_read;
                bist_ren   <= function_read;
                bist_value <= function_read ? !(function_lane_expect[0] ^ address[0]) : function_write_value ^ address[0];
            end else begin
                bist_wen   <= state == STATE_RUN && !operation_read;
                bist_ren   <= state == STATE_RUN && operation_read;
                bist_value <= operation_value;
            end
        end
    end

    // The functional inputs take these values while function_test is high.
    // It stays high through the drain, so that the last compares finish.
    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            function_test        <= 1'b0;
            function_men         <= 1'b0;
            function_check       <= 1'b0;
            function_lanes       <= '0;
            function_expect      <= '0;
            function_expect_full <= 1'b0;
        end else begin
            function_test        <= state == STATE_FUNCTION || (state == STATE_DRAIN && function_phase);
            function_men         <= state == STATE_FUNCTION;
            function_check       <= state == STATE_FUNCTION && (function_read || function_held);
            function_lanes       <= function_read ? 4'hF : function_write_lanes;
            function_expect      <= function_lane_expect ^ {4{address[0]}};
            function_expect_full <= function_full_expect ^ address[0];
        end
    end

endmodule
