// ============================================================================
// reset_bridge.v  reset of one domain asserted on another's clock
// ============================================================================

module reset_bridge #(
    parameter STAGES = 2
) (
    input  wire clock,
    input  wire local_reset_n,
    input  wire remote_reset_n,
    output wire reset_n
);

    // The local reset belongs to this clock and acts at once. The remote one
    // is sampled, so it asserts and releases at an edge of this clock.
    reg [STAGES-1:0] pipe;

    always @(posedge clock or negedge local_reset_n)
        if (!local_reset_n)
            pipe <= {STAGES{1'b0}};
        else
            pipe <= {pipe[STAGES-2:0], remote_reset_n};

    assign reset_n = pipe[STAGES-1];

endmodule
