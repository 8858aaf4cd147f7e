// ============================================================================
// adm_sram_512x32.v
// 512 x 32 two-port SRAM with byte mask
// ============================================================================

module adm_sram_512x32 (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        port0_en,
    input  wire        port0_we,
    input  wire [3:0]  port0_mask,
    input  wire [8:0]  port0_addr,
    input  wire [31:0] port0_wdata,
    output reg  [31:0] port0_rdata,

    input  wire        port1_en,
    input  wire [8:0]  port1_addr,
    output reg  [31:0] port1_rdata
);

    wire [31:0] macro_dout0;
    wire [31:0] macro_dout1;
    reg         port0_pending;
    reg         port1_pending;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~port0_en),
        .web0   (~port0_we),
        .wmask0 (port0_mask),
        .addr0  (port0_addr),
        .din0   (port0_wdata),
        .dout0  (macro_dout0),
        .clk1   (clk),
        .csb1   (~port1_en),
        .addr1  (port1_addr),
        .dout1  (macro_dout1)
    );

    // Read data capture beside the macro
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port0_pending <= 1'b0;
            port1_pending <= 1'b0;
        end else begin
            port0_pending <= port0_en & ~port0_we;
            port1_pending <= port1_en;
        end
    end

    always @(posedge clk) begin
        if (port0_pending) begin
            port0_rdata <= macro_dout0;
        end
    end

    always @(posedge clk) begin
        if (port1_pending) begin
            port1_rdata <= macro_dout1;
        end
    end

endmodule
