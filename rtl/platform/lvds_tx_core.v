// ============================================================================
// lvds_tx_core.v  weight FIFO, framer and 8b/10b line encoder
// ============================================================================

/* verilator lint_off PINCONNECTEMPTY */

module lvds_tx_core (
    // core side
    input  wire        clock,
    input  wire        reset_n,
    input  wire        weight_valid,
    output wire        weight_ready,
    input  wire [63:0] weight_data,
    input  wire        weight_sof,
    input  wire        weight_eof,
    output wire [15:0] frames_sent,
    output wire [15:0] underruns,
    output wire        tx_running,

    // tx side
    input  wire        tx_clock,
    /* verilator lint_off SYNCASYNCNET */
    input  wire        tx_reset_n,
    /* verilator lint_on SYNCASYNCNET */
    output reg  [3:0]  line_clock,
    output reg  [3:0]  line_frame,
    output reg  [15:0] line_data,
    output reg         line_running
);

    localparam [7:0] K28_1 = 8'h3C;
    localparam [7:0] K28_5 = 8'hBC;

    // line bit 'a' in bit 0
    localparam [9:0] K28_5_MINUS = 10'b0101111100;
    localparam [9:0] K28_5_PLUS  = 10'b1010000011;

    // Either reset clears both FIFO sides and the frame bookkeeping, each side
    // at an edge of its own clock. A tx reset reaches the core side through
    // core_side_reset_n, and the core side's reset reaches the tx side through
    // tx_reset_pipe below, so both sides are in reset together.
    /* verilator lint_off SYNCASYNCNET */
    wire core_side_reset_n;
    wire tx_run;
    /* verilator lint_on SYNCASYNCNET */

    reset_bridge core_side_reset (
        .clock          (clock),
        .local_reset_n  (reset_n),
        .remote_reset_n (tx_reset_n),
        .reset_n        (core_side_reset_n)
    );

    // ---- core side -----------------------------------------------------------

    reg  [1:0] core_reset_pipe;
    always @(posedge clock or negedge core_side_reset_n)
        if (!core_side_reset_n) core_reset_pipe <= 2'b00;
        else               core_reset_pipe <= {core_reset_pipe[0], 1'b1};
    wire core_run = core_reset_pipe[1];

    wire fifo_write_ready;

    // After a reset the rest of a frame already under way is discarded, so
    // the FIFO restarts on a start of frame.
    reg  discarding;
    wire word_accept = weight_valid && weight_ready;
    wire word_keep   = !discarding || weight_sof;
    assign weight_ready = core_run && fifo_write_ready;

    reg [7:0] frames_written;
    reg [7:0] frames_written_gray;

    always @(posedge clock or negedge core_side_reset_n)
        if (!core_side_reset_n) begin
            discarding          <= 1'b1;
            frames_written      <= 8'd0;
            frames_written_gray <= 8'd0;
        end else if (word_accept && word_keep) begin
            discarding <= 1'b0;
            if (weight_eof) begin
                frames_written      <= frames_written + 1'b1;
                frames_written_gray <= (frames_written + 1'b1) ^ ((frames_written + 1'b1) >> 1);
            end
        end

    wire        fifo_read_valid;
    reg         fifo_read_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [71:0] fifo_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    async_fifo #(
        .WIDTH         (72),
        .ADDRESS_WIDTH (9)
    ) weight_fifo (
        .write_clock   (clock),
        .write_reset_n (core_side_reset_n),
        .write_valid   (weight_valid && core_run && word_keep),
        .write_ready   (fifo_write_ready),
        .write_room    (),
        .write_data    ({6'd0, weight_eof, weight_sof, weight_data}),
        .read_clock    (tx_clock),
        .read_reset_n  (tx_run),
        .read_valid    (fifo_read_valid),
        .read_ready    (fifo_read_ready),
        .read_data     (fifo_read_data)
    );

    // ---- framer reset and frame count crossing ----------------------------------
    // Only the tx reset clears the line timing, encoders and serializer, so a
    // core reset leaves idle code on the line and ends a frame under way
    // early. The core reset reaches the tx side through this synchronizer,
    // as a synchronous clear of the framer and at a tx edge for the FIFO's
    // read side and the counts, so the encoders never sample a change
    // inside a tx cycle.

    reg [1:0] tx_reset_pipe;
    always @(posedge tx_clock or negedge tx_reset_n)
        if (!tx_reset_n) tx_reset_pipe <= 2'b00;
        else             tx_reset_pipe <= {tx_reset_pipe[0], core_side_reset_n};
    assign tx_run = tx_reset_pipe[1];

    reg [7:0] frames_written_meta;
    reg [7:0] frames_written_sync;
    always @(posedge tx_clock or negedge tx_run)
        if (!tx_run) begin
            frames_written_meta <= 8'd0;
            frames_written_sync <= 8'd0;
        end else begin
            frames_written_meta <= frames_written_gray;
            frames_written_sync <= frames_written_meta;
        end

    function [7:0] gray_to_binary;
        input [7:0] gray;
        integer i;
        begin
            gray_to_binary[7] = gray[7];
            for (i = 6; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
        end
    endfunction

    // ---- line timing -----------------------------------------------------------
    // A 64-bit word takes one period of five tx cycles: two symbol times,
    // bits [63:32] first, lane j carrying byte j of each half. The first
    // cycle out of reset is phase 1, which loads the serializer with the
    // reset symbols, and the output gearing leaves reset with it.

    reg [2:0] phase;
    reg       take_phase;
    always @(posedge tx_clock or negedge tx_reset_n)
        if (!tx_reset_n) begin
            phase        <= 3'd1;
            take_phase   <= 1'b0;
            line_running <= 1'b0;
        end else begin
            phase        <= (phase == 3'd4) ? 3'd0 : phase + 1'b1;
            take_phase   <= (phase == 3'd4);
            line_running <= 1'b1;
        end

    // ---- framer --------------------------------------------------------------

    reg  [7:0]  frames_started;
    reg         in_frame;
    reg         sending;
    reg         first_symbol;
    reg  [63:0] word;
    reg  [15:0] frames_sent_count;
    reg  [15:0] underrun_count;

    // The block RAM output is slow, so the head word is registered once
    // more. A word is taken at most every five cycles, which leaves time for
    // the copy to follow the FIFO.
    reg  [65:0] head_word;
    reg         head_valid;
    always @(posedge tx_clock or negedge tx_reset_n)
        if (!tx_reset_n) begin
            head_word  <= 66'd0;
            head_valid <= 1'b0;
        end else begin
            head_word  <= fifo_read_data[65:0];
            head_valid <= fifo_read_valid && !fifo_read_ready;
        end

    // A whole frame waits when more frames were written than started. Both
    // steps are registered. frames_started moves only in phase 0, so the
    // flag is current again by the next phase 0, and a frame written just
    // before it waits one period longer.
    reg  [7:0]  frames_written_count;
    reg         frame_waiting;
    always @(posedge tx_clock or negedge tx_run)
        if (!tx_run) frames_written_count <= 8'd0;
        else               frames_written_count <= gray_to_binary(frames_written_sync);

    wire        word_sof      = head_word[64];
    wire        word_eof      = head_word[65];
    wire        frame_opens   = !in_frame && frame_waiting && head_valid && word_sof;
    wire        stray_word    = !in_frame && frame_waiting && head_valid && !word_sof;
    wire        word_taken    = frame_opens || (in_frame && head_valid);

    // The counter steps come from registers, so no counter sits behind the
    // framer's decisions. take_phase is high in phase 0.
    reg         sent_event;
    reg         underrun_event;

    always @(posedge tx_clock or negedge tx_reset_n)
        if (!tx_reset_n) begin
            frames_started    <= 8'd0;
            in_frame          <= 1'b0;
            sending           <= 1'b0;
            first_symbol      <= 1'b0;
            word              <= 64'd0;
            fifo_read_ready   <= 1'b0;
            frames_sent_count <= 16'd0;
            underrun_count    <= 16'd0;
            frame_waiting     <= 1'b0;
            sent_event        <= 1'b0;
            underrun_event    <= 1'b0;
        end else if (!tx_run) begin
            frames_started    <= 8'd0;
            in_frame          <= 1'b0;
            sending           <= 1'b0;
            first_symbol      <= 1'b0;
            word              <= 64'd0;
            fifo_read_ready   <= 1'b0;
            frames_sent_count <= 16'd0;
            underrun_count    <= 16'd0;
            frame_waiting     <= 1'b0;
            sent_event        <= 1'b0;
            underrun_event    <= 1'b0;
        end else begin
            fifo_read_ready <= 1'b0;
            frame_waiting   <= (frames_written_count != frames_started);
            sent_event      <= take_phase && word_taken && word_eof;
            underrun_event  <= take_phase && !word_taken && in_frame;

            if (sent_event)
                frames_sent_count <= frames_sent_count + 1'b1;
            if (underrun_event)
                underrun_count <= underrun_count + 1'b1;

            if (take_phase) begin
                sending      <= 1'b0;
                first_symbol <= frame_opens;
                if (word_taken) begin
                    word            <= head_word[63:0];
                    fifo_read_ready <= 1'b1;
                    sending         <= 1'b1;
                    in_frame        <= !word_eof;
                    if (frame_opens)
                        frames_started <= frames_started + 1'b1;
                end else if (in_frame) begin
                    // Never expected with whole frames queued. The data lanes
                    // go idle, which ends the frame early at the receiver.
                    in_frame <= 1'b0;
                end else if (stray_word) begin
                    fifo_read_ready <= 1'b1;
                end
            end
        end

    // ---- encoders ----------------------------------------------------------------
    // Per lane, in phases of the period:
    //   1  first lookup stage of both bytes (the second moves up in 2)
    //   2  second lookup stage of the first    3  of the second
    //   3  first encoded at both disparities   4  second
    //   4  running disparity picks the first   0  the second
    // The running disparity loop is a select, and the pair enters the
    // shifter in phase 1. The reset symbols are K28.5 at RD- and then RD+,
    // which leaves the running disparity at its reset value.

    reg  [9:0]  symbol_0 [0:4];
    reg  [9:0]  symbol_1 [0:4];

    genvar lane;
    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : encode
            reg  [25:0] split_first;
            reg  [25:0] split_second;
            reg  [14:0] entry;
            reg  [9:0]  symbol_minus;
            reg  [9:0]  symbol_plus;
            reg         disparity_minus;
            reg         disparity_plus;
            reg         disparity;
            wire [7:0]  byte_first;
            wire [7:0]  byte_second;
            wire        control;
            wire [25:0] looked_up_first;
            wire [25:0] looked_up_second;
            wire [14:0] looked_up;
            wire [9:0]  encoded_minus;
            wire [9:0]  encoded_plus;
            wire        encoded_disparity_minus;
            wire        encoded_disparity_plus;

            // Both bytes pass the first stage in phase 1. split_first holds
            // the first in phase 2 and the second in phase 3, so the second
            // stage needs no select.
            if (lane < 4) begin : source
                assign byte_first  = sending ? word[32 + 8*(lane%4) +: 8] : K28_5;
                assign byte_second = sending ? word[8*(lane%4) +: 8]      : K28_5;
                assign control     = !sending;
            end else begin : source
                assign byte_first  = (sending && first_symbol) ? K28_1 : K28_5;
                assign byte_second = K28_5;
                assign control     = 1'b1;
            end

            enc8b10b_lookup_split split_first_byte (
                .data    (byte_first),
                .control (control),
                .split   (looked_up_first)
            );

            enc8b10b_lookup_split split_second_byte (
                .data    (byte_second),
                .control (control),
                .split   (looked_up_second)
            );

            enc8b10b_lookup_join lookup (
                .split (split_first),
                .entry (looked_up)
            );

            enc8b10b_apply apply_minus (
                .entry         (entry),
                .disparity_in  (1'b0),
                .symbol        (encoded_minus),
                .disparity_out (encoded_disparity_minus)
            );

            enc8b10b_apply apply_plus (
                .entry         (entry),
                .disparity_in  (1'b1),
                .symbol        (encoded_plus),
                .disparity_out (encoded_disparity_plus)
            );

            always @(posedge tx_clock or negedge tx_reset_n)
                if (!tx_reset_n) begin
                    split_first     <= 26'd0;
                    split_second    <= 26'd0;
                    entry           <= 15'd0;
                    symbol_minus    <= 10'd0;
                    symbol_plus     <= 10'd0;
                    disparity_minus <= 1'b0;
                    disparity_plus  <= 1'b0;
                    disparity       <= 1'b0;
                    symbol_0[lane]  <= K28_5_MINUS;
                    symbol_1[lane]  <= K28_5_PLUS;
                end else begin
                    if (phase == 3'd1) begin
                        split_first  <= looked_up_first;
                        split_second <= looked_up_second;
                    end
                    if (phase == 3'd2)
                        split_first <= split_second;
                    if (phase == 3'd2 || phase == 3'd3)
                        entry <= looked_up;
                    if (phase == 3'd3 || phase == 3'd4) begin
                        symbol_minus    <= encoded_minus;
                        symbol_plus     <= encoded_plus;
                        disparity_minus <= encoded_disparity_minus;
                        disparity_plus  <= encoded_disparity_plus;
                    end
                    if (phase == 3'd4 || phase == 3'd0)
                        disparity <= disparity ? disparity_plus : disparity_minus;
                    if (phase == 3'd4)
                        symbol_0[lane] <= disparity ? symbol_plus : symbol_minus;
                    if (phase == 3'd0)
                        symbol_1[lane] <= disparity ? symbol_plus : symbol_minus;
                end
        end
    endgenerate

    // ---- serializer --------------------------------------------------------------
    // Four bits per tx cycle, bit 0 leaves first (ODDRX2F D0).

    reg [15:0] shift [0:4];
    integer    index;

    always @(posedge tx_clock or negedge tx_reset_n)
        if (!tx_reset_n) begin
            for (index = 0; index < 5; index = index + 1)
                shift[index] <= 16'd0;
            line_data  <= 16'd0;
            line_frame <= 4'd0;
            line_clock <= 4'b0101;
        end else begin
            line_clock <= 4'b0101;
            for (index = 0; index < 5; index = index + 1) begin
                if (phase == 3'd1)
                    shift[index] <= {symbol_1[index], symbol_0[index][9:4]};
                else
                    shift[index] <= {4'd0, shift[index][15:4]};
            end
            for (index = 0; index < 4; index = index + 1)
                line_data[4*index +: 4] <= (phase == 3'd1) ? symbol_0[index][3:0] : shift[index][3:0];
            line_frame <= (phase == 3'd1) ? symbol_0[4][3:0] : shift[4][3:0];
        end

    // ---- status to core ----------------------------------------------------------

    reg [15:0] sent_gray;
    reg [15:0] underrun_gray;
    always @(posedge tx_clock or negedge tx_run)
        if (!tx_run) begin
            sent_gray     <= 16'd0;
            underrun_gray <= 16'd0;
        end else begin
            sent_gray     <= frames_sent_count ^ (frames_sent_count >> 1);
            underrun_gray <= underrun_count ^ (underrun_count >> 1);
        end

    reg [15:0] sent_meta, sent_sync, underrun_meta, underrun_sync;
    reg [1:0]  running_pipe;
    always @(posedge clock or negedge core_side_reset_n)
        if (!core_side_reset_n) begin
            sent_meta     <= 16'd0;
            sent_sync     <= 16'd0;
            underrun_meta <= 16'd0;
            underrun_sync <= 16'd0;
            running_pipe  <= 2'b00;
        end else begin
            sent_meta     <= sent_gray;
            sent_sync     <= sent_meta;
            underrun_meta <= underrun_gray;
            underrun_sync <= underrun_meta;
            running_pipe  <= {running_pipe[0], tx_run};
        end

    function [15:0] gray16_to_binary;
        input [15:0] gray;
        integer i;
        begin
            gray16_to_binary[15] = gray[15];
            for (i = 14; i >= 0; i = i - 1)
                gray16_to_binary[i] = gray16_to_binary[i+1] ^ gray[i];
        end
    endfunction

    assign frames_sent = gray16_to_binary(sent_sync);
    assign underruns   = gray16_to_binary(underrun_sync);
    assign tx_running  = running_pipe[1];

endmodule
