// ============================================================================
// adm_tsi_buffer.v
// Column-group double buffer in gated flops
// ============================================================================

module adm_tsi_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         tag_live,
    input  wire         tag_bank,
    input  wire [3:0]   tag_slot,
    input  wire [3:0]   tag_read,
    input  wire [3:0]   tag_j1,
    input  wire [31:0]  tag_byte,
    input  wire [31:0]  es_rd_data,

    output wire [479:0] bank0,
    output wire [479:0] bank1
);

    // ------------------------------------------------------------------------
    // Tags wait for the store data
    // ------------------------------------------------------------------------

    localparam TAG_WIDTH  = 1 + 1 + 4 + 4 + 4 + 32;
    localparam TAG_STAGES = 5;

    reg [TAG_WIDTH-1:0] tag_pipe [0:TAG_STAGES-1];
    reg [31:0]          read_data;

    integer stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 0; stage < TAG_STAGES; stage = stage + 1) begin
                tag_pipe[stage] <= {TAG_WIDTH{1'b0}};
            end
            read_data <= 32'd0;
        end else begin
            tag_pipe[0] <= {tag_live, tag_bank, tag_slot, tag_read, tag_j1, tag_byte};
            for (stage = 1; stage < TAG_STAGES; stage = stage + 1) begin
                tag_pipe[stage] <= tag_pipe[stage-1];
            end
            read_data <= es_rd_data;
        end
    end

    wire [TAG_WIDTH-1:0] write_tag = tag_pipe[TAG_STAGES-1];

    wire        write_live  = write_tag[45];
    wire        write_bank  = write_tag[44];
    wire [3:0]  write_slot  = write_tag[43:40];
    wire [3:0]  write_read  = write_tag[39:36];
    wire [3:0]  write_j1    = write_tag[35:32];
    wire [31:0] write_fixed = write_tag[31:0];

    // ------------------------------------------------------------------------
    // Entry word per lane: {j1, valid, byte}
    // ------------------------------------------------------------------------

    wire [39:0] write_word;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            assign write_word[10*lane +: 10] = {write_j1[lane], write_read[lane],
                                                write_read[lane] ? read_data[8*lane +: 8]
                                                                 : write_fixed[8*lane +: 8]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Banks, one clock gate per bank and slot
    // ------------------------------------------------------------------------

    genvar slot;
    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : g_slot
            wire gated_clk0;
            wire gated_clk1;
            reg [39:0] entry0;
            reg [39:0] entry1;

            adm_clock_gate u_gate0 (
                .clk       (clk),
                .enable    (write_live && !write_bank && (write_slot == slot)),
                .scan_en   (scan_en),
                .gated_clk (gated_clk0)
            );

            adm_clock_gate u_gate1 (
                .clk       (clk),
                .enable    (write_live && write_bank && (write_slot == slot)),
                .scan_en   (scan_en),
                .gated_clk (gated_clk1)
            );

            always @(posedge gated_clk0) begin
                entry0 <= write_word;
            end

            always @(posedge gated_clk1) begin
                entry1 <= write_word;
            end

            assign bank0[40*slot +: 40] = entry0;
            assign bank1[40*slot +: 40] = entry1;
        end
    endgenerate

endmodule
