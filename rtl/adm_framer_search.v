// ============================================================================
// adm_framer_search.v
// A1A1A2A2 search over all 32 bit offsets
// ============================================================================

module adm_framer_search (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [62:0] window,
    output reg  [31:0] match,
    output reg         found,
    output reg  [4:0]  offset
);

    localparam [31:0] FRAMING = 32'hF6F62828;

    // ------------------------------------------------------------------------
    // Compare stage
    // ------------------------------------------------------------------------

    wire [31:0] hit;

    genvar shift;
    generate
        for (shift = 0; shift < 32; shift = shift + 1) begin : g_offset
            assign hit[shift] = window[62-shift -: 32] == FRAMING;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match <= 32'd0;
        end else begin
            match <= hit;
        end
    end

    // ------------------------------------------------------------------------
    // Encode stage
    // ------------------------------------------------------------------------

    // Lowest offset wins if the window ever holds two matches
    function [4:0] lowest;
        input [31:0] bits;
        integer index;
        begin
            lowest = 5'd0;
            for (index = 31; index >= 0; index = index - 1) begin
                if (bits[index]) begin
                    lowest = index[4:0];
                end
            end
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found  <= 1'b0;
            offset <= 5'd0;
        end else begin
            found  <= |match;
            offset <= lowest(match);
        end
    end

endmodule
