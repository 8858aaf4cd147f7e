// ============================================================================
// adm_mcu_decode.v
// RV32I instruction decoder for the execute stage
// ============================================================================

module adm_mcu_decode (
    input  wire [31:0] instr,

    output reg  [31:0] imm,
    output reg  [3:0]  alu_fn,
    output reg         a_pc,
    output reg         a_zero,
    output reg         b_imm,
    output reg         link,
    output reg         rd_we,
    output reg         uses_rs1,
    output reg         uses_rs2,
    output reg         is_load,
    output reg         is_store,
    output reg         is_branch,
    output reg         is_jal,
    output reg         is_jalr,
    output reg         is_csr,
    output reg         is_mret,
    output reg         is_ecall,
    output reg         is_ebreak,
    output reg         is_fencei,
    output reg         illegal
);

    // ------------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------------

    localparam OP_LOAD   = 5'b00000;
    localparam OP_FENCE  = 5'b00011;
    localparam OP_IMM    = 5'b00100;
    localparam OP_AUIPC  = 5'b00101;
    localparam OP_STORE  = 5'b01000;
    localparam OP_REG    = 5'b01100;
    localparam OP_LUI    = 5'b01101;
    localparam OP_BRANCH = 5'b11000;
    localparam OP_JALR   = 5'b11001;
    localparam OP_JAL    = 5'b11011;
    localparam OP_SYSTEM = 5'b11100;

    localparam ALU_ADD  = 4'd0;
    localparam ALU_SUB  = 4'd1;
    localparam ALU_SLL  = 4'd2;
    localparam ALU_SLT  = 4'd3;
    localparam ALU_SLTU = 4'd4;
    localparam ALU_XOR  = 4'd5;
    localparam ALU_SRL  = 4'd6;
    localparam ALU_SRA  = 4'd7;
    localparam ALU_OR   = 4'd8;
    localparam ALU_AND  = 4'd9;

    // ------------------------------------------------------------------------
    // Fields
    // ------------------------------------------------------------------------

    wire [4:0]  opcode = instr[6:2];
    wire [2:0]  funct3 = instr[14:12];
    wire [6:0]  funct7 = instr[31:25];
    wire [4:0]  rd     = instr[11:7];
    wire [4:0]  rs1    = instr[19:15];
    wire [11:0] csr    = instr[31:20];

    wire [31:0] imm_i = {{20{instr[31]}}, instr[31:20]};
    wire [31:0] imm_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
    wire [31:0] imm_b = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
    wire [31:0] imm_u = {instr[31:12], 12'd0};
    wire [31:0] imm_j = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};

    // ------------------------------------------------------------------------
    // Implemented CSR addresses
    // ------------------------------------------------------------------------

    reg csr_known;

    always @(*) begin
        case (csr)
            12'h300,
            12'h301,
            12'h304,
            12'h305,
            12'h340,
            12'h341,
            12'h342,
            12'h343,
            12'h344,
            12'hB00,
            12'hB02,
            12'hB80,
            12'hB82,
            12'hF11,
            12'hF12,
            12'hF13,
            12'hF14: csr_known = 1'b1;
            default: csr_known = 1'b0;
        endcase
    end

    // CSRRS and CSRRC with rs1 = x0 (or a zero immediate) do not write
    wire csr_writes   = ~funct3[1] | (rs1 != 5'd0);
    wire csr_readonly = (csr[11:10] == 2'b11);

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    always @(*) begin
        imm       = imm_i;
        alu_fn    = ALU_ADD;
        a_pc      = 1'b0;
        a_zero    = 1'b0;
        b_imm     = 1'b0;
        link      = 1'b0;
        rd_we     = 1'b0;
        uses_rs1  = 1'b0;
        uses_rs2  = 1'b0;
        is_load   = 1'b0;
        is_store  = 1'b0;
        is_branch = 1'b0;
        is_jal    = 1'b0;
        is_jalr   = 1'b0;
        is_csr    = 1'b0;
        is_mret   = 1'b0;
        is_ecall  = 1'b0;
        is_ebreak = 1'b0;
        is_fencei = 1'b0;
        illegal   = 1'b0;

        case (opcode)
            OP_LUI: begin
                imm    = imm_u;
                a_zero = 1'b1;
                b_imm  = 1'b1;
                rd_we  = 1'b1;
            end

            OP_AUIPC: begin
                imm   = imm_u;
                a_pc  = 1'b1;
                b_imm = 1'b1;
                rd_we = 1'b1;
            end

            OP_JAL: begin
                imm    = imm_j;
                link   = 1'b1;
                rd_we  = 1'b1;
                is_jal = 1'b1;
            end

            OP_JALR: begin
                b_imm    = 1'b1;
                link     = 1'b1;
                rd_we    = 1'b1;
                uses_rs1 = 1'b1;
                is_jalr  = 1'b1;
                illegal  = (funct3 != 3'b000);
            end

            OP_BRANCH: begin
                imm       = imm_b;
                alu_fn    = ALU_SUB;
                uses_rs1  = 1'b1;
                uses_rs2  = 1'b1;
                is_branch = 1'b1;
                illegal   = (funct3[2:1] == 2'b01);
            end

            OP_LOAD: begin
                b_imm    = 1'b1;
                rd_we    = 1'b1;
                uses_rs1 = 1'b1;
                is_load  = 1'b1;
                illegal  = (funct3 == 3'b011) | (funct3[2:1] == 2'b11);
            end

            OP_STORE: begin
                imm      = imm_s;
                b_imm    = 1'b1;
                uses_rs1 = 1'b1;
                uses_rs2 = 1'b1;
                is_store = 1'b1;
                illegal  = (funct3[2] | (funct3[1:0] == 2'b11));
            end

            OP_IMM: begin
                b_imm    = 1'b1;
                rd_we    = 1'b1;
                uses_rs1 = 1'b1;
                case (funct3)
                    3'b000: alu_fn = ALU_ADD;
                    3'b010: alu_fn = ALU_SLT;
                    3'b011: alu_fn = ALU_SLTU;
                    3'b100: alu_fn = ALU_XOR;
                    3'b110: alu_fn = ALU_OR;
                    3'b111: alu_fn = ALU_AND;
                    3'b001: begin
                        alu_fn  = ALU_SLL;
                        illegal = (funct7 != 7'b0000000);
                    end
                    default: begin
                        alu_fn  = funct7[5] ? ALU_SRA : ALU_SRL;
                        illegal = ({funct7[6], funct7[4:0]} != 6'd0);
                    end
                endcase
            end

            OP_REG: begin
                rd_we    = 1'b1;
                uses_rs1 = 1'b1;
                uses_rs2 = 1'b1;
                illegal  = ({funct7[6], funct7[4:0]} != 6'd0) | (funct7[5] & (funct3 != 3'b000) & (funct3 != 3'b101));
                case (funct3)
                    3'b000:  alu_fn = funct7[5] ? ALU_SUB : ALU_ADD;
                    3'b001:  alu_fn = ALU_SLL;
                    3'b010:  alu_fn = ALU_SLT;
                    3'b011:  alu_fn = ALU_SLTU;
                    3'b100:  alu_fn = ALU_XOR;
                    3'b101:  alu_fn = funct7[5] ? ALU_SRA : ALU_SRL;
                    3'b110:  alu_fn = ALU_OR;
                    default: alu_fn = ALU_AND;
                endcase
            end

            OP_FENCE: begin
                is_fencei = (funct3 == 3'b001);
                illegal   = (funct3[2:1] != 2'b00);
            end

            OP_SYSTEM: begin
                if (funct3 == 3'b000) begin
                    case (instr[31:7])
                        25'h0000000: is_ecall = 1'b1;
                        25'h0002000: is_ebreak = 1'b1;
                        25'h0604000: is_mret = 1'b1;
                        25'h020A000: illegal = 1'b0;
                        default:     illegal = 1'b1;
                    endcase
                end else begin
                    rd_we    = 1'b1;
                    uses_rs1 = ~funct3[2];
                    is_csr   = 1'b1;
                    illegal  = (funct3 == 3'b100) | ~csr_known | (csr_readonly & csr_writes);
                end
            end

            default: begin
                illegal = 1'b1;
            end
        endcase

        if (instr[1:0] != 2'b11) begin
            illegal = 1'b1;
        end

        if (rd == 5'd0) begin
            rd_we = 1'b0;
        end
    end

endmodule
