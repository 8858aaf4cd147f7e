// ============================================================================
// adm_mcu_alu.v
// RV32I arithmetic, logic, shift and compare
// ============================================================================

module adm_mcu_alu (
    input  wire [31:0] a,
    input  wire [31:0] b,
    input  wire [3:0]  fn,

    output reg  [31:0] result,
    output wire [31:1] sum,
    output wire        equal,
    output wire        less,
    output wire        less_unsigned
);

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
    // Adder and compare
    // ------------------------------------------------------------------------

    wire        subtract = (fn == ALU_SUB) | (fn == ALU_SLT) | (fn == ALU_SLTU);
    wire [31:0] b_in     = subtract ? ~b : b;
    wire [32:0] total    = {1'b0, a} + {1'b0, b_in} + {32'd0, subtract};

    assign sum           = total[31:1];
    assign less_unsigned = ~total[32];
    assign less          = (a[31] != b[31]) ? a[31] : total[31];
    assign equal         = (a == b);

    // ------------------------------------------------------------------------
    // Shifts
    // ------------------------------------------------------------------------

    wire [4:0]  shamt       = b[4:0];
    wire [31:0] shift_left  = a << shamt;
    wire        fill        = (fn == ALU_SRA) & a[31];
    wire [31:0] shift_fill  = {32{fill}} & ~(32'hFFFF_FFFF >> shamt);
    wire [31:0] shift_right = (a >> shamt) | shift_fill;

    // ------------------------------------------------------------------------
    // Result select
    // ------------------------------------------------------------------------

    always @(*) begin
        case (fn)
            ALU_SLL:  result = shift_left;
            ALU_SLT:  result = {31'd0, less};
            ALU_SLTU: result = {31'd0, less_unsigned};
            ALU_XOR:  result = a ^ b;
            ALU_SRL:  result = shift_right;
            ALU_SRA:  result = shift_right;
            ALU_OR:   result = a | b;
            ALU_AND:  result = a & b;
            ALU_ADD:  result = total[31:0];
            ALU_SUB:  result = total[31:0];
            default:  result = total[31:0];
        endcase
    end

endmodule
