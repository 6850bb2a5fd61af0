// =============================================================================
// demod_sram_2p256x32.sv   Energy memory, 256 x 32 two port
// =============================================================================

module demod_sram_2p256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic [31:0] rd_capture,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        bist_sel,
    input  logic        bist_port_b,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_value,
    input  logic        bist_fail_clear,
    input  logic        function_test,
    input  logic        function_men,
    input  logic        function_check,
    input  logic        function_expect,
    output logic        bist_fail,
    output logic        clock_request
);

    localparam int READ_MEN_GROUP   = 0;
    localparam int READ_REN_GROUP   = 1;
    localparam int READ_ADDR_GROUP  = 2;
    localparam int WRITE_MEN_GROUP  = 3;
    localparam int WRITE_WEN_GROUP  = 4;
    localparam int WRITE_ADDR_GROUP = 5;
    localparam int WRITE_DIN_GROUP  = 6;
    localparam int GROUPS           = 7;

    logic        bist_enable;
    logic        access_allowed;
    logic        check_request;
    logic        bist_in_range;
    logic        bist_men_a;
    logic        bist_men_b;
    logic [31:0] port_b_data;
    logic        port_b_clk;
    logic [31:0] port_b_capture;
    logic [31:0] bist_read_data;
    (* keep *) logic        read_men;
    (* keep *) logic        read_ren;
    (* keep *) logic [7:0]  read_addr;
    (* keep *) logic        write_men;
    (* keep *) logic        write_wen;
    (* keep *) logic [7:0]  write_addr;
    (* keep *) logic [31:0] write_din;
    (* keep *) logic        pin_read_men;
    (* keep *) logic        pin_write_men;
    logic [GROUPS-1:0] observed;

    // ---------------------------------------------------------------------
    // BIST port choice
    // ---------------------------------------------------------------------

    assign bist_in_range = !bist_addr[8];
    assign bist_men_a    = bist_men && bist_in_range && !bist_port_b;
    assign bist_men_b    = bist_men && bist_in_range && bist_port_b;

    // ---------------------------------------------------------------------
    // Functional inputs
    // ---------------------------------------------------------------------

    // The functional-input test reads through port A and writes through
    // port B, as the noncoherent pass does.
    always_comb begin
        if (function_test) begin
            read_men   = function_men && bist_ren && bist_in_range;
            read_ren   = bist_ren;
            read_addr  = bist_addr[7:0];
            write_men  = function_men && bist_wen && bist_in_range;
            write_wen  = bist_wen;
            write_addr = bist_addr[7:0];
            write_din  = {32{bist_value}};
        end else begin
            read_men   = rd_en;
            read_ren   = rd_en;
            read_addr  = rd_addr;
            write_men  = wr_en;
            write_wen  = wr_en;
            write_addr = wr_addr;
            write_din  = wr_data;
        end
    end

    // ---------------------------------------------------------------------
    // Port B capture
    // ---------------------------------------------------------------------

    // Port B is read by BIST alone, so its output has no capture in the
    // datapath. This one runs during BIST and in reset only.
    demod_clock_gate u_port_b_gate (
        .clk       (clk),
        .enable    (!rst_n || bist_sel),
        .test_mode (test_mode),
        .gated_clk (port_b_clk)
    );

    always_ff @(posedge port_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            port_b_capture <= '0;
        end else begin
            port_b_capture <= port_b_data;
        end
    end

    // bist_port_b is constant through a run, so it also selects the captured
    // data two cycles after the read.
    assign bist_read_data = bist_port_b ? port_b_capture : rd_capture;

    demod_sram_bist_check #(
        .WIDTH (32)
    ) u_check (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .bist_sel         (bist_sel),
        .function_request (read_men || write_men),
        .bist_request     (bist_men && (bist_wen || bist_ren)),
        .bist_read        (bist_men && bist_ren && bist_in_range),
        .bist_value       (bist_value),
        .function_test    (function_test),
        .function_compare (function_men && function_check && bist_in_range),
        .function_expect  ({2{function_expect}}),
        .captured_data    (bist_read_data),
        .bist_fail_clear  (bist_fail_clear),
        .bist_enable      (bist_enable),
        .access_allowed   (access_allowed),
        .bist_fail        (bist_fail),
        .clock_request    (check_request)
    );

    // The macro's clock comes from the block's own gate, which must be open
    // for every access.
    assign clock_request = check_request || rd_en || wr_en || bist_men;

    // ---------------------------------------------------------------------
    // Macro
    // ---------------------------------------------------------------------

    // BIST_CLK shares the CLK net because read data is timed from CLK only.
    assign pin_read_men  = read_men && access_allowed;
    assign pin_write_men = write_men && access_allowed;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (pin_read_men),
        .A_WEN       (1'b0),
        .A_REN       (read_ren),
        .A_ADDR      (read_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (rd_data),
        .A_BM        (32'd0),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_men_a && access_allowed),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr[7:0]),
        .A_BIST_DIN  ({32{bist_value}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (pin_write_men),
        .B_WEN       (write_wen),
        .B_REN       (1'b0),
        .B_ADDR      (write_addr),
        .B_DIN       (write_din),
        .B_DLY       (1'b1),
        .B_DOUT      (port_b_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_enable),
        .B_BIST_MEN  (bist_men_b && access_allowed),
        .B_BIST_WEN  (bist_wen),
        .B_BIST_REN  (bist_ren),
        .B_BIST_ADDR (bist_addr[7:0]),
        .B_BIST_DIN  ({32{bist_value}}),
        .B_BIST_BM   ({32{1'b1}})
    );

    // ---------------------------------------------------------------------
    // Scan observation of the functional pins
    // ---------------------------------------------------------------------

    // In test mode each register below captures the parity of one group of
    // the memory's functional input pins, taken behind the test selection,
    // so that scan sees every cell ahead of the selection and the selection
    // itself. Pins that share a source in either position of the selection
    // stand in different groups, and each enable has a group of its own.
    // The enable's group also holds the pin behind the access guard, which
    // test mode keeps low. The first write data pin joins the write
    // address, so that the test value reaches an odd number of pins in both
    // groups. They load in test mode only.
    demod_sram_observe #(
        .WIDTH (2)
    ) u_observe_read_men (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      ({read_men, pin_read_men}),
        .observed  (observed[READ_MEN_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (1)
    ) u_observe_read_ren (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      (read_ren),
        .observed  (observed[READ_REN_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (8)
    ) u_observe_read_addr (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      (read_addr),
        .observed  (observed[READ_ADDR_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (2)
    ) u_observe_write_men (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      ({write_men, pin_write_men}),
        .observed  (observed[WRITE_MEN_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (1)
    ) u_observe_write_wen (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      (write_wen),
        .observed  (observed[WRITE_WEN_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (9)
    ) u_observe_write_addr (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      ({write_din[0], write_addr}),
        .observed  (observed[WRITE_ADDR_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (31)
    ) u_observe_write_din (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      (write_din[31:1]),
        .observed  (observed[WRITE_DIN_GROUP])
    );

endmodule
