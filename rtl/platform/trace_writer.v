// ============================================================================
// trace_writer.v  matrix copies and solve records into HyperRAM slots
// ============================================================================
module trace_writer (
    input  wire        clock,
    input  wire        reset_n,

    // ---- subsystem trace port ----------------------------------------------
    input  wire        trace_valid,
    output reg         trace_ready,
    input  wire [2:0]  trace_tag,
    input  wire [63:0] trace_data,
    output wire        trace_copy_allow,

    // ---- weight stream tap -------------------------------------------------
    input  wire        weight_valid,
    input  wire        weight_ready,
    input  wire [63:0] weight_data,
    input  wire        weight_sof,
    input  wire        weight_eof,
    input  wire        weight_traced,
    output wire        weight_allow,

    // ---- HyperRAM requester ------------------------------------------------
    output reg         req_valid,
    input  wire        req_ready,
    output wire        req_write,
    output reg  [20:0] req_address,
    output reg  [7:0]  req_length,
    output wire        req_urgent,
    output wire        wr_valid,
    input  wire        wr_ready,
    output wire [31:0] wr_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        rd_valid,
    input  wire [31:0] rd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        req_done,
    input  wire        req_error,

    // ---- slot holds --------------------------------------------------------
    output wire        copy_hold_request,
    output wire [7:0]  copy_hold_slot,
    input  wire        copy_hold_grant,
    output wire        record_hold_request,
    output wire [7:0]  record_hold_slot,
    input  wire        record_hold_grant,

    // ---- ring --------------------------------------------------------------
    input  wire [7:0]  ring_slot,
    input  wire        trace_ready_cfg,
    output reg         ring_advance,
    output reg         copy_skipped,
    output reg         record_done
);

    localparam [2:0] TAG_COPY_START  = 3'd0,
                     TAG_SAMPLES     = 3'd1,
                     TAG_COPY_END    = 3'd2,
                     TAG_SOLVE_START = 3'd3,
                     TAG_R_ENTRY     = 3'd4;

    localparam [13:0] STATUS_OFFSET = 14'd8192;
    localparam [13:0] R_OFFSET      = 14'd8200;
    localparam [13:0] WEIGHT_OFFSET = 14'd10024;
    localparam [7:0]  LAST_SLOT     = 8'd189;

    // Bursts in entries of two words. R goes once 16 entries are queued,
    // so at most 28 are left when the weights come, and they go in one
    // burst. The weights come about as fast as the HyperRAM writes them, so
    // they go in the longest bursts.
    localparam [8:0] MATRIX_BURST = 9'd128;
    localparam [9:0] ENTRY_START  = 10'd16;
    localparam [9:0] ENTRY_BURST  = 10'd64;
    localparam [9:0] WEIGHT_BURST = 10'd128;

    wire trace_take  = trace_valid && trace_ready;
    wire weight_take = weight_valid && weight_ready;
    wire status_accepted;

    // ---- slot pages ----------------------------------------------------------
    // Slot s starts at word 11,008 s, which is page 43 s of 256 words. A copy
    // start and a solve start never share a cycle, so one multiplier block
    // serves both, and an address adds only its page.
    wire [8:0]  table_next;
    wire        copied   = trace_data[63];
    wire [7:0]  tag_slot = trace_data[62:55];
    wire [7:0]  page_slot = trace_tag == TAG_COPY_START ? ring_slot :
                            copied ? table_next[7:0] : tag_slot;
    wire [12:0] slot_page = {5'd0, page_slot} * 13'd43;

    // ---- copy and ring -----------------------------------------------------
    // Each copy's slot waits in a table of two until its solve starts, because
    // the next matrix can be copied while the engine still waits for the
    // weight port.
    localparam [1:0] COPY_IDLE   = 2'd0,
                     COPY_ACTIVE = 2'd1,
                     COPY_FLUSH  = 2'd2;

    reg  [1:0]  copy_state;
    reg         copy_valid;
    reg  [7:0]  copy_slot;
    reg  [12:0] copy_page;
    reg  [12:0] copy_written;
    reg         copy_cleared;
    reg         copy_entry;
    reg  [8:0]  table_entry [0:1];
    reg         table_head;
    reg  [1:0]  table_count;
    wire        copy_failed;

    wire copy_begin = trace_take && trace_tag == TAG_COPY_START;
    wire copy_end   = trace_take && trace_tag == TAG_COPY_END;
    wire matrix_push;
    wire matrix_idle;
    wire table_pop;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            copy_state   <= COPY_IDLE;
            copy_valid   <= 1'b0;
            copy_slot    <= 8'd0;
            copy_page    <= 13'd0;
            table_head   <= 1'b0;
            table_count  <= 2'd0;
            ring_advance <= 1'b0;
            copy_skipped <= 1'b0;
        end else begin
            ring_advance <= copy_begin && trace_ready_cfg;
            copy_skipped <= copy_begin && !trace_ready_cfg;
            if (copy_failed)
                copy_valid <= 1'b0;
            if (table_pop)
                table_head <= !table_head;
            table_count <= table_count + {1'b0, copy_begin} - {1'b0, table_pop};

            case (copy_state)
                COPY_IDLE:
                    if (copy_begin) begin
                        copy_state <= COPY_ACTIVE;
                        copy_valid <= trace_ready_cfg;
                        copy_slot  <= ring_slot;
                        copy_page  <= slot_page;
                    end
                COPY_ACTIVE:
                    if (copy_end)
                        copy_state <= copy_valid ? COPY_FLUSH : COPY_IDLE;
                default:
                    if (matrix_idle) begin
                        copy_state <= COPY_IDLE;
                        copy_valid <= 1'b0;
                    end
            endcase
        end

    // A failed burst of the copy marks its entry, so its solve gets no record.
    // The copy itself writes nothing more, and its remaining words are
    // dropped like those of a skipped copy.
    always @(posedge clock) begin
        if (copy_begin)
            table_entry[table_head ^ table_count[0]] <= {trace_ready_cfg, ring_slot};
        if (copy_failed)
            table_entry[copy_entry][8] <= 1'b0;
    end

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            copy_entry <= 1'b0;
        else if (copy_begin)
            copy_entry <= table_head ^ table_count[0];

    assign copy_hold_request = copy_valid;
    assign copy_hold_slot    = copy_slot;

    // ---- record --------------------------------------------------------------
    localparam [1:0] RECORD_IDLE   = 2'd0,
                     RECORD_ACTIVE = 2'd1,
                     RECORD_STATUS = 2'd2,
                     RECORD_WAIT   = 2'd3;

    reg  [1:0]  record_state;
    reg         record_valid;
    reg  [7:0]  record_slot;
    reg  [12:0] record_page;
    reg  [5:0]  antennas;
    reg  [5:0]  last_column;
    reg  [5:0]  entry_row;
    reg  [5:0]  entry_column;
    reg  [9:0]  weights_total;
    reg         frame_active;
    reg         frame_done;
    reg  [9:0]  frame_index;
    reg  [63:0] status [0:3];
    reg         record_cleared;
    wire        record_burst_failed;

    wire solve_begin  = trace_take && trace_tag == TAG_SOLVE_START;
    wire entry_take   = trace_take && trace_tag == TAG_R_ENTRY && record_state == RECORD_ACTIVE;
    wire rows_done    = entry_row == antennas;
    wire replayed     = trace_data[16];

    assign table_next = table_entry[table_head];

    assign table_pop = solve_begin && copied && table_count != 2'd0;

    // Frame words: H0, H1, the n x r weights, T0 and T1.
    wire frame_start  = weight_take && weight_sof && weight_traced && !frame_active;
    wire frame_word   = weight_take && frame_active;
    wire frame_weight = frame_word && frame_index >= 10'd2 && frame_index < weights_total + 10'd2;
    wire record_push_weight = frame_weight && record_valid;
    wire record_push_entry  = entry_take && record_valid;
    wire record_idle;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            record_state  <= RECORD_IDLE;
            record_valid  <= 1'b0;
            record_slot   <= 8'd0;
            record_page   <= 13'd0;
            antennas      <= 6'd0;
            last_column   <= 6'd0;
            entry_row     <= 6'd0;
            entry_column  <= 6'd0;
            weights_total <= 10'd0;
            frame_active  <= 1'b0;
            frame_done    <= 1'b0;
            frame_index   <= 10'd0;
        end else begin
            case (record_state)
                RECORD_IDLE:
                    if (solve_begin) begin
                        record_state <= RECORD_ACTIVE;
                        antennas     <= trace_data[37:32];
                        last_column  <= trace_data[37:32] + {2'd0, trace_data[27:24]} - 6'd1;
                        entry_row    <= 6'd0;
                        entry_column <= 6'd0;
                        frame_done   <= 1'b0;
                        record_page  <= slot_page;
                        if (copied) begin
                            record_valid <= table_count != 2'd0 && table_next[8];
                            record_slot  <= table_next[7:0];
                        end else begin
                            record_valid <= replayed && tag_slot <= LAST_SLOT;
                            record_slot  <= tag_slot;
                        end
                    end
                RECORD_ACTIVE:
                    if (record_burst_failed)
                        record_valid <= 1'b0;
                    else if (rows_done && frame_done && record_idle &&
                             (record_cleared || !record_valid)) begin
                        if (record_valid)
                            record_state <= RECORD_STATUS;
                        else
                            record_state <= RECORD_IDLE;
                    end
                RECORD_STATUS:
                    ;
                default:
                    if (req_done) begin
                        record_state <= RECORD_IDLE;
                        record_valid <= 1'b0;
                    end
            endcase

            if (entry_take) begin
                if (entry_column == last_column) begin
                    entry_row    <= entry_row + 6'd1;
                    entry_column <= entry_row + 6'd1;
                end else
                    entry_column <= entry_column + 6'd1;
            end

            if (frame_start) begin
                frame_active  <= 1'b1;
                frame_index   <= 10'd1;
                weights_total <= {4'd0, weight_data[37:32]} * {6'd0, weight_data[27:24]};
            end else if (frame_word) begin
                frame_index <= frame_index + 10'd1;
                if (weight_eof) begin
                    frame_active <= 1'b0;
                    frame_done   <= 1'b1;
                end
            end

            if (status_accepted)
                record_state <= RECORD_WAIT;
        end

    always @(posedge clock) begin
        if (frame_start)
            status[0] <= weight_data;
        if (frame_word && frame_index == 10'd1)
            status[1] <= weight_data;
        if (frame_word && frame_index == weights_total + 10'd2)
            status[2] <= weight_data;
        if (frame_word && weight_eof)
            status[3] <= weight_data;
    end

    assign record_hold_request = record_valid;
    assign record_hold_slot    = record_slot;

    // A traced frame waits for its record to have every R entry, so the
    // record queue holds R and then the weights. Weight words wait for room.
    wire record_full;

    assign weight_allow = !(weight_sof && weight_traced && !frame_active &&
                            !(record_state == RECORD_ACTIVE && rows_done && !frame_done)) &&
                          !(frame_active && frame_index >= 10'd2 &&
                            frame_index < weights_total + 10'd2 && record_full);

    // ---- matrix queue ------------------------------------------------------
    // Block RAM with a registered read. The head entry sits in its output
    // register, so a burst streams without a gap between entries.
    reg  [63:0] matrix_memory [0:255];
    reg  [7:0]  matrix_write;
    reg  [7:0]  matrix_read;
    reg  [8:0]  matrix_count;
    reg  [63:0] matrix_head;
    reg         matrix_head_valid;
    wire        matrix_consume;

    assign matrix_push = trace_take && trace_tag == TAG_SAMPLES && copy_valid;

    wire matrix_fetch = matrix_count != 9'd0 && (!matrix_head_valid || matrix_consume);

    always @(posedge clock) begin
        if (matrix_push)
            matrix_memory[matrix_write] <= trace_data;
        if (matrix_fetch)
            matrix_head <= matrix_memory[matrix_read];
    end

    // The queue is empty whenever no copy is valid, except after a failed
    // burst, whose words are dropped here.
    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            matrix_write      <= 8'd0;
            matrix_read       <= 8'd0;
            matrix_count      <= 9'd0;
            matrix_head_valid <= 1'b0;
        end else if (!copy_valid) begin
            matrix_read       <= matrix_write;
            matrix_count      <= 9'd0;
            matrix_head_valid <= 1'b0;
        end else begin
            if (matrix_push)
                matrix_write <= matrix_write + 8'd1;
            if (matrix_fetch)
                matrix_read <= matrix_read + 8'd1;
            if (matrix_push != matrix_fetch)
                matrix_count <= matrix_count + {{8{matrix_fetch}}, 1'b1};
            if (matrix_fetch)
                matrix_head_valid <= 1'b1;
            else if (matrix_consume)
                matrix_head_valid <= 1'b0;
        end

    wire [9:0] matrix_entries = {1'b0, matrix_count} + {9'd0, matrix_head_valid};
    wire       matrix_full    = matrix_count[8];

    // ---- record queue ------------------------------------------------------
    // A LUT queue of 32 entries takes one entry a cycle and moves one word a
    // cycle into a block RAM of 256 entries, from which the bursts are sent.
    // R entries come before the weights of their record, so the counts of
    // unsent entries tell the kinds apart. Both queues are emptied while no
    // record is valid, which drops the rest of a record after a failed burst.
    reg  [63:0] record_memory [0:31];
    reg  [4:0]  record_write;
    reg  [4:0]  record_read;
    reg  [5:0]  record_count;
    reg  [63:0] record_head;
    reg         record_head_valid;
    reg         move_half;
    reg  [31:0] word_memory [0:511];
    reg  [8:0]  word_write;
    reg  [8:0]  word_read;
    reg  [9:0]  word_count;
    reg  [31:0] word_head;
    reg         word_head_valid;
    reg  [8:0]  stored;
    reg  [9:0]  queued_entries;
    reg  [9:0]  queued_weights;
    wire        word_consume;
    wire        record_push = record_push_entry || record_push_weight;

    wire move          = record_head_valid && !word_count[9];
    wire move_entry    = move && move_half;
    wire record_fetch  = record_count != 6'd0 && (!record_head_valid || move_entry);
    wire word_fetch    = word_count != 10'd0 && (!word_head_valid || word_consume);

    always @(posedge clock) begin
        if (record_push)
            record_memory[record_write] <= record_push_weight ? weight_data : trace_data;
        if (record_fetch)
            record_head <= record_memory[record_read];
        if (move)
            word_memory[word_write] <= move_half ? record_head[63:32] : record_head[31:0];
        if (word_fetch)
            word_head <= word_memory[word_read];
    end

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            record_write      <= 5'd0;
            record_read       <= 5'd0;
            record_count      <= 6'd0;
            record_head_valid <= 1'b0;
            move_half         <= 1'b0;
            word_write        <= 9'd0;
            word_read         <= 9'd0;
            word_count        <= 10'd0;
            word_head_valid   <= 1'b0;
        end else if (!record_valid) begin
            record_read       <= record_write;
            record_count      <= 6'd0;
            record_head_valid <= 1'b0;
            move_half         <= 1'b0;
            word_read         <= word_write;
            word_count        <= 10'd0;
            word_head_valid   <= 1'b0;
        end else begin
            if (record_push)
                record_write <= record_write + 5'd1;
            if (record_fetch)
                record_read <= record_read + 5'd1;
            if (record_push != record_fetch)
                record_count <= record_count + {{5{record_fetch}}, 1'b1};
            if (record_fetch)
                record_head_valid <= 1'b1;
            else if (move_entry)
                record_head_valid <= 1'b0;

            if (move) begin
                move_half  <= !move_half;
                word_write <= word_write + 9'd1;
            end
            if (word_fetch)
                word_read <= word_read + 9'd1;
            if (move != word_fetch)
                word_count <= word_count + {{9{word_fetch}}, 1'b1};
            if (word_fetch)
                word_head_valid <= 1'b1;
            else if (word_consume)
                word_head_valid <= 1'b0;
        end

    assign record_full = record_count[5];

    // ---- write requests ------------------------------------------------------
    // One request at a time: the status block, then the zeros over a status
    // block, then a record burst, then a matrix burst. A burst is taken from
    // entries already queued, so write data never waits for the subsystem.
    localparam [1:0] JOB_MATRIX = 2'd0,
                     JOB_RECORD = 2'd1,
                     JOB_STATUS = 2'd2,
                     JOB_CLEAR  = 2'd3;

    reg        busy;
    reg        sending;
    reg [1:0]  job;
    reg        clear_record;
    reg        burst_entries;
    reg [8:0]  words_left;
    reg        half;
    reg [7:0]  status_pick;
    reg [2:0]  head_pick;
    reg [9:0]  entries_written;
    reg [9:0]  weights_written;

    // From the last R entry to the status block the record owns the
    // HyperRAM: no copy burst is sent and the arbiter takes no other
    // requester. A 410-cycle burst let in while the weights gather would
    // cost the queue up to 200 entries.
    wire record_window;

    wire clear_due          = copy_state != COPY_IDLE && copy_valid && copy_hold_grant &&
                              !copy_cleared && !record_window;
    wire matrix_ready_burst = copy_state != COPY_IDLE && copy_valid && copy_hold_grant &&
                              copy_cleared && !record_window &&
                              (matrix_entries >= {1'b0, MATRIX_BURST} ||
                               (copy_state == COPY_FLUSH && matrix_entries != 10'd0));

    // Every record zeroes its status block before its first R burst, so the
    // block of an earlier record never stands beside a part of this one.
    wire record_open        = record_state == RECORD_ACTIVE && record_valid && record_hold_grant;
    wire record_clear_due   = record_open && !record_cleared;

    assign record_window = record_state != RECORD_IDLE && record_valid && record_hold_grant &&
                           rows_done;

    // A burst goes once its entries are all in the block RAM. The R entries
    // queued ahead of the weights are the first ones stored.
    wire [9:0] entry_length  = queued_entries >= ENTRY_BURST ? ENTRY_BURST : queued_entries;
    wire [9:0] weight_length = queued_weights >= WEIGHT_BURST ? WEIGHT_BURST : queued_weights;
    wire entry_burst        = queued_entries != 10'd0 && {1'b0, stored} >= entry_length &&
                              (queued_entries >= ENTRY_START || rows_done);
    wire weight_burst       = queued_entries == 10'd0 && queued_weights != 10'd0 &&
                              {1'b0, stored} >= weight_length &&
                              (queued_weights >= WEIGHT_BURST || frame_done);
    wire record_ready_burst = record_open && record_cleared && (entry_burst || weight_burst);
    wire status_due         = record_state == RECORD_STATUS && record_hold_grant;

    wire [9:0] matrix_length = matrix_entries >= {1'b0, MATRIX_BURST} ? {1'b0, MATRIX_BURST}
                                                                     : matrix_entries;
    wire [9:0] record_length = entry_burst ? entry_length : weight_length;

    // Request length is words minus one, so 2 L - 1 for L entries.
    wire [6:0] matrix_last   = matrix_length[6:0] - 7'd1;
    wire [6:0] record_last   = record_length[6:0] - 7'd1;

    wire request_failed = busy && req_done && req_error;

    assign status_accepted     = req_valid && req_ready && job == JOB_STATUS;
    assign copy_failed         = request_failed &&
                                 (job == JOB_MATRIX || (job == JOB_CLEAR && !clear_record));
    assign record_burst_failed = request_failed &&
                                 (job == JOB_RECORD || (job == JOB_CLEAR && clear_record));
    wire word_sent       = wr_valid && wr_ready;

    // A record burst or status block is urgent from the cycle before its
    // request is raised, so the arbiter grants no other burst in the gap
    // between two record bursts.
    reg record_due;

    assign req_write  = 1'b1;
    assign req_urgent = record_window || (busy ? job == JOB_RECORD || job == JOB_STATUS
                                               : record_due);

    // Every request address is a slot page plus a word offset in the slot.
    wire [13:0] entry_offset  = R_OFFSET + {3'd0, entries_written, 1'b0};
    wire [13:0] weight_offset = WEIGHT_OFFSET + {3'd0, weights_written, 1'b0};

    reg [12:0] request_page;
    reg [13:0] request_offset;

    always @(*)
        if (status_due || record_clear_due) begin
            request_page   = record_page;
            request_offset = STATUS_OFFSET;
        end else if (clear_due) begin
            request_page   = copy_page;
            request_offset = STATUS_OFFSET;
        end else if (record_ready_burst) begin
            request_page   = record_page;
            request_offset = entry_burst ? entry_offset : weight_offset;
        end else begin
            request_page   = copy_page;
            request_offset = {1'b0, copy_written};
        end

    wire [20:0] request_address = {request_page + {7'd0, request_offset[13:8]},
                                   request_offset[7:0]};

    // A queue count moves by one at most, so one adder serves both ways.
    wire entry_sent  = sending && job == JOB_RECORD && word_sent && half && burst_entries;
    wire weight_sent = sending && job == JOB_RECORD && word_sent && half && !burst_entries;
    wire entry_gone  = entry_sent || weight_sent;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            busy            <= 1'b0;
            sending         <= 1'b0;
            req_valid       <= 1'b0;
            req_address     <= 21'd0;
            req_length      <= 8'd0;
            job             <= JOB_MATRIX;
            clear_record    <= 1'b0;
            burst_entries   <= 1'b0;
            words_left      <= 9'd0;
            half            <= 1'b0;
            status_pick     <= 8'd0;
            head_pick       <= 3'd0;
            copy_written    <= 13'd0;
            copy_cleared    <= 1'b0;
            record_cleared  <= 1'b0;
            entries_written <= 10'd0;
            weights_written <= 10'd0;
            stored          <= 9'd0;
            queued_entries  <= 10'd0;
            queued_weights  <= 10'd0;
            record_done     <= 1'b0;
            record_due      <= 1'b0;
        end else begin
            record_done    <= 1'b0;
            record_due     <= status_due || record_ready_burst;
            if (!record_valid) begin
                stored         <= 9'd0;
                queued_entries <= 10'd0;
                queued_weights <= 10'd0;
            end else begin
                if (move_entry != entry_gone)
                    stored <= stored + {{8{entry_gone}}, 1'b1};
                if (record_push_entry != entry_sent)
                    queued_entries <= queued_entries + {{9{entry_sent}}, 1'b1};
                if (record_push_weight != weight_sent)
                    queued_weights <= queued_weights + {{9{weight_sent}}, 1'b1};
            end

            if (copy_begin) begin
                copy_written <= 13'd0;
                copy_cleared <= 1'b0;
            end
            if (solve_begin) begin
                entries_written <= 10'd0;
                weights_written <= 10'd0;
                record_cleared  <= 1'b0;
            end

            if (!busy) begin
                status_pick <= 8'd0;
                head_pick   <= 3'd0;
                if (status_due) begin
                    busy        <= 1'b1;
                    req_valid   <= 1'b1;
                    job         <= JOB_STATUS;
                    req_address <= request_address;
                    req_length  <= 8'd7;
                    words_left  <= 9'd8;
                    status_pick <= 8'd1;
                end else if (record_clear_due || clear_due) begin
                    busy           <= 1'b1;
                    req_valid      <= 1'b1;
                    job            <= JOB_CLEAR;
                    clear_record   <= record_clear_due;
                    req_address    <= request_address;
                    req_length     <= 8'd7;
                    words_left     <= 9'd8;
                    if (record_clear_due)
                        record_cleared <= 1'b1;
                    else
                        copy_cleared <= 1'b1;
                end else if (record_ready_burst) begin
                    busy          <= 1'b1;
                    req_valid     <= 1'b1;
                    job           <= JOB_RECORD;
                    burst_entries <= entry_burst;
                    req_address   <= request_address;
                    req_length    <= {record_last, 1'b1};
                    head_pick     <= 3'b100;
                    words_left    <= {record_length[7:0], 1'b0};
                    if (entry_burst)
                        entries_written <= entries_written + record_length;
                    else
                        weights_written <= weights_written + record_length;
                end else if (matrix_ready_burst) begin
                    busy         <= 1'b1;
                    req_valid    <= 1'b1;
                    job          <= JOB_MATRIX;
                    req_address  <= request_address;
                    req_length   <= {matrix_last, 1'b1};
                    head_pick    <= 3'b001;
                    words_left   <= {matrix_length[7:0], 1'b0};
                    copy_written <= copy_written + {2'd0, matrix_length, 1'b0};
                end
                half <= 1'b0;
            end else begin
                if (req_valid && req_ready) begin
                    req_valid <= 1'b0;
                    sending   <= 1'b1;
                end
                if (word_sent) begin
                    half        <= !half;
                    words_left  <= words_left - 9'd1;
                    status_pick <= {status_pick[6:0], status_pick[7]};
                    head_pick   <= {head_pick[2], head_pick[0], head_pick[1]};
                    if (words_left == 9'd1)
                        sending <= 1'b0;
                end
                if (req_done) begin
                    busy <= 1'b0;
                    if (job == JOB_STATUS)
                        record_done <= !req_error;
                end
            end
        end

    assign matrix_consume = sending && job == JOB_MATRIX && word_sent && half;
    assign word_consume   = sending && job == JOB_RECORD && word_sent;
    assign matrix_idle    = matrix_entries == 10'd0 && !busy;
    assign record_idle    = queued_entries == 10'd0 && queued_weights == 10'd0 && !busy;

    assign wr_valid = sending && (job == JOB_STATUS || job == JOB_CLEAR ||
                                  (job == JOB_MATRIX ? matrix_head_valid : word_head_valid));

    // Write data is an OR of the words picked by two one-hot registers,
    // which follow the job, the half and the status word. A clear picks
    // nothing, so it sends zeros.
    reg [31:0] picked_data;
    integer    word;

    always @(*) begin
        picked_data = ({32{head_pick[0]}} & matrix_head[31:0]) |
                      ({32{head_pick[1]}} & matrix_head[63:32]) |
                      ({32{head_pick[2]}} & word_head);
        for (word = 0; word < 8; word = word + 1)
            picked_data = picked_data |
                          ({32{status_pick[word]}} & status[word / 2][32*(word % 2) +: 32]);
    end

    assign wr_data = picked_data;

    // ---- trace port ready ----------------------------------------------------
    always @(*)
        case (trace_tag)
            TAG_COPY_START:  trace_ready = copy_state == COPY_IDLE && table_count != 2'd2 &&
                                           !(record_state != RECORD_IDLE && frame_done);
            TAG_SAMPLES:     trace_ready = !copy_valid || !matrix_full;
            TAG_SOLVE_START: trace_ready = record_state == RECORD_IDLE &&
                                           !(trace_data[63] && copy_state != COPY_IDLE &&
                                             table_count == 2'd1);
            TAG_R_ENTRY:     trace_ready = !record_valid || !record_full;
            default:         trace_ready = 1'b1;
        endcase

    // A copy word is let into the port only when it will be taken in the
    // next cycle, so a copy that waits for its slot or for queue room waits
    // inside the subsystem and R entries pass it. The queue keeps one entry
    // spare for the word that may be in the port already, and the last word
    // of a traced frame counts as the frame's end.
    assign trace_copy_allow = copy_state == COPY_ACTIVE ?
                                  !copy_valid || matrix_count < 9'd255 :
                              copy_state == COPY_IDLE && table_count != 2'd2 &&
                              !(record_state != RECORD_IDLE && frame_done) &&
                              !(frame_active && weight_eof);

endmodule
