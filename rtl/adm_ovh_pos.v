// ============================================================================
// adm_ovh_pos.v
// Frame position counter and positioned stream
// ============================================================================

module adm_ovh_pos (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_stm4,
    input  wire        core_restart,

    input  wire [31:0] fifo_data,
    // The A1 tag (bit 1) is not needed here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [12:0] fifo_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        fifo_valid,

    output reg  [31:0] pos_data,
    output reg         pos_valid,
    output reg  [3:0]  pos_row,
    output reg  [6:0]  pos_col,
    output reg  [3:0]  pos_slot,
    output reg         pos_fstart,
    output reg         pos_alarm,
    output reg         pos_slip,

    output reg         line_los,
    output reg         line_oof,
    output reg         line_lof,
    output reg         b1_strobe,
    output reg  [3:0]  b1_errors
);

    // ------------------------------------------------------------------------
    // Word tags
    // ------------------------------------------------------------------------

    wire       tag_fmark  = fifo_tag[0];
    wire       tag_oof    = fifo_tag[2];
    wire       tag_lof    = fifo_tag[3];
    wire       tag_los    = fifo_tag[4];
    wire       tag_b1     = fifo_tag[5];
    wire [3:0] tag_b1err  = fifo_tag[9:6];
    wire       tag_break  = fifo_tag[10];
    wire       tag_repeat = fifo_tag[11];
    wire       tag_skip   = fifo_tag[12];

    // ------------------------------------------------------------------------
    // Next position
    // ------------------------------------------------------------------------

    reg known;

    wire [3:0] last_slot = core_stm4 ? 4'd2 : 4'd11;
    wire       slot_wrap = (pos_slot >= last_slot);
    wire       col_wrap  = (pos_col >= 7'd89);
    wire       row_wrap  = (pos_row >= 4'd8);

    wire [3:0] step_slot = slot_wrap ? 4'd0 : pos_slot + 4'd1;
    wire [6:0] step_col  = slot_wrap ? (col_wrap ? 7'd0 : pos_col + 7'd1) : pos_col;
    wire [3:0] step_row  = (slot_wrap & col_wrap) ? (row_wrap ? 4'd0 : pos_row + 4'd1) : pos_row;
    wire       step_frame = slot_wrap & col_wrap & row_wrap;

    // Steps over a dropped A1 word, which is never the last one
    wire [3:0] skip_slot = step_slot + 4'd1;

    wire in_a1_columns = (pos_row == 4'd0) & (pos_col == 7'd0);

    wire fmark_ok = known & in_a1_columns & slot_wrap;

    // ------------------------------------------------------------------------
    // Positioned stream
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            known      <= 1'b0;
            pos_data   <= 32'd0;
            pos_valid  <= 1'b0;
            pos_row    <= 4'd0;
            pos_col    <= 7'd0;
            pos_slot   <= 4'd0;
            pos_fstart <= 1'b0;
            pos_alarm  <= 1'b0;
            pos_slip   <= 1'b0;
        end else if (core_restart) begin
            known      <= 1'b0;
            pos_valid  <= 1'b0;
            pos_fstart <= 1'b0;
            pos_slip   <= 1'b0;
        end else if (fifo_valid) begin
            pos_data   <= fifo_data;
            pos_valid  <= (known & ~tag_break) | tag_fmark;
            pos_alarm  <= tag_los | tag_lof;
            pos_slip   <= tag_fmark & ~fmark_ok;
            if (tag_fmark) begin
                known      <= 1'b1;
                pos_row    <= 4'd0;
                pos_col    <= 7'd1;
                pos_slot   <= 4'd0;
                pos_fstart <= 1'b0;
            end else if (tag_break) begin
                // Words after a break are placed only from the next fmark
                known      <= 1'b0;
                pos_fstart <= 1'b0;
            end else if (tag_repeat) begin
                // A repeated A1 word keeps the position of its first read
                pos_fstart <= 1'b0;
            end else if (tag_skip) begin
                pos_row    <= step_row;
                pos_col    <= step_col;
                pos_slot   <= skip_slot;
                pos_fstart <= known & step_frame;
            end else begin
                pos_row    <= step_row;
                pos_col    <= step_col;
                pos_slot   <= step_slot;
                pos_fstart <= known & step_frame;
            end
        end else begin
            pos_valid  <= 1'b0;
            pos_fstart <= 1'b0;
            pos_slip   <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Line alarms and B1
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_los  <= 1'b0;
            line_oof  <= 1'b0;
            line_lof  <= 1'b0;
            b1_strobe <= 1'b0;
            b1_errors <= 4'd0;
        end else begin
            b1_strobe <= fifo_valid & tag_b1;
            if (fifo_valid) begin
                line_los <= tag_los;
                line_oof <= tag_oof;
                line_lof <= tag_lof;
            end
            if (fifo_valid & tag_b1) begin
                b1_errors <= tag_b1err;
            end
        end
    end

endmodule
