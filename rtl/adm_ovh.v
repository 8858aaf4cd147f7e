// ============================================================================
// adm_ovh.v
// Overhead unit: frame position, B2, B3 and capture
// ============================================================================

module adm_ovh (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        core_stm4,
    input  wire        core_restart,
    input  wire        cfg_sts48c,
    input  wire [15:0] cfg_sts3c,

    // FIFO stream
    input  wire [31:0] fifo_data,
    input  wire [12:0] fifo_tag,
    input  wire        fifo_valid,

    // Positioned stream
    output wire [31:0] pos_data,
    output wire        pos_valid,
    output wire [3:0]  pos_row,
    output wire [6:0]  pos_col,
    output wire [3:0]  pos_slot,
    output wire        pos_fstart,
    output wire        pos_alarm,

    // Tagged stream from the interpreters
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

    // Capture write port
    output wire [1:0]  cap_wr_en,
    output wire [8:0]  cap_wr_addr,
    output wire [31:0] cap_wr_data,
    output wire [3:0]  cap_wr_mask,

    // Events
    output wire        line_los,
    output wire        line_oof,
    output wire        line_lof,
    output wire        b1_strobe,
    output wire [3:0]  b1_errors,
    output wire        b2_strobe,
    output wire [8:0]  b2_errors,
    output wire [3:0]  b3_strobe,
    output wire [15:0] b3_slot,
    output wire [15:0] b3_errors,
    output wire        cap_done,
    output wire        cap_bank
);

    // ------------------------------------------------------------------------
    // Frame position
    // ------------------------------------------------------------------------

    wire pos_slip;

    adm_ovh_pos u_pos (
        .clk          (clk),
        .rst_n        (rst_n),
        .core_stm4    (core_stm4),
        .core_restart (core_restart),
        .fifo_data    (fifo_data),
        .fifo_tag     (fifo_tag),
        .fifo_valid   (fifo_valid),
        .pos_data     (pos_data),
        .pos_valid    (pos_valid),
        .pos_row      (pos_row),
        .pos_col      (pos_col),
        .pos_slot     (pos_slot),
        .pos_fstart   (pos_fstart),
        .pos_alarm    (pos_alarm),
        .pos_slip     (pos_slip),
        .line_los     (line_los),
        .line_oof     (line_oof),
        .line_lof     (line_lof),
        .b1_strobe    (b1_strobe),
        .b1_errors    (b1_errors)
    );

    // ------------------------------------------------------------------------
    // B2
    // ------------------------------------------------------------------------

    adm_ovh_b2 u_b2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .core_stm4    (core_stm4),
        .core_restart (core_restart),
        .pos_data     (pos_data),
        .pos_valid    (pos_valid),
        .pos_row      (pos_row),
        .pos_col      (pos_col),
        .pos_slot     (pos_slot),
        .pos_slip     (pos_slip),
        .frame_bad    (line_los | line_oof | line_lof),
        .b2_strobe    (b2_strobe),
        .b2_errors    (b2_errors)
    );

    // ------------------------------------------------------------------------
    // Tagged stream routing
    // ------------------------------------------------------------------------

    wire        word_valid;
    wire [3:0]  word_row;
    wire [6:0]  word_col;
    wire [3:0]  word_slot;
    wire        word_fstart;
    wire [31:0] word_data;
    wire [3:0]  word_include;
    wire [3:0]  word_j1;
    wire [3:0]  word_open;
    wire [3:0]  word_b3;
    wire [3:0]  word_h3poh;
    wire [3:0]  word_poh;
    wire [15:0] word_dest;
    wire [3:0]  word_cross;
    wire [15:0] word_change;
    wire [47:0] path_own;

    adm_ovh_route u_route (
        .clk          (clk),
        .rst_n        (rst_n),
        .core_stm4    (core_stm4),
        .core_restart (core_restart),
        .cfg_sts48c   (cfg_sts48c),
        .cfg_sts3c    (cfg_sts3c),
        .tag_valid    (tag_valid),
        .tag_row      (tag_row),
        .tag_col      (tag_col),
        .tag_slot     (tag_slot),
        .tag_fstart   (tag_fstart),
        .tag_data     (tag_data),
        .tag_spe      (tag_spe),
        .tag_j1       (tag_j1),
        .tag_poh      (tag_poh),
        .tag_h3poh    (tag_h3poh),
        .word_valid   (word_valid),
        .word_row     (word_row),
        .word_col     (word_col),
        .word_slot    (word_slot),
        .word_fstart  (word_fstart),
        .word_data    (word_data),
        .word_include (word_include),
        .word_j1      (word_j1),
        .word_open    (word_open),
        .word_b3      (word_b3),
        .word_h3poh   (word_h3poh),
        .word_poh     (word_poh),
        .word_dest    (word_dest),
        .word_cross   (word_cross),
        .word_change  (word_change)
    );

    // ------------------------------------------------------------------------
    // B3
    // ------------------------------------------------------------------------

    adm_ovh_b3 u_b3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .core_stm4    (core_stm4),
        .core_restart (core_restart),
        .word_data    (word_data),
        .word_include (word_include),
        .word_open    (word_open),
        .word_b3      (word_b3),
        .word_dest    (word_dest),
        .word_cross   (word_cross),
        .word_change  (word_change),
        .path_own     (path_own),
        .b3_strobe    (b3_strobe),
        .b3_slot      (b3_slot),
        .b3_errors    (b3_errors)
    );

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    adm_ovh_cap u_cap (
        .clk          (clk),
        .rst_n        (rst_n),
        .core_stm4    (core_stm4),
        .core_restart (core_restart),
        .word_valid   (word_valid),
        .word_row     (word_row),
        .word_col     (word_col),
        .word_slot    (word_slot),
        .word_fstart  (word_fstart),
        .word_data    (word_data),
        .word_j1      (word_j1),
        .word_h3poh   (word_h3poh),
        .word_poh     (word_poh),
        .word_dest    (word_dest),
        .word_cross   (word_cross),
        .path_own     (path_own),
        .cap_wr_en    (cap_wr_en),
        .cap_wr_addr  (cap_wr_addr),
        .cap_wr_data  (cap_wr_data),
        .cap_wr_mask  (cap_wr_mask),
        .cap_done     (cap_done),
        .cap_bank     (cap_bank)
    );

endmodule
