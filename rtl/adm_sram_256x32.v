// ============================================================================
// adm_sram_256x32.v
// 256 x 32 single-port use of the two-port SRAM
// ============================================================================

module adm_sram_256x32 (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        port0_en,
    input  wire        port0_we,
    input  wire [3:0]  port0_mask,
    input  wire [7:0]  port0_addr,
    input  wire [31:0] port0_wdata,
    output reg  [31:0] port0_rdata
);

    wire [31:0] macro_dout0;
    wire [31:0] macro_dout1;
    reg         port0_pending;

    // Port 1 is not used: held deselected
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~port0_en),
        .web0   (~port0_we),
        .wmask0 (port0_mask),
        .addr0  (port0_addr),
        .din0   (port0_wdata),
        .dout0  (macro_dout0),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  (macro_dout1)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port0_pending <= 1'b0;
        end else begin
            port0_pending <= port0_en & ~port0_we;
        end
    end

    always @(posedge clk) begin
        if (port0_pending) begin
            port0_rdata <= macro_dout0;
        end
    end

endmodule
