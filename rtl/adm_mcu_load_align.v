// ============================================================================
// adm_mcu_load_align.v
// Byte and halfword select for loads
// ============================================================================

module adm_mcu_load_align (
    input  wire [31:0] word,
    input  wire [1:0]  offset,
    input  wire [2:0]  funct3,
    output reg  [31:0] data
);

    reg  [7:0]  byte_value;
    wire [15:0] half_value = offset[1] ? word[31:16] : word[15:0];

    always @(*) begin
        case (offset)
            2'd0:    byte_value = word[7:0];
            2'd1:    byte_value = word[15:8];
            2'd2:    byte_value = word[23:16];
            default: byte_value = word[31:24];
        endcase
    end

    always @(*) begin
        case (funct3[1:0])
            2'b00:   data = {{24{byte_value[7] & ~funct3[2]}}, byte_value};
            2'b01:   data = {{16{half_value[15] & ~funct3[2]}}, half_value};
            default: data = word;
        endcase
    end

endmodule
