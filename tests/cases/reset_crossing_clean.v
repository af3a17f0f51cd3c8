// ============================================================================
// reset_crossing_clean.v  other domain's reset taken through synchronizers
// ============================================================================
module reset_crossing_clean (
    input  wire       board_reset_n,
    input  wire       slow_locked,
    input  wire       fast_clock,
    input  wire       slow_clock,
    input  wire [7:0] slow_word,
    input  wire       slow_strobe,
    output reg  [7:0] setting,
    output wire [3:0] strobes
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

    // The slow reset reaches the command register as a synchronous clear.
    reg [1:0] abort_sync;
    always @(posedge fast_clock or negedge fast_reset_n)
        if (!fast_reset_n) abort_sync <= 2'b00;
        else               abort_sync <= {abort_sync[0], slow_reset_n};
    wire slow_running = abort_sync[1];

    // ---- slow side ---------------------------------------------------------------

    reg [7:0] captured;
    always @(posedge slow_clock)
        if (slow_strobe)
            captured <= slow_word;

    reg       toggle;
    reg [3:0] count;
    reg [3:0] count_gray;
    always @(posedge slow_clock or negedge slow_reset_n)
        if (!slow_reset_n) begin
            toggle     <= 1'b0;
            count      <= 4'd0;
            count_gray <= 4'd0;
        end else if (slow_strobe) begin
            toggle     <= !toggle;
            count      <= count + 4'd1;
            count_gray <= (count + 4'd1) ^ ((count + 4'd1) >> 1);
        end

    // ---- fast side ---------------------------------------------------------------

    reg [2:0] toggle_sync;
    always @(posedge fast_clock or negedge fast_reset_n)
        if (!fast_reset_n) toggle_sync <= 3'b000;
        else               toggle_sync <= {toggle_sync[1:0], toggle};

    // A reset moves every bit of the Gray count at once, so its
    // synchronizer is cleared with it.
    wire count_reset_n = fast_reset_n && slow_reset_n;
    reg [3:0] count_meta;
    reg [3:0] count_sync;
    always @(posedge fast_clock or negedge count_reset_n)
        if (!count_reset_n) begin
            count_meta <= 4'd0;
            count_sync <= 4'd0;
        end else begin
            count_meta <= count_gray;
            count_sync <= count_meta;
        end
    assign strobes = count_sync;

    reg [7:0] command;
    always @(posedge fast_clock or negedge fast_reset_n)
        if (!fast_reset_n)
            command <= 8'd0;
        else if (!slow_running)
            command <= 8'd0;
        else if (toggle_sync[2] != toggle_sync[1])
            command <= captured;

    reg [7:0] staging;
    always @(posedge fast_clock)
        staging <= command + 8'd1;

    always @(posedge fast_clock or negedge fast_reset_n)
        if (!fast_reset_n) setting <= 8'd0;
        else               setting <= staging;

endmodule
