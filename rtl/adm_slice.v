// ============================================================================
// adm_slice.v
// Receive STM-16/STM-4 add-drop multiplexer slice, top level
// ============================================================================

module adm_slice #(
    parameter INTERPRETERS = 2
) (
    // Line
    input  wire        rx78_clk,
    input  wire        rx19_clk,
    input  wire [31:0] line_data,
    input  wire        line_los,

    // Drop bus
    output wire [31:0] drop_data,
    output wire [3:0]  drop_valid,
    output wire [3:0]  drop_j1,
    output wire        drop_fsync,

    // Host register port
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output wire        reg_irq,

    // Clocks and resets
    input  wire        sys78_clk,
    input  wire        bp19_clk,
    input  wire        reg_clk,
    input  wire        core_rst_n,
    input  wire        line_rst_n,
    input  wire        reg_rst_n,

    // Scan
    input  wire        scan_clk,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam LANES = 4 / INTERPRETERS;

    // ------------------------------------------------------------------------
    // Clock roots
    // ------------------------------------------------------------------------

    wire       core_clk;
    wire       line_clk;
    wire       reg_clk_g;
    wire       rate_stm4;
    wire [3:0] clk_toggle;
    wire [3:0] clk_absent;
    wire [1:0] core_arm_on;
    wire [1:0] line_arm_on;

    // Power-on: the rate bit and the mux arms clear only with all three resets
    wire all_rst_n = core_rst_n | line_rst_n | reg_rst_n;

    adm_clk_mux u_core_ck (
        .clk_a     (sys78_clk),
        .clk_b     (bp19_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .select_b  (rate_stm4),
        .all_rst_n (all_rst_n),
        .absent_a  (clk_absent[0]),
        .absent_b  (clk_absent[1]),
        .toggle_a  (clk_toggle[0]),
        .toggle_b  (clk_toggle[1]),
        .arm_on    (core_arm_on),
        .clk_out   (core_clk)
    );

    // Shift mode: the reg tree is shorter than the core tree, so its scan
    // arm carries one delay cell that brings the two close to one arrival.
    // The line mux lies about 2.3 mm from scan_clk, and its scan arm carries
    // none, because with one cell the line tree reached 4.56 ns in shift.
    adm_clk_mux u_line_ck (
        .clk_a     (rx78_clk),
        .clk_b     (rx19_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .select_b  (rate_stm4),
        .all_rst_n (all_rst_n),
        .absent_a  (clk_absent[2]),
        .absent_b  (clk_absent[3]),
        .toggle_a  (clk_toggle[2]),
        .toggle_b  (clk_toggle[3]),
        .arm_on    (line_arm_on),
        .clk_out   (line_clk)
    );

    adm_clk_scan_mux #(.SCAN_DELAY_CELLS(1)) u_reg_ck (
        .clk       (reg_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (reg_clk_g)
    );

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    wire core_rst_s;
    wire line_rst_s;
    wire reg_rst_s;

    adm_reset_sync u_core_rst (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_s)
    );

    adm_reset_sync u_line_rst (
        .clk       (line_clk),
        .rst_n_in  (line_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (line_rst_s)
    );

    adm_reset_sync u_reg_rst (
        .clk       (reg_clk_g),
        .rst_n_in  (reg_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (reg_rst_s)
    );

    // ------------------------------------------------------------------------
    // Host port, reg domain
    // ------------------------------------------------------------------------

    wire        host_req;
    wire        host_cancel;
    wire        host_we;
    wire [15:0] host_addr;
    wire [31:0] host_wdata;
    wire        host_ack;
    wire [31:0] host_rdata;
    wire        core_irq;
    wire        core_busy_rst;
    wire        line_busy_rst;
    wire        reg_busy_rst;
    wire        reg_busy_seen;

    adm_host u_host (
        .clk           (reg_clk_g),
        .rst_n         (reg_rst_s),
        .all_rst_n     (all_rst_n),
        .scan_mode     (scan_mode),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .reg_irq       (reg_irq),
        .rate_stm4     (rate_stm4),
        .clk_toggle    (clk_toggle),
        .clk_absent    (clk_absent),
        .core_arm_on   (core_arm_on),
        .line_arm_on   (line_arm_on),
        .host_req      (host_req),
        .host_cancel   (host_cancel),
        .host_we       (host_we),
        .host_addr     (host_addr),
        .host_wdata    (host_wdata),
        .host_ack      (host_ack),
        .host_rdata    (host_rdata),
        .core_irq      (core_irq),
        .core_busy_rst (core_busy_rst),
        .line_busy_rst (line_busy_rst),
        .reg_busy_seen (reg_busy_seen),
        .reg_busy_rst  (reg_busy_rst)
    );

    // ------------------------------------------------------------------------
    // Register bus, core domain
    // ------------------------------------------------------------------------

    wire        core_stm4;
    wire        core_restart;
    wire        cfg_sdh;
    wire        cfg_sts48c;
    wire [15:0] cfg_sts3c;
    wire        mcu_run;
    wire        mcu_irq;

    wire        rb_valid;
    wire        rb_we;
    wire [15:0] rb_addr;
    wire [31:0] rb_wdata;
    wire        rb_ack_tsi;
    wire [31:0] rb_rdata_tsi;
    wire        rb_ack_mcu;
    wire [31:0] rb_rdata_mcu;
    wire [INTERPRETERS-1:0]    rb_ack_ptr;
    wire [32*INTERPRETERS-1:0] rb_rdata_ptr;

    wire        mcu_bus_req;
    wire        mcu_bus_we;
    wire [15:0] mcu_bus_addr;
    wire [31:0] mcu_bus_wdata;
    wire        mcu_bus_ack;
    wire [31:0] mcu_bus_rdata;

    wire        line_los_alarm;
    wire        line_oof_alarm;
    wire        line_lof_alarm;
    wire        b1_strobe;
    wire [3:0]  b1_errors;
    wire        b2_strobe;
    wire [8:0]  b2_errors;
    wire [3:0]  b3_strobe;
    wire [15:0] b3_slot;
    wire [15:0] b3_errors;
    wire        cap_done;
    wire        cap_bank;
    wire [47:0] path_lop;
    wire [47:0] path_ais;

    wire [1:0]  cap_wr_en;
    wire [8:0]  cap_wr_addr;
    wire [31:0] cap_wr_data;
    wire [3:0]  cap_wr_mask;
    wire [1:0]  cap_rd_en;
    wire [8:0]  cap_rd_addr;
    wire [31:0] cap_rd_data0;
    wire [31:0] cap_rd_data1;

    wire        rb_ack_all = rb_ack_tsi | rb_ack_mcu | (|rb_ack_ptr);
    reg  [31:0] rb_rdata_all;
    integer     slave;

    // Slaves drive zero unless they acknowledge
    always @(*) begin
        rb_rdata_all = rb_rdata_tsi | rb_rdata_mcu;
        for (slave = 0; slave < INTERPRETERS; slave = slave + 1) begin
            rb_rdata_all = rb_rdata_all | rb_rdata_ptr[32*slave +: 32];
        end
    end

    adm_regs u_regs (
        .clk           (core_clk),
        .rst_n         (core_rst_s),
        .scan_en       (scan_en),
        .rate_stm4     (rate_stm4),
        .core_stm4     (core_stm4),
        .core_restart  (core_restart),
        .core_busy_rst (core_busy_rst),
        .reg_busy_rst  (reg_busy_rst),
        .reg_busy_seen (reg_busy_seen),
        .host_req      (host_req),
        .host_cancel   (host_cancel),
        .host_we       (host_we),
        .host_addr     (host_addr),
        .host_wdata    (host_wdata),
        .host_ack      (host_ack),
        .host_rdata    (host_rdata),
        .mcu_req       (mcu_bus_req),
        .mcu_we        (mcu_bus_we),
        .mcu_addr      (mcu_bus_addr),
        .mcu_wdata     (mcu_bus_wdata),
        .mcu_ack       (mcu_bus_ack),
        .mcu_rdata     (mcu_bus_rdata),
        .rb_valid      (rb_valid),
        .rb_we         (rb_we),
        .rb_addr       (rb_addr),
        .rb_wdata      (rb_wdata),
        .rb_ack        (rb_ack_all),
        .rb_rdata      (rb_rdata_all),
        .cfg_sdh       (cfg_sdh),
        .cfg_sts48c    (cfg_sts48c),
        .cfg_sts3c     (cfg_sts3c),
        .mcu_run       (mcu_run),
        .mcu_irq       (mcu_irq),
        .core_irq      (core_irq),
        .line_los      (line_los_alarm),
        .line_oof      (line_oof_alarm),
        .line_lof      (line_lof_alarm),
        .b1_strobe     (b1_strobe),
        .b1_errors     (b1_errors),
        .b2_strobe     (b2_strobe),
        .b2_errors     (b2_errors),
        .b3_strobe     (b3_strobe),
        .b3_slot       (b3_slot),
        .b3_errors     (b3_errors),
        .cap_done      (cap_done),
        .cap_bank      (cap_bank),
        .path_lop      (path_lop),
        .path_ais      (path_ais),
        .cap_rd_en     (cap_rd_en),
        .cap_rd_addr   (cap_rd_addr),
        .cap_rd_data0  (cap_rd_data0),
        .cap_rd_data1  (cap_rd_data1),
        .cap_wr_en     (cap_wr_en),
        .cap_wr_addr   (cap_wr_addr)
    );

    // ------------------------------------------------------------------------
    // Line framer and FIFO
    // ------------------------------------------------------------------------

    wire [31:0] fifo_data;
    wire [12:0] fifo_tag;
    wire        fifo_valid;

    adm_framer u_framer (
        .line_clk      (line_clk),
        .line_rst_n    (line_rst_s),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_s),
        .scan_en       (scan_en),
        .line_data     (line_data),
        .line_los      (line_los),
        .rate_stm4     (rate_stm4),
        .core_stm4     (core_stm4),
        .core_restart  (core_restart),
        .fifo_data     (fifo_data),
        .fifo_tag      (fifo_tag),
        .fifo_valid    (fifo_valid),
        .line_busy_rst (line_busy_rst)
    );

    // ------------------------------------------------------------------------
    // Overhead unit
    // ------------------------------------------------------------------------

    wire [31:0] pos_data;
    wire        pos_valid;
    wire [3:0]  pos_row;
    wire [6:0]  pos_col;
    wire [3:0]  pos_slot;
    wire        pos_fstart;
    wire        pos_alarm;

    wire [INTERPRETERS-1:0]   tag_valid_ptr;
    wire [4*INTERPRETERS-1:0] tag_row_ptr;
    wire [7*INTERPRETERS-1:0] tag_col_ptr;
    wire [4*INTERPRETERS-1:0] tag_slot_ptr;
    wire [INTERPRETERS-1:0]   tag_fstart_ptr;
    wire [31:0] tag_bytes;
    wire [31:0] tag_data;
    wire [3:0]  tag_spe;
    wire [3:0]  tag_j1;
    wire [3:0]  tag_poh;
    wire [3:0]  tag_h3poh;

    // Lane j of a word is bits 31-8j down to 24-8j
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_tag_lane
            assign tag_data[31-8*lane -: 8] = tag_bytes[8*lane +: 8];
        end
    endgenerate

    adm_ovh u_ovh (
        .clk          (core_clk),
        .rst_n        (core_rst_s),
        .scan_en      (scan_en),
        .core_stm4    (core_stm4),
        .core_restart (core_restart),
        .cfg_sts48c   (cfg_sts48c),
        .cfg_sts3c    (cfg_sts3c),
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
        .tag_valid    (tag_valid_ptr[0]),
        .tag_row      (tag_row_ptr[3:0]),
        .tag_col      (tag_col_ptr[6:0]),
        .tag_slot     (tag_slot_ptr[3:0]),
        .tag_fstart   (tag_fstart_ptr[0]),
        .tag_data     (tag_data),
        .tag_spe      (tag_spe),
        .tag_j1       (tag_j1),
        .tag_poh      (tag_poh),
        .tag_h3poh    (tag_h3poh),
        .cap_wr_en    (cap_wr_en),
        .cap_wr_addr  (cap_wr_addr),
        .cap_wr_data  (cap_wr_data),
        .cap_wr_mask  (cap_wr_mask),
        .line_los     (line_los_alarm),
        .line_oof     (line_oof_alarm),
        .line_lof     (line_lof_alarm),
        .b1_strobe    (b1_strobe),
        .b1_errors    (b1_errors),
        .b2_strobe    (b2_strobe),
        .b2_errors    (b2_errors),
        .b3_strobe    (b3_strobe),
        .b3_slot      (b3_slot),
        .b3_errors    (b3_errors),
        .cap_done     (cap_done),
        .cap_bank     (cap_bank)
    );

    // ------------------------------------------------------------------------
    // Pointer interpreters
    // ------------------------------------------------------------------------

    wire [3:0]  es_wr_en;
    wire [39:0] es_wr_addr;
    wire [31:0] es_wr_data;
    wire [3:0]  wev_valid;
    wire [15:0] wev_slot;
    wire [23:0] wev_addr;
    wire [3:0]  wev_j1;
    wire [3:0]  wev_new;
    wire [47:0] lane_lop;
    wire [47:0] lane_ais;
    wire [47:0] lane_conc;
    localparam CAT_WIDTH = 32;

    wire [CAT_WIDTH-1:0]              cat_bus;
    wire [CAT_WIDTH*INTERPRETERS-1:0] cat_out;

    assign cat_bus = cat_out[CAT_WIDTH-1:0];

    genvar ptr;
    generate
        for (ptr = 0; ptr < INTERPRETERS; ptr = ptr + 1) begin : u_ptr
            adm_ptr #(
                .LANES      (LANES),
                .FIRST_LANE (ptr * LANES),
                .CAT_WIDTH  (CAT_WIDTH)
            ) u_interp (
                .clk          (core_clk),
                .rst_n        (core_rst_s),
                .scan_en      (scan_en),
                .core_stm4    (core_stm4),
                .core_restart (core_restart),
                .cfg_sdh      (cfg_sdh),
                .cfg_sts48c   (cfg_sts48c),
                .cfg_sts3c    (cfg_sts3c),
                .pos_data     (pos_data),
                .pos_valid    (pos_valid),
                .pos_row      (pos_row),
                .pos_col      (pos_col),
                .pos_slot     (pos_slot),
                .pos_fstart   (pos_fstart),
                .pos_alarm    (pos_alarm),
                .cat_in       (cat_bus),
                .cat_out      (cat_out[CAT_WIDTH*ptr +: CAT_WIDTH]),
                .tag_valid    (tag_valid_ptr[ptr]),
                .tag_row      (tag_row_ptr[4*ptr +: 4]),
                .tag_col      (tag_col_ptr[7*ptr +: 7]),
                .tag_slot     (tag_slot_ptr[4*ptr +: 4]),
                .tag_fstart   (tag_fstart_ptr[ptr]),
                .tag_data     (tag_bytes[8*LANES*ptr +: 8*LANES]),
                .tag_spe      (tag_spe[LANES*ptr +: LANES]),
                .tag_j1       (tag_j1[LANES*ptr +: LANES]),
                .tag_poh      (tag_poh[LANES*ptr +: LANES]),
                .tag_h3poh    (tag_h3poh[LANES*ptr +: LANES]),
                .es_wr_en     (es_wr_en[LANES*ptr +: LANES]),
                .es_wr_addr   (es_wr_addr[10*LANES*ptr +: 10*LANES]),
                .es_wr_data   (es_wr_data[8*LANES*ptr +: 8*LANES]),
                .wev_valid    (wev_valid[LANES*ptr +: LANES]),
                .wev_slot     (wev_slot[4*LANES*ptr +: 4*LANES]),
                .wev_addr     (wev_addr[6*LANES*ptr +: 6*LANES]),
                .wev_j1       (wev_j1[LANES*ptr +: LANES]),
                .wev_new      (wev_new[LANES*ptr +: LANES]),
                .path_lop     (lane_lop[12*LANES*ptr +: 12*LANES]),
                .path_ais     (lane_ais[12*LANES*ptr +: 12*LANES]),
                .path_conc    (lane_conc[12*LANES*ptr +: 12*LANES]),
                .rb_valid     (rb_valid),
                .rb_we        (rb_we),
                .rb_addr      (rb_addr),
                .rb_wdata     (rb_wdata),
                .rb_ack       (rb_ack_ptr[ptr]),
                .rb_rdata     (rb_rdata_ptr[32*ptr +: 32])
            );
        end
    endgenerate

    // Lane-ordered slot status to timeslot order: timeslot 4k+j is lane j, slot k
    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 48; slot_index = slot_index + 1) begin : g_path_state
            assign path_lop[slot_index] = lane_lop[12*(slot_index % 4) + slot_index / 4];
            assign path_ais[slot_index] = lane_ais[12*(slot_index % 4) + slot_index / 4];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Elastic stores
    // ------------------------------------------------------------------------

    wire [3:0]  es_rd_en;
    wire [39:0] es_rd_addr;
    wire [31:0] es_rd_data;
    wire [3:0]  es_wr_en_p;
    wire [39:0] es_wr_addr_p;
    wire [31:0] es_wr_data_p;
    wire [3:0]  es_rd_en_p;
    wire [39:0] es_rd_addr_p;
    wire [31:0] es_rd_data_m;
    wire [31:0] es_rd_data_p;

    // Write path stage beside the stores
    adm_pipe #(.WIDTH(4 + 40 + 32)) u_es_wr_pipe (
        .clk   (core_clk),
        .rst_n (core_rst_s),
        .d     ({es_wr_en, es_wr_addr, es_wr_data}),
        .q     ({es_wr_en_p, es_wr_addr_p, es_wr_data_p})
    );

    // Read address and read data cross to the interchanger with a middle stage each way
    adm_pipe #(.WIDTH(4 + 40)) u_es_rd_addr_pipe (
        .clk   (core_clk),
        .rst_n (core_rst_s),
        .d     ({es_rd_en, es_rd_addr}),
        .q     ({es_rd_en_p, es_rd_addr_p})
    );

    adm_pipe #(.WIDTH(32)) u_es_rd_data_pipe (
        .clk   (core_clk),
        .rst_n (core_rst_s),
        .d     (es_rd_data_m),
        .q     (es_rd_data_p)
    );

    adm_sram_es u_es0 (
        .clk        (core_clk),
        .rst_n      (core_rst_s),
        .write_en   (es_wr_en_p[0]),
        .write_addr (es_wr_addr_p[9:0]),
        .write_data (es_wr_data_p[7:0]),
        .read_en    (es_rd_en_p[0]),
        .read_addr  (es_rd_addr_p[9:0]),
        .read_data  (es_rd_data_m[7:0])
    );

    adm_sram_es u_es1 (
        .clk        (core_clk),
        .rst_n      (core_rst_s),
        .write_en   (es_wr_en_p[1]),
        .write_addr (es_wr_addr_p[19:10]),
        .write_data (es_wr_data_p[15:8]),
        .read_en    (es_rd_en_p[1]),
        .read_addr  (es_rd_addr_p[19:10]),
        .read_data  (es_rd_data_m[15:8])
    );

    adm_sram_es u_es2 (
        .clk        (core_clk),
        .rst_n      (core_rst_s),
        .write_en   (es_wr_en_p[2]),
        .write_addr (es_wr_addr_p[29:20]),
        .write_data (es_wr_data_p[23:16]),
        .read_en    (es_rd_en_p[2]),
        .read_addr  (es_rd_addr_p[29:20]),
        .read_data  (es_rd_data_m[23:16])
    );

    adm_sram_es u_es3 (
        .clk        (core_clk),
        .rst_n      (core_rst_s),
        .write_en   (es_wr_en_p[3]),
        .write_addr (es_wr_addr_p[39:30]),
        .write_data (es_wr_data_p[31:24]),
        .read_en    (es_rd_en_p[3]),
        .read_addr  (es_rd_addr_p[39:30]),
        .read_data  (es_rd_data_m[31:24])
    );

    // ------------------------------------------------------------------------
    // Time-slot interchanger and drop bus
    // ------------------------------------------------------------------------

    adm_tsi u_tsi (
        .clk          (core_clk),
        .rst_n        (core_rst_s),
        .scan_en      (scan_en),
        .core_stm4    (core_stm4),
        .core_restart (core_restart),
        .cfg_sts48c   (cfg_sts48c),
        .cfg_sts3c    (cfg_sts3c),
        .wev_valid    (wev_valid),
        .wev_slot     (wev_slot),
        .wev_addr     (wev_addr),
        .wev_j1       (wev_j1),
        .wev_new      (wev_new),
        .path_lop     (path_lop),
        .path_ais     (path_ais),
        .es_rd_en     (es_rd_en),
        .es_rd_addr   (es_rd_addr),
        .es_rd_data   (es_rd_data_p),
        .drop_data    (drop_data),
        .drop_valid   (drop_valid),
        .drop_j1      (drop_j1),
        .drop_fsync   (drop_fsync),
        .rb_valid     (rb_valid),
        .rb_we        (rb_we),
        .rb_addr      (rb_addr),
        .rb_wdata     (rb_wdata),
        .rb_ack       (rb_ack_tsi),
        .rb_rdata     (rb_rdata_tsi)
    );

    // ------------------------------------------------------------------------
    // Overhead capture banks
    // ------------------------------------------------------------------------

    wire [31:0] cap_port0_rdata0;
    wire [31:0] cap_port0_rdata1;

    adm_sram_512x32 u_cap0 (
        .clk         (core_clk),
        .rst_n       (core_rst_s),
        .port0_en    (cap_wr_en[0]),
        .port0_we    (1'b1),
        .port0_mask  (cap_wr_mask),
        .port0_addr  (cap_wr_addr),
        .port0_wdata (cap_wr_data),
        .port0_rdata (cap_port0_rdata0),
        .port1_en    (cap_rd_en[0]),
        .port1_addr  (cap_rd_addr),
        .port1_rdata (cap_rd_data0)
    );

    adm_sram_512x32 u_cap1 (
        .clk         (core_clk),
        .rst_n       (core_rst_s),
        .port0_en    (cap_wr_en[1]),
        .port0_we    (1'b1),
        .port0_mask  (cap_wr_mask),
        .port0_addr  (cap_wr_addr),
        .port0_wdata (cap_wr_data),
        .port0_rdata (cap_port0_rdata1),
        .port1_en    (cap_rd_en[1]),
        .port1_addr  (cap_rd_addr),
        .port1_rdata (cap_rd_data1)
    );

    // ------------------------------------------------------------------------
    // Microcontroller and its memories
    // ------------------------------------------------------------------------

    wire        imem0_p0_en;
    wire        imem0_p0_we;
    wire [8:0]  imem0_p0_addr;
    wire [31:0] imem0_p0_wdata;
    wire [31:0] imem0_p0_rdata;
    wire        imem0_p1_en;
    wire [8:0]  imem0_p1_addr;
    wire [31:0] imem0_p1_rdata;
    wire        imem1_p0_en;
    wire        imem1_p0_we;
    wire [8:0]  imem1_p0_addr;
    wire [31:0] imem1_p0_wdata;
    wire [31:0] imem1_p0_rdata;
    wire        imem1_p1_en;
    wire [8:0]  imem1_p1_addr;
    wire [31:0] imem1_p1_rdata;
    wire        dmem_en;
    wire        dmem_we;
    wire [3:0]  dmem_mask;
    wire [7:0]  dmem_addr;
    wire [31:0] dmem_wdata;
    wire [31:0] dmem_rdata;

    adm_mcu u_mcu (
        .clk            (core_clk),
        .rst_n          (core_rst_s),
        .scan_en        (scan_en),
        .mcu_run        (mcu_run),
        .irq_ext        (mcu_irq),
        .bus_req        (mcu_bus_req),
        .bus_we         (mcu_bus_we),
        .bus_addr       (mcu_bus_addr),
        .bus_wdata      (mcu_bus_wdata),
        .bus_ack        (mcu_bus_ack),
        .bus_rdata      (mcu_bus_rdata),
        .rb_valid       (rb_valid),
        .rb_we          (rb_we),
        .rb_addr        (rb_addr),
        .rb_wdata       (rb_wdata),
        .rb_ack         (rb_ack_mcu),
        .rb_rdata       (rb_rdata_mcu),
        .imem0_p0_en    (imem0_p0_en),
        .imem0_p0_we    (imem0_p0_we),
        .imem0_p0_addr  (imem0_p0_addr),
        .imem0_p0_wdata (imem0_p0_wdata),
        .imem0_p0_rdata (imem0_p0_rdata),
        .imem0_p1_en    (imem0_p1_en),
        .imem0_p1_addr  (imem0_p1_addr),
        .imem0_p1_rdata (imem0_p1_rdata),
        .imem1_p0_en    (imem1_p0_en),
        .imem1_p0_we    (imem1_p0_we),
        .imem1_p0_addr  (imem1_p0_addr),
        .imem1_p0_wdata (imem1_p0_wdata),
        .imem1_p0_rdata (imem1_p0_rdata),
        .imem1_p1_en    (imem1_p1_en),
        .imem1_p1_addr  (imem1_p1_addr),
        .imem1_p1_rdata (imem1_p1_rdata),
        .dmem_en        (dmem_en),
        .dmem_we        (dmem_we),
        .dmem_mask      (dmem_mask),
        .dmem_addr      (dmem_addr),
        .dmem_wdata     (dmem_wdata),
        .dmem_rdata     (dmem_rdata)
    );

    adm_sram_512x32 u_imem0 (
        .clk         (core_clk),
        .rst_n       (core_rst_s),
        .port0_en    (imem0_p0_en),
        .port0_we    (imem0_p0_we),
        .port0_mask  (4'b1111),
        .port0_addr  (imem0_p0_addr),
        .port0_wdata (imem0_p0_wdata),
        .port0_rdata (imem0_p0_rdata),
        .port1_en    (imem0_p1_en),
        .port1_addr  (imem0_p1_addr),
        .port1_rdata (imem0_p1_rdata)
    );

    adm_sram_512x32 u_imem1 (
        .clk         (core_clk),
        .rst_n       (core_rst_s),
        .port0_en    (imem1_p0_en),
        .port0_we    (imem1_p0_we),
        .port0_mask  (4'b1111),
        .port0_addr  (imem1_p0_addr),
        .port0_wdata (imem1_p0_wdata),
        .port0_rdata (imem1_p0_rdata),
        .port1_en    (imem1_p1_en),
        .port1_addr  (imem1_p1_addr),
        .port1_rdata (imem1_p1_rdata)
    );

    adm_sram_256x32 u_dmem (
        .clk         (core_clk),
        .rst_n       (core_rst_s),
        .port0_en    (dmem_en),
        .port0_we    (dmem_we),
        .port0_mask  (dmem_mask),
        .port0_addr  (dmem_addr),
        .port0_wdata (dmem_wdata),
        .port0_rdata (dmem_rdata)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched after placement; the outputs stand low until then
    assign scan_out = 8'd0;

endmodule
