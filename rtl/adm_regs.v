// ============================================================================
// adm_regs.v
// Core register block, host and MCU arbiter, bus master
// ============================================================================

module adm_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         rate_stm4,
    output wire         core_stm4,
    output wire         core_restart,
    output wire         core_busy_rst,
    input  wire         reg_busy_rst,
    output wire         reg_busy_seen,

    input  wire         host_req,
    input  wire         host_cancel,
    input  wire         host_we,
    input  wire [15:0]  host_addr,
    input  wire [31:0]  host_wdata,
    output reg          host_ack,
    output reg  [31:0]  host_rdata,

    input  wire         mcu_req,
    input  wire         mcu_we,
    input  wire [15:0]  mcu_addr,
    input  wire [31:0]  mcu_wdata,
    output reg          mcu_ack,
    output reg  [31:0]  mcu_rdata,

    output reg          rb_valid,
    output reg          rb_we,
    output reg  [15:0]  rb_addr,
    output reg  [31:0]  rb_wdata,
    input  wire         rb_ack,
    input  wire [31:0]  rb_rdata,

    output wire         cfg_sdh,
    output wire         cfg_sts48c,
    output wire [15:0]  cfg_sts3c,
    output wire         mcu_run,
    output reg          mcu_irq,
    output reg          core_irq,

    input  wire         line_los,
    input  wire         line_oof,
    input  wire         line_lof,
    input  wire         b1_strobe,
    input  wire [3:0]   b1_errors,
    input  wire         b2_strobe,
    input  wire [8:0]   b2_errors,
    input  wire [3:0]   b3_strobe,
    input  wire [15:0]  b3_slot,
    input  wire [15:0]  b3_errors,
    input  wire         cap_done,
    input  wire         cap_bank,
    input  wire [47:0]  path_lop,
    input  wire [47:0]  path_ais,

    output reg  [1:0]   cap_rd_en,
    output reg  [8:0]   cap_rd_addr,
    input  wire [31:0]  cap_rd_data0,
    input  wire [31:0]  cap_rd_data1,
    input  wire [1:0]   cap_wr_en,
    input  wire [8:0]   cap_wr_addr
);

    localparam [7:0] ADDR_PROV         = 8'h00;
    localparam [7:0] ADDR_STS3C        = 8'h01;
    localparam [7:0] ADDR_LINE_ALARM   = 8'h02;
    localparam [7:0] ADDR_LINE_STICKY  = 8'h03;
    localparam [7:0] ADDR_B1_COUNT     = 8'h04;
    localparam [7:0] ADDR_B2_COUNT     = 8'h05;
    localparam [7:0] ADDR_IRQ_EN       = 8'h06;
    localparam [7:0] ADDR_IRQ_STAT     = 8'h07;
    localparam [7:0] ADDR_MCU_CTRL     = 8'h08;
    localparam [7:0] ADDR_MCU_IRQ_EN   = 8'h09;
    localparam [7:0] ADDR_CAP_STATUS   = 8'h0a;

    localparam [2:0] ENGINE_IDLE    = 3'd0;
    localparam [2:0] ENGINE_LOCAL   = 3'd1;
    localparam [2:0] ENGINE_CAPTURE = 3'd2;
    localparam [2:0] ENGINE_BUS     = 3'd3;
    localparam [2:0] ENGINE_FINISH  = 3'd4;

    // Slaves answer within 8 cycles, one more for the input register
    localparam [3:0] BUS_TIMEOUT = 4'd9;

    // ------------------------------------------------------------------------
    // Reset indication, rate and restart
    // ------------------------------------------------------------------------

    reg [7:0] busy_stretch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_stretch <= 8'hff;
        end else begin
            busy_stretch <= {busy_stretch[6:0], 1'b0};
        end
    end

    assign core_busy_rst = busy_stretch[7];

    reg       stm4_last;
    reg [2:0] restart_count;

    adm_sync u_rate_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rate_stm4),
        .q     (core_stm4)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stm4_last     <= 1'b0;
            restart_count <= 3'd0;
        end else begin
            stm4_last <= core_stm4;
            if (core_stm4 != stm4_last) begin
                restart_count <= 3'd4;
            end else if (restart_count != 3'd0) begin
                restart_count <= restart_count - 3'd1;
            end
        end
    end

    assign core_restart = |restart_count;

    // ------------------------------------------------------------------------
    // Host request crossing
    // ------------------------------------------------------------------------

    wire req_raw;
    wire cancel_seen;

    adm_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (host_req),
        .q     (req_raw)
    );

    adm_sync u_cancel_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (host_cancel),
        .q     (cancel_seen)
    );

    adm_sync u_reg_busy_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (reg_busy_rst),
        .q     (reg_busy_seen)
    );

    // A reg domain in reset clears the request here synchronously
    wire req_seen = req_raw & ~reg_busy_seen;

    // ------------------------------------------------------------------------
    // Arbiter
    // ------------------------------------------------------------------------

    // host_armed resets low: a request still up from before a core reset is
    // never taken, only one raised after the core has seen it low.
    reg  host_armed;
    reg  last_was_mcu;
    reg  [2:0] engine_state;

    wire engine_idle  = engine_state == ENGINE_IDLE;
    wire host_pending = host_armed & req_seen;
    wire mcu_pending  = mcu_req & ~mcu_ack;
    wire grant_host   = engine_idle & host_pending & (~mcu_pending | last_was_mcu);
    wire grant_mcu    = engine_idle & mcu_pending & (~host_pending | ~last_was_mcu);
    wire grant        = grant_host | grant_mcu;

    wire        grant_we    = grant_mcu ? mcu_we    : host_we;
    wire [15:0] grant_addr  = grant_mcu ? mcu_addr  : host_addr;
    wire [31:0] grant_wdata = grant_mcu ? mcu_wdata : host_wdata;
    wire        grant_drop  = grant_host & host_we & cancel_seen;
    wire        grant_local = grant_addr[15:8] == 8'h01;
    wire        grant_cap   = grant_addr[15:10] == 6'b000100;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_armed   <= 1'b0;
            last_was_mcu <= 1'b0;
        end else begin
            if (!req_seen) begin
                host_armed <= 1'b1;
            end else if (grant_host) begin
                host_armed <= 1'b0;
            end

            if (grant) begin
                last_was_mcu <= grant_mcu;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Access engine
    // ------------------------------------------------------------------------

    reg         access_mcu;
    reg         access_we;
    reg         access_bank;
    reg  [7:0]  access_reg;
    reg  [15:0] access_wdata;
    reg  [31:0] access_result;
    reg         host_dropped;
    reg  [3:0]  bus_count;
    reg         rb_ack_q;
    reg  [31:0] rb_rdata_q;
    reg         cap_stage1;
    reg         cap_stage2;
    reg  [31:0] local_rdata;

    // A read that meets a write to the same word of the same bank is issued
    // again, so that it returns the new word
    wire cap_collision = |(cap_rd_en & cap_wr_en) & (cap_rd_addr == cap_wr_addr);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_state  <= ENGINE_IDLE;
            access_mcu    <= 1'b0;
            access_we     <= 1'b0;
            access_bank   <= 1'b0;
            access_reg    <= 8'd0;
            access_wdata  <= 16'd0;
            access_result <= 32'd0;
            host_dropped  <= 1'b0;
            bus_count     <= 4'd0;
            rb_valid      <= 1'b0;
            rb_we         <= 1'b0;
            rb_addr       <= 16'd0;
            rb_wdata      <= 32'd0;
            rb_ack_q      <= 1'b0;
            rb_rdata_q    <= 32'd0;
            cap_rd_en     <= 2'd0;
            cap_rd_addr   <= 9'd0;
            cap_stage1    <= 1'b0;
            cap_stage2    <= 1'b0;
        end else begin
            rb_valid   <= 1'b0;
            rb_ack_q   <= rb_ack;
            rb_rdata_q <= rb_rdata;
            cap_stage1 <= 1'b0;
            cap_stage2 <= cap_stage1;

            if (!req_seen) begin
                host_dropped <= 1'b1;
            end

            case (engine_state)
                ENGINE_IDLE: begin
                    if (grant) begin
                        access_mcu    <= grant_mcu;
                        access_we     <= grant_we;
                        access_bank   <= grant_addr[9];
                        access_reg    <= grant_addr[7:0];
                        access_wdata  <= grant_wdata[15:0];
                        access_result <= 32'd0;
                        host_dropped  <= 1'b0;
                        if (grant_drop) begin
                            engine_state <= ENGINE_FINISH;
                        end else if (grant_local) begin
                            engine_state <= ENGINE_LOCAL;
                        end else if (grant_cap && !grant_we) begin
                            engine_state <= ENGINE_CAPTURE;
                            cap_rd_en    <= grant_addr[9] ? 2'b10 : 2'b01;
                            cap_rd_addr  <= grant_addr[8:0];
                        end else if (grant_cap) begin
                            engine_state <= ENGINE_FINISH;
                        end else begin
                            engine_state <= ENGINE_BUS;
                            rb_valid     <= 1'b1;
                            rb_we        <= grant_we;
                            rb_addr      <= grant_addr;
                            rb_wdata     <= grant_wdata;
                            bus_count    <= 4'd0;
                        end
                    end
                end

                ENGINE_LOCAL: begin
                    access_result <= local_rdata;
                    engine_state  <= ENGINE_FINISH;
                end

                ENGINE_CAPTURE: begin
                    if (cap_rd_en != 2'd0 && !cap_collision) begin
                        cap_rd_en  <= 2'd0;
                        cap_stage1 <= 1'b1;
                    end
                    if (cap_stage2) begin
                        access_result <= access_bank ? cap_rd_data1 : cap_rd_data0;
                        engine_state  <= ENGINE_FINISH;
                    end
                end

                ENGINE_BUS: begin
                    bus_count <= bus_count + 4'd1;
                    if (rb_ack_q) begin
                        access_result <= rb_rdata_q;
                        engine_state  <= ENGINE_FINISH;
                    end else if (bus_count == BUS_TIMEOUT) begin
                        engine_state  <= ENGINE_FINISH;
                    end
                end

                default: begin
                    engine_state <= ENGINE_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Answers
    // ------------------------------------------------------------------------

    wire        finish       = engine_state == ENGINE_FINISH;
    wire [31:0] answer_rdata = access_we ? 32'd0 : access_result;

    // A host request that fell during the access is not answered, so an
    // acknowledge never belongs to a later request.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_ack  <= 1'b0;
            mcu_ack   <= 1'b0;
            mcu_rdata <= 32'd0;
        end else begin
            mcu_ack <= 1'b0;
            if (finish && access_mcu) begin
                mcu_ack   <= 1'b1;
                mcu_rdata <= answer_rdata;
            end

            if (!req_seen) begin
                host_ack <= 1'b0;
            end else if (finish && !access_mcu && !host_dropped) begin
                host_ack <= 1'b1;
            end
        end
    end

    // Read data has no reset, so a core reset after the acknowledge rose
    // cannot change the word that the reg domain is about to take
    always @(posedge clk) begin
        if (finish && !access_mcu && !host_dropped) begin
            host_rdata <= answer_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    wire       local_write = (engine_state == ENGINE_LOCAL) & access_we;
    wire [7:0] write_addr  = access_reg;

    reg  [1:0]  provision;
    reg  [15:0] sts3c_groups;
    reg  [2:0]  alarm_q;
    reg  [2:0]  alarm_sticky;
    reg  [2:0]  irq_enable;
    reg  [2:0]  irq_status;
    reg         mcu_run_q;
    reg  [2:0]  mcu_irq_enable;
    reg         last_bank;
    reg  [15:0] frame_count;
    reg  [47:0] lop_q;
    reg  [47:0] ais_q;
    reg  [47:0] path_sticky;

    wire [2:0]  alarm_now  = {line_lof, line_oof, line_los};
    wire [2:0]  alarm_rise = alarm_now & ~alarm_q;
    wire [47:0] path_rise  = (path_lop & ~lop_q) | (path_ais & ~ais_q);

    // Path sticky words at 0x18 to 0x1a, 16 timeslots each
    wire [47:0] path_clear = {
        (local_write && write_addr == 8'h1a) ? access_wdata[15:0] : 16'd0,
        (local_write && write_addr == 8'h19) ? access_wdata[15:0] : 16'd0,
        (local_write && write_addr == 8'h18) ? access_wdata[15:0] : 16'd0
    };

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            provision      <= 2'd0;
            sts3c_groups   <= 16'd0;
            alarm_q        <= 3'd0;
            alarm_sticky   <= 3'd0;
            irq_enable     <= 3'd0;
            irq_status     <= 3'd0;
            mcu_run_q      <= 1'b0;
            mcu_irq_enable <= 3'd0;
            last_bank      <= 1'b0;
            frame_count    <= 16'd0;
            lop_q          <= 48'd0;
            ais_q          <= 48'd0;
            path_sticky    <= 48'd0;
            core_irq       <= 1'b0;
            mcu_irq        <= 1'b0;
        end else begin
            alarm_q <= alarm_now;
            lop_q   <= path_lop;
            ais_q   <= path_ais;

            // Provisioning and control
            if (local_write && write_addr == ADDR_PROV) begin
                provision <= access_wdata[1:0];
            end
            if (local_write && write_addr == ADDR_STS3C) begin
                sts3c_groups <= access_wdata[15:0];
            end
            if (local_write && write_addr == ADDR_IRQ_EN) begin
                irq_enable <= access_wdata[2:0];
            end
            if (local_write && write_addr == ADDR_MCU_CTRL) begin
                mcu_run_q <= access_wdata[0];
            end
            if (local_write && write_addr == ADDR_MCU_IRQ_EN) begin
                mcu_irq_enable <= access_wdata[2:0];
            end

            // Sticky bits, a new event wins over a clear
            if (local_write && write_addr == ADDR_LINE_STICKY) begin
                alarm_sticky <= (alarm_sticky & ~access_wdata[2:0]) | alarm_rise;
            end else begin
                alarm_sticky <= alarm_sticky | alarm_rise;
            end

            path_sticky <= (path_sticky & ~path_clear) | path_rise;

            if (local_write && write_addr == ADDR_IRQ_STAT) begin
                irq_status <= (irq_status & ~access_wdata[2:0]) | {cap_done, |path_rise, |alarm_rise};
            end else begin
                irq_status <= irq_status | {cap_done, |path_rise, |alarm_rise};
            end

            // Capture status
            if (cap_done) begin
                last_bank   <= cap_bank;
                frame_count <= frame_count + 16'd1;
            end

            core_irq <= |(irq_status & irq_enable);
            mcu_irq  <= |(irq_status & mcu_irq_enable);
        end
    end

    assign cfg_sdh    = provision[0];
    assign cfg_sts48c = provision[1] & ~core_stm4;
    assign cfg_sts3c  = sts3c_groups;
    assign mcu_run    = mcu_run_q;

    // ------------------------------------------------------------------------
    // B1, B2 and B3 counters
    // ------------------------------------------------------------------------

    reg         b1_strobe_q;
    reg  [3:0]  b1_errors_q;
    reg         b2_strobe_q;
    reg  [8:0]  b2_errors_q;
    reg  [31:0] b1_count;
    reg  [31:0] b2_count;

    wire [32:0] b1_sum = {1'b0, b1_count} + {29'd0, b1_errors_q};
    wire [32:0] b2_sum = {1'b0, b2_count} + {24'd0, b2_errors_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b1_strobe_q <= 1'b0;
            b1_errors_q <= 4'd0;
            b2_strobe_q <= 1'b0;
            b2_errors_q <= 9'd0;
            b1_count    <= 32'd0;
            b2_count    <= 32'd0;
        end else begin
            b1_strobe_q <= b1_strobe;
            b1_errors_q <= b1_errors;
            b2_strobe_q <= b2_strobe;
            b2_errors_q <= b2_errors;
            if (b1_strobe_q) begin
                b1_count <= b1_sum[32] ? 32'hffffffff : b1_sum[31:0];
            end
            if (b2_strobe_q) begin
                b2_count <= b2_sum[32] ? 32'hffffffff : b2_sum[31:0];
            end
        end
    end

    wire [15:0] b3_count;

    adm_regs_b3 u_b3 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .core_stm4  (core_stm4),
        .cfg_sts48c (cfg_sts48c),
        .cfg_sts3c  (sts3c_groups),
        .b3_strobe  (b3_strobe),
        .b3_slot    (b3_slot),
        .b3_errors  (b3_errors),
        .read_slot  (access_reg[5:0]),
        .read_count (b3_count)
    );

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------

    wire [7:0]  read_addr    = access_reg;
    wire [1:0]  read_word    = read_addr[1:0];
    wire        b3_space     = read_addr[7:6] == 2'b01 && read_addr[5:4] != 2'b11;
    wire [63:0] lop_words    = {16'd0, lop_q};
    wire [63:0] ais_words    = {16'd0, ais_q};
    wire [63:0] sticky_words = {16'd0, path_sticky};

    always @(*) begin
        case (read_addr)
            ADDR_PROV:        local_rdata = {30'd0, provision};
            ADDR_STS3C:       local_rdata = {16'd0, sts3c_groups};
            ADDR_LINE_ALARM:  local_rdata = {29'd0, alarm_q};
            ADDR_LINE_STICKY: local_rdata = {29'd0, alarm_sticky};
            ADDR_B1_COUNT:    local_rdata = b1_count;
            ADDR_B2_COUNT:    local_rdata = b2_count;
            ADDR_IRQ_EN:      local_rdata = {29'd0, irq_enable};
            ADDR_IRQ_STAT:    local_rdata = {29'd0, irq_status};
            ADDR_MCU_CTRL:    local_rdata = {31'd0, mcu_run_q};
            ADDR_MCU_IRQ_EN:  local_rdata = {29'd0, mcu_irq_enable};
            ADDR_CAP_STATUS:  local_rdata = {frame_count, 15'd0, last_bank};
            8'h10, 8'h11, 8'h12: local_rdata = {16'd0, lop_words[16*read_word +: 16]};
            8'h14, 8'h15, 8'h16: local_rdata = {16'd0, ais_words[16*read_word +: 16]};
            8'h18, 8'h19, 8'h1a: local_rdata = {16'd0, sticky_words[16*read_word +: 16]};
            default:          local_rdata = b3_space ? {16'd0, b3_count} : 32'd0;
        endcase
    end

endmodule
