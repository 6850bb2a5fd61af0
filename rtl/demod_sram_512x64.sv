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

    logic        bist_enable;
    logic        access_allowed;
    logic        check_request;
    logic        macro_men;
    logic        macro_wen;
    logic        macro_ren;
    logic [8:0]  macro_addr;
    logic [63:0] macro_din;
    logic [63:0] macro_bm;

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

    // BIST_CLK shares the CLK net because read data is timed from CLK only.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men && access_allowed),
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

endmodule
