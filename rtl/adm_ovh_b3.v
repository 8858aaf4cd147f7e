// ============================================================================
// adm_ovh_b3.v
// B3 parity check for every path
// ============================================================================

module adm_ovh_b3 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        core_stm4,
    input  wire        core_restart,

    input  wire [31:0] word_data,
    input  wire [3:0]  word_include,
    input  wire [3:0]  word_open,
    input  wire [3:0]  word_b3,
    input  wire [15:0] word_dest,
    input  wire [3:0]  word_cross,
    input  wire [15:0] word_change,
    input  wire [47:0] path_own,

    output reg  [3:0]  b3_strobe,
    output reg  [15:0] b3_slot,
    output reg  [15:0] b3_errors
);

    // ------------------------------------------------------------------------
    // Lane bytes
    // ------------------------------------------------------------------------

    wire [31:0] lane_byte;
    wire [7:0]  cross_byte;
    wire [3:0]  cross_used = word_include & word_cross;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_byte
            assign lane_byte[8*lane +: 8] = word_data[31-8*lane -: 8];
        end
    endgenerate

    // Lanes 1 to 3 of an STS-48c word fold into the lane 0 accumulator
    assign cross_byte = ({8{cross_used[1]}} & lane_byte[15:8])
                      ^ ({8{cross_used[2]}} & lane_byte[23:16])
                      ^ ({8{cross_used[3]}} & lane_byte[31:24]);

    // ------------------------------------------------------------------------
    // Accumulator banks
    // ------------------------------------------------------------------------

    wire [383:0] saved_flat;
    reg  [47:0]  check;
    reg  [47:0]  dirty;

    genvar bank;
    generate
        for (bank = 0; bank < 12; bank = bank + 1) begin : g_slot
            wire [3:0]  hit;
            wire [3:0]  j1_here;
            wire [31:0] incoming;
            wire        acc_enable;
            wire        saved_enable;
            wire        acc_clk;
            wire        saved_clk;
            reg  [31:0] acc;
            reg  [31:0] saved;

            genvar byte_lane;
            for (byte_lane = 0; byte_lane < 4; byte_lane = byte_lane + 1) begin : g_lane_hit
                wire [7:0] extra = (bank == 0 && byte_lane == 0) ? cross_byte : 8'd0;

                assign hit[byte_lane]     = word_include[byte_lane] & ~word_cross[byte_lane]
                                       & (word_dest[4*byte_lane +: 4] == bank);
                assign j1_here[byte_lane] = word_open[byte_lane] & (word_dest[4*byte_lane +: 4] == bank);
                assign incoming[8*byte_lane +: 8] = ({8{hit[byte_lane]}} & lane_byte[8*byte_lane +: 8]) ^ extra;
            end

            if (bank == 0) begin : g_cross
                assign acc_enable = (|hit) | (|cross_used);
            end else begin : g_plain
                assign acc_enable = |hit;
            end

            assign saved_enable = |j1_here;

            adm_clock_gate u_acc_gate (
                .clk       (clk),
                .enable    (acc_enable),
                .scan_en   (scan_en),
                .gated_clk (acc_clk)
            );

            adm_clock_gate u_saved_gate (
                .clk       (clk),
                .enable    (saved_enable),
                .scan_en   (scan_en),
                .gated_clk (saved_clk)
            );

            // J1 closes the previous SPE and opens the next one with itself
            integer index;

            always @(posedge acc_clk or negedge rst_n) begin
                if (!rst_n) begin
                    acc <= 32'd0;
                end else begin
                    for (index = 0; index < 4; index = index + 1) begin
                        if (j1_here[index]) begin
                            acc[8*index +: 8] <= incoming[8*index +: 8];
                        end else begin
                            acc[8*index +: 8] <= acc[8*index +: 8] ^ incoming[8*index +: 8];
                        end
                    end
                end
            end

            always @(posedge saved_clk or negedge rst_n) begin
                if (!rst_n) begin
                    saved <= 32'd0;
                end else begin
                    for (index = 0; index < 4; index = index + 1) begin
                        if (j1_here[index]) begin
                            saved[8*index +: 8] <= acc[8*index +: 8];
                        end
                    end
                end
            end

            assign saved_flat[32*bank +: 32] = saved;

            // A check is armed only when the path had a J1 before this one
            // and the closed SPE was summed under one provisioning
            for (byte_lane = 0; byte_lane < 4; byte_lane = byte_lane + 1) begin : g_check
                localparam integer GROUP16 = 4*(bank % 4) + byte_lane;

                wire b3_here  = word_b3[byte_lane] & (word_dest[4*byte_lane +: 4] == bank);
                wire changed  = core_stm4 ? word_change[byte_lane] : word_change[GROUP16];

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        check[4*bank + byte_lane] <= 1'b0;
                        dirty[4*bank + byte_lane] <= 1'b0;
                    end else if (core_restart) begin
                        check[4*bank + byte_lane] <= 1'b0;
                        dirty[4*bank + byte_lane] <= 1'b0;
                    end else if (j1_here[byte_lane]) begin
                        check[4*bank + byte_lane] <= path_own[4*bank + byte_lane] & ~dirty[4*bank + byte_lane] & ~changed;
                        dirty[4*bank + byte_lane] <= 1'b0;
                    end else if (changed) begin
                        check[4*bank + byte_lane] <= 1'b0;
                        dirty[4*bank + byte_lane] <= 1'b1;
                    end else if (b3_here) begin
                        check[4*bank + byte_lane] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Compare with the B3 bytes
    // ------------------------------------------------------------------------

    wire [63:0]  check_table = {16'd0, check};
    wire [511:0] saved_table = {128'd0, saved_flat};

    reg [31:0] diff;
    reg [3:0]  diff_valid;
    reg [15:0] diff_slot;

    integer pick;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            diff       <= 32'd0;
            diff_valid <= 4'd0;
            diff_slot  <= 16'd0;
        end else begin
            for (pick = 0; pick < 4; pick = pick + 1) begin
                diff[8*pick +: 8]  <= saved_table[32*word_dest[4*pick +: 4] + 8*pick +: 8] ^ lane_byte[8*pick +: 8];
                diff_valid[pick]   <= word_b3[pick] & check_table[4*word_dest[4*pick +: 4] + pick] & ~core_restart;
                diff_slot[4*pick +: 4] <= word_dest[4*pick +: 4];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Error events
    // ------------------------------------------------------------------------

    wire [15:0] lane_ones;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_ones
            adm_ovh_ones u_ones (
                .value (diff[8*lane +: 8]),
                .count (lane_ones[4*lane +: 4])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b3_strobe <= 4'd0;
            b3_slot   <= 16'd0;
            b3_errors <= 16'd0;
        end else begin
            b3_strobe <= diff_valid;
            b3_slot   <= diff_slot;
            for (pick = 0; pick < 4; pick = pick + 1) begin
                b3_errors[4*pick +: 4] <= diff_valid[pick] ? lane_ones[4*pick +: 4] : 4'd0;
            end
        end
    end

endmodule
