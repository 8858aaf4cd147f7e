// ============================================================================
// adm_host.v
// Host register port, reg-domain registers and core link
// ============================================================================

module adm_host (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        all_rst_n,
    input  wire        scan_mode,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         reg_irq,

    output reg         rate_stm4,
    input  wire [3:0]  clk_toggle,
    output wire [3:0]  clk_absent,
    input  wire [1:0]  core_arm_on,
    input  wire [1:0]  line_arm_on,

    output reg         host_req,
    output reg         host_cancel,
    output reg         host_we,
    output reg  [15:0] host_addr,
    output reg  [31:0] host_wdata,
    input  wire        host_ack,
    input  wire [31:0] host_rdata,
    input  wire        core_irq,
    input  wire        core_busy_rst,
    input  wire        line_busy_rst,
    input  wire        reg_busy_seen,
    output wire        reg_busy_rst
);

    localparam [31:0] CHIP_ID = 32'hADA51600;

    localparam [7:0] ADDR_ID          = 8'h00;
    localparam [7:0] ADDR_RATE        = 8'h01;
    localparam [7:0] ADDR_CLKSTAT     = 8'h02;
    localparam [7:0] ADDR_HOSTSTAT    = 8'h03;
    localparam [7:0] ADDR_REGIRQ_EN   = 8'h04;
    localparam [7:0] ADDR_REGIRQ_STAT = 8'h05;

    localparam [1:0] LINK_IDLE  = 2'd0;
    localparam [1:0] LINK_SETUP = 2'd1;
    localparam [1:0] LINK_REQ   = 2'd2;
    localparam [1:0] LINK_DRAIN = 2'd3;

    // ------------------------------------------------------------------------
    // Crossings into reg_clk
    // ------------------------------------------------------------------------

    wire       ack_raw;
    wire       core_busy_seen;
    wire       line_busy_seen;
    wire       busy_echo;
    wire       core_irq_seen;
    wire [3:0] arm_seen;

    adm_sync u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (host_ack),
        .q     (ack_raw)
    );

    adm_sync #(.WIDTH(3)) u_busy_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({reg_busy_seen, line_busy_rst, core_busy_rst}),
        .q     ({busy_echo, line_busy_seen, core_busy_seen})
    );

    adm_sync u_irq_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_irq),
        .q     (core_irq_seen)
    );

    adm_sync #(.WIDTH(4)) u_arm_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({line_arm_on, core_arm_on}),
        .q     (arm_seen)
    );

    // A core in reset clears its acknowledge here synchronously
    wire ack_seen = ack_raw & ~core_busy_seen;

    adm_host_presence u_presence (
        .clk        (clk),
        .rst_n      (rst_n),
        .clk_toggle (clk_toggle),
        .clk_absent (clk_absent)
    );

    // ------------------------------------------------------------------------
    // Reset indication and rate bit
    // ------------------------------------------------------------------------

    reg [3:0] busy_stretch;

    // The last stage holds until the core's copy of reg_busy_rst is seen.
    // A core whose clock stopped has not dropped the access that the reset
    // broke off, and would answer the next request with it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_stretch <= 4'hf;
        end else begin
            busy_stretch <= {busy_stretch[2] | (busy_stretch[3] & ~busy_echo), busy_stretch[1:0], 1'b0};
        end
    end

    assign reg_busy_rst = busy_stretch[3];

    wire rate_rst_n;

    adm_reset_sync u_rate_rst (
        .clk       (clk),
        .rst_n_in  (all_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rate_rst_n)
    );

    // ------------------------------------------------------------------------
    // Host access decode
    // ------------------------------------------------------------------------

    reg        armed;
    reg        core_wait;
    reg        core_issue;
    reg  [7:0] wait_count;
    reg  [1:0] link_state;
    reg        access_error;
    reg  [1:0] irq_enable;
    reg        clock_event;
    reg  [3:0] absent_last;

    wire core_space   = |reg_addr[15:8];
    wire accept       = reg_req & armed & ~core_wait;
    wire local_access = accept & ~core_space;
    wire local_write  = local_access & reg_we;
    // reg_ack of a timed-out access comes 256 cycles after the request
    wire timeout      = core_wait & (wait_count == 8'hfe);
    wire deliver      = core_wait & (link_state == LINK_REQ) & ack_seen & ~host_cancel;
    // No link starts before reg_busy_rst has ended, and so before the core
    // has seen it. An acknowledge that the core still holds for an access
    // the reset cut off then shows in ack_seen and holds the link back.
    wire start_link   = core_wait & core_issue & (link_state == LINK_IDLE) & ~ack_seen
                        & ~timeout & ~core_busy_seen & ~reg_busy_rst;
    wire core_error   = (accept & core_space & core_busy_seen)
                        | (core_wait & core_busy_seen)
                        | (core_wait & timeout & ~deliver);

    wire core_pending = rate_stm4 ? (arm_seen[1:0] != 2'b10) : (arm_seen[1:0] != 2'b01);
    wire line_pending = rate_stm4 ? (arm_seen[3:2] != 2'b10) : (arm_seen[3:2] != 2'b01);

    reg [31:0] local_rdata;

    always @(*) begin
        case (reg_addr[7:0])
            ADDR_ID:          local_rdata = CHIP_ID;
            ADDR_RATE:        local_rdata = {31'd0, rate_stm4};
            ADDR_CLKSTAT:     local_rdata = {22'd0, arm_seen, line_pending, core_pending, clk_absent};
            ADDR_HOSTSTAT:    local_rdata = {29'd0, line_busy_seen, core_busy_seen, access_error};
            ADDR_REGIRQ_EN:   local_rdata = {30'd0, irq_enable};
            ADDR_REGIRQ_STAT: local_rdata = {31'd0, clock_event};
            default:          local_rdata = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Host port
    // ------------------------------------------------------------------------

    // armed resets high: a request held through a reg reset is served once
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed      <= 1'b1;
            reg_ack    <= 1'b0;
            reg_rdata  <= 32'd0;
            core_wait  <= 1'b0;
            core_issue <= 1'b0;
            wait_count <= 8'd0;
        end else begin
            reg_ack <= 1'b0;

            if (!reg_req) begin
                armed <= 1'b1;
            end else if (accept) begin
                armed <= 1'b0;
            end

            if (local_access) begin
                reg_ack   <= 1'b1;
                reg_rdata <= reg_we ? 32'd0 : local_rdata;
            end else if (accept && !core_busy_seen) begin
                core_wait  <= 1'b1;
                core_issue <= 1'b1;
                wait_count <= 8'd0;
            end

            if (core_wait) begin
                wait_count <= wait_count + 8'd1;
            end

            if (start_link) begin
                core_issue <= 1'b0;
            end

            if (deliver && !core_busy_seen) begin
                reg_ack    <= 1'b1;
                reg_rdata  <= host_we ? 32'd0 : host_rdata;
                core_wait  <= 1'b0;
            end else if (core_error) begin
                reg_ack    <= 1'b1;
                reg_rdata  <= 32'd0;
                core_wait  <= 1'b0;
                core_issue <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Link to the core
    // ------------------------------------------------------------------------

    // After a timeout the request stays up with host_cancel until the late
    // acknowledge has risen and fallen, so it can never answer a later access.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_state  <= LINK_IDLE;
            host_req    <= 1'b0;
            host_cancel <= 1'b0;
        end else if (core_busy_seen) begin
            link_state  <= LINK_IDLE;
            host_req    <= 1'b0;
            host_cancel <= 1'b0;
        end else begin
            case (link_state)
                LINK_IDLE: begin
                    if (start_link) begin
                        link_state <= LINK_SETUP;
                    end
                end
                LINK_SETUP: begin
                    if (timeout) begin
                        link_state <= LINK_IDLE;
                    end else begin
                        link_state <= LINK_REQ;
                        host_req   <= 1'b1;
                    end
                end
                LINK_REQ: begin
                    if (ack_seen) begin
                        link_state <= LINK_DRAIN;
                        host_req   <= 1'b0;
                    end else if (timeout) begin
                        host_cancel <= 1'b1;
                    end
                end
                default: begin
                    if (!ack_seen) begin
                        link_state  <= LINK_IDLE;
                        host_cancel <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Held request fields carry no reset, so a reg reset cannot change them
    // under a request that the core may still be reading
    always @(posedge clk) begin
        if (start_link) begin
            host_we    <= reg_we;
            host_addr  <= reg_addr;
            host_wdata <= reg_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rate_rst_n) begin
        if (!rate_rst_n) begin
            rate_stm4 <= 1'b0;
        end else if (local_write && reg_addr[7:0] == ADDR_RATE) begin
            rate_stm4 <= reg_wdata[0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_error <= 1'b0;
            irq_enable   <= 2'd0;
            clock_event  <= 1'b0;
            absent_last  <= 4'd0;
            reg_irq      <= 1'b0;
        end else begin
            absent_last <= clk_absent;

            if (core_error) begin
                access_error <= 1'b1;
            end else if (local_write && reg_addr[7:0] == ADDR_HOSTSTAT && reg_wdata[0]) begin
                access_error <= 1'b0;
            end

            if (local_write && reg_addr[7:0] == ADDR_REGIRQ_EN) begin
                irq_enable <= reg_wdata[1:0];
            end

            if (clk_absent != absent_last) begin
                clock_event <= 1'b1;
            end else if (local_write && reg_addr[7:0] == ADDR_REGIRQ_STAT && reg_wdata[0]) begin
                clock_event <= 1'b0;
            end

            reg_irq <= (clock_event & irq_enable[0]) | (core_irq_seen & irq_enable[1]);
        end
    end

endmodule
