// ============================================================================
// adm_mcu_regfile.v
// Integer register file in gated flops
// ============================================================================

module adm_mcu_regfile (
    input  wire        clk,
    input  wire        scan_en,

    input  wire        write_en,
    input  wire [4:0]  write_addr,
    input  wire [31:0] write_data,

    input  wire [4:0]  read_addr1,
    output wire [31:0] read_data1,
    input  wire [4:0]  read_addr2,
    output wire [31:0] read_data2
);

    wire [31:0] value [0:31];

    assign value[0] = 32'd0;

    // ------------------------------------------------------------------------
    // x1 to x31, one clock gate each
    // ------------------------------------------------------------------------

    genvar index;

    generate
        for (index = 1; index < 32; index = index + 1) begin : g_reg
            wire       gated_clk;
            reg [31:0] data;

            adm_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_en & (write_addr == index)),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            // No reset: the ISA leaves x1 to x31 undefined after reset
            always @(posedge gated_clk) begin
                data <= write_data;
            end

            assign value[index] = data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------

    assign read_data1 = value[read_addr1];
    assign read_data2 = value[read_addr2];

endmodule
