// ============================================================================
// adm_regs_b3.v
// Per-path B3 error counters, 16-bit saturating
// ============================================================================

module adm_regs_b3 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        core_stm4,
    input  wire        cfg_sts48c,
    input  wire [15:0] cfg_sts3c,
    input  wire [3:0]  b3_strobe,
    input  wire [15:0] b3_slot,
    input  wire [15:0] b3_errors,
    input  wire [5:0]  read_slot,
    output wire [15:0] read_count
);

    reg  [3:0]   event_valid;
    reg  [15:0]  event_slot;
    reg  [15:0]  event_errors;
    reg  [3:0]   lane_valid;
    reg  [15:0]  lane_index;
    reg  [15:0]  lane_errors;
    wire [767:0] counts;
    integer      lane;

    // ------------------------------------------------------------------------
    // Event capture
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid  <= 4'd0;
            event_slot   <= 16'd0;
            event_errors <= 16'd0;
        end else begin
            event_valid  <= b3_strobe;
            event_slot   <= b3_slot;
            event_errors <= b3_errors;
        end
    end

    // ------------------------------------------------------------------------
    // Route each event to the lane of its timeslot
    // ------------------------------------------------------------------------

    // Timeslot t lies in lane t % 4, so each event already comes on the lane
    // of its counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid  <= 4'd0;
            lane_index  <= 16'd0;
            lane_errors <= 16'd0;
        end else begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                lane_valid[lane] <= event_valid[lane] & (event_slot[4*lane +: 4] < 4'd12);
                if (event_valid[lane]) begin
                    lane_index[4*lane +: 4]  <= event_slot[4*lane +: 4];
                    lane_errors[4*lane +: 4] <= event_errors[4*lane +: 4];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Saturating update, one counter a lane a cycle
    // ------------------------------------------------------------------------

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_lane
            wire [191:0] lane_counts;
            wire         lane_clk;
            wire [3:0]   index  = lane_index[4*bank +: 4];
            wire [255:0] padded = {64'd0, lane_counts};
            wire [15:0]  old    = padded[16*index +: 16];
            wire [16:0]  sum    = {1'b0, old} + {13'd0, lane_errors[4*bank +: 4]};

            // Counters only change on an event
            adm_clock_gate u_gate (
                .clk       (clk),
                .enable    (lane_valid[bank]),
                .scan_en   (scan_en),
                .gated_clk (lane_clk)
            );

            wire [15:0] updated = sum[16] ? 16'hffff : sum[15:0];

            // Timeslot 4k + lane is counter k of this lane. Each counter has
            // its own decoded write, so no tool needs an indexed store.
            genvar slot;
            for (slot = 0; slot < 12; slot = slot + 1) begin : g_slot
                reg [15:0] count;

                always @(posedge lane_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        count <= 16'd0;
                    end else if (index == slot) begin
                        count <= updated;
                    end
                end

                assign lane_counts[16*slot +: 16]         = count;
                assign counts[16*(4*slot+bank) +: 16] = count;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read, zero for member timeslots
    // ------------------------------------------------------------------------

    wire [1023:0] counts_padded = {256'd0, counts};
    wire [3:0]    read_group    = core_stm4 ? {2'b00, read_slot[1:0]} : read_slot[3:0];
    wire [3:0]    read_index    = core_stm4 ? read_slot[5:2] : {2'b00, read_slot[5:4]};
    wire          read_member   = cfg_sts48c ? (read_slot != 6'd0) : (cfg_sts3c[read_group] & (read_index != 4'd0));

    assign read_count = read_member ? 16'd0 : counts_padded[16*read_slot +: 16];

endmodule
