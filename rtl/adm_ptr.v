// ============================================================================
// adm_ptr.v
// SONET/SDH pointer interpreter for one or two lanes
// ============================================================================

module adm_ptr #(
    parameter LANES      = 1,
    parameter FIRST_LANE = 0,
    parameter CAT_WIDTH  = 32
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  core_stm4,
    input  wire                  core_restart,
    input  wire                  cfg_sdh,
    input  wire                  cfg_sts48c,
    input  wire [15:0]           cfg_sts3c,

    // Positioned stream
    input  wire [31:0]           pos_data,
    input  wire                  pos_valid,
    input  wire [3:0]            pos_row,
    input  wire [6:0]            pos_col,
    input  wire [3:0]            pos_slot,
    input  wire                  pos_fstart,
    input  wire                  pos_alarm,

    // STS-48c path view
    input  wire [CAT_WIDTH-1:0]  cat_in,
    output wire [CAT_WIDTH-1:0]  cat_out,

    // Tagged stream
    output reg                   tag_valid,
    output reg  [3:0]            tag_row,
    output reg  [6:0]            tag_col,
    output reg  [3:0]            tag_slot,
    output reg                   tag_fstart,
    output wire [8*LANES-1:0]    tag_data,
    output wire [LANES-1:0]      tag_spe,
    output wire [LANES-1:0]      tag_j1,
    output wire [LANES-1:0]      tag_poh,
    output wire [LANES-1:0]      tag_h3poh,

    // Elastic store writes and write events
    output wire [LANES-1:0]      es_wr_en,
    output wire [10*LANES-1:0]   es_wr_addr,
    output wire [8*LANES-1:0]    es_wr_data,
    output wire [LANES-1:0]      wev_valid,
    output wire [4*LANES-1:0]    wev_slot,
    output wire [6*LANES-1:0]    wev_addr,
    output wire [LANES-1:0]      wev_j1,
    output wire [LANES-1:0]      wev_new,

    // Path status, bit 12 * lane + slot
    output wire [12*LANES-1:0]   path_lop,
    output wire [12*LANES-1:0]   path_ais,
    output wire [12*LANES-1:0]   path_conc,

    // Register bus slave
    input  wire                  rb_valid,
    input  wire                  rb_we,
    input  wire [15:0]           rb_addr,
    input  wire [31:0]           rb_wdata,
    output reg                   rb_ack,
    output wire [31:0]           rb_rdata
);

    localparam VIEW_WIDTH = 24;

    genvar lane;
    genvar slot;

    // ------------------------------------------------------------------------
    // Path layout per lane and slot
    // ------------------------------------------------------------------------

    // Each slot reads its pointer state from its primary: itself, member 0 of
    // its STS-3c group, or the STS-48c view on cat_in.
    wire                   path_cat = cfg_sts48c & ~core_stm4;
    wire [48*LANES-1:0]    slot_primary;
    wire [12*LANES-1:0]    slot_member;
    wire [11:0]            slot_used;

    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : g_used
            assign slot_used[slot] = ~core_stm4 | (slot < 3);
        end

        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_layout
            for (slot = 0; slot < 12; slot = slot + 1) begin : g_slot
                localparam integer LANE_INDEX  = FIRST_LANE + lane;
                localparam integer GROUP_INDEX = slot % 4;
                localparam [1:0]   LANE_NUMBER = LANE_INDEX[1:0];
                localparam [1:0]   SLOT_GROUP  = GROUP_INDEX[1:0];
                localparam [3:0]   SLOT_NUMBER = slot;
                localparam [3:0]   GROUP_FIRST = {2'b00, SLOT_GROUP};

                wire       concatenated = core_stm4 ? cfg_sts3c[{2'b00, LANE_NUMBER}] :
                                                      cfg_sts3c[{SLOT_GROUP, LANE_NUMBER}];
                wire [3:0] primary      = path_cat ? 4'd0 :
                                          ~concatenated ? SLOT_NUMBER :
                                          core_stm4 ? 4'd0 : GROUP_FIRST;

                assign slot_primary[48*lane + 4*slot +: 4] = primary;
                assign slot_member[12*lane + slot] = path_cat ? ((FIRST_LANE + lane != 0) | (slot != 0)) :
                                                                (primary != SLOT_NUMBER);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------

    function [9:0] row_base;
        input [3:0] row;
        begin
            case (row)
                4'd4:    row_base = 10'd87;
                4'd5:    row_base = 10'd174;
                4'd6:    row_base = 10'd261;
                4'd7:    row_base = 10'd348;
                4'd8:    row_base = 10'd435;
                4'd0:    row_base = 10'd522;
                4'd1:    row_base = 10'd609;
                4'd2:    row_base = 10'd696;
                default: row_base = 10'd0;
            endcase
        end
    endfunction

    wire [6:0] pos_column = pos_col - 7'd3;

    reg                in_valid;
    reg  [3:0]         in_row;
    reg  [6:0]         in_col;
    reg  [3:0]         in_slot;
    reg                in_fstart;
    reg                in_alarm;
    reg                in_restart;
    reg  [8*LANES-1:0] in_data;
    reg                in_h1;
    reg                in_h2;
    reg                in_h3;
    reg                in_stuff;
    reg                in_payload;
    reg  [6:0]         in_column;
    reg  [9:0]         in_position;
    reg  [4*LANES-1:0] in_primary;
    reg  [LANES-1:0]   in_member;

    wire [8*LANES-1:0] pos_bytes;
    wire [4*LANES-1:0] pos_primary;
    wire [LANES-1:0]   pos_member;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_pick
            wire [63:0] primaries = {16'd0, slot_primary[48*lane +: 48]};
            wire [15:0] members   = {4'd0, slot_member[12*lane +: 12]};

            assign pos_bytes[8*lane +: 8]   = pos_data[31-8*(FIRST_LANE+lane) -: 8];
            assign pos_primary[4*lane +: 4] = primaries[{pos_slot, 2'b00} +: 4];
            assign pos_member[lane]         = members[pos_slot];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid    <= 1'b0;
            in_row      <= 4'd0;
            in_col      <= 7'd0;
            in_slot     <= 4'd0;
            in_fstart   <= 1'b0;
            in_alarm    <= 1'b0;
            in_restart  <= 1'b0;
            in_data     <= {8*LANES{1'b0}};
            in_h1       <= 1'b0;
            in_h2       <= 1'b0;
            in_h3       <= 1'b0;
            in_stuff    <= 1'b0;
            in_payload  <= 1'b0;
            in_column   <= 7'd0;
            in_position <= 10'd0;
            in_primary  <= {4*LANES{1'b0}};
            in_member   <= {LANES{1'b0}};
        end else begin
            in_valid    <= pos_valid;
            in_row      <= pos_row;
            in_col      <= pos_col;
            in_slot     <= pos_slot;
            in_fstart   <= pos_fstart;
            in_alarm    <= pos_alarm;
            in_restart  <= core_restart;
            in_data     <= pos_bytes;
            in_h1       <= (pos_row == 4'd3) & (pos_col == 7'd0);
            in_h2       <= (pos_row == 4'd3) & (pos_col == 7'd1);
            in_h3       <= (pos_row == 4'd3) & (pos_col == 7'd2);
            in_stuff    <= (pos_row == 4'd3) & (pos_col == 7'd3);
            in_payload  <= pos_col >= 7'd3;
            in_column   <= pos_column;
            in_position <= row_base(pos_row) + {3'd0, pos_column};
            in_primary  <= pos_primary;
            in_member   <= pos_member;
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire [VIEW_WIDTH*LANES-1:0] first_view;
    wire [LANES-1:0]            store_valid;
    wire [LANES-1:0]            store_j1;
    wire [10*LANES-1:0]         store_addr;
    wire [32*LANES-1:0]         read_status;
    wire [16*LANES-1:0]         read_count;
    reg  [3:0]                  request_slot;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            adm_ptr_lane u_lane (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .cfg_sdh      (cfg_sdh),
                .restart      (in_restart),
                .alarm        (in_alarm),
                .in_valid     (in_valid),
                .in_slot      (in_slot),
                .in_byte      (in_data[8*lane +: 8]),
                .in_h1        (in_h1),
                .in_h2        (in_h2),
                .in_h3        (in_h3),
                .in_stuff     (in_stuff),
                .in_payload   (in_payload),
                .in_column    (in_column),
                .in_position  (in_position),
                .in_primary   (in_primary[4*lane +: 4]),
                .in_member    (in_member[lane]),
                .path_cat     (path_cat),
                .slot_primary (slot_primary[48*lane +: 48]),
                .slot_member  (slot_member[12*lane +: 12]),
                .slot_used    (slot_used),
                .cat_view     (cat_in[VIEW_WIDTH-1:0]),
                .first_view   (first_view[VIEW_WIDTH*lane +: VIEW_WIDTH]),
                .tag_data     (tag_data[8*lane +: 8]),
                .tag_spe      (tag_spe[lane]),
                .tag_j1       (tag_j1[lane]),
                .tag_poh      (tag_poh[lane]),
                .tag_h3poh    (tag_h3poh[lane]),
                .store_valid  (store_valid[lane]),
                .store_j1     (store_j1[lane]),
                .store_addr   (store_addr[10*lane +: 10]),
                .store_new    (wev_new[lane]),
                .path_lop     (path_lop[12*lane +: 12]),
                .path_ais     (path_ais[12*lane +: 12]),
                .path_conc    (path_conc[12*lane +: 12]),
                .read_slot    (request_slot),
                .read_status  (read_status[32*lane +: 32]),
                .read_count   (read_count[16*lane +: 16])
            );

            assign es_wr_en[lane]             = store_valid[lane];
            assign es_wr_addr[10*lane +: 10]  = store_addr[10*lane +: 10];
            assign es_wr_data[8*lane +: 8]    = tag_data[8*lane +: 8];
            assign wev_valid[lane]            = store_valid[lane];
            assign wev_slot[4*lane +: 4]      = store_addr[10*lane + 6 +: 4];
            assign wev_addr[6*lane +: 6]      = store_addr[10*lane +: 6];
            assign wev_j1[lane]               = store_j1[lane];
        end
    endgenerate

    // Lane 0 slot 0 carries the STS-48c pointer, so its view goes on cat_out
    generate
        if (FIRST_LANE == 0) begin : g_cat_owner
            assign cat_out = {{(CAT_WIDTH-VIEW_WIDTH){1'b0}}, first_view[VIEW_WIDTH-1:0]};
        end else begin : g_cat_idle
            assign cat_out = {CAT_WIDTH{1'b0}};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Tag position, matched to the lanes
    // ------------------------------------------------------------------------

    reg       middle_valid;
    reg [3:0] middle_row;
    reg [6:0] middle_col;
    reg [3:0] middle_slot;
    reg       middle_fstart;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            middle_valid  <= 1'b0;
            middle_row    <= 4'd0;
            middle_col    <= 7'd0;
            middle_slot   <= 4'd0;
            middle_fstart <= 1'b0;
            tag_valid     <= 1'b0;
            tag_row       <= 4'd0;
            tag_col       <= 7'd0;
            tag_slot      <= 4'd0;
            tag_fstart    <= 1'b0;
        end else begin
            middle_valid  <= in_valid;
            middle_row    <= in_row;
            middle_col    <= in_col;
            middle_slot   <= in_slot;
            middle_fstart <= in_fstart;
            tag_valid     <= middle_valid;
            tag_row       <= middle_row;
            tag_col       <= middle_col;
            tag_slot      <= middle_slot;
            tag_fstart    <= middle_fstart;
        end
    end

    // ------------------------------------------------------------------------
    // Register bus slave
    // ------------------------------------------------------------------------

    // Every address of the block is answered by the instance that owns its
    // lane, so timeslots 48 to 63 read zero instead of timing out.
    localparam integer FIRST_INDEX = FIRST_LANE;
    localparam [1:0]   LANE_FIRST  = FIRST_INDEX[1:0];

    wire [1:0] address_lane = rb_addr[1:0];
    wire       own_lane     = (address_lane[1] == LANE_FIRST[1]) &
                              ((LANES == 2) | (address_lane[0] == LANE_FIRST[0]));
    wire       hit          = rb_valid & (rb_addr[15:7] == 9'h006) & own_lane;

    reg                  request;
    reg                  request_we;
    reg                  request_count;
    reg                  request_lane;
    reg  [16:0]          read_data;
    wire                 readable    = request & ~request_we & (request_slot < 4'd12);
    wire [31:0]          lane_status;
    wire [15:0]          lane_count;

    generate
        if (LANES == 1) begin : g_one_lane
            assign lane_status = read_status;
            assign lane_count  = read_count;
        end else begin : g_two_lanes
            assign lane_status = request_lane ? read_status[63:32] : read_status[31:0];
            assign lane_count  = request_lane ? read_count[31:16] : read_count[15:0];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request       <= 1'b0;
            request_we    <= 1'b0;
            request_count <= 1'b0;
            request_lane  <= 1'b0;
            request_slot  <= 4'd0;
            rb_ack        <= 1'b0;
            read_data     <= 17'd0;
        end else begin
            request       <= hit;
            request_we    <= rb_we;
            request_count <= rb_addr[6];
            request_lane  <= address_lane[0];
            request_slot  <= rb_addr[5:2];
            rb_ack        <= request;
            if (readable) begin
                read_data <= request_count ? {1'b0, lane_count} : lane_status[16:0];
            end else begin
                read_data <= 17'd0;
            end
        end
    end

    assign rb_rdata = {15'd0, read_data};

endmodule
