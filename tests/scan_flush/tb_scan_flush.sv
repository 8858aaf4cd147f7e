// ============================================================================
// tb_scan_flush.sv
// Scan flush through all eight chains
// ============================================================================

`timescale 1ns / 1ps

module tb_scan_flush;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam int  CHAINS  = 8;
    localparam real PERIOD  = 40.0;
    localparam int  WARMUP  = 8;

    int  pattern = 512;
    int  cycles  = 0;
    int  expected [CHAINS];

    // One maximal-length trinomial for each chain, so that no two chains
    // carry the same sequence at any offset
    int  degree [CHAINS] = '{15, 17, 18, 20, 21, 22, 23, 31};
    int  tap    [CHAINS] = '{14, 14, 11, 17, 19, 21, 18, 28};

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        scan_clk  = 1'b0;
    logic        scan_mode = 1'b1;
    logic        scan_en   = 1'b1;
    logic [7:0]  scan_in   = 8'd0;
    wire  [7:0]  scan_out;

    wire  [31:0] drop_data;
    wire  [3:0]  drop_valid;
    wire  [3:0]  drop_j1;
    wire         drop_fsync;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire         reg_irq;

    adm_slice dut (
        .rx78_clk   (1'b0),
        .rx19_clk   (1'b0),
        .line_data  (32'd0),
        .line_los   (1'b0),
        .drop_data  (drop_data),
        .drop_valid (drop_valid),
        .drop_j1    (drop_j1),
        .drop_fsync (drop_fsync),
        .reg_req    (1'b0),
        .reg_we     (1'b0),
        .reg_addr   (16'd0),
        .reg_wdata  (32'd0),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .reg_irq    (reg_irq),
        .sys78_clk  (1'b0),
        .bp19_clk   (1'b0),
        .reg_clk    (1'b0),
        .core_rst_n (1'b1),
        .line_rst_n (1'b1),
        .reg_rst_n  (1'b1),
        .scan_clk   (scan_clk),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    logic [30:0] state    [CHAINS];
    logic        sent     [CHAINS][$];
    logic        received [CHAINS][$];

    function automatic logic next_bit(int chain);
        logic bit_out;
        bit_out = state[chain][degree[chain] - 1] ^ state[chain][tap[chain] - 1];
        state[chain] = {state[chain][29:0], bit_out};
        return bit_out;
    endfunction

    // The new bit is driven and scan_out sampled a quarter period before
    // each rising edge of scan_clk, to leave the unit-delay clock trees three
    // quarters of a period to settle after the edge.
    initial begin
        int longest;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            expected[chain] = 0;
            void'($value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]));
            if (expected[chain] > longest) longest = expected[chain];
            state[chain] = '1;
        end
        void'($value$plusargs("pattern=%d", pattern));
        if (!$value$plusargs("cycles=%d", cycles)) cycles = (longest > 0 ? longest : 2100) + pattern;
        $display("SCAN-FLUSH: %0d shift cycles of %0.1f ns", cycles, PERIOD);

        // Some trees take unknown edges for the first shifts after time zero,
        // which would lose the head of the pattern. Unknown bits go in first,
        // so every flop holds X until the pattern reaches it.
        #(4.0 * PERIOD);
        scan_in = 'x;
        for (int cycle = 0; cycle < WARMUP; cycle++) begin
            #(PERIOD / 2.0) scan_clk = 1'b1;
            #(PERIOD / 2.0) scan_clk = 1'b0;
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(PERIOD / 4.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain].push_back(scan_out[chain]);
                scan_in[chain] = next_bit(chain);
                sent[chain].push_back(scan_in[chain]);
            end
            #(PERIOD / 4.0) scan_clk = 1'b1;
            #(PERIOD / 2.0) scan_clk = 1'b0;
        end
        #(PERIOD / 4.0);
        for (int chain = 0; chain < CHAINS; chain++) begin
            received[chain].push_back(scan_out[chain]);
        end

        check_chains();
        $finish;
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    // Sample k holds scan_out after k rising edges, so a chain of L flops
    // must show sent[k - L] there.
    task automatic check_chains();
        int failed;
        failed = 0;

        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            int unknown;
            int wrong;
            int first_wrong;

            length = -1;
            for (int k = 0; k < received[chain].size(); k++) begin
                if (!$isunknown(received[chain][k])) begin
                    length = k;
                    break;
                end
            end

            if (length < 0) begin
                $error("chain %0d: scan_out unknown through all %0d cycles", chain, cycles);
                failed++;
                continue;
            end

            unknown     = 0;
            wrong       = 0;
            first_wrong = -1;
            for (int k = length; k < received[chain].size(); k++) begin
                if ($isunknown(received[chain][k])) begin
                    unknown++;
                end else if (received[chain][k] !== sent[chain][k - length]) begin
                    wrong++;
                    if (first_wrong < 0) first_wrong = k;
                end
            end

            $display("chain %0d: length %0d, %0d bits compared, %0d wrong, %0d unknown",
                     chain, length, received[chain].size() - length, wrong, unknown);
            if (expected[chain] > 0 && length != expected[chain]) begin
                $error("chain %0d: first known bit after %0d shifts, the netlist has %0d flops",
                       chain, length, expected[chain]);
                failed++;
            end
            if (received[chain].size() - length < pattern) begin
                $error("chain %0d: only %0d bits left after the chain length", chain,
                       received[chain].size() - length);
                failed++;
            end
            if (unknown > 0 || wrong > 0) begin
                $error("chain %0d: %0d wrong and %0d unknown bits, first wrong at cycle %0d",
                       chain, wrong, unknown, first_wrong);
                failed++;
            end
        end

        if (failed == 0) $display("SCAN-FLUSH PASS");
        else             $display("SCAN-FLUSH FAIL: %0d faults", failed);
    endtask

endmodule
