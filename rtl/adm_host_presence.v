// ============================================================================
// adm_host_presence.v
// Source clock presence monitor on reg_clk
// ============================================================================

module adm_host_presence #(
    parameter CLOCKS = 4
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire [CLOCKS-1:0] clk_toggle,
    output reg  [CLOCKS-1:0] clk_absent
);

    wire [CLOCKS-1:0]   toggle_seen;
    reg  [CLOCKS-1:0]   toggle_last;
    reg  [4*CLOCKS-1:0] quiet_count;
    integer             source;

    adm_sync #(.WIDTH(CLOCKS)) u_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (clk_toggle),
        .q     (toggle_seen)
    );

    // Absent after 16 cycles without a toggle change
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_last <= {CLOCKS{1'b0}};
            quiet_count <= {4*CLOCKS{1'b0}};
            clk_absent  <= {CLOCKS{1'b0}};
        end else begin
            toggle_last <= toggle_seen;
            for (source = 0; source < CLOCKS; source = source + 1) begin
                if (toggle_seen[source] != toggle_last[source]) begin
                    quiet_count[4*source +: 4] <= 4'd0;
                    clk_absent[source]         <= 1'b0;
                end else if (quiet_count[4*source +: 4] != 4'd15) begin
                    quiet_count[4*source +: 4] <= quiet_count[4*source +: 4] + 4'd1;
                end else begin
                    clk_absent[source] <= 1'b1;
                end
            end
        end
    end

endmodule
