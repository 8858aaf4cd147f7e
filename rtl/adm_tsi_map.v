// ============================================================================
// adm_tsi_map.v
// Double-buffered drop map and its registers
// ============================================================================

module adm_tsi_map (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         stm4,
    input  wire         cat48,

    input  wire         frame_end,
    input  wire         h1_visit,
    input  wire [3:0]   h1_slot,

    input  wire         rb_valid,
    input  wire         rb_we,
    input  wire [15:0]  rb_addr,
    input  wire [31:0]  rb_wdata,
    output reg          rb_ack,
    output wire [31:0]  rb_rdata,

    output wire [287:0] map_active,
    output wire [47:0]  ndf_flags,
    output wire         map_switch
);

    // ------------------------------------------------------------------------
    // Register access, 0x0200-0x027F
    // ------------------------------------------------------------------------

    reg       request;
    reg       request_write;
    reg [6:0] request_index;
    reg [5:0] request_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request       <= 1'b0;
            request_write <= 1'b0;
            request_index <= 7'd0;
            request_data  <= 6'd0;
        end else begin
            request <= rb_valid && (rb_addr[15:7] == 9'h004);
            if (rb_valid) begin
                request_write <= rb_we;
                request_index <= rb_addr[6:0];
                request_data  <= rb_wdata[5:0];
            end
        end
    end

    wire [5:0] request_entry = request_index[5:0];
    wire       shadow_area   = (request_index[6:4] < 3'd3);
    wire       active_area   = request_index[6] && (request_index[5:4] != 2'b11);
    wire       control_area  = (request_index == 7'h70);

    wire shadow_write  = request && request_write && shadow_area;
    wire control_write = request && request_write && control_area;

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    // A map that splits an STS-3c group is applied byte by byte as written.
    // That is the host's error, and no check is made for it.

    reg  switch_pending;
    wire switch_now = frame_end && switch_pending;

    wire shadow_clk;
    wire active_clk;

    adm_clock_gate u_shadow_gate (
        .clk       (clk),
        .enable    (shadow_write),
        .scan_en   (scan_en),
        .gated_clk (shadow_clk)
    );

    adm_clock_gate u_active_gate (
        .clk       (clk),
        .enable    (switch_now),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    wire [287:0] map_shadow;
    wire [47:0]  changed;
    wire [5:0]   slot_limit = stm4 ? 6'd12 : 6'd48;

    genvar drop;
    generate
        for (drop = 0; drop < 48; drop = drop + 1) begin : g_entry
            reg [5:0] shadow;
            reg [5:0] active;

            always @(posedge shadow_clk or negedge rst_n) begin
                if (!rst_n) begin
                    shadow <= drop;
                end else if (request_entry == drop) begin
                    shadow <= request_data;
                end
            end

            always @(posedge active_clk or negedge rst_n) begin
                if (!rst_n) begin
                    active <= drop;
                end else begin
                    active <= shadow;
                end
            end

            assign map_shadow[6*drop +: 6] = shadow;
            assign map_active[6*drop +: 6] = active;
            assign changed[drop] = (shadow != active) && !cat48 && (drop < slot_limit);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Switch and new data flags
    // ------------------------------------------------------------------------

    reg  [47:0] ndf;
    wire [47:0] ndf_clear;

    generate
        for (drop = 0; drop < 48; drop = drop + 1) begin : g_clear
            localparam [5:0] ENTRY = drop;
            assign ndf_clear[drop] = h1_visit && (h1_slot == ENTRY[5:2]);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            switch_pending <= 1'b0;
            ndf            <= 48'd0;
        end else begin
            if (control_write && request_data[0]) begin
                switch_pending <= 1'b1;
            end else if (switch_now) begin
                switch_pending <= 1'b0;
            end

            if (switch_now) begin
                ndf <= changed;
            end else begin
                ndf <= ndf & ~ndf_clear;
            end
        end
    end

    assign ndf_flags  = ndf;
    assign map_switch = switch_now;

    wire unused_wdata = &{1'b0, rb_wdata[31:6]};

    // ------------------------------------------------------------------------
    // Acknowledge and read data
    // ------------------------------------------------------------------------

    // Padded to 64 entries so the 6-bit index never reads past the end
    wire [383:0] shadow_table = {96'd0, map_shadow};
    wire [383:0] active_table = {96'd0, map_active};

    reg [5:0] read_entry;

    always @(*) begin
        if (shadow_area) begin
            read_entry = shadow_table[6*request_entry +: 6];
        end else if (active_area) begin
            read_entry = active_table[6*request_entry +: 6];
        end else begin
            read_entry = 6'd0;
        end
    end

    // Entries are six bits wide, so the upper read bits are wired to zero
    reg [5:0] read_bits;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_ack    <= 1'b0;
            read_bits <= 6'd0;
        end else begin
            rb_ack <= request;
            if (!request || request_write) begin
                read_bits <= 6'd0;
            end else if (control_area) begin
                read_bits <= {5'd0, switch_pending};
            end else begin
                read_bits <= read_entry;
            end
        end
    end

    assign rb_rdata = {26'd0, read_bits};

endmodule
