// ============================================================================
// adm_clk_mux.v
// Glitch-free two-clock mux with a scan arm
// ============================================================================

module adm_clk_mux #(
    parameter SCAN_DELAY_CELLS = 0
) (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire       scan_clk,
    input  wire       scan_mode,
    input  wire       select_b,
    input  wire       all_rst_n,
    input  wire       absent_a,
    input  wire       absent_b,
    output reg        toggle_a,
    output reg        toggle_b,
    output wire [1:0] arm_on,
    output wire       clk_out
);

    // ------------------------------------------------------------------------
    // Arm A
    // ------------------------------------------------------------------------

    reg  enable_a;
    reg  enable_b;
    wire rst_a_n;
    wire select_a_at_a;
    wire other_on_at_a;
    wire absent_at_a;

    adm_reset_sync u_rst_a (
        .clk       (clk_a),
        .rst_n_in  (all_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_a_n)
    );

    adm_sync u_select_a (
        .clk   (clk_a),
        .rst_n (rst_a_n),
        .d     (~select_b),
        .q     (select_a_at_a)
    );

    adm_sync #(.RESET_VALUE(1)) u_other_a (
        .clk   (clk_a),
        .rst_n (rst_a_n),
        .d     (enable_b),
        .q     (other_on_at_a)
    );

    // The absent flag sets this synchronizer while the clock is stopped, so
    // stale synchronizer states cannot open the arm when the clock returns.
    wire absent_hold_a_n = rst_a_n & ~absent_a;

    adm_sync #(.RESET_VALUE(1)) u_absent_a (
        .clk   (clk_a),
        .rst_n (absent_hold_a_n),
        .d     (absent_a),
        .q     (absent_at_a)
    );

    // Falling-edge enable: it changes only while clk_a is low, and an
    // asynchronous clear forces the arm low even if clk_a stopped high.
    wire enable_clear_a_n = rst_a_n & ~absent_a & ~scan_mode;

    always @(negedge clk_a or negedge enable_clear_a_n) begin
        if (!enable_clear_a_n) begin
            enable_a <= 1'b0;
        end else begin
            enable_a <= select_a_at_a & ~other_on_at_a & ~absent_at_a;
        end
    end

    always @(posedge clk_a or negedge rst_a_n) begin
        if (!rst_a_n) begin
            toggle_a <= 1'b0;
        end else begin
            toggle_a <= ~toggle_a;
        end
    end

    // ------------------------------------------------------------------------
    // Arm B
    // ------------------------------------------------------------------------

    wire rst_b_n;
    wire select_b_at_b;
    wire other_on_at_b;
    wire absent_at_b;

    adm_reset_sync u_rst_b (
        .clk       (clk_b),
        .rst_n_in  (all_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_b_n)
    );

    adm_sync u_select_b (
        .clk   (clk_b),
        .rst_n (rst_b_n),
        .d     (select_b),
        .q     (select_b_at_b)
    );

    adm_sync #(.RESET_VALUE(1)) u_other_b (
        .clk   (clk_b),
        .rst_n (rst_b_n),
        .d     (enable_a),
        .q     (other_on_at_b)
    );

    wire absent_hold_b_n = rst_b_n & ~absent_b;

    adm_sync #(.RESET_VALUE(1)) u_absent_b (
        .clk   (clk_b),
        .rst_n (absent_hold_b_n),
        .d     (absent_b),
        .q     (absent_at_b)
    );

    wire enable_clear_b_n = rst_b_n & ~absent_b & ~scan_mode;

    always @(negedge clk_b or negedge enable_clear_b_n) begin
        if (!enable_clear_b_n) begin
            enable_b <= 1'b0;
        end else begin
            enable_b <= select_b_at_b & ~other_on_at_b & ~absent_at_b;
        end
    end

    always @(posedge clk_b or negedge rst_b_n) begin
        if (!rst_b_n) begin
            toggle_b <= 1'b0;
        end else begin
            toggle_b <= ~toggle_b;
        end
    end

    assign arm_on = {enable_b, enable_a};

    // ------------------------------------------------------------------------
    // Clock path in kit cells
    // ------------------------------------------------------------------------

    wire [SCAN_DELAY_CELLS:0] scan_delayed;

    assign scan_delayed[0] = scan_clk;

    // Shift-mode balance against the other trees
    genvar stage;
    generate
        for (stage = 0; stage < SCAN_DELAY_CELLS; stage = stage + 1) begin : g_scan_delay
            sky130_fd_sc_hd__clkdlybuf4s50_1 u_delay (
                .A (scan_delayed[stage]),
                .X (scan_delayed[stage+1])
            );
        end
    endgenerate

    // Arm gates and merge in inverting cells, an AND-OR in two stages
    wire arm_a_n;
    wire arm_b_n;
    wire arm_scan_n;

    sky130_fd_sc_hd__nand2_4 u_gate_a (
        .A (clk_a),
        .B (enable_a),
        .Y (arm_a_n)
    );

    sky130_fd_sc_hd__nand2_4 u_gate_b (
        .A (clk_b),
        .B (enable_b),
        .Y (arm_b_n)
    );

    sky130_fd_sc_hd__nand2_4 u_gate_scan (
        .A (scan_delayed[SCAN_DELAY_CELLS]),
        .B (scan_mode),
        .Y (arm_scan_n)
    );

    sky130_fd_sc_hd__nand3_4 u_merge (
        .A (arm_a_n),
        .B (arm_b_n),
        .C (arm_scan_n),
        .Y (clk_out)
    );

endmodule
