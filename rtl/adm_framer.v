// ============================================================================
// adm_framer.v
// Line framer, descrambler, B1 check and line FIFO
// ============================================================================

module adm_framer (
    input  wire        line_clk,
    input  wire        line_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire [31:0] line_data,
    input  wire        line_los,
    input  wire        rate_stm4,
    // The read side needs no rate: fill thresholds are counted in words
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        core_stm4,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        core_restart,
    output wire [31:0] fifo_data,
    output wire [12:0] fifo_tag,
    output wire        fifo_valid,
    output wire        line_busy_rst
);

    localparam [1:0] HUNT    = 2'd0;
    localparam [1:0] PRESYNC = 2'd1;
    localparam [1:0] SYNC    = 2'd2;

    localparam [6:0] SCRAMBLER_SEED = 7'h7F;

    // ------------------------------------------------------------------------
    // Rate and loss of signal
    // ------------------------------------------------------------------------

    wire line_stm4;
    wire los;
    reg  rate_seen;

    adm_sync u_rate_sync (
        .clk   (line_clk),
        .rst_n (line_rst_n),
        .d     (rate_stm4),
        .q     (line_stm4)
    );

    adm_sync u_los_sync (
        .clk   (line_clk),
        .rst_n (line_rst_n),
        .d     (line_los),
        .q     (los)
    );

    always @(posedge line_clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            rate_seen <= 1'b0;
        end else begin
            rate_seen <= line_stm4;
        end
    end

    wire restart = line_stm4 != rate_seen;

    // Frame geometry in words
    wire [13:0] last_word   = line_stm4 ? 14'd2429 : 14'd9719;
    wire [13:0] first_a2    = line_stm4 ? 14'd3    : 14'd12;
    wire [13:0] last_a1     = line_stm4 ? 14'd2    : 14'd11;
    wire [13:0] check_word  = line_stm4 ? 14'd1    : 14'd10;
    wire [13:0] first_mixed = line_stm4 ? 14'd9    : 14'd36;
    wire [13:0] b1_word     = line_stm4 ? 14'd270  : 14'd1080;

    // ------------------------------------------------------------------------
    // Port register and word delay line
    // ------------------------------------------------------------------------

    reg [31:0] word0;
    reg [31:0] word1;
    reg [31:0] word2;
    reg [31:0] word3;
    reg [31:0] word4;

    always @(posedge line_clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            word0 <= 32'd0;
            word1 <= 32'd0;
            word2 <= 32'd0;
            word3 <= 32'd0;
            word4 <= 32'd0;
        end else begin
            word0 <= line_data;
            word1 <= word0;
            word2 <= word1;
            word3 <= word2;
            word4 <= word3;
        end
    end

    // ------------------------------------------------------------------------
    // Pattern search
    // ------------------------------------------------------------------------

    // Offset a of the search marks the first A2 word at bit offset a of
    // {word1, word0}, so the pattern starts 16 bits earlier.
    wire [31:0] match;
    wire        found;
    wire [4:0]  found_offset;

    adm_framer_search u_search (
        .clk    (line_clk),
        .rst_n  (line_rst_n),
        .window ({word2[15:0], word1, word0[31:17]}),
        .match  (match),
        .found  (found),
        .offset (found_offset)
    );

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    // position counts the frame word held in {word4, word3}. The match
    // vector is two cycles ahead of it and the encoded result one cycle.
    reg [13:0] position;
    reg [4:0]  align;
    reg [1:0]  frame_state;
    reg        have_frame;
    reg [1:0]  error_count;
    reg        lof;
    reg [4:0]  lof_count;

    wire frame_end = position == last_word;
    wire accept    = frame_state == HUNT && found;
    wire check_now = frame_state != HUNT && position == check_word;
    wire pattern   = match[align];
    wire oof       = frame_state != SYNC;

    always @(posedge line_clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            position    <= 14'd0;
            align       <= 5'd0;
            frame_state <= HUNT;
            have_frame  <= 1'b0;
            error_count <= 2'd0;
        end else if (restart) begin
            position    <= 14'd0;
            align       <= 5'd0;
            frame_state <= HUNT;
            have_frame  <= 1'b0;
            error_count <= 2'd0;
        end else if (accept) begin
            position    <= first_a2;
            align       <= found_offset;
            frame_state <= PRESYNC;
            have_frame  <= 1'b1;
        end else begin
            position <= frame_end ? 14'd0 : position + 14'd1;

            if (check_now) begin
                if (frame_state == PRESYNC) begin
                    frame_state <= pattern ? SYNC : HUNT;
                    error_count <= 2'd0;
                end else if (pattern) begin
                    error_count <= 2'd0;
                end else if (error_count == 2'd3) begin
                    frame_state <= HUNT;
                    error_count <= 2'd0;
                end else begin
                    error_count <= error_count + 2'd1;
                end
            end
        end
    end

    // LOF after 24 frames of OOF, cleared after 24 frames in frame
    always @(posedge line_clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            lof       <= 1'b0;
            lof_count <= 5'd0;
        end else if (restart || lof == oof) begin
            lof       <= lof & ~restart;
            lof_count <= 5'd0;
        end else if (frame_end) begin
            if (lof_count == 5'd23) begin
                lof       <= ~lof;
                lof_count <= 5'd0;
            end else begin
                lof_count <= lof_count + 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Alignment stage
    // ------------------------------------------------------------------------

    reg [31:0] aligned;
    reg [6:0]  key_state;
    reg [6:0]  key_aligned;
    reg        aligned_a1;
    reg        aligned_spare;
    reg        aligned_fmark;
    reg        aligned_clear;
    reg        aligned_start;
    reg        aligned_end;
    reg        aligned_b1;

    // Keystream: seven state bits are the next seven output bits, and
    // every later bit is the XOR of the bits six and seven places back.
    function [31:0] key_word;
        input [6:0] state;
        reg [38:7] run;
        integer index;
        begin
            run[38:32] = state;
            for (index = 31; index >= 7; index = index - 1) begin
                run[index] = run[index+6] ^ run[index+7];
            end
            key_word = run[38:7];
        end
    endfunction

    function [6:0] key_advance;
        input [6:0] state;
        reg [38:0] run;
        integer index;
        begin
            run[38:32] = state;
            for (index = 31; index >= 0; index = index - 1) begin
                run[index] = run[index+6] ^ run[index+7];
            end
            key_advance = run[6:0];
        end
    endfunction

    wire [63:0] shift_window = {word4, word3};

    wire [6:0] key_now = position == first_mixed ? SCRAMBLER_SEED : key_state;

    always @(posedge line_clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            aligned       <= 32'd0;
            key_state     <= SCRAMBLER_SEED;
            key_aligned   <= SCRAMBLER_SEED;
            aligned_a1    <= 1'b0;
            aligned_spare <= 1'b0;
            aligned_fmark <= 1'b0;
            aligned_clear <= 1'b0;
            aligned_start <= 1'b0;
            aligned_end   <= 1'b0;
            aligned_b1    <= 1'b0;
        end else begin
            aligned       <= shift_window[6'd63 - {1'b0, align} -: 32];
            key_state     <= key_advance(key_now);
            key_aligned   <= key_now;
            aligned_a1    <= have_frame && position <= last_a1;
            aligned_spare <= have_frame && position < last_a1;
            aligned_fmark <= have_frame && position == first_a2;
            aligned_clear <= position < first_mixed;
            aligned_start <= !accept && position == 14'd0;
            aligned_end   <= !accept && frame_end;
            aligned_b1    <= position == b1_word;
        end
    end

    // ------------------------------------------------------------------------
    // Descrambler and B1
    // ------------------------------------------------------------------------

    reg [31:0] clear_text;
    reg [7:0]  parity_run;
    reg [7:0]  parity_last;
    reg        parity_full;
    reg        parity_valid;
    reg [7:0]  b1_diff;
    reg        b1_check;
    reg        clear_a1;
    reg        clear_spare;
    reg        clear_fmark;

    wire [31:0] keystream   = key_word(key_aligned);
    wire [7:0]  word_parity = aligned[31:24] ^ aligned[23:16] ^ aligned[15:8] ^ aligned[7:0];
    wire [7:0]  parity_sum  = (aligned_start ? 8'd0 : parity_run) ^ word_parity;

    always @(posedge line_clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            clear_text   <= 32'd0;
            parity_run   <= 8'd0;
            parity_last  <= 8'd0;
            parity_full  <= 1'b0;
            parity_valid <= 1'b0;
            b1_diff      <= 8'd0;
            b1_check     <= 1'b0;
            clear_a1     <= 1'b0;
            clear_spare  <= 1'b0;
            clear_fmark  <= 1'b0;
        end else begin
            clear_text  <= aligned_clear ? aligned : aligned ^ keystream;
            clear_a1    <= aligned_a1;
            clear_spare <= aligned_spare;
            clear_fmark <= aligned_fmark;
            parity_run  <= parity_sum;

            // A new alignment or rate voids the running parity
            if (restart || accept) begin
                parity_full  <= 1'b0;
                parity_valid <= 1'b0;
            end else begin
                if (aligned_start) begin
                    parity_full <= 1'b1;
                end
                if (aligned_end) begin
                    parity_last  <= parity_sum;
                    parity_valid <= parity_full && have_frame;
                end
            end

            b1_check <= aligned_b1 && parity_valid && !oof;
            b1_diff  <= aligned[31:24] ^ keystream[31:24] ^ parity_last;
        end
    end

    // ------------------------------------------------------------------------
    // Tagged word
    // ------------------------------------------------------------------------

    function [3:0] ones;
        input [7:0] bits;
        integer index;
        begin
            ones = 4'd0;
            for (index = 0; index < 8; index = index + 1) begin
                ones = ones + {3'd0, bits[index]};
            end
        end
    endfunction

    reg [31:0] tagged_data;
    reg [9:0]  tagged_tag;
    reg        tagged_spare;

    always @(posedge line_clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            tagged_data  <= 32'd0;
            tagged_tag   <= 10'd0;
            tagged_spare <= 1'b0;
        end else begin
            tagged_data     <= clear_text;
            tagged_tag[0]   <= clear_fmark;
            tagged_tag[1]   <= clear_a1;
            tagged_tag[2]   <= oof;
            tagged_tag[3]   <= lof;
            tagged_tag[4]   <= los;
            tagged_tag[5]   <= b1_check;
            tagged_tag[9:6] <= b1_check ? ones(b1_diff) : 4'd0;
            tagged_spare    <= clear_spare;
        end
    end

    // ------------------------------------------------------------------------
    // Line FIFO
    // ------------------------------------------------------------------------

    adm_fifo u_fifo (
        .line_clk      (line_clk),
        .line_rst_n    (line_rst_n),
        .line_restart  (restart),
        .write_word    ({tagged_tag, tagged_data}),
        .write_spare   (tagged_spare),
        .line_busy_rst (line_busy_rst),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .core_restart  (core_restart),
        .scan_en       (scan_en),
        .read_data     (fifo_data),
        .read_tag      (fifo_tag),
        .read_valid    (fifo_valid)
    );

endmodule
