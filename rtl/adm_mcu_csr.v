// ============================================================================
// adm_mcu_csr.v
// Machine-mode CSRs, trap entry and counters
// ============================================================================

module adm_mcu_csr (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,
    input  wire        irq_ext,

    input  wire        access_en,
    input  wire [11:0] access_addr,
    input  wire [1:0]  access_op,
    input  wire        access_write,
    input  wire [31:0] access_operand,
    output reg  [31:0] read_data,

    input  wire        trap_take,
    input  wire        trap_interrupt,
    input  wire [3:0]  trap_code,
    input  wire [31:2] trap_pc,
    input  wire [31:0] trap_value,
    input  wire        mret,
    input  wire        retire,

    output wire [31:0] trap_vector,
    output wire [31:0] return_pc,
    output wire        irq_pending
);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg        status_mie;
    reg        status_mpie;
    reg        enable_meie;
    reg [29:0] mtvec_base;
    reg [29:0] mepc_word;
    reg        mcause_interrupt;
    reg [3:0]  mcause_code;
    reg [31:0] mtval;
    reg [31:0] mscratch;
    reg [63:0] mcycle;
    reg [63:0] minstret;

    assign trap_vector = {mtvec_base, 2'b00};
    assign return_pc   = {mepc_word, 2'b00};
    assign irq_pending = irq_ext & enable_meie & status_mie;

    // ------------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------------

    // misa: MXL = 1 (32 bits), extension I
    always @(*) begin
        case (access_addr)
            12'h300: read_data = {19'd0, 2'b11, 3'd0, status_mpie, 3'd0, status_mie, 3'd0};
            12'h301: read_data = 32'h4000_0100;
            12'h304: read_data = {20'd0, enable_meie, 11'd0};
            12'h305: read_data = {mtvec_base, 2'b00};
            12'h340: read_data = mscratch;
            12'h341: read_data = {mepc_word, 2'b00};
            12'h342: read_data = {mcause_interrupt, 27'd0, mcause_code};
            12'h343: read_data = mtval;
            12'h344: read_data = {20'd0, irq_ext, 11'd0};
            12'hB00: read_data = mcycle[31:0];
            12'hB02: read_data = minstret[31:0];
            12'hB80: read_data = mcycle[63:32];
            12'hB82: read_data = minstret[63:32];
            default: read_data = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Write value
    // ------------------------------------------------------------------------

    reg [31:0] write_data;

    always @(*) begin
        case (access_op)
            2'b10:   write_data = read_data | access_operand;
            2'b11:   write_data = read_data & ~access_operand;
            default: write_data = access_operand;
        endcase
    end

    wire write = access_en & access_write;

    // ------------------------------------------------------------------------
    // Status, enables and trap registers
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_mie       <= 1'b0;
            status_mpie      <= 1'b0;
            enable_meie      <= 1'b0;
            mtvec_base       <= 30'd0;
            mepc_word        <= 30'd0;
            mcause_interrupt <= 1'b0;
            mcause_code      <= 4'd0;
            mtval            <= 32'd0;
            mscratch         <= 32'd0;
        end else if (!run) begin
            status_mie       <= 1'b0;
            status_mpie      <= 1'b0;
            enable_meie      <= 1'b0;
            mtvec_base       <= 30'd0;
            mepc_word        <= 30'd0;
            mcause_interrupt <= 1'b0;
            mcause_code      <= 4'd0;
            mtval            <= 32'd0;
            mscratch         <= 32'd0;
        end else if (trap_take) begin
            status_mie       <= 1'b0;
            status_mpie      <= status_mie;
            mepc_word        <= trap_pc;
            mcause_interrupt <= trap_interrupt;
            mcause_code      <= trap_code;
            mtval            <= trap_value;
        end else if (mret) begin
            status_mie  <= status_mpie;
            status_mpie <= 1'b1;
        end else if (write) begin
            case (access_addr)
                12'h300: begin
                    status_mie  <= write_data[3];
                    status_mpie <= write_data[7];
                end
                12'h304: enable_meie <= write_data[11];
                12'h305: mtvec_base <= write_data[31:2];
                12'h340: mscratch <= write_data;
                12'h341: mepc_word <= write_data[31:2];
                12'h342: begin
                    mcause_interrupt <= write_data[31];
                    mcause_code      <= write_data[3:0];
                end
                12'h343: mtval <= write_data;
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mcycle <= 64'd0;
        end else if (!run) begin
            mcycle <= 64'd0;
        end else if (write && access_addr == 12'hB00) begin
            mcycle[31:0] <= write_data;
        end else if (write && access_addr == 12'hB80) begin
            mcycle[63:32] <= write_data;
        end else begin
            mcycle <= mcycle + 64'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            minstret <= 64'd0;
        end else if (!run) begin
            minstret <= 64'd0;
        end else if (write && access_addr == 12'hB02) begin
            minstret[31:0] <= write_data;
        end else if (write && access_addr == 12'hB82) begin
            minstret[63:32] <= write_data;
        end else if (retire) begin
            minstret <= minstret + 64'd1;
        end
    end

endmodule
