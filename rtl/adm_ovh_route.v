// ============================================================================
// adm_ovh_route.v
// Tag stream registers and path routing per lane
// ============================================================================

module adm_ovh_route (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_stm4,
    input  wire        core_restart,

    input  wire        tag_valid,
    input  wire [3:0]  tag_row,
    input  wire [6:0]  tag_col,
    input  wire [3:0]  tag_slot,
    input  wire        tag_fstart,
    input  wire [31:0] tag_data,
    input  wire [3:0]  tag_spe,
    input  wire [3:0]  tag_j1,
    input  wire [3:0]  tag_poh,
    input  wire [3:0]  tag_h3poh,

    input  wire [47:0] path_own,
    input  wire [47:0] path_member,

    output reg         word_valid,
    output reg  [3:0]  word_row,
    output reg  [6:0]  word_col,
    output reg  [3:0]  word_slot,
    output reg         word_fstart,
    output reg  [31:0] word_data,
    output reg  [3:0]  word_include,
    output reg  [3:0]  word_j1,
    output reg  [3:0]  word_b3,
    output reg  [3:0]  word_h3poh,
    output reg  [3:0]  word_poh,
    output reg  [15:0] word_dest,
    output reg  [3:0]  word_cross,
    output reg  [3:0]  word_unknown
);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg        in_valid;
    reg [3:0]  in_row;
    reg [6:0]  in_col;
    reg [3:0]  in_slot;
    reg        in_fstart;
    reg [31:0] in_data;
    reg [3:0]  in_spe;
    reg [3:0]  in_j1;
    reg [3:0]  in_poh;
    reg [3:0]  in_h3poh;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid  <= 1'b0;
            in_row    <= 4'd0;
            in_col    <= 7'd0;
            in_slot   <= 4'd0;
            in_fstart <= 1'b0;
            in_data   <= 32'd0;
            in_spe    <= 4'd0;
            in_j1     <= 4'd0;
            in_poh    <= 4'd0;
            in_h3poh  <= 4'd0;
        end else begin
            in_valid  <= tag_valid & ~core_restart;
            in_row    <= tag_row;
            in_col    <= tag_col;
            in_slot   <= tag_slot;
            in_fstart <= tag_fstart;
            in_data   <= tag_data;
            in_spe    <= tag_spe;
            in_j1     <= tag_j1;
            in_poh    <= tag_poh;
            in_h3poh  <= tag_h3poh;
        end
    end

    // ------------------------------------------------------------------------
    // Path of each lane
    // ------------------------------------------------------------------------

    // A member at slot k >= 4 belongs to the STS-3c whose primary is slot
    // k % 4 of its lane when that primary has its own J1, otherwise to the
    // STS-48c at timeslot 0. A byte of a timeslot that is neither a primary
    // nor a known member is left out of every accumulator.
    wire [1:0]  group_slot   = core_stm4 ? 2'd0 : in_slot[1:0];
    wire [63:0] own_table    = {16'd0, path_own};
    wire [63:0] member_table = {16'd0, path_member};

    reg [15:0] dest;
    reg [3:0]  cross_lane;
    reg [3:0]  unknown;
    reg        own_slot;
    reg        own_group;

    integer lane;

    always @(*) begin
        dest       = 16'd0;
        cross_lane = 4'd0;
        unknown    = 4'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            own_slot  = own_table[4*in_slot + lane]
                      | in_j1[lane] | in_poh[lane] | in_h3poh[lane];
            own_group = own_table[4*group_slot + lane];
            if (own_slot) begin
                dest[4*lane +: 4] = in_slot;
            end else if (~member_table[4*in_slot + lane]) begin
                unknown[lane] = 1'b1;
            end else if (core_stm4) begin
                dest[4*lane +: 4] = 4'd0;
            end else if ((in_slot >= 4'd4) & own_group) begin
                dest[4*lane +: 4] = {2'b00, group_slot};
            end else begin
                cross_lane[lane] = (lane != 0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Routed word
    // ------------------------------------------------------------------------

    wire [3:0] byte_used = in_spe | in_j1 | in_poh | in_h3poh;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid   <= 1'b0;
            word_row     <= 4'd0;
            word_col     <= 7'd0;
            word_slot    <= 4'd0;
            word_fstart  <= 1'b0;
            word_data    <= 32'd0;
            word_include <= 4'd0;
            word_j1      <= 4'd0;
            word_b3      <= 4'd0;
            word_h3poh   <= 4'd0;
            word_poh     <= 4'd0;
            word_dest    <= 16'd0;
            word_cross   <= 4'd0;
            word_unknown <= 4'd0;
        end else begin
            word_valid   <= in_valid & ~core_restart;
            word_row     <= in_row;
            word_col     <= in_col;
            word_slot    <= in_slot;
            word_fstart  <= in_valid & in_fstart;
            word_data    <= in_data;
            word_include <= {4{in_valid}} & byte_used & ~unknown;
            word_unknown <= {4{in_valid}} & byte_used & unknown;
            word_j1      <= {4{in_valid}} & in_j1;
            word_b3      <= {4{in_valid}} & (in_poh | in_h3poh) & ~in_j1;
            word_h3poh   <= {4{in_valid}} & in_h3poh;
            word_poh     <= {4{in_valid}} & in_poh & ~in_h3poh;
            word_dest    <= dest;
            word_cross   <= {4{in_valid}} & cross_lane;
        end
    end

endmodule
