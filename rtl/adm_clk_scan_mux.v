// ============================================================================
// adm_clk_scan_mux.v
// Static functional or scan clock select
// ============================================================================

module adm_clk_scan_mux #(
    parameter SCAN_DELAY_CELLS = 0
) (
    input  wire clk,
    input  wire scan_clk,
    input  wire scan_mode,
    output wire clk_out
);

    wire [SCAN_DELAY_CELLS:0] scan_delayed;

    assign scan_delayed[0] = scan_clk;

    // Shift-mode balance against the other trees
    genvar stage;
    generate
        for (stage = 0; stage < SCAN_DELAY_CELLS; stage = stage + 1) begin : g_scan_delay
            sky130_fd_sc_hd__clkbuf_2 u_delay (
                .A (scan_delayed[stage]),
                .X (scan_delayed[stage+1])
            );
        end
    endgenerate

    // scan_mode is static, so the two arms cannot overlap. The arms and the
    // merge are inverting cells, an AND-OR in two stages.
    wire func_on;
    wire arm_func_n;
    wire arm_scan_n;

    assign func_on = ~scan_mode;

    sky130_fd_sc_hd__nand2_4 u_gate_func (
        .A (clk),
        .B (func_on),
        .Y (arm_func_n)
    );

    sky130_fd_sc_hd__nand2_4 u_gate_scan (
        .A (scan_delayed[SCAN_DELAY_CELLS]),
        .B (scan_mode),
        .Y (arm_scan_n)
    );

    sky130_fd_sc_hd__nand2_4 u_select (
        .A (arm_func_n),
        .B (arm_scan_n),
        .Y (clk_out)
    );

endmodule
