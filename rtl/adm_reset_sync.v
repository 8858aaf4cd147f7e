// ============================================================================
// adm_reset_sync.v
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module adm_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    // scan_mode holds the reset off so that shift reaches every flop
    wire rst_n_gated = rst_n_in | scan_mode;

    always @(posedge clk or negedge rst_n_gated) begin
        if (!rst_n_gated) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_n_out = stage2;

endmodule
