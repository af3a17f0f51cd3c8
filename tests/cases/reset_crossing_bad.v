// ============================================================================
// reset_crossing_bad.v  register cleared by the other domain's reset
// ============================================================================
module reset_crossing_bad (
    input  wire       board_reset_n,
    input  wire       slow_locked,
    input  wire       fast_clock,
    input  wire       slow_clock,
    input  wire [7:0] slow_word,
    input  wire       slow_strobe,
    output reg  [7:0] setting
);

    // ---- resets ----------------------------------------------------------------

    reg [2:0] fast_pipe;
    always @(posedge fast_clock or negedge board_reset_n)
        if (!board_reset_n) fast_pipe <= 3'b000;
        else                fast_pipe <= {fast_pipe[1:0], 1'b1};
    wire fast_reset_n = fast_pipe[2];

    wire slow_async_n = board_reset_n && slow_locked;
    reg [2:0] slow_pipe;
    always @(posedge slow_clock or negedge slow_async_n)
        if (!slow_async_n) slow_pipe <= 3'b000;
        else               slow_pipe <= {slow_pipe[1:0], 1'b1};
    wire slow_reset_n = slow_pipe[2];

    // The command register follows either reset, so a loss of slow_locked
    // clears it at any point of a fast clock cycle.
    wire master_async_n = fast_reset_n && slow_reset_n;
    reg [2:0] master_pipe;
    always @(posedge fast_clock or negedge master_async_n)
        if (!master_async_n) master_pipe <= 3'b000;
        else                 master_pipe <= {master_pipe[1:0], 1'b1};
    wire master_reset_n = master_pipe[2];

    // ---- slow side ---------------------------------------------------------------

    reg [7:0] captured;
    always @(posedge slow_clock)
        if (slow_strobe)
            captured <= slow_word;

    reg toggle;
    always @(posedge slow_clock or negedge slow_reset_n)
        if (!slow_reset_n)    toggle <= 1'b0;
        else if (slow_strobe) toggle <= !toggle;

    // ---- fast side ---------------------------------------------------------------

    reg [2:0] toggle_sync;
    always @(posedge fast_clock or negedge fast_reset_n)
        if (!fast_reset_n) toggle_sync <= 3'b000;
        else               toggle_sync <= {toggle_sync[1:0], toggle};

    reg [7:0] command;
    always @(posedge fast_clock or negedge master_reset_n)
        if (!master_reset_n)
            command <= 8'd0;
        else if (toggle_sync[2] != toggle_sync[1])
            command <= captured;

    always @(posedge fast_clock or negedge fast_reset_n)
        if (!fast_reset_n) setting <= 8'd0;
        else               setting <= command;

endmodule
