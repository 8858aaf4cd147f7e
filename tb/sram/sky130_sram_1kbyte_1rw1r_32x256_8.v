// ============================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.v
// Behavioural model of the 256 x 32 two-port SRAM macro
// ============================================================================

module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  wire              clk0,
    input  wire              csb0,
    input  wire              web0,
    input  wire [3:0]        wmask0,
    input  wire [7:0]        addr0,
    input  wire [31:0]       din0,
    output reg  [31:0]       dout0,
    input  wire              clk1,
    input  wire              csb1,
    input  wire [7:0]        addr1,
    output reg  [31:0]       dout1
);

    reg [31:0] memory [0:255];
    reg [31:0] merged;
    reg        csb0_q;
    reg        web0_q;
    reg [3:0]  wmask0_q;
    reg [7:0]  addr0_q;
    reg [31:0] din0_q;
    reg        csb1_q;
    reg [7:0]  addr1_q;

    // Input latches
    always @(posedge clk0) begin
        csb0_q   <= csb0;
        web0_q   <= web0;
        wmask0_q <= wmask0;
        addr0_q  <= addr0;
        din0_q   <= din0;
    end

    always @(posedge clk1) begin
        csb1_q  <= csb1;
        addr1_q <= addr1;
    end

    // Port 0 write or read after the falling edge
    always @(negedge clk0) begin
        if (!csb0_q) begin
            if (!web0_q) begin
                merged[7:0] = wmask0_q[0] ? din0_q[7:0] : memory[addr0_q][7:0];
                merged[15:8] = wmask0_q[1] ? din0_q[15:8] : memory[addr0_q][15:8];
                merged[23:16] = wmask0_q[2] ? din0_q[23:16] : memory[addr0_q][23:16];
                merged[31:24] = wmask0_q[3] ? din0_q[31:24] : memory[addr0_q][31:24];
                memory[addr0_q] <= merged;
            end else begin
                dout0 <= memory[addr0_q];
            end
        end
    end

    // Port 1 read after the falling edge
    // A write to the same word in this cycle is passed through, so the
    // result does not depend on the order of the two blocks.
    always @(negedge clk1) begin
        if (!csb1_q) begin
            if (!csb0_q && !web0_q && addr0_q == addr1_q) begin
                dout1[7:0] <= wmask0_q[0] ? din0_q[7:0] : memory[addr0_q][7:0];
                dout1[15:8] <= wmask0_q[1] ? din0_q[15:8] : memory[addr0_q][15:8];
                dout1[23:16] <= wmask0_q[2] ? din0_q[23:16] : memory[addr0_q][23:16];
                dout1[31:24] <= wmask0_q[3] ? din0_q[31:24] : memory[addr0_q][31:24];
            end else begin
                dout1 <= memory[addr1_q];
            end
        end
    end

endmodule
