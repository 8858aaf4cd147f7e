// ============================================================================
// adm_tsi_position.v
// Frame position counter for the interchanger
// ============================================================================

module adm_tsi_position (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       stm4,
    input  wire       load,
    input  wire [3:0] load_row,
    input  wire [6:0] load_column,
    input  wire [3:0] load_slot,
    input  wire [9:0] load_offset,
    output reg  [3:0] row,
    output reg  [6:0] column,
    output reg  [3:0] slot,
    output reg  [9:0] offset,
    output wire       frame_start,
    output wire       frame_end
);

    wire [3:0] last_slot   = stm4 ? 4'd2 : 4'd11;
    wire       slot_wrap   = (slot == last_slot);
    wire       column_wrap = (column == 7'd89);
    wire       row_wrap    = (row == 4'd8);

    wire [6:0] next_column = column_wrap ? 7'd0 : column + 7'd1;
    wire [3:0] next_row    = !column_wrap ? row : row_wrap ? 4'd0 : row + 4'd1;

    assign frame_start = (row == 4'd0) && (column == 7'd0) && (slot == 4'd0);
    assign frame_end   = row_wrap && column_wrap && slot_wrap;

    // Offset counts SPE columns from the one after H3, so it holds
    // through the TOH columns and restarts at row 3, column 3.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row    <= 4'd0;
            column <= 7'd0;
            slot   <= 4'd0;
            offset <= 10'd0;
        end else if (load) begin
            row    <= load_row;
            column <= load_column;
            slot   <= load_slot;
            offset <= load_offset;
        end else if (slot_wrap) begin
            slot   <= 4'd0;
            column <= next_column;
            row    <= next_row;
            if (next_column >= 7'd3) begin
                if ((next_row == 4'd3) && (next_column == 7'd3)) begin
                    offset <= 10'd0;
                end else begin
                    offset <= offset + 10'd1;
                end
            end
        end else begin
            slot <= slot + 4'd1;
        end
    end

endmodule
