// =============================================================================
// demod_sram_256x32.sv   Gain memory, 256 x 32 single port
// =============================================================================

module demod_sram_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [31:0] din,
    input  logic [31:0] bm,
    output logic [31:0] dout,
    input  logic [31:0] captured_dout,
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
    input  logic        function_expect,
    output logic        bist_fail,
    output logic        clock_request
);

    localparam int MEN_GROUP  = 0;
    localparam int WEN_GROUP  = 1;
    localparam int REN_GROUP  = 2;
    localparam int ADDR_GROUP = 3;
    localparam int DIN_GROUP  = 4;
    localparam int GROUPS     = 5;

    logic        bist_enable;
    logic        access_allowed;
    logic        check_request;
    logic        bist_in_range;
    (* keep *) logic        macro_men;
    (* keep *) logic        macro_wen;
    (* keep *) logic        macro_ren;
    (* keep *) logic [7:0]  macro_addr;
    (* keep *) logic [31:0] macro_din;
    (* keep *) logic        pin_men;
    logic [GROUPS-1:0] observed;

    // The sequencer walks 512 addresses, of which this memory takes the
    // lower half.
    assign bist_in_range = !bist_addr[8];

    // ---------------------------------------------------------------------
    // Functional inputs
    // ---------------------------------------------------------------------

    // The mask is held high in operation, so the functional-input test
    // writes whole words here.
    always_comb begin
        if (function_test) begin
            macro_men  = function_men && bist_in_range;
            macro_wen  = bist_wen;
            macro_ren  = bist_ren;
            macro_addr = bist_addr[7:0];
            macro_din  = {32{bist_value}};
        end else begin
            macro_men  = men;
            macro_wen  = wen;
            macro_ren  = ren;
            macro_addr = addr;
            macro_din  = din;
        end
    end

    demod_sram_bist_check #(
        .WIDTH (32)
    ) u_check (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .bist_sel         (bist_sel),
        .function_request (macro_men && (macro_wen || macro_ren)),
        .bist_request     (bist_men && (bist_wen || bist_ren)),
        .bist_read        (bist_men && bist_ren && bist_in_range),
        .bist_value       (bist_value),
        .function_test    (function_test),
        .function_compare (function_men && function_check && bist_in_range),
        .function_expect  ({2{function_expect}}),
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
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (pin_men),
        .A_WEN       (macro_wen),
        .A_REN       (macro_ren),
        .A_ADDR      (macro_addr),
        .A_DIN       (macro_din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_men && bist_in_range && access_allowed),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr[7:0]),
        .A_BIST_DIN  ({32{bist_value}}),
        .A_BIST_BM   ({32{1'b1}})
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
    // test mode keeps low. The first data pin joins the address, so that
    // the test value reaches an odd number of pins in both groups. They
    // load in test mode only.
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
        .WIDTH (9)
    ) u_observe_addr (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      ({macro_din[0], macro_addr}),
        .observed  (observed[ADDR_GROUP])
    );

    demod_sram_observe #(
        .WIDTH (31)
    ) u_observe_din (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .pins      (macro_din[31:1]),
        .observed  (observed[DIN_GROUP])
    );

endmodule
