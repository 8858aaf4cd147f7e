// ============================================================================
// adm_ptr_slot.v
// Pointer interpreter state banks of one timeslot
// ============================================================================

module adm_ptr_slot (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       restart,
    input  wire       alarm,

    // Pointer bank, written once a frame at the H2 byte
    input  wire       pointer_write,
    input  wire [1:0] next_state,
    input  wire [1:0] next_just,
    input  wire       next_generation,
    input  wire       next_ndf_seen,
    input  wire [9:0] next_offset,
    input  wire [6:0] next_column,
    input  wire [9:0] next_candidate,
    input  wire [1:0] next_candidate_count,
    input  wire [2:0] next_invalid_count,
    input  wire [2:0] next_ndf_count,
    input  wire [1:0] next_ais_count,
    input  wire [1:0] next_holdoff,
    output reg  [1:0] state,
    output reg  [1:0] just,
    output reg        generation,
    output reg        ndf_seen,
    output reg  [9:0] offset,
    output reg  [6:0] column,
    output reg  [9:0] candidate,
    output reg  [1:0] candidate_count,
    output reg  [2:0] invalid_count,
    output reg  [2:0] ndf_count,
    output reg  [1:0] ais_count,
    output reg  [1:0] holdoff,

    // H1 byte, held until the H2 byte of the same frame
    input  wire       h1_write,
    input  wire [7:0] next_h1,
    output reg  [7:0] h1,

    // Justification counter
    input  wire        count_write,
    input  wire [15:0] next_count,
    output reg  [15:0] count,

    // Elastic store write side
    input  wire       store_write,
    input  wire [5:0] next_write_pointer,
    input  wire       next_seen,
    output reg  [5:0] write_pointer,
    output reg        seen
);

    localparam STATE_LOP = 2'd1;
    localparam STATE_AIS = 2'd2;

    wire pointer_clk;
    wire h1_clk;
    wire count_clk;
    wire store_clk;

    // ------------------------------------------------------------------------
    // Bank clock gates
    // ------------------------------------------------------------------------

    adm_clock_gate u_pointer_gate (
        .clk       (clk),
        .enable    (pointer_write | restart | alarm),
        .scan_en   (scan_en),
        .gated_clk (pointer_clk)
    );

    adm_clock_gate u_h1_gate (
        .clk       (clk),
        .enable    (h1_write),
        .scan_en   (scan_en),
        .gated_clk (h1_clk)
    );

    adm_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (count_write),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    adm_clock_gate u_store_gate (
        .clk       (clk),
        .enable    (store_write | restart),
        .scan_en   (scan_en),
        .gated_clk (store_clk)
    );

    // ------------------------------------------------------------------------
    // Pointer bank
    // ------------------------------------------------------------------------

    // An alarm keeps the alignment generation and the NDF flag, so the first
    // write after the alarm still sees a new alignment.
    always @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= STATE_LOP;
            just            <= 2'd0;
            generation      <= 1'b0;
            ndf_seen        <= 1'b0;
            offset          <= 10'd0;
            column          <= 7'd0;
            candidate       <= 10'd0;
            candidate_count <= 2'd0;
            invalid_count   <= 3'd0;
            ndf_count       <= 3'd0;
            ais_count       <= 2'd0;
            holdoff         <= 2'd3;
        end else if (restart) begin
            state           <= STATE_LOP;
            just            <= 2'd0;
            generation      <= 1'b0;
            ndf_seen        <= 1'b0;
            offset          <= 10'd0;
            column          <= 7'd0;
            candidate       <= 10'd0;
            candidate_count <= 2'd0;
            invalid_count   <= 3'd0;
            ndf_count       <= 3'd0;
            ais_count       <= 2'd0;
            holdoff         <= 2'd3;
        end else if (alarm) begin
            state           <= STATE_AIS;
            just            <= 2'd0;
            offset          <= 10'd0;
            column          <= 7'd0;
            candidate       <= 10'd0;
            candidate_count <= 2'd0;
            invalid_count   <= 3'd0;
            ndf_count       <= 3'd0;
            ais_count       <= 2'd0;
        end else begin
            state           <= next_state;
            just            <= next_just;
            generation      <= next_generation;
            ndf_seen        <= next_ndf_seen;
            offset          <= next_offset;
            column          <= next_column;
            candidate       <= next_candidate;
            candidate_count <= next_candidate_count;
            invalid_count   <= next_invalid_count;
            ndf_count       <= next_ndf_count;
            ais_count       <= next_ais_count;
            holdoff         <= next_holdoff;
        end
    end

    // ------------------------------------------------------------------------
    // H1 byte and justification counter
    // ------------------------------------------------------------------------

    always @(posedge h1_clk or negedge rst_n) begin
        if (!rst_n) begin
            h1 <= 8'd0;
        end else begin
            h1 <= next_h1;
        end
    end

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 16'd0;
        end else begin
            count <= next_count;
        end
    end

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    always @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 6'd0;
            seen          <= 1'b0;
        end else if (restart) begin
            write_pointer <= 6'd0;
            seen          <= 1'b0;
        end else begin
            write_pointer <= next_write_pointer;
            seen          <= next_seen;
        end
    end

endmodule
