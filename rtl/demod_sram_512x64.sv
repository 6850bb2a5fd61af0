// =============================================================================
// demod_sram_512x64.sv   Chip buffer bank, 512 x 64 single port
// =============================================================================

module demod_sram_512x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [63:0] din,
    input  logic [63:0] bm,
    output logic [63:0] dout,
    input  logic [63:0] captured_dout,
    input  logic        bist_sel,
    input  logic        bist_men,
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
    output logic        bist_fail,
    output logic        clock_request
);

    localparam int MEN_GROUP      = 0;
    localparam int WEN_GROUP      = 1;
    localparam int REN_GROUP      = 2;
    localparam int ADDR_GROUP     = 3;
    localparam int DIN0_GROUP     = 4;
    localparam int DIN1_GROUP     = 5;
    localparam int DIN2_GROUP     = 6;
    localparam int DIN3_GROUP     = 7;
    localparam int BM0_GROUP      = 8;
    localparam int BM1_GROUP      = 9;
    localparam int BM2_GROUP      = 10;
    localparam int BM3_GROUP      = 11;
    localparam int BM_FIRST_GROUP = 12;
    localparam int GROUPS         = 13;

    logic        bist_enable;
    logic        access_allowed;
    logic        check_request;
    (* keep *) logic        macro_men;
    (* keep *) logic        macro_wen;
    (* keep *) logic        macro_ren;
    (* keep *) logic [8:0]  macro_addr;
    (* keep *) logic [63:0] macro_din;
    (* keep *) logic [63:0] macro_bm;
    (* keep *) logic        pin_men;
    logic [GROUPS-1:0] observed;

    // ---------------------------------------------------------------------
    // Functional inputs
    // ---------------------------------------------------------------------

    // The functional-input test drives the functional pins from here, so
    // that every cell between this selection and the pins is exercised.
    always_comb begin
        if (function_test) begin
            macro_men  = function_men;
            macro_wen  = bist_wen;
            macro_ren  = bist_ren;
            macro_addr = bist_addr;
            macro_din  = {64{bist_value}};
            for (int lane = 0; lane < 4; lane++) begin
                macro_bm[16*lane +: 16] = {16{function_lanes[lane]}};
            end
        end else begin
            macro_men  = men;
            macro_wen  = wen;
            macro_ren  = ren;
            macro_addr = addr;
            macro_din  = din;
            macro_bm   = bm;
        end
    end

    demod_sram_bist_check #(
        .WIDTH (64)
    ) u_check (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .bist_sel         (bist_sel),
        .function_request (macro_men && (macro_wen || macro_ren)),
        .bist_request     (bist_men && (bist_wen || bist_ren)),
        .bist_read        (bist_men && bist_ren),
        .bist_value       (bist_value),
        .function_test    (function_test),
        .function_compare (function_men && function_check),
        .function_expect  (function_expect),
        .captured_data    (captured_dout),
        .bist_fail_clear  (bist_fail_clear),
        .bist_enable      (bist_enable),
        .access_allowed   (access_allowed),
        .bist_fail        (bist_fail),
        .clock_request    (check_request)
    );

    // The macro's clock comes from the block's own gate, which must be open
    // for every access.
    assign clock_request = check_request || men || bist_men;

    assign pin_men = macro_men && access_allowed;

    // BIST_CLK shares the CLK net because read data is timed from CLK only.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (pin_men),
        .A_WEN       (macro_wen),
        .A_REN       (macro_ren),
        .A_ADDR      (macro_addr),
        .A_DIN       (macro_din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (macro_bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_men && access_allowed),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({64{bist_value}}),
        .A_BIST_BM   ({64{1'b1}})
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
    // test mode keeps low. The four copies of the chip word form a group
    // each, but for the first data pin, which joins the address: the test
    // value then reaches an odd number of pins in two groups. The 16 mask
    // pins of a lane carry one signal: 15 of them form the lane's group, an
    // odd count, and the first pin of each lane the last group. They load in
    // test mode only.
    demod_sram_observe #(
        .WIDTH (2)
    ) u_observe_men (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      ({macro_men, pin_men}),
        .observed  (observed[MEN_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (1)
    ) u_observe_wen (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      (macro_wen),
        .observed  (observed[WEN_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (1)
    ) u_observe_ren (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      (macro_ren),
        .observed  (observed[REN_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (10)
    ) u_observe_addr (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      ({macro_din[0], macro_addr}),
        .observed  (observed[ADDR_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (15)
    ) u_observe_din0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      (macro_din[15:1]),
        .observed  (observed[DIN0_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (16)
    ) u_observe_din1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      (macro_din[31:16]),
        .observed  (observed[DIN1_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (16)
    ) u_observe_din2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      (macro_din[47:32]),
        .observed  (observed[DIN2_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (16)
    ) u_observe_din3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      (macro_din[63:48]),
        .observed  (observed[DIN3_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (15)
    ) u_observe_bm0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      (macro_bm[15:1]),
        .observed  (observed[BM0_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (15)
    ) u_observe_bm1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      (macro_bm[31:17]),
        .observed  (observed[BM1_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (15)
    ) u_observe_bm2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      (macro_bm[47:33]),
        .observed  (observed[BM2_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (15)
    ) u_observe_bm3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      (macro_bm[63:49]),
        .observed  (observed[BM3_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (4)
    ) u_observe_bm_first (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      ({macro_bm[48], macro_bm[32], macro_bm[16], macro_bm[0]}),
        .observed  (observed[BM_FIRST_GROUP])
    );

endmodule
