// ============================================================================
// adm_ovh_ones.v
// Count of set bits in one byte
// ============================================================================

module adm_ovh_ones (
    input  wire [7:0] value,
    output wire [3:0] count
);

    wire [1:0] pair0 = {1'b0, value[0]} + {1'b0, value[1]};
    wire [1:0] pair1 = {1'b0, value[2]} + {1'b0, value[3]};
    wire [1:0] pair2 = {1'b0, value[4]} + {1'b0, value[5]};
    wire [1:0] pair3 = {1'b0, value[6]} + {1'b0, value[7]};

    wire [2:0] quad0 = {1'b0, pair0} + {1'b0, pair1};
    wire [2:0] quad1 = {1'b0, pair2} + {1'b0, pair3};

    assign count = {1'b0, quad0} + {1'b0, quad1};

endmodule
