// ============================================================================
// adm_ovh_b2.v
// B2 parity check for every STS-1 timeslot
// ============================================================================

module adm_ovh_b2 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        core_stm4,
    input  wire        core_restart,

    input  wire [31:0] pos_data,
    input  wire        pos_valid,
    input  wire [3:0]  pos_row,
    input  wire [6:0]  pos_col,
    input  wire [3:0]  pos_slot,
    input  wire        pos_slip,
    input  wire        frame_bad,

    output reg         b2_strobe,
    output reg  [8:0]  b2_errors
);

    // ------------------------------------------------------------------------
    // Word classification
    // ------------------------------------------------------------------------

    reg [31:0] word_data;
    reg [11:0] word_slot;
    reg        word_include;
    reg        word_boundary;
    reg        word_compare;
    reg        word_last;

    wire [3:0] last_slot = core_stm4 ? 4'd2 : 4'd11;
    wire       toh_rows  = (pos_row < 4'd3) & (pos_col < 7'd3);

    integer slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_data     <= 32'd0;
            word_slot     <= 12'd0;
            word_include  <= 1'b0;
            word_boundary <= 1'b0;
            word_compare  <= 1'b0;
            word_last     <= 1'b0;
        end else begin
            word_data <= pos_data;
            for (slot = 0; slot < 12; slot = slot + 1) begin
                word_slot[slot] <= pos_valid & ~core_restart & (pos_slot == slot[3:0]);
            end
            word_include  <= ~toh_rows;
            word_boundary <= (pos_row == 4'd0) & (pos_col == 7'd1);
            word_compare  <= pos_valid & ~core_restart & (pos_row == 4'd4) & (pos_col == 7'd0);
            word_last     <= (pos_slot == last_slot);
        end
    end

    // ------------------------------------------------------------------------
    // Frame accounting
    // ------------------------------------------------------------------------

    // The first A2 word (slot 0 boundary) opens a frame. A frame is checked
    // only when the frame before it was accumulated from its own start.
    reg slip_seen;
    reg started;
    reg primed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slip_seen <= 1'b0;
            started   <= 1'b0;
            primed    <= 1'b0;
        end else begin
            slip_seen <= pos_valid & pos_slip;
            if (core_restart | frame_bad) begin
                started <= 1'b0;
                primed  <= 1'b0;
            end else if (word_slot[0] & word_boundary) begin
                started <= 1'b1;
                primed  <= started & ~slip_seen;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator banks
    // ------------------------------------------------------------------------

    wire [383:0] saved_flat;

    genvar bank;
    generate
        for (bank = 0; bank < 12; bank = bank + 1) begin : g_slot
            wire acc_enable   = word_slot[bank] & (word_include | word_boundary);
            wire saved_enable = word_slot[bank] & word_boundary;
            wire acc_clk;
            wire saved_clk;
            reg  [31:0] acc;
            reg  [31:0] saved;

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

            // Row 0 words of the frame are outside the parity, so a boundary
            // word restarts the accumulator at zero
            always @(posedge acc_clk or negedge rst_n) begin
                if (!rst_n) begin
                    acc <= 32'd0;
                end else if (word_boundary) begin
                    acc <= 32'd0;
                end else begin
                    acc <= acc ^ word_data;
                end
            end

            always @(posedge saved_clk or negedge rst_n) begin
                if (!rst_n) begin
                    saved <= 32'd0;
                end else begin
                    saved <= acc;
                end
            end

            assign saved_flat[32*bank +: 32] = saved;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Compare with the B2 bytes
    // ------------------------------------------------------------------------

    reg [31:0] saved_pick;

    always @(*) begin
        saved_pick = 32'd0;
        for (slot = 0; slot < 12; slot = slot + 1) begin
            if (word_slot[slot]) begin
                saved_pick = saved_pick | saved_flat[32*slot +: 32];
            end
        end
    end

    reg [31:0] diff;
    reg        diff_valid;
    reg        diff_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            diff       <= 32'd0;
            diff_valid <= 1'b0;
            diff_last  <= 1'b0;
        end else begin
            diff       <= word_compare ? (saved_pick ^ word_data) : 32'd0;
            diff_valid <= word_compare;
            diff_last  <= word_compare & word_last;
        end
    end

    // ------------------------------------------------------------------------
    // Error count
    // ------------------------------------------------------------------------

    wire [15:0] lane_ones;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_ones
            adm_ovh_ones u_ones (
                .value (diff[8*lane +: 8]),
                .count (lane_ones[4*lane +: 4])
            );
        end
    endgenerate

    reg [3:0] count_lane0;
    reg [3:0] count_lane1;
    reg [3:0] count_lane2;
    reg [3:0] count_lane3;
    reg       count_valid;
    reg       count_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_lane0 <= 4'd0;
            count_lane1 <= 4'd0;
            count_lane2 <= 4'd0;
            count_lane3 <= 4'd0;
            count_valid <= 1'b0;
            count_last  <= 1'b0;
        end else begin
            count_lane0 <= lane_ones[3:0];
            count_lane1 <= lane_ones[7:4];
            count_lane2 <= lane_ones[11:8];
            count_lane3 <= lane_ones[15:12];
            count_valid <= diff_valid;
            count_last  <= diff_last;
        end
    end

    wire [5:0] word_errors = {2'b00, count_lane0} + {2'b00, count_lane1}
                           + {2'b00, count_lane2} + {2'b00, count_lane3};

    // At most 48 bytes of 8 errors (384) are summed between two clears
    reg  [8:0] total;
    wire [8:0] total_next = total + {3'd0, word_errors};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total     <= 9'd0;
            b2_strobe <= 1'b0;
            b2_errors <= 9'd0;
        end else begin
            b2_strobe <= count_valid & count_last & primed;
            if (core_restart | (|word_slot & word_boundary)) begin
                total <= 9'd0;
            end else if (count_valid & count_last) begin
                total     <= 9'd0;
                b2_errors <= primed ? total_next : 9'd0;
            end else if (count_valid) begin
                total <= total_next;
            end
        end
    end

endmodule
