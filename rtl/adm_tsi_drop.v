// ============================================================================
// adm_tsi_drop.v
// Drop-side byte select and drop bus registers
// ============================================================================

module adm_tsi_drop (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         stm4,
    input  wire         cat48,

    input  wire         clear,
    input  wire         live,
    input  wire [3:0]   row,
    input  wire [6:0]   column,
    input  wire [3:0]   slot,
    input  wire         frame_start,

    input  wire [287:0] map_active,
    input  wire [47:0]  ndf_flags,
    input  wire [479:0] bank0,
    input  wire [479:0] bank1,

    output reg  [31:0]  drop_data,
    output reg  [3:0]   drop_valid,
    output reg  [3:0]   drop_j1,
    output reg          drop_fsync
);

    // ------------------------------------------------------------------------
    // Select codes from the active map
    // ------------------------------------------------------------------------

    wire [5:0] slot_limit = stm4 ? 6'd12 : 6'd48;

    // Padded to 64 timeslots so the 6-bit indices never read past the end
    wire [383:0] map_table = {96'd0, map_active};
    wire [63:0]  ndf_table = {16'd0, ndf_flags};

    reg [23:0] select;
    reg [3:0]  unequipped;
    reg [3:0]  ndf;
    reg        select_live;
    reg        select_bank;
    reg        select_zero;
    reg        select_h1;
    reg        select_fsync;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_select
            wire [5:0] drop_slot = {slot, 2'b00} + lane;
            wire [5:0] entry     = map_table[6*drop_slot +: 6];
            wire       missing   = !cat48 && (entry >= slot_limit);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    select[6*lane +: 6] <= 6'd0;
                    unequipped[lane]    <= 1'b0;
                    ndf[lane]           <= 1'b0;
                end else begin
                    select[6*lane +: 6] <= cat48 ? drop_slot : missing ? 6'd0 : entry;
                    unequipped[lane]    <= missing;
                    ndf[lane]           <= ndf_table[drop_slot];
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_live  <= 1'b0;
            select_bank  <= 1'b0;
            select_zero  <= 1'b0;
            select_h1    <= 1'b0;
            select_fsync <= 1'b0;
        end else begin
            select_live  <= live;
            select_bank  <= column[0];
            select_zero  <= (column < 7'd3) && (row != 4'd3);
            select_h1    <= (row == 4'd3) && (column == 7'd0);
            select_fsync <= live && frame_start;
        end
    end

    // ------------------------------------------------------------------------
    // Byte select and drop bus
    // ------------------------------------------------------------------------

    wire [479:0] entries     = select_bank ? bank1 : bank0;
    wire [639:0] entry_table = {160'd0, entries};

    reg [31:0] next_data;
    reg [3:0]  next_valid;
    reg [3:0]  next_j1;

    integer index;
    reg [9:0] word;

    // A new source after a map switch gets NDF in the first H1 it sends.
    // All-ones H1 (AIS) is left alone.
    always @(*) begin
        for (index = 0; index < 4; index = index + 1) begin
            word = entry_table[10*select[6*index +: 6] +: 10];
            if (!select_live || select_zero) begin
                next_data[31-8*index -: 8] = 8'h00;
                next_valid[index]          = 1'b0;
                next_j1[index]             = 1'b0;
            end else if (unequipped[index]) begin
                next_data[31-8*index -: 8] = 8'hFF;
                next_valid[index]          = 1'b0;
                next_j1[index]             = 1'b0;
            end else begin
                if (select_h1 && ndf[index] && (word[7:0] != 8'hFF)) begin
                    next_data[31-8*index -: 8] = {4'b1001, word[3:0]};
                end else begin
                    next_data[31-8*index -: 8] = word[7:0];
                end
                next_valid[index] = word[8];
                next_j1[index]    = word[9];
            end
        end
    end

    // Clear the outputs from the restart request itself rather than through
    // the two select stages, so that no word of the old frame follows it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_data  <= 32'd0;
            drop_valid <= 4'd0;
            drop_j1    <= 4'd0;
            drop_fsync <= 1'b0;
        end else if (clear) begin
            drop_data  <= 32'd0;
            drop_valid <= 4'd0;
            drop_j1    <= 4'd0;
            drop_fsync <= 1'b0;
        end else begin
            drop_data  <= next_data;
            drop_valid <= next_valid;
            drop_j1    <= next_j1;
            drop_fsync <= select_fsync;
        end
    end

endmodule
