// ============================================================================
// adm_tsi_lane.v
// Elastic store reader and pointer generator for one lane
// ============================================================================

module adm_tsi_lane #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire        realign,
    input  wire        hold_justification,
    input  wire        stm4,
    input  wire        cat48,
    input  wire [15:0] sts3c,

    input  wire        wev_valid,
    input  wire [3:0]  wev_slot,
    input  wire [5:0]  wev_addr,
    input  wire        wev_j1,
    input  wire        wev_new,
    input  wire [11:0] path_bad,
    input  wire [11:0] path_fail,

    input  wire        a_live,
    input  wire [6:0]  a_column,
    input  wire [3:0]  a_slot,
    input  wire [9:0]  a_offset,

    input  wire        b_live,
    input  wire [3:0]  b_row,
    input  wire [6:0]  b_column,
    input  wire [3:0]  b_slot,
    input  wire [9:0]  b_offset,

    input  wire        cat_start_in,
    input  wire        cat_aligned_in,
    input  wire [1:0]  cat_just_in,
    input  wire        cat_j1_in,
    input  wire        cat_sent_in,
    input  wire        cat_pointer_on_in,
    input  wire        cat_drop_in,
    output wire        cat_start_out,
    output wire        cat_aligned_out,
    output wire [1:0]  cat_just_out,
    output wire        cat_j1_out,
    output wire        cat_sent_out,
    output wire        cat_pointer_on_out,
    output wire        cat_drop_out,

    output reg         rd_en,
    output reg  [9:0]  rd_addr,
    output reg         tag_read,
    output reg         tag_j1,
    output reg  [7:0]  tag_byte
);

    // ------------------------------------------------------------------------
    // Fill thresholds (bytes unread in the 64-byte region)
    // ------------------------------------------------------------------------

    localparam [5:0] FILL_START     = 6'd32;
    localparam [5:0] FILL_STALE     = 6'd48;
    localparam [5:0] FILL_LOW       = 6'd26;
    localparam [5:0] FILL_HIGH      = 6'd38;
    localparam [5:0] FILL_SLIP_LOW  = 6'd2;
    localparam [5:0] FILL_SLIP_HIGH = 6'd61;

    // ------------------------------------------------------------------------
    // Path structure helpers
    // ------------------------------------------------------------------------

    function [3:0] group_of;
        input [1:0] slot_low;
        input       rate_stm4;
        begin
            if (rate_stm4) begin
                group_of = LANE;
            end else begin
                group_of = {slot_low, 2'b00} + LANE;
            end
        end
    endfunction

    function [3:0] path_slot_of;
        input [3:0]  slot_index;
        input        rate_stm4;
        input        cat;
        input [15:0] groups;
        begin
            if (cat) begin
                path_slot_of = 4'd0;
            end else if (groups[group_of(slot_index[1:0], rate_stm4)]) begin
                path_slot_of = rate_stm4 ? 4'd0 : {2'b00, slot_index[1:0]};
            end else begin
                path_slot_of = slot_index;
            end
        end
    endfunction

    function is_primary;
        input [3:0]  slot_index;
        input        rate_stm4;
        input        cat;
        input [15:0] groups;
        begin
            if (cat) begin
                is_primary = (LANE == 0) && (slot_index == 4'd0);
            end else begin
                is_primary = (path_slot_of(slot_index, rate_stm4, cat, groups) == slot_index);
            end
        end
    endfunction

    function is_member;
        input [3:0] slot_index;
        input [3:0] primary_slot;
        input       rate_stm4;
        begin
            if (slot_index == primary_slot) begin
                is_member = 1'b0;
            end else if (rate_stm4) begin
                is_member = (primary_slot == 4'd0) && (slot_index <= 4'd2);
            end else begin
                is_member = (primary_slot < 4'd4) && (slot_index[1:0] == primary_slot[1:0]);
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Slot state, flattened for the stage muxes
    // ------------------------------------------------------------------------

    wire [16*6-1:0]  write_ptr_all;
    wire [16*6-1:0]  read_ptr_all;
    wire [16*6-1:0]  j1_addr_all;
    wire [15:0]      j1_pending_all;
    wire [15:0]      new_request_all;
    wire [15:0]      aligned_all;
    wire [15:0]      pointer_on_all;
    wire [15:0]      ndf_all;
    wire [16*10-1:0] pointer_all;
    wire [16*2-1:0]  timer_all;
    wire [16*2-1:0]  just_all;
    wire [15:0]      path_bad_all = {4'd0, path_bad};

    // Slots 12 to 15 read as zero, so the 4-bit slot numbers never read
    // past the end of the tables
    assign write_ptr_all[16*6-1:12*6]    = 24'd0;
    assign read_ptr_all[16*6-1:12*6]     = 24'd0;
    assign j1_addr_all[16*6-1:12*6]      = 24'd0;
    assign j1_pending_all[15:12]         = 4'd0;
    assign new_request_all[15:12]        = 4'd0;
    assign aligned_all[15:12]            = 4'd0;
    assign pointer_on_all[15:12]         = 4'd0;
    assign ndf_all[15:12]                = 4'd0;
    assign pointer_all[16*10-1:12*10]    = 40'd0;
    assign timer_all[16*2-1:12*2]        = 8'd0;
    assign just_all[16*2-1:12*2]         = 8'd0;

    wire cat_remote = cat48 && (LANE != 0);

    // ------------------------------------------------------------------------
    // Stage A: fill checks for the slot of the next cycle
    // ------------------------------------------------------------------------

    wire [5:0] a_write_ptr  = write_ptr_all[6*a_slot +: 6];
    wire [5:0] a_read_ptr   = read_ptr_all[6*a_slot +: 6];
    wire [5:0] a_j1_addr    = j1_addr_all[6*a_slot +: 6];
    wire       a_j1_pending = j1_pending_all[a_slot];
    wire       a_aligned    = aligned_all[a_slot];
    wire       a_pointer_on = pointer_on_all[a_slot];
    wire       a_request    = new_request_all[a_slot];
    wire       a_bad        = path_bad_all[a_slot];
    wire [9:0] a_pointer    = pointer_all[10*a_slot +: 10];
    wire       a_primary    = is_primary(a_slot, stm4, cat48, sts3c);

    wire [5:0] a_fill    = a_write_ptr + 6'd1 - a_read_ptr;
    wire [5:0] a_fill_j1 = a_write_ptr + 6'd1 - a_j1_addr;
    wire       a_slip    = (a_fill < FILL_SLIP_LOW) || (a_fill > FILL_SLIP_HIGH);

    // A path starts only in a frame whose H1 and H2 it sent as AIS, so that
    // the J1 of the start is never away from a pointer already sent.
    wire a_waiting = a_live && a_primary && !a_aligned && a_j1_pending;
    wire a_start   = a_waiting && !a_request && !a_pointer_on && (a_column >= 7'd3)
                     && (a_fill_j1 >= FILL_START) && (a_fill_j1 < FILL_STALE);
    wire a_stale   = a_waiting && (a_fill_j1 >= FILL_STALE);

    reg start_b;
    reg low_b;
    reg high_b;
    reg slip_b;
    reg send_b;
    reg located_b;
    reg zero_b;

    // The pointer of a path is sent at its H1 only if the path runs on past
    // that visit. The offsets compare here, one visit after the pointer last
    // moved.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_b   <= 1'b0;
            low_b     <= 1'b0;
            high_b    <= 1'b0;
            slip_b    <= 1'b0;
            send_b    <= 1'b0;
            located_b <= 1'b0;
            zero_b    <= 1'b0;
        end else begin
            start_b   <= a_start && !restart;
            low_b     <= (a_fill < FILL_LOW);
            high_b    <= (a_fill > FILL_HIGH);
            slip_b    <= a_slip;
            send_b    <= a_aligned && !a_bad && !a_request && !a_slip;
            located_b <= (a_offset == a_pointer);
            zero_b    <= (a_pointer == 10'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Stage B: read decision and output byte
    // ------------------------------------------------------------------------

    wire [5:0] b_read_ptr    = read_ptr_all[6*b_slot +: 6];
    wire [5:0] b_j1_addr     = j1_addr_all[6*b_slot +: 6];
    wire       b_j1_pending  = j1_pending_all[b_slot];
    wire       b_request     = new_request_all[b_slot];
    wire       b_bad         = path_bad_all[b_slot];
    wire       b_own_aligned = aligned_all[b_slot];
    wire       b_ndf         = ndf_all[b_slot];
    wire [9:0] b_pointer     = pointer_all[10*b_slot +: 10];
    wire [1:0] b_timer       = timer_all[2*b_slot +: 2];

    wire [3:0] b_path_slot = path_slot_of(b_slot, stm4, cat48, sts3c);
    wire       b_primary   = is_primary(b_slot, stm4, cat48, sts3c);
    wire       b_is3c      = !cat48 && sts3c[group_of(b_slot[1:0], stm4)];

    wire       path_aligned = cat_remote ? cat_aligned_in : aligned_all[b_path_slot];
    wire [1:0] path_just    = cat_remote ? cat_just_in : just_all[2*b_path_slot +: 2];

    wire start_here = b_primary ? start_b : (cat_remote && (b_slot == 4'd0) && cat_start_in);

    wire row3    = (b_row == 4'd3);
    wire toh     = (b_column < 7'd3);
    wire at_h1   = row3 && (b_column == 7'd0);
    wire at_h2   = row3 && (b_column == 7'd1);
    wire at_h3   = row3 && (b_column == 7'd2);
    wire at_zero = row3 && (b_column == 7'd3);

    // A path may start while its source is still in LOP or AIS with a
    // candidate, reading on the candidate's alignment from its first J1 with
    // AIS on the drop bus, so that it carries its SPE from the moment the
    // source reaches NORM. Its NDF follows in the first H1 it sends.
    wire reading = b_live && (path_aligned || start_here);
    wire active  = reading && !b_bad;

    // H1 and H2 of a path both follow the state taken at its primary's H1.
    // Members of an STS-48c in the primary's own cycle take it from lane 0.
    wire cat_now   = at_h1 && (b_slot == 4'd0);
    wire path_sent = cat_remote ? (cat_now ? cat_sent_in : cat_pointer_on_in) :
                     (b_primary && at_h1) ? send_b :
                                            pointer_on_all[b_path_slot];

    // Justification, decided at the primary's H1, carried in just[0] (positive)
    // and just[1] (negative) until the next H1
    wire       can_justify = (b_timer == 2'd3) && !b_ndf && !hold_justification;
    wire [1:0] just_new    = {can_justify && high_b && !low_b, can_justify && low_b};
    wire [1:0] just_now    = (b_primary && at_h1) ? just_new : path_just;

    wire read_open = reading && ((!toh && !(at_zero && just_now[0])) || (at_h3 && just_now[1]));

    wire [5:0] read_addr = start_here ? b_j1_addr : b_read_ptr;

    // The J1 on the drop bus is the byte that the regenerated pointer
    // locates, at H3 only in a decrement from offset 0. A J1 tag of the store
    // elsewhere, or none there, drops the path from that byte on.
    wire stored_j1   = b_j1_pending && (b_read_ptr == b_j1_addr);
    wire located     = toh ? zero_b : located_b;
    wire mismatch    = b_primary && read_open && !start_here && (stored_j1 != located);
    wire cat_dropped = cat_remote && (b_slot == 4'd0) && cat_drop_in;

    wire read   = read_open && !mismatch && !cat_dropped;
    wire is_j1  = b_primary && read_open && (start_here || stored_j1);
    wire j1_out = b_primary && read && (start_here || located);

    // Pointer bytes, SDH ss bits (10) in both SONET and SDH output
    wire [9:0] flip = just_now[0] ? 10'b1010101010 : just_now[1] ? 10'b0101010101 : 10'd0;
    wire [9:0] pointer_word = b_pointer ^ flip;
    wire [7:0] h1_byte = b_primary ? {(b_ndf ? 4'b1001 : 4'b0110), 2'b10, pointer_word[9:8]} : 8'h9B;
    wire [7:0] h2_byte = b_primary ? pointer_word[7:0] : 8'hFF;

    wire [7:0] pointer_byte = !path_sent ? 8'hFF :
                              at_h1      ? h1_byte :
                                           h2_byte;

    wire [7:0] fixed_byte = (at_h1 || at_h2)                    ? pointer_byte :
                            (!active || mismatch || cat_dropped) ? 8'hFF :
                                                                   8'h00;

    wire [9:0] pointer_up   = (b_pointer == 10'd782) ? 10'd0 : b_pointer + 10'd1;
    wire [9:0] pointer_down = (b_pointer == 10'd0) ? 10'd782 : b_pointer - 10'd1;

    wire primary_visit = b_live && b_primary;
    wire drop_path     = b_request || mismatch || (slip_b && b_own_aligned);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en    <= 1'b0;
            rd_addr  <= 10'd0;
            tag_read <= 1'b0;
            tag_j1   <= 1'b0;
            tag_byte <= 8'd0;
        end else begin
            rd_en    <= read;
            rd_addr  <= {b_slot, read_addr};
            tag_read <= read && !b_bad;
            tag_j1   <= j1_out && !b_bad;
            tag_byte <= fixed_byte;
        end
    end

    // ------------------------------------------------------------------------
    // Member J1 marks
    // ------------------------------------------------------------------------

    // Primary's write of J1 marks its members, so that each takes the
    // address of its own write of the J1's column, as their write pointers
    // need not keep step. Slot 0 of lanes 1 to 3 writes its byte of an
    // STS-48c's J1 column in the cycle of lane 0's J1 write, so lane 0's mark
    // reaches them without a register.
    wire wev_primary = is_primary(wev_slot, stm4, cat48, sts3c);
    wire wev_is3c    = !cat48 && sts3c[group_of(wev_slot[1:0], stm4)];
    wire wev_lead    = wev_valid && wev_j1 && wev_primary;
    wire wev_marks   = wev_lead && wev_is3c;
    wire cat_mark    = cat48 && ((LANE == 0) ? wev_lead : cat_j1_in);

    // ------------------------------------------------------------------------
    // STS-48c path state shared from lane 0, slot 0
    // ------------------------------------------------------------------------

    assign cat_start_out      = start_b && (b_slot == 4'd0);
    assign cat_aligned_out    = aligned_all[0];
    assign cat_just_out       = just_all[1:0];
    assign cat_j1_out         = wev_lead;
    assign cat_sent_out       = send_b;
    assign cat_pointer_on_out = pointer_on_all[0];
    assign cat_drop_out       = mismatch;

    wire cat_start_now = (LANE == 0) ? (cat48 && cat_start_out && b_live) : (cat48 && cat_start_in && b_live);

    // ------------------------------------------------------------------------
    // Per-slot registers
    // ------------------------------------------------------------------------

    genvar slot;
    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : g_slot
            reg [5:0] write_ptr;
            reg [5:0] read_ptr;
            reg [5:0] j1_addr;
            reg       j1_pending;
            reg       j1_wait;
            reg       new_request;
            reg       aligned;
            reg       pointer_on;
            reg       ndf;
            reg [9:0] pointer;
            reg [1:0] timer;
            reg [1:0] just;

            wire write_here = wev_valid && (wev_slot == slot);
            wire a_here     = a_live && (a_slot == slot);
            wire b_here     = b_live && (b_slot == slot);
            wire visit      = primary_visit && (b_slot == slot);
            wire wait_set   = (wev_marks && is_member(slot, wev_slot, stm4)) || (cat_mark && (slot != 0));

            wire load_3c  = b_live && b_primary && start_b && b_is3c && is_member(slot, b_slot, stm4);
            wire load_cat = cat_start_now && (slot != 0);

            // Write side mirror
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_ptr   <= 6'd0;
                    j1_addr     <= 6'd0;
                    j1_pending  <= 1'b0;
                    j1_wait     <= 1'b0;
                    new_request <= 1'b0;
                end else if (restart) begin
                    j1_pending  <= 1'b0;
                    j1_wait     <= 1'b0;
                    new_request <= 1'b0;
                end else begin
                    if (write_here) begin
                        write_ptr <= wev_addr;
                    end

                    if (write_here && (wev_j1 || j1_wait || cat_mark)) begin
                        j1_addr <= wev_addr;
                    end

                    // A J1 written before the source failed is dropped when
                    // LOP or AIS rises. The writes may resume on another
                    // alignment without a new-alignment mark, and a start on
                    // the old J1 would then send a misplaced SPE. A J1 held
                    // across a change of the STS-3c or STS-48c provisioning
                    // is dropped too, because its members' J1 addresses were
                    // taken under the old structure.
                    if (realign) begin
                        j1_pending <= 1'b0;
                    end else if (write_here && wev_j1) begin
                        j1_pending <= 1'b1;
                    end else if (write_here && wev_new) begin
                        j1_pending <= 1'b0;
                    end else if (path_fail[slot]) begin
                        j1_pending <= 1'b0;
                    end else if ((b_here && is_j1) || (a_here && a_stale)) begin
                        j1_pending <= 1'b0;
                    end

                    if (wait_set) begin
                        j1_wait <= 1'b1;
                    end else if (write_here) begin
                        j1_wait <= 1'b0;
                    end

                    // A new alignment, or the source entering LOP or AIS,
                    // drops a running path at its next visit
                    if ((write_here && wev_new) || path_fail[slot]) begin
                        new_request <= 1'b1;
                    end else if (visit) begin
                        new_request <= 1'b0;
                    end
                end
            end

            // Read pointer
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_ptr <= 6'd0;
                end else if (b_here && read) begin
                    read_ptr <= read_addr + 6'd1;
                end else if (load_cat || load_3c) begin
                    read_ptr <= j1_addr;
                end
            end

            // Path state, used when this slot is a primary
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    aligned <= 1'b0;
                    ndf     <= 1'b0;
                    pointer <= 10'd0;
                    timer   <= 2'd0;
                    just    <= 2'd0;
                end else if (restart) begin
                    aligned <= 1'b0;
                    ndf     <= 1'b0;
                    pointer <= 10'd0;
                    timer   <= 2'd0;
                    just    <= 2'd0;
                end else if (realign) begin
                    aligned <= 1'b0;
                end else if (visit) begin
                    if (drop_path) begin
                        aligned <= 1'b0;
                    end else if (start_here) begin
                        aligned <= 1'b1;
                    end

                    if (start_here) begin
                        ndf     <= 1'b1;
                        pointer <= b_offset;
                        timer   <= 2'd0;
                    end else if (at_h1 && send_b) begin
                        ndf <= 1'b0;
                        if (b_ndf || (just_new != 2'd0)) begin
                            timer <= 2'd0;
                        end else if (timer != 2'd3) begin
                            timer <= timer + 2'd1;
                        end
                    end else if (at_h3 && active && just[0]) begin
                        pointer <= pointer_up;
                    end else if (at_h3 && active && just[1]) begin
                        pointer <= pointer_down;
                    end

                    if (at_h1) begin
                        just <= send_b ? just_new : 2'd0;
                    end
                end
            end

            // Pointer sent in this frame's H1, kept until the next H1 so that
            // H2 follows it. A slot that is no longer a primary drops it.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pointer_on <= 1'b0;
                end else if (restart) begin
                    pointer_on <= 1'b0;
                end else if (visit && at_h1) begin
                    pointer_on <= send_b;
                end else if (realign && !is_primary(slot, stm4, cat48, sts3c)) begin
                    pointer_on <= 1'b0;
                end
            end

            assign write_ptr_all[6*slot +: 6]    = write_ptr;
            assign read_ptr_all[6*slot +: 6]     = read_ptr;
            assign j1_addr_all[6*slot +: 6]      = j1_addr;
            assign j1_pending_all[slot]          = j1_pending;
            assign new_request_all[slot]         = new_request;
            assign aligned_all[slot]             = aligned;
            assign pointer_on_all[slot]          = pointer_on;
            assign ndf_all[slot]                 = ndf;
            assign pointer_all[10*slot +: 10]    = pointer;
            assign timer_all[2*slot +: 2]        = timer;
            assign just_all[2*slot +: 2]         = just;
        end
    endgenerate

endmodule
