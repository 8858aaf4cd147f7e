// ============================================================================
// adm_tsi.v
// Time-slot interchanger with pointer regeneration
// ============================================================================

module adm_tsi (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        core_stm4,
    input  wire        core_restart,
    input  wire        cfg_sts48c,
    input  wire [15:0] cfg_sts3c,

    input  wire [3:0]  wev_valid,
    input  wire [15:0] wev_slot,
    input  wire [23:0] wev_addr,
    input  wire [3:0]  wev_j1,
    input  wire [3:0]  wev_new,
    input  wire [47:0] path_lop,
    input  wire [47:0] path_ais,

    output wire [3:0]  es_rd_en,
    output wire [39:0] es_rd_addr,
    input  wire [31:0] es_rd_data,

    output wire [31:0] drop_data,
    output wire [3:0]  drop_valid,
    output wire [3:0]  drop_j1,
    output wire        drop_fsync,

    input  wire        rb_valid,
    input  wire        rb_we,
    input  wire [15:0] rb_addr,
    input  wire [31:0] rb_wdata,
    output wire        rb_ack,
    output wire [31:0] rb_rdata
);

    // ------------------------------------------------------------------------
    // Restart and configuration
    // ------------------------------------------------------------------------

    reg        started;
    reg        restart;
    reg        stm4;
    reg        cat48;
    reg [15:0] sts3c;
    reg        realign;

    wire next_cat48  = cfg_sts48c && !core_stm4;
    wire restart_now = core_restart || (core_stm4 != stm4);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            restart <= 1'b1;
            stm4    <= 1'b0;
            cat48   <= 1'b0;
            sts3c   <= 16'd0;
            realign <= 1'b0;
        end else begin
            started <= 1'b1;
            restart <= !started || restart_now;
            stm4    <= core_stm4;
            cat48   <= next_cat48;
            sts3c   <= cfg_sts3c;
            realign <= (next_cat48 != cat48) || (cfg_sts3c != sts3c);
        end
    end

    // ------------------------------------------------------------------------
    // Frame positions
    // ------------------------------------------------------------------------

    // The read side runs one column group plus six cycles ahead of the drop
    // side: one for the fill checks and five for the store read. The drop
    // side then reads each column group in the cycles after its last write
    // and before the same bank is written again.
    //
    // Both start a row early, in row 8, so that the first drop frame begins
    // one row after the restart. A line frame that starts as a rate change is
    // acknowledged may lose its first A1/A2 match, and its third pointer then
    // reaches the interpreters just after the drop H1 of a frame started at
    // once. One row puts that H1 after NORM, so the NDF goes out in the same
    // frame. The drop side starts in a TOH column, which it sends as zero
    // while the read side fills the column-group buffer.
    wire [6:0] read_start_column = stm4 ? 7'd3 : 7'd1;
    wire [3:0] read_start_slot   = stm4 ? 4'd0 : 4'd6;
    wire [9:0] read_start_offset = stm4 ? 10'd435 : 10'd434;

    wire [3:0] a_row;
    wire [6:0] a_column;
    wire [3:0] a_slot;
    wire [9:0] a_offset;
    wire       a_frame_start;
    wire       a_frame_end;

    adm_tsi_position u_read_position (
        .clk         (clk),
        .rst_n       (rst_n),
        .stm4        (stm4),
        .load        (restart),
        .load_row    (4'd8),
        .load_column (read_start_column),
        .load_slot   (read_start_slot),
        .load_offset (read_start_offset),
        .row         (a_row),
        .column      (a_column),
        .slot        (a_slot),
        .offset      (a_offset),
        .frame_start (a_frame_start),
        .frame_end   (a_frame_end)
    );

    wire [3:0] d_row;
    wire [6:0] d_column;
    wire [3:0] d_slot;
    wire [9:0] d_offset;
    wire       d_frame_start;
    wire       d_frame_end;

    adm_tsi_position u_drop_position (
        .clk         (clk),
        .rst_n       (rst_n),
        .stm4        (stm4),
        .load        (restart),
        .load_row    (4'd8),
        .load_column (7'd0),
        .load_slot   (4'd0),
        .load_offset (10'd434),
        .row         (d_row),
        .column      (d_column),
        .slot        (d_slot),
        .offset      (d_offset),
        .frame_start (d_frame_start),
        .frame_end   (d_frame_end)
    );

    wire unused_positions = &{1'b0, a_frame_start, a_frame_end, d_offset};

    wire a_live = !restart;
    wire d_live = !restart;

    reg       b_live;
    reg [3:0] b_row;
    reg [6:0] b_column;
    reg [3:0] b_slot;
    reg [9:0] b_offset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_live   <= 1'b0;
            b_row    <= 4'd0;
            b_column <= 7'd0;
            b_slot   <= 4'd0;
            b_offset <= 10'd0;
        end else begin
            b_live   <= a_live;
            b_row    <= a_row;
            b_column <= a_column;
            b_slot   <= a_slot;
            b_offset <= a_offset;
        end
    end

    // ------------------------------------------------------------------------
    // Justification hold after a map switch
    // ------------------------------------------------------------------------

    // A drop timeslot that changes source is sent NDF with its new source's
    // pointer, and its receiver ignores a justification in that frame and the
    // next three. So every justification waits four frames after a switch.
    // The switch falls in row 0 of the read side, ahead of its H1 bytes.
    wire       map_switch;
    reg  [2:0] hold_frames;
    wire       hold_justification = (hold_frames != 3'd0);
    wire       read_row4 = (a_row == 4'd4) && (a_column == 7'd0) && (a_slot == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_frames <= 3'd0;
        end else if (restart) begin
            hold_frames <= 3'd0;
        end else if (map_switch) begin
            hold_frames <= 3'd4;
        end else if (read_row4 && hold_justification) begin
            hold_frames <= hold_frames - 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Path alarms, spread over the members of each path
    // ------------------------------------------------------------------------

    wire [47:0] source_bad = path_lop | path_ais;
    wire [47:0] next_bad;
    reg  [47:0] path_bad;
    reg  [47:0] path_fail;

    genvar timeslot;
    generate
        for (timeslot = 0; timeslot < 48; timeslot = timeslot + 1) begin : g_bad
            localparam GROUP16 = timeslot % 16;
            localparam GROUP4  = timeslot % 4;

            wire group16_bad = source_bad[GROUP16] | source_bad[GROUP16 + 16] | source_bad[GROUP16 + 32];
            wire group4_bad  = source_bad[GROUP4] | source_bad[GROUP4 + 4] | source_bad[GROUP4 + 8];

            assign next_bad[timeslot] = cat48                    ? |source_bad :
                                        stm4 && sts3c[GROUP4]    ? group4_bad :
                                        !stm4 && sts3c[GROUP16]  ? group16_bad :
                                                                   source_bad[timeslot];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path_bad  <= {48{1'b1}};
            path_fail <= 48'd0;
        end else begin
            path_bad  <= next_bad;
            path_fail <= next_bad & ~path_bad;
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire [3:0]  tag_read;
    wire [3:0]  tag_j1;
    wire [31:0] tag_byte;

    wire [3:0]    cat_start;
    wire [3:0]    cat_aligned;
    wire [4*2-1:0] cat_just;
    wire [3:0]    cat_j1;
    wire [3:0]    cat_sent;
    wire [3:0]    cat_pointer_on;
    wire [3:0]    cat_drop;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [11:0] lane_bad;
            wire [11:0] lane_fail;
            genvar slot;
            for (slot = 0; slot < 12; slot = slot + 1) begin : g_bad
                assign lane_bad[slot]  = path_bad[4*slot + lane];
                assign lane_fail[slot] = path_fail[4*slot + lane];
            end

            adm_tsi_lane #(
                .LANE (lane)
            ) u_lane (
                .clk                (clk),
                .rst_n              (rst_n),
                .restart            (restart),
                .realign            (realign),
                .hold_justification (hold_justification),
                .stm4               (stm4),
                .cat48              (cat48),
                .sts3c              (sts3c),
                .wev_valid          (wev_valid[lane]),
                .wev_slot           (wev_slot[4*lane +: 4]),
                .wev_addr           (wev_addr[6*lane +: 6]),
                .wev_j1             (wev_j1[lane]),
                .wev_new            (wev_new[lane]),
                .path_bad           (lane_bad),
                .path_fail          (lane_fail),
                .a_live             (a_live),
                .a_column           (a_column),
                .a_slot             (a_slot),
                .a_offset           (a_offset),
                .b_live             (b_live),
                .b_row              (b_row),
                .b_column           (b_column),
                .b_slot             (b_slot),
                .b_offset           (b_offset),
                .cat_start_in       (cat_start[0]),
                .cat_aligned_in     (cat_aligned[0]),
                .cat_just_in        (cat_just[1:0]),
                .cat_j1_in          (cat_j1[0]),
                .cat_sent_in        (cat_sent[0]),
                .cat_pointer_on_in  (cat_pointer_on[0]),
                .cat_drop_in        (cat_drop[0]),
                .cat_start_out      (cat_start[lane]),
                .cat_aligned_out    (cat_aligned[lane]),
                .cat_just_out       (cat_just[2*lane +: 2]),
                .cat_j1_out         (cat_j1[lane]),
                .cat_sent_out       (cat_sent[lane]),
                .cat_pointer_on_out (cat_pointer_on[lane]),
                .cat_drop_out       (cat_drop[lane]),
                .rd_en              (es_rd_en[lane]),
                .rd_addr            (es_rd_addr[10*lane +: 10]),
                .tag_read           (tag_read[lane]),
                .tag_j1             (tag_j1[lane]),
                .tag_byte           (tag_byte[8*lane +: 8])
            );
        end
    endgenerate

    wire unused_cat = &{1'b0, cat_start[3:1], cat_aligned[3:1], cat_just[7:2], cat_j1[3:1],
                        cat_sent[3:1], cat_pointer_on[3:1], cat_drop[3:1]};

    // ------------------------------------------------------------------------
    // Column-group buffer
    // ------------------------------------------------------------------------

    reg       tag_live;
    reg       tag_bank;
    reg [3:0] tag_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_live <= 1'b0;
            tag_bank <= 1'b0;
            tag_slot <= 4'd0;
        end else begin
            tag_live <= b_live;
            tag_bank <= b_column[0];
            tag_slot <= b_slot;
        end
    end

    wire [479:0] bank0;
    wire [479:0] bank1;

    adm_tsi_buffer u_buffer (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .tag_live   (tag_live),
        .tag_bank   (tag_bank),
        .tag_slot   (tag_slot),
        .tag_read   (tag_read),
        .tag_j1     (tag_j1),
        .tag_byte   (tag_byte),
        .es_rd_data (es_rd_data),
        .bank0      (bank0),
        .bank1      (bank1)
    );

    // ------------------------------------------------------------------------
    // Map and drop bus
    // ------------------------------------------------------------------------

    wire [287:0] map_active;
    wire [47:0]  ndf_flags;

    adm_tsi_map u_map (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .stm4       (stm4),
        .cat48      (cat48),
        .frame_end  (d_live && d_frame_end),
        .h1_visit   (d_live && (d_row == 4'd3) && (d_column == 7'd0)),
        .h1_slot    (d_slot),
        .rb_valid   (rb_valid),
        .rb_we      (rb_we),
        .rb_addr    (rb_addr),
        .rb_wdata   (rb_wdata),
        .rb_ack     (rb_ack),
        .rb_rdata   (rb_rdata),
        .map_active (map_active),
        .ndf_flags  (ndf_flags),
        .map_switch (map_switch)
    );

    adm_tsi_drop u_drop (
        .clk         (clk),
        .rst_n       (rst_n),
        .stm4        (stm4),
        .cat48       (cat48),
        .clear       (restart_now || restart),
        .live        (d_live),
        .row         (d_row),
        .column      (d_column),
        .slot        (d_slot),
        .frame_start (d_frame_start),
        .map_active  (map_active),
        .ndf_flags   (ndf_flags),
        .bank0       (bank0),
        .bank1       (bank1),
        .drop_data   (drop_data),
        .drop_valid  (drop_valid),
        .drop_j1     (drop_j1),
        .drop_fsync  (drop_fsync)
    );

endmodule
