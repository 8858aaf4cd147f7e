// ============================================================================
// adm_ptr_lane.v
// Pointer interpreter pipeline for the twelve timeslots of a lane
// ============================================================================

module adm_ptr_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_sdh,
    input  wire        restart,
    input  wire        alarm,

    // Positioned byte, one stage after the pins
    input  wire        in_valid,
    input  wire [3:0]  in_slot,
    input  wire [7:0]  in_byte,
    input  wire        in_h1,
    input  wire        in_h2,
    input  wire        in_h3,
    input  wire        in_stuff,
    input  wire        in_payload,
    input  wire [6:0]  in_column,
    input  wire [9:0]  in_position,
    input  wire [3:0]  in_primary,
    input  wire        in_member,

    // Path layout per slot
    input  wire        path_cat,
    input  wire [47:0] slot_primary,
    input  wire [11:0] slot_member,
    input  wire [11:0] slot_used,
    input  wire [23:0] cat_view,
    output wire [23:0] first_view,

    // Tagged byte and store write
    output reg  [7:0]  tag_data,
    output reg         tag_spe,
    output reg         tag_j1,
    output reg         tag_poh,
    output reg         tag_h3poh,
    output reg         store_valid,
    output reg         store_j1,
    output reg  [9:0]  store_addr,
    output reg         store_new,

    // Path status
    output reg  [11:0] path_lop,
    output reg  [11:0] path_ais,
    output reg  [11:0] path_conc,

    // Register read
    input  wire [3:0]  read_slot,
    output wire [31:0] read_status,
    output wire [15:0] read_count
);

    localparam STATE_NORM = 2'd0;
    localparam STATE_LOP  = 2'd1;
    localparam STATE_AIS  = 2'd2;
    localparam STATE_CONC = 2'd3;

    localparam JUST_INC = 0;
    localparam JUST_DEC = 1;

    localparam LAST_OFFSET = 10'd782;
    localparam LAST_COLUMN = 7'd86;

    integer slot_index;

    // ------------------------------------------------------------------------
    // Offset to SPE column (offset mod 87)
    // ------------------------------------------------------------------------

    // Only the low seven bits are subtracted, because the remainder is below 87.
    function [6:0] column_of;
        input [9:0] value;
        reg   [6:0] base;
        begin
            if (value >= 10'd696) begin
                base = 7'd56;
            end else if (value >= 10'd609) begin
                base = 7'd97;
            end else if (value >= 10'd522) begin
                base = 7'd10;
            end else if (value >= 10'd435) begin
                base = 7'd51;
            end else if (value >= 10'd348) begin
                base = 7'd92;
            end else if (value >= 10'd261) begin
                base = 7'd5;
            end else if (value >= 10'd174) begin
                base = 7'd46;
            end else if (value >= 10'd87) begin
                base = 7'd87;
            end else begin
                base = 7'd0;
            end
            column_of = value[6:0] - base;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Slot banks
    // ------------------------------------------------------------------------

    wire [31:0] bank_state;
    wire [23:0]  bank_just;
    wire [11:0]  bank_generation;
    wire [11:0]  bank_ndf_seen;
    wire [119:0] bank_offset;
    wire [83:0]  bank_column;
    wire [159:0] bank_candidate;
    wire [31:0] bank_candidate_count;
    wire [47:0] bank_invalid_count;
    wire [47:0] bank_ndf_count;
    wire [31:0] bank_ais_count;
    wire [31:0] bank_holdoff;
    wire [127:0] bank_h1;
    wire [255:0] bank_count;
    wire [95:0] bank_write_pointer;
    wire [15:0] bank_seen;
    wire [383:0] bank_view;

    wire [11:0] pointer_write;
    wire [11:0] h1_write;
    wire [11:0] count_write;
    wire [11:0] store_write;

    reg  [1:0]  next_state;
    reg  [1:0]  next_just;
    reg         next_generation;
    reg         next_ndf_seen;
    reg  [9:0]  next_offset;
    reg  [6:0]  next_column;
    reg  [9:0]  next_candidate;
    reg  [1:0]  next_candidate_count;
    reg  [2:0]  next_invalid_count;
    reg  [2:0]  next_ndf_count;
    reg  [1:0]  next_ais_count;
    reg  [1:0]  next_holdoff;
    reg         justified;
    wire [15:0] next_count;
    wire [5:0]  next_write_pointer;
    wire        next_seen;

    genvar slot;
    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : g_slot
            adm_ptr_slot u_bank (
                .clk                  (clk),
                .rst_n                (rst_n),
                .scan_en              (scan_en),
                .restart              (restart),
                .alarm                (alarm),
                .pointer_write        (pointer_write[slot]),
                .next_state           (next_state),
                .next_just            (next_just),
                .next_generation      (next_generation),
                .next_ndf_seen        (next_ndf_seen),
                .next_offset          (next_offset),
                .next_column          (next_column),
                .next_candidate       (next_candidate),
                .next_candidate_count (next_candidate_count),
                .next_invalid_count   (next_invalid_count),
                .next_ndf_count       (next_ndf_count),
                .next_ais_count       (next_ais_count),
                .next_holdoff         (next_holdoff),
                .state                (bank_state[2*slot +: 2]),
                .just                 (bank_just[2*slot +: 2]),
                .generation           (bank_generation[slot]),
                .ndf_seen             (bank_ndf_seen[slot]),
                .offset               (bank_offset[10*slot +: 10]),
                .column               (bank_column[7*slot +: 7]),
                .candidate            (bank_candidate[10*slot +: 10]),
                .candidate_count      (bank_candidate_count[2*slot +: 2]),
                .invalid_count        (bank_invalid_count[3*slot +: 3]),
                .ndf_count            (bank_ndf_count[3*slot +: 3]),
                .ais_count            (bank_ais_count[2*slot +: 2]),
                .holdoff              (bank_holdoff[2*slot +: 2]),
                .h1_write             (h1_write[slot]),
                .next_h1              (in_byte),
                .h1                   (bank_h1[8*slot +: 8]),
                .count_write          (count_write[slot]),
                .next_count           (next_count),
                .count                (bank_count[16*slot +: 16]),
                .store_write          (store_write[slot]),
                .next_write_pointer   (next_write_pointer),
                .next_seen            (next_seen),
                .write_pointer        (bank_write_pointer[6*slot +: 6]),
                .seen                 (bank_seen[slot])
            );

            // View of a path: candidate, column, offset, NDF seen, generation, just, state
            assign bank_view[24*slot +: 24] = {
                bank_candidate_count[2*slot +: 2] != 2'd0,
                bank_column[7*slot +: 7],
                bank_offset[10*slot +: 10],
                bank_ndf_seen[slot],
                bank_generation[slot],
                bank_just[2*slot +: 2],
                bank_state[2*slot +: 2]
            };
        end
    endgenerate

    // Slot indexes are four bits wide, so the banks are read as sixteen entries
    generate
        for (slot = 12; slot < 16; slot = slot + 1) begin : g_spare
            assign bank_state[2*slot +: 2]           = 2'd0;
            assign bank_candidate[10*slot +: 10]     = 10'd0;
            assign bank_candidate_count[2*slot +: 2] = 2'd0;
            assign bank_invalid_count[3*slot +: 3]   = 3'd0;
            assign bank_ndf_count[3*slot +: 3]       = 3'd0;
            assign bank_ais_count[2*slot +: 2]       = 2'd0;
            assign bank_holdoff[2*slot +: 2]         = 2'd0;
            assign bank_h1[8*slot +: 8]              = 8'd0;
            assign bank_count[16*slot +: 16]         = 16'd0;
            assign bank_write_pointer[6*slot +: 6]   = 6'd0;
            assign bank_seen[slot]                   = 1'b0;
            assign bank_view[24*slot +: 24]          = 24'd0;
        end
    endgenerate

    assign first_view = bank_view[23:0];

    // ------------------------------------------------------------------------
    // Stage 1: read the slot and its path
    // ------------------------------------------------------------------------

    reg        read_valid;
    reg        read_alarm;
    reg [3:0]  read_slot_index;
    reg [7:0]  read_byte;
    reg        read_h2;
    reg        read_h3;
    reg        read_stuff;
    reg        read_payload;
    reg [6:0]  read_column;
    reg [9:0]  read_position;
    reg        read_member;
    reg [23:0] read_view;
    reg [7:0]  read_h1;
    reg [9:0]  read_candidate;
    reg [1:0]  read_candidate_count;
    reg [2:0]  read_invalid_count;
    reg [2:0]  read_ndf_count;
    reg [1:0]  read_ais_count;
    reg [1:0]  read_holdoff;
    reg [5:0]  read_write_pointer;
    reg        read_seen;

    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : g_h1_write
            assign h1_write[slot] = in_valid & in_h1 & (in_slot == slot);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid           <= 1'b0;
            read_alarm           <= 1'b0;
            read_slot_index      <= 4'd0;
            read_byte            <= 8'd0;
            read_h2              <= 1'b0;
            read_h3              <= 1'b0;
            read_stuff           <= 1'b0;
            read_payload         <= 1'b0;
            read_column          <= 7'd0;
            read_position        <= 10'd0;
            read_member          <= 1'b0;
            read_view            <= 24'd0;
            read_h1              <= 8'd0;
            read_candidate       <= 10'd0;
            read_candidate_count <= 2'd0;
            read_invalid_count   <= 3'd0;
            read_ndf_count       <= 3'd0;
            read_ais_count       <= 2'd0;
            read_holdoff         <= 2'd0;
            read_write_pointer   <= 6'd0;
            read_seen            <= 1'b0;
        end else begin
            read_valid           <= in_valid & ~restart;
            read_alarm           <= alarm;
            read_slot_index      <= in_slot;
            read_byte            <= in_byte;
            read_h2              <= in_h2;
            read_h3              <= in_h3;
            read_stuff           <= in_stuff;
            read_payload         <= in_payload;
            read_column          <= in_column;
            read_position        <= in_position;
            read_member          <= in_member;
            read_view            <= path_cat ? cat_view : bank_view[24*in_primary +: 24];
            read_h1              <= bank_h1[8*in_slot +: 8];
            read_candidate       <= bank_candidate[10*in_slot +: 10];
            read_candidate_count <= bank_candidate_count[2*in_slot +: 2];
            read_invalid_count   <= bank_invalid_count[3*in_slot +: 3];
            read_ndf_count       <= bank_ndf_count[3*in_slot +: 3];
            read_ais_count       <= bank_ais_count[2*in_slot +: 2];
            read_holdoff         <= bank_holdoff[2*in_slot +: 2];
            read_write_pointer   <= bank_write_pointer[6*in_slot +: 6];
            read_seen            <= bank_seen[in_slot];
        end
    end

    wire [1:0] view_state      = read_view[1:0];
    wire [1:0] view_just       = read_view[3:2];
    wire       view_generation = read_view[4];
    wire [9:0] view_offset     = read_view[15:6];
    wire [6:0] view_column     = read_view[22:16];
    wire       view_candidate  = read_view[23];

    // ------------------------------------------------------------------------
    // Stage 2: tags and store write
    // ------------------------------------------------------------------------

    // The store follows a pending candidate outside NORM, the tags do not
    wire       in_norm      = (view_state == STATE_NORM) & ~read_alarm;
    wire       tracking     = in_norm | (view_candidate & ~read_alarm);
    wire       negative_h3  = view_just[JUST_DEC] & read_h3;
    wire       positive_gap = view_just[JUST_INC] & read_stuff;
    wire       stored       = read_valid & ~restart & tracking & ((read_payload & ~positive_gap) | negative_h3);
    wire [6:0] spe_column   = negative_h3 ? LAST_COLUMN : read_column;
    wire [9:0] spe_position = negative_h3 ? LAST_OFFSET : read_position;
    wire       stored_poh   = stored & ~read_member & (spe_column == view_column);
    wire       stored_j1    = stored_poh & (spe_position == view_offset);
    wire       spe          = stored & in_norm;
    wire       poh          = stored_poh & in_norm;
    wire       j1           = stored_j1 & in_norm;

    assign next_write_pointer = read_write_pointer + 6'd1;
    assign next_seen          = view_generation;

    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : g_store_write
            assign store_write[slot] = stored & (read_slot_index == slot);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_data    <= 8'd0;
            tag_spe     <= 1'b0;
            tag_j1      <= 1'b0;
            tag_poh     <= 1'b0;
            tag_h3poh   <= 1'b0;
            store_valid <= 1'b0;
            store_j1    <= 1'b0;
            store_addr  <= 10'd0;
            store_new   <= 1'b0;
        end else begin
            tag_data    <= read_byte;
            tag_spe     <= spe;
            tag_j1      <= j1;
            tag_poh     <= poh;
            tag_h3poh   <= poh & negative_h3;
            store_valid <= stored;
            store_j1    <= stored_j1;
            store_addr  <= {read_slot_index, read_write_pointer};
            store_new   <= read_seen ^ view_generation;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: pointer decode
    // ------------------------------------------------------------------------

    wire [9:0] value     = {read_h1[1:0], read_byte};
    wire [3:0] new_flag  = read_h1[7:4];
    wire       ss_ok     = ~cfg_sdh | (read_h1[3:2] == 2'b10);
    wire [9:0] flipped   = value ^ view_offset;
    wire [4:0] i_flipped = {flipped[9], flipped[7], flipped[5], flipped[3], flipped[1]};
    wire [4:0] d_flipped = {flipped[8], flipped[6], flipped[4], flipped[2], flipped[0]};

    // NDF enabled and normal, each with up to one bit in error
    wire flag_enabled = (new_flag == 4'b1001) | (new_flag == 4'b0001) | (new_flag == 4'b1101) |
                        (new_flag == 4'b1011) | (new_flag == 4'b1000);
    wire flag_normal  = (new_flag == 4'b0110) | (new_flag == 4'b1110) | (new_flag == 4'b0010) |
                        (new_flag == 4'b0100) | (new_flag == 4'b0111);

    function majority;
        input [4:0] bits;
        begin
            majority = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3]) |
                       (bits[0] & bits[1] & bits[4]) | (bits[0] & bits[2] & bits[3]) |
                       (bits[0] & bits[2] & bits[4]) | (bits[0] & bits[3] & bits[4]) |
                       (bits[1] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[4]) |
                       (bits[1] & bits[3] & bits[4]) | (bits[2] & bits[3] & bits[4]);
        end
    endfunction

    reg        decode_valid;
    reg [3:0]  decode_slot;
    reg        decode_ais;
    reg        decode_ndf;
    reg        decode_normal;
    reg        decode_in_range;
    reg        decode_same_offset;
    reg        decode_same_candidate;
    reg        decode_increment;
    reg        decode_decrement;
    reg [9:0]  decode_value;
    reg [6:0]  decode_value_column;
    reg [1:0]  decode_state;
    reg        decode_generation;
    reg        decode_ndf_seen;
    reg [9:0]  decode_offset;
    reg [6:0]  decode_column;
    reg [9:0]  decode_candidate;
    reg [1:0]  decode_candidate_count;
    reg [2:0]  decode_invalid_count;
    reg [2:0]  decode_ndf_count;
    reg [1:0]  decode_ais_count;
    reg [1:0]  decode_holdoff;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_valid           <= 1'b0;
            decode_slot            <= 4'd0;
            decode_ais             <= 1'b0;
            decode_ndf             <= 1'b0;
            decode_normal          <= 1'b0;
            decode_in_range        <= 1'b0;
            decode_same_offset     <= 1'b0;
            decode_same_candidate  <= 1'b0;
            decode_increment       <= 1'b0;
            decode_decrement       <= 1'b0;
            decode_value           <= 10'd0;
            decode_value_column    <= 7'd0;
            decode_state           <= STATE_LOP;
            decode_generation      <= 1'b0;
            decode_ndf_seen        <= 1'b0;
            decode_offset          <= 10'd0;
            decode_column          <= 7'd0;
            decode_candidate       <= 10'd0;
            decode_candidate_count <= 2'd0;
            decode_invalid_count   <= 3'd0;
            decode_ndf_count       <= 3'd0;
            decode_ais_count       <= 2'd0;
            decode_holdoff         <= 2'd0;
        end else begin
            decode_valid           <= read_valid & read_h2 & ~read_member & ~read_alarm & ~restart;
            decode_slot            <= read_slot_index;
            decode_ais             <= (read_h1 == 8'hFF) & (read_byte == 8'hFF);
            decode_ndf             <= flag_enabled & ss_ok;
            decode_normal          <= flag_normal & ss_ok;
            decode_in_range        <= value <= LAST_OFFSET;
            decode_same_offset     <= value == view_offset;
            decode_same_candidate  <= value == read_candidate;
            decode_increment       <= majority(i_flipped) & ~majority(d_flipped);
            decode_decrement       <= majority(d_flipped) & ~majority(i_flipped);
            decode_value           <= value;
            decode_value_column    <= column_of(value);
            decode_state           <= view_state;
            decode_generation      <= view_generation;
            decode_ndf_seen        <= read_view[5];
            decode_offset          <= view_offset;
            decode_column          <= view_column;
            decode_candidate       <= read_candidate;
            decode_candidate_count <= read_candidate_count;
            decode_invalid_count   <= read_invalid_count;
            decode_ndf_count       <= read_ndf_count;
            decode_ais_count       <= read_ais_count;
            decode_holdoff         <= read_holdoff;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: pointer state update
    // ------------------------------------------------------------------------

    wire [1:0] old_state      = decode_state;
    wire       old_generation = decode_generation;
    wire       old_ndf_seen   = decode_ndf_seen;
    wire [9:0] old_offset     = decode_offset;
    wire [6:0] old_column     = decode_column;
    wire       was_norm       = old_state == STATE_NORM;
    wire       was_lop        = old_state == STATE_LOP;
    wire       was_tracking   = ~was_norm & (decode_candidate_count != 2'd0) & (decode_value == old_offset);
    wire       may_justify    = was_norm & decode_normal & (decode_holdoff == 2'd3);
    wire       saturated      = decode_invalid_count == 3'd7;

    wire [9:0] offset_up   = (old_offset == LAST_OFFSET) ? 10'd0 : old_offset + 10'd1;
    wire [6:0] column_up   = (old_column == LAST_COLUMN) ? 7'd0 : old_column + 7'd1;
    wire [9:0] offset_down = (old_offset == 10'd0) ? LAST_OFFSET : old_offset - 10'd1;
    wire [6:0] column_down = (old_column == 7'd0) ? LAST_COLUMN : old_column - 7'd1;

    always @(*) begin
        next_state           = old_state;
        next_just            = 2'd0;
        next_generation      = old_generation;
        next_ndf_seen        = old_ndf_seen;
        next_offset          = old_offset;
        next_column          = old_column;
        next_candidate       = decode_candidate;
        next_candidate_count = 2'd0;
        next_invalid_count   = 3'd0;
        next_ndf_count       = 3'd0;
        next_ais_count       = 2'd0;
        next_holdoff         = (decode_holdoff == 2'd3) ? 2'd3 : decode_holdoff + 2'd1;
        justified            = 1'b0;

        if (decode_ais) begin
            next_ais_count = (decode_ais_count == 2'd3) ? 2'd3 : decode_ais_count + 2'd1;
            if (decode_ais_count >= 2'd2) begin
                next_state = STATE_AIS;
            end

        // Only three equal pointers leave LOP, so an NDF there counts as invalid
        end else if (decode_ndf) begin
            next_ndf_count = decode_ndf_count + 3'd1;
            if (decode_ndf_count == 3'd7) begin
                next_state = STATE_LOP;
            end else if (decode_in_range & ~was_lop) begin
                next_state      = STATE_NORM;
                next_offset     = decode_value;
                next_column     = decode_value_column;
                next_generation = ~old_generation;
                next_ndf_seen   = 1'b1;
                next_holdoff    = 2'd0;
            end else begin
                next_invalid_count = saturated ? 3'd7 : decode_invalid_count + 3'd1;
                if (saturated) begin
                    next_state = STATE_LOP;
                end
            end

        end else if (was_norm & decode_normal & decode_in_range & decode_same_offset) begin
            next_state = STATE_NORM;

        end else if (may_justify & decode_increment) begin
            next_offset  = offset_up;
            next_column  = column_up;
            next_just    = 2'b01;
            next_holdoff = 2'd0;
            justified    = 1'b1;

        end else if (may_justify & decode_decrement) begin
            next_offset  = offset_down;
            next_column  = column_down;
            next_just    = 2'b10;
            next_holdoff = 2'd0;
            justified    = 1'b1;

        end else begin
            next_invalid_count = saturated ? 3'd7 : decode_invalid_count + 3'd1;
            if (saturated) begin
                next_state = STATE_LOP;
            end
            if (decode_normal & decode_in_range) begin
                if ((decode_candidate_count != 2'd0) & decode_same_candidate) begin
                    next_candidate_count = decode_candidate_count + 2'd1;
                    if (decode_candidate_count == 2'd2) begin
                        next_state           = STATE_NORM;
                        next_offset          = decode_value;
                        next_column          = decode_value_column;
                        next_generation      = was_tracking ? old_generation : ~old_generation;
                        next_candidate_count = 2'd0;
                        next_invalid_count   = 3'd0;
                    end
                end else begin
                    next_candidate       = decode_value;
                    next_candidate_count = 2'd1;
                end
            end

            // Outside NORM the offset field holds the candidate, and the store
            // writes on it from its first pointer. Its acceptance then keeps
            // the generation, so the store sees one new alignment, not two.
            if ((next_state != STATE_NORM) & (next_candidate_count != 2'd0) & ~was_tracking) begin
                next_offset     = decode_value;
                next_column     = decode_value_column;
                next_generation = ~old_generation;
            end
        end
    end

    assign next_count = bank_count[16*decode_slot +: 16] + 16'd1;

    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : g_pointer_write
            assign pointer_write[slot] = decode_valid & (decode_slot == slot);
            assign count_write[slot]   = decode_valid & justified & (decode_slot == slot);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Path status
    // ------------------------------------------------------------------------

    wire [63:0] primaries = {16'd0, slot_primary};
    wire [15:0] members   = {4'd0, slot_member};
    wire [23:0] path_state;

    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : g_path_state
            assign path_state[2*slot +: 2] = path_cat ? cat_view[1:0] : bank_state[2*primaries[4*slot +: 4] +: 2];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path_lop  <= 12'd0;
            path_ais  <= 12'd0;
            path_conc <= 12'd0;
        end else begin
            for (slot_index = 0; slot_index < 12; slot_index = slot_index + 1) begin
                path_lop[slot_index]  <= slot_used[slot_index] & ~alarm & (path_state[2*slot_index +: 2] == STATE_LOP);
                path_ais[slot_index]  <= slot_used[slot_index] & (alarm | (path_state[2*slot_index +: 2] == STATE_AIS));
                path_conc[slot_index] <= slot_used[slot_index] & slot_member[slot_index];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------

    wire [3:0]  read_primary = primaries[4*read_slot +: 4];
    wire [22:0] status_view  = path_cat ? cat_view[22:0] : bank_view[24*read_primary +: 23];
    wire [1:0]  status_state = members[read_slot] ? STATE_CONC :
                               alarm ? STATE_AIS : status_view[1:0];
    wire        status_ndf   = status_view[5];
    wire [9:0]  status_offset = status_view[15:6];

    assign read_status = {15'd0, status_ndf, 2'd0, status_offset, 2'd0, status_state};
    assign read_count  = members[read_slot] ? 16'd0 : bank_count[16*read_slot +: 16];

endmodule
