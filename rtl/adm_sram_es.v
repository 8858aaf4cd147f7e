// ============================================================================
// adm_sram_es.v
// Elastic store, 1024 x 8, write port and read port
// ============================================================================

module adm_sram_es (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       write_en,
    input  wire [9:0] write_addr,
    input  wire [7:0] write_data,

    input  wire       read_en,
    input  wire [9:0] read_addr,
    output reg  [7:0] read_data
);

    wire [7:0] macro_dout0;
    wire [7:0] macro_dout1;
    reg        read_pending;

    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0   (clk),
        .csb0   (~write_en),
        .web0   (1'b0),
        .wmask0 (1'b1),
        .addr0  (write_addr),
        .din0   (write_data),
        .dout0  (macro_dout0),
        .clk1   (clk),
        .csb1   (~read_en),
        .addr1  (read_addr),
        .dout1  (macro_dout1)
    );

    // Read data capture
    // The macro drives dout after the falling edge, so the flop beside it
    // takes it at the next rising edge with no logic in between.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_en;
        end
    end

    always @(posedge clk) begin
        if (read_pending) begin
            read_data <= macro_dout1;
        end
    end

endmodule
