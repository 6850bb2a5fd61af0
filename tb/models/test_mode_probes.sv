// ============================================================================
// test_mode_probes.sv   Clock gate and scan observation probes
// ============================================================================

// Compiled after demod_tb.sv, whose package bench_probe collects the counts
// and the failures, for runs with +probes.

// Counts the rising edges at the clock of one clock gate and the rising
// edges of its output that come with them. An output edge counts only where
// the clock rose in the same time step and is still high, so that a cell
// clocked on the wrong edge, or a gate that glitches while the clock is
// high, shows fewer output edges than clock edges.
module clock_gate_probe (
    input logic clk,
    input logic gated_clk
);

    int      index = 0;
    realtime clock_rise = -1.0;

    initial
        index = bench_probe::add_gate($sformatf("%m"));

    always @(posedge clk) begin
        clock_rise = $realtime;
        if (bench_probe::gate_window)
            bench_probe::gate_clock_edges[index]++;
    end

    // The cell output follows its clock through the cell's gates, so the
    // clock edge above has already been noted when this one runs.
    always @(posedge gated_clk)
        if (bench_probe::gate_window && clk === 1'b1 && clock_rise == $realtime)
            bench_probe::gate_output_edges[index]++;

endmodule

// Compares the scan observation registers of one memory wrapper with the
// parity of their pin groups. Bit g of observed is the register of group g
// and bit g of pin_parity the parity of that group's pins. Both are read at
// the rising edge, where the memory takes its pins, so the registers hold
// what they captured at the edge before. A register captures at every edge
// in test mode, holds its value outside it, and is 0 in reset.
module observation_probe #(
    parameter int GROUPS = 1
) (
    input logic              clk,
    input logic              rst_n,
    input logic              test_mode,
    input logic [GROUPS-1:0] observed,
    input logic [GROUPS-1:0] pin_parity
);

    int                index = 0;
    string             name;
    logic [GROUPS-1:0] last_parity;
    logic [GROUPS-1:0] last_observed;
    logic              last_rst_n = 1'bx;
    logic              last_test_mode;

    initial begin
        name = $sformatf("%m");
        index = bench_probe::add_wrapper(name, GROUPS);
    end

    // A reset that starts at this edge may not have cleared the registers
    // yet, so they are held to 0 from the next edge on.
    always @(posedge clk) begin
        if (last_rst_n === 1'b0) begin
            if (observed !== '0)
                bench_probe::report($sformatf("%s: observation registers %b in reset, expected 0", name, observed));
        end else if (last_rst_n === 1'b1 && rst_n === 1'b1 && last_test_mode === 1'b1) begin
            for (int group = 0; group < GROUPS; group++) begin
                if ($isunknown(last_parity[group]))
                    continue;
                bench_probe::wrapper_compares[index]++;
                if (observed[group] !== last_parity[group])
                    bench_probe::report($sformatf("%s: observation register of group %0d is %b, the parity of its pins at the edge before was %b",
                                                  name, group, observed[group], last_parity[group]));
                if (last_parity[group])
                    bench_probe::wrapper_ones[index][group] = 1'b1;
                else
                    bench_probe::wrapper_zeros[index][group] = 1'b1;
            end
        end else if (last_rst_n === 1'b1 && rst_n === 1'b1 && observed !== last_observed) begin
            bench_probe::report($sformatf("%s: observation registers changed from %b to %b outside test mode",
                                          name, last_observed, observed));
        end
        last_rst_n = rst_n;
        last_test_mode = test_mode;
        last_parity = pin_parity;
        last_observed = observed;
    end

endmodule

// The gate probe takes the clock at the wrapper, not at the cell pin, to
// see a clock that is inverted on its way into the cell.
bind demod_clock_gate clock_gate_probe u_probe (
    .clk       (clk),
    .gated_clk (gated_clk)
);

// The groups follow the wrappers' observation registers, lowest first. An
// enable's group is the selected enable and the memory's enable pin.
bind demod_sram_512x64 observation_probe #(
    .GROUPS (13)
) u_observation_probe (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .observed   ({u_observe_bm_first.observed,
                  u_observe_bm3.observed,
                  u_observe_bm2.observed,
                  u_observe_bm1.observed,
                  u_observe_bm0.observed,
                  u_observe_din3.observed,
                  u_observe_din2.observed,
                  u_observe_din1.observed,
                  u_observe_din0.observed,
                  u_observe_addr.observed,
                  u_observe_ren.observed,
                  u_observe_wen.observed,
                  u_observe_men.observed}),
    .pin_parity ({^{u_macro.A_BM[48], u_macro.A_BM[32], u_macro.A_BM[16], u_macro.A_BM[0]},
                  ^u_macro.A_BM[63:49],
                  ^u_macro.A_BM[47:33],
                  ^u_macro.A_BM[31:17],
                  ^u_macro.A_BM[15:1],
                  ^u_macro.A_DIN[63:48],
                  ^u_macro.A_DIN[47:32],
                  ^u_macro.A_DIN[31:16],
                  ^u_macro.A_DIN[15:1],
                  ^{u_macro.A_DIN[0], u_macro.A_ADDR},
                  u_macro.A_REN,
                  u_macro.A_WEN,
                  macro_men ^ u_macro.A_MEN})
);

bind demod_sram_256x32 observation_probe #(
    .GROUPS (5)
) u_observation_probe (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .observed   ({u_observe_din.observed,
                  u_observe_addr.observed,
                  u_observe_ren.observed,
                  u_observe_wen.observed,
                  u_observe_men.observed}),
    .pin_parity ({^u_macro.A_DIN[31:1],
                  ^{u_macro.A_DIN[0], u_macro.A_ADDR},
                  u_macro.A_REN,
                  u_macro.A_WEN,
                  macro_men ^ u_macro.A_MEN})
);

bind demod_sram_2p256x32 observation_probe #(
    .GROUPS (7)
) u_observation_probe (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .observed   ({u_observe_write_din.observed,
                  u_observe_write_addr.observed,
                  u_observe_write_wen.observed,
                  u_observe_write_men.observed,
                  u_observe_read_addr.observed,
                  u_observe_read_ren.observed,
                  u_observe_read_men.observed}),
    .pin_parity ({^u_macro.B_DIN[31:1],
                  ^{u_macro.B_DIN[0], u_macro.B_ADDR},
                  u_macro.B_WEN,
                  write_men ^ u_macro.B_MEN,
                  ^u_macro.A_ADDR,
                  u_macro.A_REN,
                  read_men ^ u_macro.A_MEN})
);
