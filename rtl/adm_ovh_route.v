// ============================================================================
// adm_ovh_route.v
// Tag stream registers and path routing per lane
// ============================================================================

module adm_ovh_route (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_stm4,
    input  wire        core_restart,
    input  wire        cfg_sts48c,
    input  wire [15:0] cfg_sts3c,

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

    output reg         word_valid,
    output reg  [3:0]  word_row,
    output reg  [6:0]  word_col,
    output reg  [3:0]  word_slot,
    output reg         word_fstart,
    output reg  [31:0] word_data,
    output reg  [3:0]  word_include,
    output reg  [3:0]  word_j1,
    output reg  [3:0]  word_open,
    output reg  [3:0]  word_b3,
    output reg  [3:0]  word_h3poh,
    output reg  [3:0]  word_poh,
    output reg  [15:0] word_dest,
    output wire [3:0]  word_cross,
    output reg  [15:0] word_change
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
    // Provisioning in use
    // ------------------------------------------------------------------------

    // Before the first frame start the provisioning is followed every cycle,
    // so a path found in the partial first frame is checked from its first
    // SPE. A change flags its STS-3 groups (all 16 for STS-48c), and the B3
    // checker then drops the SPE in progress.
    reg        frame_seen;
    reg        active_sts48c;
    reg [15:0] active_sts3c;
    reg [15:0] in_change;

    wire        next_sts48c = cfg_sts48c & ~core_stm4;
    wire [15:0] next_sts3c  = core_stm4 ? {12'd0, cfg_sts3c[3:0]} : cfg_sts3c;
    wire        take_cfg    = ~frame_seen | (tag_valid & tag_fstart);
    wire [15:0] cfg_diff    = {16{next_sts48c ^ active_sts48c}} | (next_sts3c ^ active_sts3c);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_seen    <= 1'b0;
            active_sts48c <= 1'b0;
            active_sts3c  <= 16'd0;
            in_change     <= 16'd0;
        end else if (core_restart) begin
            frame_seen    <= 1'b0;
            active_sts48c <= next_sts48c;
            active_sts3c  <= next_sts3c;
            in_change     <= 16'd0;
        end else begin
            if (tag_valid & tag_fstart) begin
                frame_seen <= 1'b1;
            end
            if (take_cfg) begin
                active_sts48c <= next_sts48c;
                active_sts3c  <= next_sts3c;
            end
            in_change <= take_cfg ? cfg_diff : 16'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Path of each lane
    // ------------------------------------------------------------------------

    // Group of timeslot 4k + j is {k[1:0], j} in STM-16 and j in STM-4.
    // STS-48c lanes 1 to 3 are folded into the timeslot 0 accumulator.
    reg [15:0] dest;
    reg [3:0]  cross_lane;
    reg [3:0]  primary;
    reg [3:0]  group;

    integer lane;

    always @(*) begin
        dest       = 16'd0;
        cross_lane = 4'd0;
        primary    = 4'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            group = core_stm4 ? lane[3:0] : {in_slot[1:0], lane[1:0]};
            if (active_sts48c) begin
                dest[4*lane +: 4] = 4'd0;
                cross_lane[lane]  = (lane != 0);
            end else if (active_sts3c[group]) begin
                dest[4*lane +: 4] = core_stm4 ? 4'd0 : {2'b00, in_slot[1:0]};
            end else begin
                dest[4*lane +: 4] = in_slot;
            end
            primary[lane] = ~cross_lane[lane] & (dest[4*lane +: 4] == in_slot);
        end
    end

    // ------------------------------------------------------------------------
    // Routed word
    // ------------------------------------------------------------------------

    wire [3:0] byte_used = in_spe | in_j1 | in_poh | in_h3poh;

    reg  [3:1] word_fold;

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
            word_open    <= 4'd0;
            word_b3      <= 4'd0;
            word_h3poh   <= 4'd0;
            word_poh     <= 4'd0;
            word_dest    <= 16'd0;
            word_fold    <= 3'd0;
            word_change  <= 16'd0;
        end else begin
            word_valid   <= in_valid & ~core_restart;
            word_row     <= in_row;
            word_col     <= in_col;
            word_slot    <= in_slot;
            word_fstart  <= in_valid & in_fstart;
            word_data    <= in_data;
            word_include <= {4{in_valid}} & byte_used;
            word_j1      <= {4{in_valid}} & in_j1;
            word_open    <= {4{in_valid}} & in_j1 & primary;
            word_b3      <= {4{in_valid}} & (in_poh | in_h3poh) & ~in_j1 & primary;
            word_h3poh   <= {4{in_valid}} & in_h3poh;
            word_poh     <= {4{in_valid}} & in_poh & ~in_h3poh;
            word_dest    <= dest;
            word_fold    <= {3{in_valid}} & cross_lane[3:1];
            word_change  <= in_change & {16{~core_restart}};
        end
    end

    assign word_cross = {word_fold, 1'b0};

endmodule
