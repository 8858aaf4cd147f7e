// ============================================================================
// adm_mcu_slave.v
// Register-bus slave for instruction and data memory
// ============================================================================

module adm_mcu_slave (
    input  wire        clk,
    input  wire        rst_n,

    // Register bus
    input  wire        rb_valid,
    input  wire        rb_we,
    input  wire [15:0] rb_addr,
    input  wire [31:0] rb_wdata,
    output reg         rb_ack,
    output reg  [31:0] rb_rdata,

    // Instruction memory, port 0
    output wire        imem0_en,
    output wire        imem1_en,
    output wire        imem_we,
    output wire [8:0]  imem_addr,
    output wire [31:0] imem_wdata,
    input  wire [31:0] imem0_rdata,
    input  wire [31:0] imem1_rdata,

    // Data memory, shared with the core
    output wire        dmem_request,
    output wire        dmem_urgent,
    input  wire        dmem_grant,
    output wire        dmem_we,
    output wire [7:0]  dmem_addr,
    output wire [31:0] dmem_wdata,
    input  wire [31:0] dmem_rdata
);

    localparam IDLE    = 2'd0;
    localparam PENDING = 2'd1;
    localparam READ1   = 2'd2;
    localparam READ2   = 2'd3;

    localparam TARGET_IMEM0 = 2'd0;
    localparam TARGET_IMEM1 = 2'd1;
    localparam TARGET_DMEM  = 2'd2;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire hit_imem0 = (rb_addr[15:9] == 7'b0010_000);
    wire hit_imem1 = (rb_addr[15:9] == 7'b0010_001);
    wire hit_dmem  = (rb_addr[15:8] == 8'h30);
    wire hit       = rb_valid & (hit_imem0 | hit_imem1 | hit_dmem);

    // ------------------------------------------------------------------------
    // Request hold
    // ------------------------------------------------------------------------

    reg [1:0]  state;
    reg [1:0]  target;
    reg        request_we;
    reg [8:0]  request_addr;
    reg [31:0] request_wdata;
    reg        waited;

    always @(posedge clk) begin
        if (state == IDLE && hit) begin
            request_we    <= rb_we;
            request_addr  <= rb_addr[8:0];
            request_wdata <= rb_wdata;
        end
    end

    wire is_dmem = (target == TARGET_DMEM);
    wire issue   = (state == PENDING) & (~is_dmem | dmem_grant);

    // ------------------------------------------------------------------------
    // Memory ports
    // ------------------------------------------------------------------------

    assign imem0_en   = issue & (target == TARGET_IMEM0);
    assign imem1_en   = issue & (target == TARGET_IMEM1);
    assign imem_we    = request_we;
    assign imem_addr  = request_addr;
    assign imem_wdata = request_wdata;

    // After one refused cycle the core holds its next load or store for us
    assign dmem_request = (state == PENDING) & is_dmem;
    assign dmem_urgent  = dmem_request & waited;
    assign dmem_we      = request_we;
    assign dmem_addr    = request_addr[7:0];
    assign dmem_wdata   = request_wdata;

    // ------------------------------------------------------------------------
    // Sequence and answer
    // ------------------------------------------------------------------------

    reg [31:0] read_word;

    always @(*) begin
        case (target)
            TARGET_IMEM0: read_word = imem0_rdata;
            TARGET_IMEM1: read_word = imem1_rdata;
            default:      read_word = dmem_rdata;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state    <= IDLE;
            target   <= TARGET_IMEM0;
            waited   <= 1'b0;
            rb_ack   <= 1'b0;
            rb_rdata <= 32'd0;
        end else begin
            rb_ack   <= 1'b0;
            rb_rdata <= 32'd0;
            case (state)
                IDLE: begin
                    waited <= 1'b0;
                    if (hit) begin
                        state <= PENDING;
                        if (hit_dmem) begin
                            target <= TARGET_DMEM;
                        end else if (hit_imem1) begin
                            target <= TARGET_IMEM1;
                        end else begin
                            target <= TARGET_IMEM0;
                        end
                    end
                end

                PENDING: begin
                    if (issue) begin
                        if (request_we) begin
                            state  <= IDLE;
                            rb_ack <= 1'b1;
                        end else begin
                            state <= READ1;
                        end
                    end else begin
                        waited <= 1'b1;
                    end
                end

                READ1: begin
                    state <= READ2;
                end

                default: begin
                    state    <= IDLE;
                    rb_ack   <= 1'b1;
                    rb_rdata <= read_word;
                end
            endcase
        end
    end

endmodule
