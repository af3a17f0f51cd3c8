// ============================================================================
// constant_compares.v  constants on both sides of a comparison
// ============================================================================
module constant_compares (
    input  wire [3:0] level,
    input  wire [2:0] limit,
    output wire [5:0] direct,
    output reg  [3:0] looped
);

    assign direct = {4'd0 < level, 4'd1 <= level, 4'd3 < level,
                     level > 4'd0, level >= 4'd1, level < 4'd3};

    integer index;
    always @(*)
        for (index = 0; index < 4; index = index + 1)
            looped[index] = index[2:0] < limit;

endmodule
