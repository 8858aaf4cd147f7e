// ============================================================================
// adm_ovh_cap.v
// Overhead capture writes and per-path flags
// ============================================================================

module adm_ovh_cap (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_stm4,
    input  wire        core_restart,

    input  wire        word_valid,
    input  wire [3:0]  word_row,
    input  wire [6:0]  word_col,
    input  wire [3:0]  word_slot,
    input  wire        word_fstart,
    input  wire [31:0] word_data,
    input  wire [3:0]  word_j1,
    input  wire [3:0]  word_h3poh,
    input  wire [3:0]  word_poh,
    input  wire [15:0] word_dest,
    input  wire [3:0]  word_cross,

    output wire [47:0] path_own,

    output reg  [1:0]  cap_wr_en,
    output reg  [8:0]  cap_wr_addr,
    output reg  [31:0] cap_wr_data,
    output reg  [3:0]  cap_wr_mask,
    output reg         cap_done,
    output reg         cap_bank
);

    localparam POH_BASE  = 9'd324;
    localparam FLAG_BASE = 9'd432;

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------

    reg [8:0] toh_row_base;
    reg [8:0] poh_row_base;
    reg [4:0] toh_col_base;

    always @(*) begin
        case (word_row)
            4'd0:    toh_row_base = core_stm4 ? 9'd0  : 9'd0;
            4'd1:    toh_row_base = core_stm4 ? 9'd9  : 9'd36;
            4'd2:    toh_row_base = core_stm4 ? 9'd18 : 9'd72;
            4'd3:    toh_row_base = core_stm4 ? 9'd27 : 9'd108;
            4'd4:    toh_row_base = core_stm4 ? 9'd36 : 9'd144;
            4'd5:    toh_row_base = core_stm4 ? 9'd45 : 9'd180;
            4'd6:    toh_row_base = core_stm4 ? 9'd54 : 9'd216;
            4'd7:    toh_row_base = core_stm4 ? 9'd63 : 9'd252;
            default: toh_row_base = core_stm4 ? 9'd72 : 9'd288;
        endcase
        case (word_col[1:0])
            2'd0:    toh_col_base = 5'd0;
            2'd1:    toh_col_base = core_stm4 ? 5'd3 : 5'd12;
            default: toh_col_base = core_stm4 ? 5'd6 : 5'd24;
        endcase
        case (word_row)
            4'd0:    poh_row_base = POH_BASE;
            4'd1:    poh_row_base = POH_BASE + 9'd12;
            4'd2:    poh_row_base = POH_BASE + 9'd24;
            4'd3:    poh_row_base = POH_BASE + 9'd36;
            4'd4:    poh_row_base = POH_BASE + 9'd48;
            4'd5:    poh_row_base = POH_BASE + 9'd60;
            4'd6:    poh_row_base = POH_BASE + 9'd72;
            4'd7:    poh_row_base = POH_BASE + 9'd84;
            default: poh_row_base = POH_BASE + 9'd96;
        endcase
    end

    wire [8:0] toh_addr = toh_row_base + {4'd0, toh_col_base} + {5'd0, word_slot};
    wire [8:0] poh_addr = poh_row_base + {5'd0, word_slot};

    // ------------------------------------------------------------------------
    // Per-path flags
    // ------------------------------------------------------------------------

    // Flags of timeslot t = 4k + j: J1 row in bits 4t+3..4t (15 when none),
    // POH byte carried in H3 in bit t. The live set collects this frame and
    // the snapshot holds the last frame until its words are written.
    reg [191:0] live_row;
    reg [47:0]  live_h3;
    reg [191:0] snap_row;
    reg [47:0]  snap_h3;
    reg [47:0]  late_j1;

    wire frame_start = word_valid & word_fstart;
    wire last_column = (word_row == 4'd8) & (word_col == 7'd89);

    genvar path;
    generate
        for (path = 0; path < 48; path = path + 1) begin : g_flag
            localparam integer SLOT = path / 4;
            localparam integer LANE = path % 4;

            wire own_j1 = word_j1[LANE] & (word_slot == SLOT[3:0]);
            wire own_h3 = word_h3poh[LANE] & ~word_cross[LANE] & (word_dest[4*LANE +: 4] == SLOT[3:0]);
            wire cross_h3;

            if (path == 0) begin : g_cross
                assign cross_h3 = |(word_h3poh & word_cross);
            end else begin : g_plain
                assign cross_h3 = 1'b0;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    live_row[4*path +: 4] <= 4'hF;
                    live_h3[path]         <= 1'b0;
                    snap_row[4*path +: 4] <= 4'hF;
                    snap_h3[path]         <= 1'b0;
                end else if (core_restart) begin
                    live_row[4*path +: 4] <= 4'hF;
                    live_h3[path]         <= 1'b0;
                    snap_row[4*path +: 4] <= 4'hF;
                    snap_h3[path]         <= 1'b0;
                end else if (frame_start) begin
                    live_row[4*path +: 4] <= 4'hF;
                    live_h3[path]         <= 1'b0;
                    snap_row[4*path +: 4] <= live_row[4*path +: 4];
                    snap_h3[path]         <= live_h3[path];
                end else begin
                    if (own_j1) begin
                        live_row[4*path +: 4] <= word_row;
                    end
                    if (own_h3 | cross_h3) begin
                        live_h3[path] <= 1'b1;
                    end
                end
            end

            // An increment from pointer 521 moves J1 from the last column of
            // row 8 to row 0 of the frame after next, so the frame between
            // carries none. Such a J1 therefore owns the path for one more
            // frame.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    late_j1[path] <= 1'b0;
                end else if (core_restart) begin
                    late_j1[path] <= 1'b0;
                end else if (frame_start) begin
                    late_j1[path] <= late_j1[path] & (~(&live_row[4*path +: 4]) | ~(&snap_row[4*path +: 4]));
                end else if (own_j1) begin
                    late_j1[path] <= last_column;
                end
            end

            assign path_own[path] = ~(&live_row[4*path +: 4]) | ~(&snap_row[4*path +: 4]) | late_j1[path];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Flag word flush
    // ------------------------------------------------------------------------

    // The last rows can carry J1 up to the final word, so a frame's flag
    // words go into its bank in idle cycles of the next frame.
    reg       bank;
    reg       frame_open;
    reg       flush_pending;
    reg       flush_bank;
    reg [3:0] flush_index;
    reg       flush_done;

    wire [3:0] flush_last = core_stm4 ? 4'd2 : 4'd11;
    wire       write_toh  = word_valid & (word_col < 7'd3);
    wire       write_poh  = word_valid & (word_col >= 7'd3) & (|word_poh);
    wire       flush_now  = flush_pending & ~write_toh & ~write_poh;
    wire       bank_now   = frame_start ? ~bank : bank;

    // Padded to 16 words so the flush index never reads past the end
    wire [63:0]  snap_h3_table  = {16'd0, snap_h3};
    wire [255:0] snap_row_table = {64'd0, snap_row};

    reg [31:0] flag_word;
    integer    lane;

    always @(*) begin
        flag_word = 32'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            flag_word[31-8*lane -: 8] = {snap_h3_table[4*flush_index + lane], 3'b000,
                                         snap_row_table[16*flush_index + 4*lane +: 4]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank          <= 1'b0;
            frame_open    <= 1'b0;
            flush_pending <= 1'b0;
            flush_bank    <= 1'b0;
            flush_index   <= 4'd0;
            flush_done    <= 1'b0;
        end else if (core_restart) begin
            bank          <= 1'b0;
            frame_open    <= 1'b0;
            flush_pending <= 1'b0;
            flush_index   <= 4'd0;
            flush_done    <= 1'b0;
        end else begin
            bank       <= bank_now;
            flush_done <= flush_now & (flush_index == flush_last);
            if (frame_start) begin
                frame_open    <= 1'b1;
                flush_pending <= frame_open;
                flush_bank    <= bank;
                flush_index   <= 4'd0;
            end else if (flush_now) begin
                flush_index <= flush_index + 4'd1;
                if (flush_index == flush_last) begin
                    flush_pending <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------

    // Mask bit 3 - j enables lane j, because lane 0 sits in bits 31:24
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_wr_en   <= 2'b00;
            cap_wr_addr <= 9'd0;
            cap_wr_data <= 32'd0;
            cap_wr_mask <= 4'd0;
        end else if (write_toh) begin
            cap_wr_en   <= bank_now ? 2'b10 : 2'b01;
            cap_wr_addr <= toh_addr;
            cap_wr_data <= word_data;
            cap_wr_mask <= 4'b1111;
        end else if (write_poh) begin
            cap_wr_en   <= bank_now ? 2'b10 : 2'b01;
            cap_wr_addr <= poh_addr;
            cap_wr_data <= word_data;
            cap_wr_mask <= {word_poh[0], word_poh[1], word_poh[2], word_poh[3]};
        end else if (flush_now) begin
            cap_wr_en   <= flush_bank ? 2'b10 : 2'b01;
            cap_wr_addr <= FLAG_BASE + {5'd0, flush_index};
            cap_wr_data <= flag_word;
            cap_wr_mask <= 4'b1111;
        end else begin
            cap_wr_en   <= 2'b00;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_done <= 1'b0;
            cap_bank <= 1'b0;
        end else begin
            cap_done <= flush_done;
            if (flush_done) begin
                cap_bank <= flush_bank;
            end
        end
    end

endmodule
