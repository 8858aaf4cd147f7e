// ============================================================================
// adm_fifo.v
// Line to core FIFO with A1 drop and repeat
// ============================================================================

module adm_fifo (
    // Write side, line domain
    input  wire        line_clk,
    input  wire        line_rst_n,
    input  wire        line_restart,
    input  wire [41:0] write_word,
    input  wire        write_spare,
    output reg         line_busy_rst,

    // Read side, core domain
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        core_restart,
    input  wire        scan_en,
    output reg  [31:0] read_data,
    output reg  [12:0] read_tag,
    output reg         read_valid
);

    localparam       WORDS       = 16;
    localparam       WIDTH       = 44;
    localparam [4:0] HOLD_CYCLES = 5'd31;
    localparam [4:0] DROP_FILL   = 5'd12;
    localparam [4:0] REPEAT_FILL = 5'd4;
    localparam [4:0] START_FILL  = 5'd8;

    // Sent while the line side delivers nothing: all ones with OOF, LOF and
    // the break tag
    localparam [31:0] IDLE_DATA = 32'hFFFFFFFF;
    localparam [12:0] IDLE_TAG  = 13'b0_0100_0000_1100;

    function [4:0] to_gray;
        input [4:0] binary;
        begin
            to_gray = binary ^ (binary >> 1);
        end
    endfunction

    function [4:0] to_binary;
        input [4:0] gray;
        integer index;
        begin
            to_binary[4] = gray[4];
            for (index = 3; index >= 0; index = index - 1) begin
                to_binary[index] = to_binary[index+1] ^ gray[index];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    reg [4:0] write_binary;
    reg [4:0] write_gray;
    reg [4:0] read_binary;
    reg [4:0] read_gray;

    // ------------------------------------------------------------------------
    // Clear handshake
    // ------------------------------------------------------------------------

    // Each side holds its busy level for 32 of its own cycles, so the other
    // side sees it through a synchronizer at a 4:1 clock ratio, clears its
    // pointer and returns the cleared pointer before the busy level ends.
    reg  [4:0] line_hold;
    reg        line_busy;
    reg  [4:0] core_hold;
    reg        core_busy;
    wire       line_fault;
    wire       core_fault;
    wire       core_busy_at_line;
    wire       line_busy_at_core;

    always @(posedge line_clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            line_hold     <= HOLD_CYCLES;
            line_busy     <= 1'b1;
            line_busy_rst <= 1'b1;
        end else begin
            if (line_restart || line_fault) begin
                line_hold <= HOLD_CYCLES;
            end else if (line_hold != 5'd0) begin
                line_hold <= line_hold - 5'd1;
            end
            line_busy     <= line_restart || line_fault || line_hold != 5'd0;
            line_busy_rst <= line_busy_rst && line_hold != 5'd0;
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_hold <= HOLD_CYCLES;
            core_busy <= 1'b1;
        end else begin
            if (core_restart || core_fault) begin
                core_hold <= HOLD_CYCLES;
            end else if (core_hold != 5'd0) begin
                core_hold <= core_hold - 5'd1;
            end
            core_busy <= core_restart || core_fault || core_hold != 5'd0;
        end
    end

    adm_sync #(.RESET_VALUE(1)) u_core_busy_sync (
        .clk   (line_clk),
        .rst_n (line_rst_n),
        .d     (core_busy),
        .q     (core_busy_at_line)
    );

    adm_sync #(.RESET_VALUE(1)) u_line_busy_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (line_busy),
        .q     (line_busy_at_core)
    );

    wire write_clear = line_busy || core_busy_at_line;
    wire read_clear  = core_busy || line_busy_at_core;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    reg  [4:0] read_at_line;
    reg        dropped;
    reg        lost;
    reg        skipped;
    wire [4:0] read_gray_at_line;

    adm_sync #(.WIDTH(5)) u_read_sync (
        .clk   (line_clk),
        .rst_n (line_rst_n),
        .d     (read_gray),
        .q     (read_gray_at_line)
    );

    wire [4:0] write_fill   = write_binary - read_at_line;
    wire       write_full   = write_fill[4];
    wire       drop_a1      = write_spare && !dropped && write_fill >= DROP_FILL;
    wire       write_enable = !write_clear && !write_full && !drop_a1;
    wire [4:0] write_next   = write_binary + 5'd1;

    assign line_fault = write_full && write_fill[3:0] != 4'd0;

    always @(posedge line_clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            write_binary <= 5'd0;
            write_gray   <= 5'd0;
            read_at_line <= 5'd0;
            dropped      <= 1'b0;
            lost         <= 1'b0;
            skipped      <= 1'b0;
        end else begin
            read_at_line <= to_binary(read_gray_at_line);

            if (write_clear) begin
                write_binary <= 5'd0;
                write_gray   <= 5'd0;
                dropped      <= 1'b0;
                lost         <= 1'b0;
                skipped      <= 1'b0;
            end else begin
                if (write_enable) begin
                    write_binary <= write_next;
                    write_gray   <= to_gray(write_next);
                end

                // A word refused by a full FIFO is lost, so the next word
                // written carries the break tag. The word written after a
                // dropped A1 word carries the skip tag.
                if (write_enable) begin
                    lost    <= 1'b0;
                    skipped <= 1'b0;
                end else if (write_full) begin
                    lost <= 1'b1;
                end else if (drop_a1) begin
                    skipped <= 1'b1;
                end

                // One drop a frame, rearmed by the fmark word
                if (write_word[0]) begin
                    dropped <= 1'b0;
                end else if (drop_a1) begin
                    dropped <= 1'b1;
                end
            end
        end
    end

    wire [4:0] write_step = to_gray(write_next) ^ write_gray;

    always @(posedge line_clk) begin
        if (!write_clear) begin
            assert (write_gray == to_gray(write_binary))
                else $error("write Gray pointer out of step with its count");
            assert (!write_enable || (write_step & (write_step - 5'd1)) == 5'd0)
                else $error("write Gray pointer changed in more than one bit");
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    // Each word is written through its own clock gate
    wire [WORDS*WIDTH-1:0] stored;

    genvar word;
    generate
        for (word = 0; word < WORDS; word = word + 1) begin : g_word
            wire            word_clk;
            reg [WIDTH-1:0] contents;

            adm_clock_gate u_gate (
                .clk       (line_clk),
                .enable    (write_enable && write_binary[3:0] == word),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always @(posedge word_clk) begin
                contents <= {skipped, lost, write_word};
            end

            assign stored[WIDTH*word +: WIDTH] = contents;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    reg  [4:0] write_at_core;
    reg        reading;
    reg        repeated;
    reg        second_read;
    wire [4:0] write_gray_at_core;

    adm_sync #(.WIDTH(5)) u_write_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (write_gray),
        .q     (write_gray_at_core)
    );

    wire [3:0]       next_address = read_binary[3:0] + 4'd1;
    wire [WIDTH-1:0] head         = stored[WIDTH*read_binary[3:0] +: WIDTH];
    wire             next_a1      = stored[WIDTH*next_address + 32 + 1];
    wire [4:0]       read_fill    = write_at_core - read_binary;
    wire             read_empty   = read_fill == 5'd0;
    wire             read_start   = read_fill >= START_FILL;
    wire [4:0]       read_next    = read_binary + 5'd1;

    // Repeat a head A1 word only when the word behind it is also A1
    wire repeat_a1 = head[33] && next_a1 && !repeated
                     && read_fill >= 5'd2 && read_fill <= REPEAT_FILL;

    wire deliver = reading ? !read_empty : read_start;
    wire pop     = deliver && !(reading && repeat_a1);

    assign core_fault = read_fill[4] && read_fill[3:0] != 4'd0;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_at_core <= 5'd0;
            read_binary   <= 5'd0;
            read_gray     <= 5'd0;
            reading       <= 1'b0;
            repeated      <= 1'b0;
            second_read   <= 1'b0;
            read_valid    <= 1'b0;
            read_data     <= 32'd0;
            read_tag      <= 13'd0;
        end else begin
            write_at_core <= to_binary(write_gray_at_core);

            if (read_clear) begin
                read_binary <= 5'd0;
                read_gray   <= 5'd0;
                reading     <= 1'b0;
                repeated    <= 1'b0;
                second_read <= 1'b0;
            end else begin
                reading     <= deliver;
                second_read <= reading && repeat_a1;

                if (pop) begin
                    read_binary <= read_next;
                    read_gray   <= to_gray(read_next);
                end

                if (reading && repeat_a1) begin
                    repeated <= 1'b1;
                end else if (pop && head[32]) begin
                    repeated <= 1'b0;
                end
            end

            // A core reset or restart drops fifo_valid; line trouble sends idle words
            if (core_busy) begin
                read_valid <= 1'b0;
            end else if (!read_clear && deliver) begin
                read_valid <= 1'b1;
            end

            // The second read of a repeated word carries the repeat tag
            if (!read_clear && deliver) begin
                read_data <= head[31:0];
                read_tag  <= {head[43], second_read, head[42:32]};
            end else if (read_valid && !core_busy) begin
                read_data <= IDLE_DATA;
                read_tag  <= IDLE_TAG;
            end else begin
                read_data <= 32'd0;
                read_tag  <= 13'd0;
            end
        end
    end

    wire [4:0] read_step = to_gray(read_next) ^ read_gray;

    always @(posedge core_clk) begin
        if (!read_clear) begin
            assert (read_gray == to_gray(read_binary))
                else $error("read Gray pointer out of step with its count");
            assert (!pop || (read_step & (read_step - 5'd1)) == 5'd0)
                else $error("read Gray pointer changed in more than one bit");
        end
    end

endmodule
