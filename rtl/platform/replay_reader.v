// ============================================================================
// replay_reader.v  replay list frames from HyperRAM slots
// ============================================================================
module replay_reader (
    input  wire         clock,
    input  wire         reset_n,

    // ---- subsystem ---------------------------------------------------------
    input  wire         replay_selected,
    input  wire         capture_free,
    output reg          replay_valid,
    input  wire         replay_ready,
    output reg  [287:0] replay_word,

    // ---- HyperRAM requester ------------------------------------------------
    output reg          req_valid,
    input  wire         req_ready,
    output wire         req_write,
    output reg  [20:0]  req_address,
    output reg  [7:0]   req_length,
    output wire         wr_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         wr_ready,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]  wr_data,
    input  wire         rd_valid,
    input  wire [31:0]  rd_data,
    input  wire         req_done,
    input  wire         req_error,

    // ---- slot hold ---------------------------------------------------------
    output wire         replay_hold_request,
    output wire [7:0]   replay_hold_slot,
    input  wire         replay_hold_grant,

    // ---- replay list -------------------------------------------------------
    input  wire         replay_run,
    input  wire         replay_loop,
    input  wire [6:0]   replay_length,
    input  wire [12:0]  replay_samples,
    output reg  [5:0]   replay_index,
    input  wire [7:0]   replay_slot,
    output reg          replay_sent,
    output reg          replay_torn,
    output reg          replay_end
);

    localparam [2:0] IDLE   = 3'd0,
                     SELECT = 3'd1,
                     LATCH  = 3'd2,
                     READ   = 3'd3,
                     SEND   = 3'd4,
                     ABORT  = 3'd5,
                     FINISH = 3'd6;

    localparam SOF       = 260,
               EOF       = 261,
               ABORT_BIT = 262,
               SLOT      = 263;

    assign req_write = 1'b0;
    assign wr_valid  = 1'b0;
    assign wr_data   = 32'd0;

    // ---- frame control -----------------------------------------------------
    // The slot is taken two cycles after the index settles, so the list may
    // answer combinationally or from a register.
    reg  [2:0]  state;
    reg  [7:0]  slot;
    reg  [13:0] total;
    reg  [13:0] requested;
    reg  [13:0] sent_samples;
    reg         reading;
    reg         holding;
    reg  [9:0]  fifo_count;
    reg  [8:0]  arriving;

    // Slot s starts at word 11,008 s, which is page 43 s of 256 words. The
    // product comes from a multiplier block, and only the page is added.
    wire [12:0] slot_page  = {5'd0, slot} * 13'd43;
    wire [13:0] remaining  = total - requested;
    wire [8:0]  burst      = remaining >= 14'd256 ? 9'd256 : remaining[8:0];
    wire [7:0]  burst_last = burst[7:0] - 8'd1;
    wire        room       = {1'b0, fifo_count} + {2'd0, arriving} + {2'd0, burst} <= 11'd512;
    wire        frame_sent = state == SEND && sent_samples == total && !replay_valid;
    wire        last_entry = {1'b0, replay_index} + 7'd1 >= replay_length;
    wire        packing    = state == READ || state == SEND;
    wire        landing;

    // A failed read tears the frame: the words already sent are followed by
    // an abort word, and the frame is not counted as sent.
    reg         word_load;
    wire        abort_load = state == ABORT && !landing && !word_load &&
                             (!replay_valid || replay_ready) && sent_samples != 14'd0;
    wire        abort_skip = state == ABORT && !landing && !word_load && !replay_valid &&
                             sent_samples == 14'd0;
    wire        frame_over = frame_sent || abort_skip || (state == FINISH && !replay_valid);

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            state        <= IDLE;
            slot         <= 8'd0;
            total        <= 14'd0;
            requested    <= 14'd0;
            reading      <= 1'b0;
            holding      <= 1'b0;
            req_valid    <= 1'b0;
            req_address  <= 21'd0;
            req_length   <= 8'd0;
            arriving     <= 9'd0;
            replay_index <= 6'd0;
            replay_sent  <= 1'b0;
            replay_torn  <= 1'b0;
            replay_end   <= 1'b0;
        end else begin
            replay_sent <= 1'b0;
            replay_torn <= abort_load;
            replay_end  <= 1'b0;
            arriving    <= arriving - {8'd0, rd_valid};

            case (state)
                // The run flag falls one cycle after replay_end, so that
                // cycle starts nothing.
                IDLE:
                    if (replay_run && replay_selected && capture_free && !replay_end)
                        state <= SELECT;
                SELECT:
                    state <= LATCH;
                LATCH: begin
                    state     <= READ;
                    slot      <= replay_slot;
                    total     <= {1'b0, replay_samples} + 14'd1;
                    requested <= 14'd0;
                    holding   <= 1'b1;
                end
                READ: begin
                    if (!reading && replay_hold_grant && room && remaining != 14'd0) begin
                        reading     <= 1'b1;
                        req_valid   <= 1'b1;
                        req_address <= {slot_page + {7'd0, requested[13:8]}, requested[7:0]};
                        req_length  <= burst_last;
                        requested   <= requested + {5'd0, burst};
                        arriving    <= arriving + burst - {8'd0, rd_valid};
                    end
                    if (req_valid && req_ready)
                        req_valid <= 1'b0;
                    if (req_done) begin
                        reading <= 1'b0;
                        if (req_error) begin
                            holding <= 1'b0;
                            state   <= ABORT;
                        end else if (remaining == 14'd0) begin
                            holding <= 1'b0;
                            state   <= SEND;
                        end
                    end
                end
                ABORT:
                    if (abort_load)
                        state <= FINISH;
                default:
                    ;
            endcase

            // A stopped list whose length has been set at or below its kept
            // index starts again at entry 0, because the start check covers
            // only the entries below the length.
            if (state == IDLE && !replay_run && {1'b0, replay_index} >= replay_length)
                replay_index <= 6'd0;

            if (frame_over) begin
                state       <= IDLE;
                replay_sent <= frame_sent;
                if (last_entry) begin
                    replay_index <= 6'd0;
                    replay_end   <= !replay_loop;
                end else
                    replay_index <= replay_index + 6'd1;
            end
        end

    assign replay_hold_request = holding;
    assign replay_hold_slot    = slot;

    // ---- sample queue ------------------------------------------------------
    // Read data cannot wait, so a burst is requested only when the queue
    // has room for all of it.
    reg  [31:0] fifo_memory [0:511];
    reg  [8:0]  fifo_write;
    reg  [8:0]  fifo_read;
    reg  [31:0] fifo_data;
    wire        fifo_pop;

    always @(posedge clock) begin
        if (rd_valid)
            fifo_memory[fifo_write] <= rd_data;
        if (fifo_pop)
            fifo_data <= fifo_memory[fifo_read];
    end

    // Read data has all arrived when a failed request completes, so the
    // queue is emptied at once.
    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            fifo_write <= 9'd0;
            fifo_read  <= 9'd0;
            fifo_count <= 10'd0;
        end else if (state == ABORT) begin
            fifo_read  <= fifo_write;
            fifo_count <= 10'd0;
        end else begin
            if (rd_valid)
                fifo_write <= fifo_write + 9'd1;
            if (fifo_pop)
                fifo_read <= fifo_read + 9'd1;
            if (rd_valid != fifo_pop)
                fifo_count <= fifo_count + {{9{fifo_pop}}, 1'b1};
        end

    // ---- word packing ------------------------------------------------------
    // Eight samples a word, fewer in the last one. The sof word carries the
    // slot number so the solve's record finds its slot.
    reg  [255:0] assembly;
    reg  [3:0]   position;
    reg          landed;
    reg  [2:0]   landing_position;
    reg          first_word;

    wire [13:0] left        = total - sent_samples;
    wire [3:0]  word_target = left >= 14'd8 ? 4'd8 : left[3:0];
    wire        last_word   = left == {10'd0, word_target};
    wire        word_full   = packing && position == word_target && word_target != 4'd0;

    // The load is decided a cycle ahead and held in word_load, which drives
    // both this control and the 288 enables of replay_word, so no path
    // leaves the control for the word register and comes back. The decision
    // is taken while the last sample lands, so an unstalled word loads in
    // the same cycle as before. A free output register stays free into the
    // load cycle, because only word_load or abort_load fill it.
    //
    // The word that completes the frame waits for the req_done of the last
    // read, because an error flag comes a few cycles after the last data.
    // Sent earlier, it would close the frame in the capture writer before
    // the abort could tear it.
    wire        load_next   = word_full && !word_load && (!replay_valid || replay_ready) &&
                              (state == SEND || !last_word);

    assign landing  = landed;
    assign fifo_pop = packing && fifo_count != 10'd0 && position < word_target;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            position     <= 4'd0;
            landed       <= 1'b0;
            sent_samples <= 14'd0;
            first_word   <= 1'b1;
            word_load    <= 1'b0;
            replay_valid <= 1'b0;
        end else begin
            landed    <= fifo_pop;
            word_load <= load_next;
            if (state == LATCH) begin
                sent_samples <= 14'd0;
                first_word   <= 1'b1;
                position     <= 4'd0;
            end else if (word_load) begin
                position     <= 4'd0;
                sent_samples <= sent_samples + {10'd0, word_target};
                first_word   <= 1'b0;
            end else if (state == ABORT) begin
                position     <= 4'd0;
            end else if (fifo_pop)
                position <= position + 4'd1;
            if (word_load || abort_load)
                replay_valid <= 1'b1;
            else if (replay_ready)
                replay_valid <= 1'b0;
        end

    // Each sample lane has its own enable, so the lane select sits on the
    // flip-flop enables rather than in a multiplexer on every bit.
    integer lane;

    always @(posedge clock) begin
        landing_position <= position[2:0];
        for (lane = 0; lane < 8; lane = lane + 1)
            if (landing && landing_position == lane[2:0])
                assembly[32*lane +: 32] <= fifo_data;
        if (word_load) begin
            replay_word                <= 288'd0;
            replay_word[255:0]         <= assembly;
            replay_word[259:256]       <= word_target - 4'd1;
            replay_word[SOF]           <= first_word;
            replay_word[EOF]           <= last_word;
            replay_word[SLOT +: 8]     <= first_word ? slot : 8'd0;
        end
        if (abort_load) begin
            replay_word            <= 288'd0;
            replay_word[ABORT_BIT] <= 1'b1;
        end
    end

endmodule
