// ============================================================================
// top_tb.v  self-checking testbench of the whole prototype image
// ============================================================================
`timescale 1ps/1ps

module top_tb;

`include "top_bench.vh"

    realtime lock_at = 0;
    integer  lock_drops = 0;
    always @(posedge dut.rx_locked) lock_at = $realtime;
    always @(negedge dut.rx_locked) lock_drops = lock_drops + 1;

    // ---- bridge FIFO monitor -------------------------------------------------------
    // Start-of-frame words written into the bridge FIFO and read out of it
    // since the last flush. A hold or a core reset flushes the FIFO and the
    // receiver's packer. The start words still in the FIFO then are added to
    // bridge_sof_flushed, and a start word held in the packer to
    // packer_sof_flushed.
    integer  bridge_sof_written = 0;
    integer  bridge_sof_read    = 0;
    integer  bridge_sof_flushed = 0;
    integer  packer_sof_flushed = 0;
    bit      flush_armed        = 0;
    integer  flush_stop_symbol  = 0;

    // The clock stops at the first rx edge with a start word in the FIFO
    // while the capture writer is early in its append and reads nothing, so
    // the word is still there when the clock loss brings the hold. The first
    // six of twelve columns leave at least 16 cycles of append and drain.
    always @(posedge dut.receiver.rx_clock) begin
        if (dut.receiver.write_valid && dut.receiver.write_ready && dut.receiver.write_word[260])
            bridge_sof_written = bridge_sof_written + 1;
        if (flush_armed && bridge_sof_written > bridge_sof_read && dut.subsystem.writer.state == 2'd2 &&
            dut.subsystem.writer.reference_column < 4'd6) begin
            source.running = 1'b0;
            flush_armed = 0;
            flush_stop_symbol = source.symbol_in_frame;
        end
    end

    // The clock stops one symbol time after the receiver counts a start of
    // frame, before the start's first word is written, so the hold finds it
    // in the receiver's packer.
    bit      packer_armed   = 0;
    realtime packer_stop_at = 0;

    always @(posedge dut.receiver.rx_clock)
        if (packer_armed && dut.receiver.core.frame.symbol_event && dut.receiver.core.frame.is_start) begin
            packer_armed = 0;
            #(20000);
            source.running = 1'b0;
            packer_stop_at = $realtime;
        end

    // A start word counts as read when the capture writer takes it from the
    // bridge's output register, because a hold also empties that register.
    always @(posedge dut.core_clock)
        if (dut.receiver.link_valid && dut.receiver.link_ready && dut.receiver.link_word[260])
            bridge_sof_read = bridge_sof_read + 1;

    // The packer is read at the hold itself, before the rx reset that
    // follows through the reset pipeline clears it.
    always @(negedge dut.receiver.bridge_reset_n) begin
        if (dut.receiver.core.frame.have_word && dut.receiver.core.frame.word_sof)
            packer_sof_flushed = packer_sof_flushed + 1;
        bridge_sof_flushed = bridge_sof_flushed + bridge_sof_written - bridge_sof_read;
        bridge_sof_written = 0;
        bridge_sof_read = 0;
    end

    // ---- frame accounting --------------------------------------------------------------
    // The link pauses between frames until both buffers are FREE and the
    // engine is idle, so the bridge is empty and no frame is in capture or
    // solve. Every start of frame counted in FRAMES_SEEN must then be in
    // SOLVED, DROPPED or TORN, or in LOST_FRAMES.
    reg [31:0] frames_solved, frames_dropped, frames_torn, frames_seen, frames_lost, replay_counts;

    task automatic pause_link(output bit good);
        realtime   deadline;
        reg [31:0] status;
        bit        ok;
        begin
            source.sending = 1'b0;
            deadline = $realtime + (full_size ? 6000 : 500) * US;
            while (source.symbol_in_frame >= 0 && $realtime < deadline)
                #(1000);
            good = 0;
            while (!good && $realtime < deadline) begin
                #(5 * US);
                host_read(16'h0004, status, ok);
                good = ok && status[6:0] == 7'd0;
            end
        end
    endtask

    task automatic read_accounting(output bit good);
        bit ok;
        begin
            host_read(16'h0010, frames_solved, good);
            host_read(16'h0011, frames_dropped, ok);
            good = good && ok;
            host_read(16'h0012, frames_torn, ok);
            good = good && ok;
            host_read(16'h0109, frames_seen, ok);
            good = good && ok;
            host_read(16'h010C, frames_lost, ok);
            good = good && ok;
            host_read(16'h021D, replay_counts, ok);
            good = good && ok;
        end
    endtask

    // Replay frames that reach the capture writer are counted in
    // REPLAY_STATUS, as sent whole in [31:16] or torn by the reader in [15:8].
    // Both run from the last core reset, as SOLVED does.
    function automatic bit accounting_balanced;
        accounting_balanced = frames_solved + frames_dropped + frames_torn ==
                              frames_seen - frames_lost + replay_counts[31:16] + replay_counts[15:8];
    endfunction

    function automatic string accounting_text;
        string text;
        $sformat(text, "SOLVED %0d + DROPPED %0d + TORN %0d = %0d, FRAMES_SEEN %0d - LOST_FRAMES %0d + replay sent %0d + replay torn %0d = %0d",
                 frames_solved, frames_dropped, frames_torn, frames_solved + frames_dropped + frames_torn,
                 frames_seen, frames_lost, replay_counts[31:16], replay_counts[15:8],
                 frames_seen - frames_lost + replay_counts[31:16] + replay_counts[15:8]);
        accounting_text = text;
    endfunction

    // ---- solve length ----------------------------------------------------------------
    // Core cycles from the engine start to the cycle in which the last
    // trailer word is taken, and whether the weight frame was recorded. No
    // port shows the engine start, so it is taken inside the engine.
    longint solve_cycle = 0, solve_started = 0;
    bit     solve_recorded = 0;
    integer solve_count = 0;
    integer solve_length [0:1023];
    bit     solve_was_recorded [0:1023];

    always @(posedge dut.core_clock) begin
        solve_cycle = solve_cycle + 1;
        if (dut.subsystem.engine.begin_solve) begin
            solve_started = solve_cycle;
            solve_recorded = 0;
        end
        if (dut.weight_valid && dut.weight_traced)
            solve_recorded = 1;
        if (dut.weight_valid && dut.weight_ready && dut.weight_eof) begin
            solve_length[solve_count % 1024] = int'(solve_cycle - solve_started);
            solve_was_recorded[solve_count % 1024] = solve_recorded;
            solve_count = solve_count + 1;
        end
    end

    // Leaves the link paused.
    task automatic check_accounting(input string name, output bit good);
        bit idle;
        begin
            pause_link(idle);
            read_accounting(good);
            good = good && idle && accounting_balanced();
            check(good, name, {idle ? "" : "not idle, ", accounting_text()});
        end
    endtask

    // ---- full size at full rate ----------------------------------------------------
    task automatic run_full_size;
        reg [31:0] torn, seen;
        bit        good, good2;
        realtime   start_time;
        string     detail;
        integer    position, gap;
        begin
            // every frame seen is solved, dropped, torn or lost, none torn
            wait_good_weights(2, 4000 * US, good);
            pause_link(good2);
            good = good && good2;
            read_accounting(good2);
            $sformat(detail, "%s, %0d bad weight frames", accounting_text(), sink_bad);
            check(good && good2 && accounting_balanced() && frames_torn == 0 && frames_lost == 0 &&
                  sink_bad == 0 && frames_dropped > 0, "full rate, every frame counted", detail);
            source.sending = 1'b1;

            // DR-04: dropouts at the start, middle and end of a frame in capture
            // The writer trails the source by the receiver's latency, about ten
            // symbol times, so early in a frame it is still taking the last rows
            // of the frame before. The first dropout therefore comes at symbol
            // 32, and the writer's row must not lie ahead of the source's.
            positions[0] = 32;
            positions[1] = source.frame_symbols / 2;
            positions[2] = source.frame_symbols - 8;
            lengths[0] = 100;
            lengths[1] = 1000;
            lengths[2] = 5000;
            for (where = 0; where < 3; where = where + 1)
                for (gap = 0; gap < 3; gap = gap + 1) begin
                    host_read(16'h0012, torn, good2);
                    start_time = $realtime;
                    while (!(dut.subsystem.writer.state == 2'd1 &&
                             source.symbol_in_frame == positions[where] &&
                             dut.subsystem.writer.row * ANTENNAS <= 4 * positions[where]) &&
                           $realtime < start_time + 4000 * US)
                        #(1000);
                    position = source.symbol_in_frame;
                    source.running = 1'b0;
                    #(lengths[gap] * 1000);
                    source.running = 1'b1;
                    start_time = $realtime;
                    #(2 * US);
                    while (!dut.rx_locked && $realtime < start_time + 1500 * US)
                        #(1 * US);
                    host_read(16'h0012, seen, good);
                    $sformat(detail, "%0d ns at symbol %0d of %0d: TORN %0d to %0d, relock %0.1f us after the return, %0d bad weight frames",
                             lengths[gap], position, source.frame_symbols, torn, seen,
                             (lock_at - start_time) / US, sink_bad);
                    check(good && good2 && seen == torn + 1 && sink_bad == 0 &&
                          position == positions[where] && lock_at > start_time &&
                          lock_at - start_time <= 1000 * US, "dropout tears the frame in capture", detail);
                end

            wait_good_weights(2, 4000 * US, good);
            $sformat(detail, "%0d bad weight frames", sink_bad);
            check(good && sink_bad == 0, "solves go on after the dropouts", detail);
            check_accounting("every frame counted after the dropouts", good);
        end
    endtask

    // ---- trace port and weight stream during each solve ---------------------------
    // Cycles from the engine start, per solve: the last R entry taken from
    // the trace port, the first weight word offered, the longest run of
    // cycles with a trace word not taken and where it ended, the cycles of
    // a copy waiting for its slot, and the cycles of weight words held by
    // the trace writer. copy_asked_cycle and dma_read_cycle are core cycles
    // of the last COPY hold request and the last DMA_READ header accepted.
    longint port_cycle = 0, port_solve_start = 0, copy_asked_cycle = 0, dma_read_cycle = 0;
    realtime solve_begin_at = 0;
    bit     port_solve_open = 0, copy_asked_before = 0;
    integer port_solves = 0, port_run = 0;
    integer port_last_r, port_first_weight, port_longest, port_longest_end, port_copy_wait, port_weight_held;
    integer solve_cycles [0:1023], solve_last_r [0:1023], solve_first_weight [0:1023], solve_port_longest [0:1023];
    integer solve_port_longest_end [0:1023], solve_copy_wait [0:1023], solve_weight_held [0:1023];

    always @(posedge dut.core_clock) begin
        port_cycle = port_cycle + 1;
        if (dut.subsystem.engine.begin_solve) begin
            port_solve_start = port_cycle;
            solve_begin_at = $realtime;
            port_solve_open = 1;
            port_last_r = -1;
            port_first_weight = -1;
            port_longest = 0;
            port_longest_end = -1;
            port_copy_wait = 0;
            port_weight_held = 0;
            port_run = 0;
        end
        if (dut.tracer.copy_hold_request && !copy_asked_before)
            copy_asked_cycle = port_cycle;
        copy_asked_before = dut.tracer.copy_hold_request;
        if (dut.dma_start && !dut.dma_write)
            dma_read_cycle = port_cycle;
        if (port_solve_open) begin
            if (dut.trace_valid && dut.trace_ready && dut.trace_tag == 3'd4)
                port_last_r = int'(port_cycle - port_solve_start);
            if (dut.weight_valid && port_first_weight < 0)
                port_first_weight = int'(port_cycle - port_solve_start);
            port_run = dut.trace_valid && !dut.trace_ready ? port_run + 1 : 0;
            if (port_run > port_longest) begin
                port_longest = port_run;
                port_longest_end = int'(port_cycle - port_solve_start);
            end
            if (dut.tracer.copy_hold_request && !dut.tracer.copy_hold_grant)
                port_copy_wait = port_copy_wait + 1;
            if (dut.weight_valid && !dut.weight_allow)
                port_weight_held = port_weight_held + 1;
            if (dut.weight_valid && dut.weight_ready && dut.weight_eof) begin
                solve_cycles[port_solves % 1024] = int'(port_cycle - port_solve_start);
                solve_last_r[port_solves % 1024] = port_last_r;
                solve_first_weight[port_solves % 1024] = port_first_weight;
                solve_port_longest[port_solves % 1024] = port_longest;
                solve_port_longest_end[port_solves % 1024] = port_longest_end;
                solve_copy_wait[port_solves % 1024] = port_copy_wait;
                solve_weight_held[port_solves % 1024] = port_weight_held;
                port_solves = port_solves + 1;
                port_solve_open = 0;
            end
        end
    end

    // ---- first cycle after a reset of one domain --------------------------------------
    // The first edge of the domain's clock after its reset ends records
    // whether a transfer waits at the port behind it: a host request at the
    // USB bridge (core, usb), a weight word at the transmitter (tx), a
    // register access or request at the HyperRAM port (hram) and live
    // symbols at the receiver (rx). Each monitor counts reset ends and
    // keeps the last one.
    integer  first_ends [0:4];
    bit      first_offered [0:4];
    realtime first_end_at [0:4];
    longint  first_end_cycle [0:4];
    bit      core_was_reset = 0, usb_was_reset = 0, tx_was_reset = 0, hram_was_reset = 0, rx_was_reset = 0;

    initial
        for (int domain = 0; domain < 5; domain++) begin
            first_ends[domain] = 0;
            first_offered[domain] = 0;
            first_end_at[domain] = 0;
            first_end_cycle[domain] = 0;
        end

    task automatic note_reset_end(input integer domain, input bit offered);
        begin
            first_ends[domain] = first_ends[domain] + 1;
            first_offered[domain] = offered;
            first_end_at[domain] = $realtime;
            first_end_cycle[domain] = port_cycle;
        end
    endtask

    always @(posedge dut.core_clock) begin
        if (dut.core_reset_n === 1'b1 && core_was_reset) begin
            note_reset_end(0, !chip_rxf_n);
            top_core_reset(source.next_frame);
        end
        core_was_reset = dut.core_reset_n !== 1'b1;
        if (!dut.tx_reset_request && tx_was_reset)
            note_reset_end(2, dut.weight_valid);
        tx_was_reset = dut.tx_reset_request;
        if (dut.hyperram.hram_up === 1'b1 && hram_was_reset)
            note_reset_end(4, (dut.bus_valid && dut.select_hram) || dut.hyperram.identify_pending ||
                              dut.port_req_valid);
        hram_was_reset = dut.hyperram.hram_up !== 1'b1;
    end

    always @(posedge dut.usb_core_clock) begin
        if (dut.usb_domain_reset_n === 1'b1 && usb_was_reset)
            note_reset_end(3, !chip_rxf_n);
        usb_was_reset = dut.usb_domain_reset_n !== 1'b1;
    end

    always @(posedge dut.receiver.rx_clock) begin
        if (dut.receiver.rx_reset_n === 1'b1 && rx_was_reset)
            note_reset_end(1, source.sending && source.running);
        rx_was_reset = dut.receiver.rx_reset_n !== 1'b1;
    end

    // Core cycles of the last DOMAIN_RESET write and of the last request
    // that the HyperRAM port was offered after a quiet cycle.
    longint reset_write_cycle = 0, port_request_cycle = 0;
    bit     port_request_before = 0;

    always @(posedge dut.core_clock) begin
        if (dut.register_enable && dut.bus_valid && dut.bus_write && dut.bus_ready && dut.bus_address == DOMAIN_RESET)
            reset_write_cycle = port_cycle;
        if (dut.port_req_valid && !port_request_before)
            port_request_cycle = port_cycle;
        port_request_before = dut.port_req_valid;
    end

    // Time of the last clock loss flagged by the supervisor.
    realtime loss_flag_at = 0;
    always @(posedge dut.core_clock)
        if (dut.clock_loss_event)
            loss_flag_at = $realtime;

    // Time and count of the start words that the capture writer took from
    // the link.
    realtime link_start_at = 0;
    integer  link_starts_taken = 0;
    always @(posedge dut.core_clock)
        if (dut.link_valid && dut.link_ready && dut.link_word[260]) begin
            link_start_at = $realtime;
            link_starts_taken = link_starts_taken + 1;
        end

    // ---- resets of one domain ----------------------------------------------------------
    // Waits for the reset that a DOMAIN_RESET write asked for to start, and
    // returns as it starts. Bit 0 core, 1 rx, 2 tx, 3 usb, 4 hram.
    localparam [15:0] DOMAIN_RESET = 16'h010D;

    task automatic wait_reset_window(input integer domain, output bit seen);
        realtime deadline;
        begin
            deadline = $realtime + 100 * US;
            seen = 0;
            while (!seen && $realtime < deadline) begin
                #(20000);
                case (domain)
                0:       seen = dut.core_reset_request;
                1:       seen = dut.rx_retrain_request;
                2:       seen = dut.tx_reset_request;
                3:       seen = dut.usb_reset_request;
                default: seen = dut.hram_reset_request;
                endcase
            end
        end
    endtask

    // ---- HyperRAM: DMA, replay and trace ---------------------------------------------
    localparam [15:0] CONTROL        = 16'h0001, DROPPED        = 16'h0011,
                      HRAM_CONTROL   = 16'h0200, HRAM_STATUS    = 16'h0201, HRAM_ID_DATA = 16'h0202,
                      TRACE_FIRST    = 16'h0210, TRACE_LAST     = 16'h0211, TRACE_NEXT   = 16'h0212,
                      TRACE_RECORDS  = 16'h0213, TRACE_WRAPS    = 16'h0214, TRACE_SKIPPED = 16'h0215,
                      REPLAY_FIRST   = 16'h0218, REPLAY_LAST    = 16'h0219,
                      REPLAY_CONTROL = 16'h021A, REPLAY_LENGTH  = 16'h021B, REPLAY_SAMPLES = 16'h021C,
                      REPLAY_STATUS  = 16'h021D, REGION_STATUS  = 16'h0220, DMA_STATUS   = 16'h0221,
                      REPLAY_LIST    = 16'h0240;
    localparam integer RING_FIRST = 20, RING_LAST = 23, REPLAY_BASE = 40, REPLAY_FRAMES = 3;
    localparam integer RECORD = 8192, R_OFFSET = 8, WEIGHT_OFFSET = 1832;
    localparam integer REPLAY_FRAME_BASE = 50000;

    function automatic integer slot_word(input integer slot, input integer offset);
        slot_word = slot * SLOT_WORDS + offset;
    endfunction

    // Writes link frame `frame` into the matrix area of a slot, 1,024 words
    // a request.
    task automatic load_matrix(input integer slot, input integer frame, output bit good);
        integer first, count, i;
        reg [1:0] status;
        bit ok;
        begin
            good = 1;
            for (first = 0; first < ROWS * ANTENNAS; first = first + 1024) begin
                count = ROWS * ANTENNAS - first < 1024 ? ROWS * ANTENNAS - first : 1024;
                for (i = 0; i < count; i = i + 1)
                    dma_words[i] = link_sample(frame, first + i);
                host_dma(1'b1, 8'(slot), 16'(first), count, status, ok);
                good = good && ok && status == 2'd0;
            end
        end
    endtask

    // Compares a record with the weight frame of its sequence_number number and the
    // model's solve: status block, matrix area (link copies only), R and
    // weights. Returns the sequence_number number, or -1.
    task automatic check_record(input integer slot, input bit with_matrix, output integer sequence_number,
                                output bit good, output string detail);
        integer i, entries, frame, words, references_words, bad;
        reg [1:0] status;
        reg [31:0] first_status [0:7];
        bit ok;
        realtime deadline;
        begin
            good = 0;
            sequence_number = -1;
            bad = 0;
            host_dma(1'b0, 8'(slot), 16'(RECORD), 8, status, ok);
            for (i = 0; i < 8; i = i + 1)
                first_status[i] = dma_words[i];
            sequence_number = first_status[0][15:0];

            // A record can be complete before the sink has its weight frame,
            // which leaves the transmitter only once the whole frame is in the
            // weight FIFO (15.6 us after the last trailer word at r = 12).
            deadline = $realtime + 40 * US;
            while (ok && status == 2'd0 && first_status[0] != 32'd0 &&
                   sink_sequence_words(sequence_number) < 4 && $realtime < deadline)
                #(1 * US);
            frame = sink_sequence_frame(sequence_number);
            words = sink_sequence_words(sequence_number);
            if (!ok || status != 2'd0 || first_status[0] == 32'd0 || frame < 0 || words < 4) begin
                $sformat(detail, "slot %0d: status block %08x, DMA status %0d, sequence %0d not matched",
                         slot, first_status[0], status, sequence_number);
                sequence_number = -1;
            end else begin
                // status block: H0, H1, T0, T1 of the weight frame
                for (i = 0; i < 8; i = i + 1)
                    if (first_status[i] !== sink_sequence_word(sequence_number, i < 4 ? i / 2 : words - 4 + i / 2, i % 2))
                        bad = bad + 1;
                if (with_matrix) begin
                    for (i = 0; i < ROWS * ANTENNAS; i = i + 1024) begin
                        host_dma(1'b0, 8'(slot), 16'(i), ROWS * ANTENNAS - i < 1024 ? ROWS * ANTENNAS - i : 1024,
                                 status, ok);
                        for (entries = 0; entries < 1024 && i + entries < ROWS * ANTENNAS; entries = entries + 1)
                            if (!ok || status != 2'd0 || dma_words[entries] !== link_sample(frame, i + entries))
                                bad = bad + 1;
                    end
                end
                entries = ANTENNAS * REFERENCES + ANTENNAS * (ANTENNAS + 1) / 2;
                for (i = 0; i < 2 * entries; i = i + 1024) begin
                    host_dma(1'b0, 8'(slot), 16'(RECORD + R_OFFSET + i), 2 * entries - i < 1024 ? 2 * entries - i : 1024,
                             status, ok);
                    for (references_words = 0; references_words < 1024 && i + references_words < 2 * entries;
                         references_words = references_words + 1)
                        if (!ok || status != 2'd0 ||
                            dma_words[references_words] !== model_r_word(sequence_number, (i + references_words) / 2,
                                                                         (i + references_words) % 2))
                            bad = bad + 1;
                end
                references_words = 2 * ANTENNAS * REFERENCES;
                host_dma(1'b0, 8'(slot), 16'(RECORD + WEIGHT_OFFSET), references_words, status, ok);
                for (i = 0; i < references_words; i = i + 1)
                    if (!ok || status != 2'd0 || dma_words[i] !== sink_sequence_word(sequence_number, 2 + i / 2, i % 2))
                        bad = bad + 1;

                // status block read again last, as the host must
                host_dma(1'b0, 8'(slot), 16'(RECORD), 8, status, ok);
                for (i = 0; i < 8; i = i + 1)
                    if (!ok || dma_words[i] !== first_status[i])
                        bad = bad + 1;
                good = bad == 0;
                $sformat(detail, "slot %0d: sequence %0d, frame %0d, %0d words differ", slot, sequence_number, frame, bad);
            end
        end
    endtask

    // The link pauses until every record is complete, so the ring slot after
    // TRACE_NEXT holds an old record. With trace on again, the first matrix
    // is copied into TRACE_NEXT and the second into that slot, where it waits
    // for the engine while the slot is not held. A DMA_READ of its status
    // block sent after TRACE_NEXT has moved past the slot and answered before
    // TRACE_RECORDS counts its record must return zeros when it is accepted.
    task automatic check_copy_clears_status(output bit good, output string detail);
        reg [31:0] next_slot, records_before, records, old_head;
        reg [1:0]  status;
        integer    first, slot, reads, accepted, nonzero, i, sequence_number;
        bit        ok, ok2, started;
        realtime   deadline;
        string     text;
        begin
            pause_link(ok);
            host_read(TRACE_NEXT, next_slot, ok2);
            ok = ok && ok2;
            host_read(TRACE_RECORDS, records_before, ok2);
            ok = ok && ok2;
            first = next_slot[7:0];
            slot = first == RING_LAST ? RING_FIRST : first + 1;
            host_dma(1'b0, 8'(slot), 16'(RECORD), 8, status, ok2);
            old_head = dma_words[0];
            ok = ok && ok2 && status == 2'd0;

            host_write(CONTROL, 32'd5, ok2);
            ok = ok && ok2;
            source.sending = 1'b1;
            reads = 0;
            accepted = 0;
            nonzero = 0;
            records = records_before;
            deadline = $realtime + (full_size ? 12000 : 1000) * US;
            while (records < records_before + 2 && $realtime < deadline) begin
                host_read(TRACE_NEXT, next_slot, ok2);
                started = next_slot[7:0] != first && next_slot[7:0] != slot;
                host_dma(1'b0, 8'(slot), 16'(RECORD), 8, status, ok2);
                host_read(TRACE_RECORDS, records, ok2);
                if (started && records < records_before + 2) begin
                    reads = reads + 1;
                    if (status == 2'd0) begin
                        accepted = accepted + 1;
                        for (i = 0; i < 8; i = i + 1)
                            if (dma_words[i] != 32'd0)
                                nonzero = nonzero + 1;
                    end
                end
            end
            host_write(CONTROL, 32'd1, ok2);
            ok = ok && ok2;

            check_record(slot, 1'b1, sequence_number, ok2, text);
            good = ok && ok2 && records >= records_before + 2 && old_head != 32'd0 && accepted > 0 &&
                   nonzero == 0 && sequence_number != 32'(old_head[15:0]);
            $sformat(detail, "slot %0d, old sequence %0d; %0d of %0d reads between copy start and record accepted, %0d non-zero words; after the record: %s",
                     slot, old_head[15:0], accepted, reads, nonzero, text);
        end
    endtask

    // Waits for count more replayed weight frames, or for a bad one.
    task automatic wait_replayed(input integer replayed_before, input integer bad_before, input integer count);
        realtime deadline;
        begin
            deadline = $realtime + (full_size ? 8000 : 500) * US;
            while (sink_frames_replayed() < replayed_before + count && sink_bad == bad_before &&
                   $realtime < deadline)
                #(2 * US);
        end
    endtask

    // Regions, matrices and sample count that the looped lists need when
    // they run alone (+looped_only).
    task automatic set_up_looped_lists;
        reg [31:0] value;
        bit        ok, ok2;
        integer    i;
        realtime   deadline;
        begin
            deadline = $realtime + 500 * US;
            value = 0;
            while (!value[4] && $realtime < deadline) begin
                #(5 * US);
                host_read(HRAM_STATUS, value, ok);
            end
            host_write(REPLAY_FIRST, REPLAY_BASE, ok);
            host_write(REPLAY_LAST, REPLAY_BASE + 5, ok2);
            ok = ok && ok2;
            host_write(TRACE_LAST, RING_LAST, ok2);
            ok = ok && ok2;
            host_write(TRACE_FIRST, RING_FIRST, ok2);
            ok = ok && ok2;
            for (i = 0; i < 2; i = i + 1) begin
                load_matrix(REPLAY_BASE + i, REPLAY_FRAME_BASE + i, ok2);
                ok = ok && ok2;
            end
            host_write(REPLAY_SAMPLES, ROWS * ANTENNAS - 1, ok2);
            ok = ok && ok2;
            host_read(REGION_STATUS, value, ok2);
            check(ok && ok2 && value[1:0] == 2'd0, "looped lists set up alone",
                  $sformatf("2 matrices of %0d words in slots %0d and %0d, REGION_STATUS %0x", ROWS * ANTENNAS,
                            REPLAY_BASE, REPLAY_BASE + 1, value[1:0]));
        end
    endtask

    // ---- looped replay lists with recording (SR-12) ---------------------------------
    task automatic check_looped_lists;
        reg [31:0] value, earlier, list_state;
        reg [1:0]  status;
        bit        ok, ok2, good;
        integer    i, sequence_number, tries, rejected, replayed_before, bad_before, nonzero, replayed;
        string     text, detail;
        realtime   mark, deadline, elapsed;
        begin
            // With one slot looping, a DMA_READ of the slot is rejected while
            // REPLAY or RECORD holds it, and one that falls between two holds
            // returns the last complete record. With two slots, the record of
            // the slot not being replayed can be read whole.
            pause_link(ok);
            bad_before = sink_bad;
            replayed_before = sink_frames_replayed();
            for (i = 0; i < 400; i = i + 1)
                top_expect_replay(REPLAY_FRAME_BASE + 1);
            host_write(REPLAY_LIST, REPLAY_BASE + 1, ok2);
            ok = ok && ok2;
            host_write(REPLAY_LENGTH, 1, ok2);
            ok = ok && ok2;
            host_write(CONTROL, 32'd7, ok2);
            ok = ok && ok2;
            source.sending = 1'b1;
            host_write(DMA_STATUS, 32'h7, ok2);
            host_write(REPLAY_CONTROL, 32'd3, ok2);
            ok = ok && ok2;
            wait_replayed(replayed_before, bad_before, 2);
            rejected = 0;
            nonzero = 0;
            for (tries = 0; tries < 20; tries = tries + 1) begin
                host_dma(1'b0, 8'(REPLAY_BASE + 1), 16'(RECORD), 8, status, ok2);
                if (ok2 && status == 2'd3) begin
                    rejected = rejected + 1;
                    for (i = 0; i < 8; i = i + 1)
                        if (dma_words[i] != 32'd0)
                            nonzero = nonzero + 1;
                end else if (!ok2 || status != 2'd0 || dma_words[0] == 32'd0 ||
                             sink_sequence_frame(dma_words[0][15:0]) != REPLAY_FRAME_BASE + 1)
                    nonzero = nonzero + 1;
            end
            host_read(DMA_STATUS, value, ok2);
            host_write(REPLAY_CONTROL, 32'd0, ok2);
            #(full_size ? 3000 * US : 100 * US);
            replayed = sink_frames_replayed() - replayed_before;
            sink_replay_clear();
            $sformat(text, "%0d of 20 DMA_READs rejected, %0d wrong words or records, DMA_STATUS %0x, %0d frames replayed, %0d bad",
                     rejected, nonzero, value[2:0], replayed, sink_bad - bad_before);
            check(ok && rejected > 0 && nonzero == 0 && value[2] && replayed >= 2 && sink_bad == bad_before,
                  "looped one-slot list with recording holds DMA_READ off", text);

            host_write(DMA_STATUS, 32'h7, ok);
            replayed_before = sink_frames_replayed();
            for (i = 0; i < 400; i = i + 1)
                top_expect_replay(REPLAY_FRAME_BASE + i % 2);
            host_write(REPLAY_LIST, REPLAY_BASE, ok2);
            ok = ok && ok2;
            host_write(REPLAY_LIST + 16'd1, REPLAY_BASE + 1, ok2);
            ok = ok && ok2;
            host_write(REPLAY_LENGTH, 2, ok2);
            ok = ok && ok2;
            host_read(16'h0013, earlier, ok2);
            host_write(REPLAY_CONTROL, 32'd3, ok2);
            ok = ok && ok2;
            wait_replayed(replayed_before, bad_before, 3);

            // The slot's next frame is read as soon as its solve releases the
            // column buffer, and its next solve holds it again, so the slot is
            // free once in every two solves. The host retries for two solves at
            // the 60,000-cycle limit.
            good = 0;
            tries = 0;
            mark = $realtime;
            deadline = $realtime + 2400 * US;
            while (!good && $realtime < deadline) begin
                check_record(REPLAY_BASE, 1'b0, sequence_number, good, detail);
                good = good && sink_sequence_frame(sequence_number) == REPLAY_FRAME_BASE &&
                       sequence_number > earlier[15:0];
                tries = tries + 1;
            end
            elapsed = $realtime - mark;

            // The list is ended through its loop bit, so that it stops at entry
            // 0. Cleared run would leave the index where it stopped, and the
            // three-entry lists of the later replay steps would start there.
            host_write(REPLAY_CONTROL, 32'd1, ok2);
            ok = ok && ok2;
            deadline = $realtime + (full_size ? 6000 : 500) * US;
            value = 1;
            while (value[0] && $realtime < deadline) begin
                #(5 * US);
                host_read(REPLAY_CONTROL, value, ok2);
            end
            host_read(REPLAY_STATUS, list_state, ok2);
            ok = ok && ok2;
            pause_link(ok2);
            ok = ok && ok2;
            replayed = sink_frames_replayed() - replayed_before;
            sink_replay_clear();
            host_write(REPLAY_LENGTH, REPLAY_FRAMES, ok2);
            ok = ok && ok2;
            host_write(CONTROL, 32'd1, ok2);
            ok = ok && ok2;
            host_write(DMA_STATUS, 32'h7, ok2);
            source.sending = 1'b1;
            $sformat(text, "record of slot %0d read whole: %0d, at attempt %0d, %0.1f us after the first, %0d frames replayed, %0d bad, list ended at entry %0d; %s",
                     REPLAY_BASE, good, tries, elapsed / US, replayed, sink_bad - bad_before, list_state[5:0], detail);
            check(ok && good && sink_bad == bad_before && !value[0] && list_state[5:0] == 6'd0,
                  "looped two-slot list with recording, record readable", text);
        end
    endtask

    task automatic run_hram_steps;
        reg [31:0] value, earlier, later, records_before, next_slot;
        reg [1:0]  status;
        bit        ok, ok2, good;
        integer    i, j, slot, sequence_number, tries, rejected, replayed_before, bad_before, frame;
        realtime   deadline;
        string     text, detail;
        longint    bytes_before, busy_before;
        realtime   mark, elapsed;
        begin
            // ---- controller ready, identification ----
            deadline = $realtime + 500 * US;
            value = 0;
            while (!value[4] && $realtime < deadline) begin
                #(2 * US);
                host_read(HRAM_STATUS, value, ok);
            end
            host_write(HRAM_CONTROL, 32'd1, ok);
            #(20 * US);
            host_read(HRAM_STATUS, earlier, ok2);
            host_read(HRAM_ID_DATA, later, ok2);
            $sformat(text, "HRAM_STATUS %02x, HRAM_ID_DATA %08x, CR0 %04x", earlier[7:0], later, hram_device.cr0);
            check(value[4] && earlier[1] && !earlier[0] && !earlier[3] && later == 32'h0C81_0001,
                  "HyperRAM ready and identified", text);

            // ---- DMA round trip, and the last word of a slot ----
            for (i = 0; i < 64; i = i + 1)
                dma_words[i] = $urandom;
            host_dma(1'b1, 8'd5, 16'd100, 64, status, ok);
            good = ok && status == 2'd0;
            for (i = 0; i < 64; i = i + 1)
                if (hram_device.peek_word(slot_word(5, 100 + i)) !== dma_words[i])
                    good = 0;
            for (i = 0; i < 1024; i = i + 1)
                dma_words[i] = 32'hC0DE_0000 + i;
            host_dma(1'b1, 8'd6, 16'd9984, 1024, status, ok);
            good = good && ok && status == 2'd0 && hram_device.peek_word(slot_word(6, 11007)) == 32'hC0DE_03FF;
            host_dma(1'b0, 8'd6, 16'd9984, 1024, status, ok);
            for (i = 0; i < 1024; i = i + 1)
                if (dma_words[i] !== 32'hC0DE_0000 + i)
                    good = 0;
            $sformat(text, "64 words at slot 5 word 100, 1,024 words ending at slot 6 word 11,007, last status %0d",
                     status);
            check(good && ok && status == 2'd0, "DMA write and read back", text);

            // ---- rejections: slot 190, range past the slot end ----
            host_write(DMA_STATUS, 32'h7, ok);
            earlier = hram_device.peek_word(slot_word(190, 0));
            dma_words[0] = ~earlier;
            host_dma(1'b1, 8'd190, 16'd0, 1, status, ok);
            host_read(DMA_STATUS, value, ok2);
            host_dma(1'b0, 8'd190, 16'd0, 4, later[1:0], ok2);
            good = ok && status == 2'd3 && value[2:0] == 3'b001 && later[1:0] == 2'd3 &&
                   hram_device.peek_word(slot_word(190, 0)) == earlier && dma_words[0] == 0 && dma_words[3] == 0;
            $sformat(text, "DMA_WRITE status %0d, DMA_STATUS %0x, DMA_READ status %0d with words %08x %08x",
                     status, value[2:0], later[1:0], dma_words[0], dma_words[3]);
            check(good, "DMA to slot 190 rejected", text);

            host_write(DMA_STATUS, 32'h7, ok);
            earlier = hram_device.peek_word(slot_word(8, 0));
            for (i = 0; i < 16; i = i + 1)
                dma_words[i] = 32'hBAD0_0000 + i;
            host_dma(1'b1, 8'd7, 16'd11000, 16, status, ok);
            host_read(DMA_STATUS, value, ok2);
            good = ok && status == 2'd3 && value[2:0] == 3'b010 && hram_device.peek_word(slot_word(8, 0)) == earlier &&
                   hram_device.peek_word(slot_word(7, 11000)) != 32'hBAD0_0000;
            $sformat(text, "status %0d, DMA_STATUS %0x, next slot's first word kept", status, value[2:0]);
            check(good, "DMA range past the slot end rejected", text);
            host_write(DMA_STATUS, 32'h7, ok);

            // ---- regions; a DMA write into the ring is refused ----
            host_write(REPLAY_FIRST, REPLAY_BASE, ok);
            host_write(REPLAY_LAST, REPLAY_BASE + 5, ok2);
            ok = ok && ok2;
            host_write(TRACE_LAST, RING_LAST, ok2);
            ok = ok && ok2;
            host_write(TRACE_FIRST, RING_FIRST, ok2);
            ok = ok && ok2;
            host_read(REGION_STATUS, value, ok2);
            host_read(TRACE_NEXT, next_slot, ok2);
            check(ok && value[1:0] == 2'd0 && next_slot[7:0] == RING_FIRST, "trace ring and replay region set",
                  $sformatf("REGION_STATUS %0x, TRACE_NEXT %0d", value[1:0], next_slot[7:0]));

            dma_words[0] = 32'h1234_5678;
            host_dma(1'b1, 8'(RING_FIRST + 1), 16'd0, 1, status, ok);
            host_read(DMA_STATUS, value, ok2);
            host_dma(1'b0, 8'(RING_FIRST + 1), 16'd0, 1, later[1:0], ok2);
            $sformat(text, "DMA_WRITE status %0d, DMA_STATUS %0x, DMA_READ status %0d", status, value[2:0], later[1:0]);
            check(ok && ok2 && status == 2'd3 && value[2:0] == 3'b100 && later[1:0] == 2'd0,
                  "DMA write into the trace ring rejected", text);
            host_write(DMA_STATUS, 32'h7, ok);

            // ---- replay: matrices loaded by DMA, then link, replay, link ----
            good = 1;
            for (i = 0; i < REPLAY_FRAMES; i = i + 1) begin
                load_matrix(REPLAY_BASE + i, REPLAY_FRAME_BASE + i, ok);
                host_write(REPLAY_LIST + 16'(i), REPLAY_BASE + i, ok2);
                good = good && ok && ok2;
            end
            host_write(REPLAY_LENGTH, REPLAY_FRAMES, ok);
            host_write(REPLAY_SAMPLES, ROWS * ANTENNAS - 1, ok2);
            good = good && ok && ok2;
            host_read(REGION_STATUS, value, ok2);
            check(good && value[1:0] == 2'd0, "replay matrices loaded by DMA",
                  $sformatf("%0d matrices of %0d words, REGION_STATUS %0x", REPLAY_FRAMES, ROWS * ANTENNAS, value[1:0]));

            pause_link(ok);
            bad_before = sink_bad;
            replayed_before = sink_frames_replayed();
            host_read(DROPPED, earlier, ok2);
            host_write(CONTROL, 32'd3, ok2);
            source.sending = 1'b1;
            for (i = 0; i < REPLAY_FRAMES; i = i + 1)
                top_expect_replay(REPLAY_FRAME_BASE + i);
            bytes_before = hram_device.bytes_read + hram_device.bytes_written;
            busy_before = hram_device.busy_ps;
            mark = $realtime;
            host_write(REPLAY_CONTROL, 32'd1, ok2);
            deadline = $realtime + (full_size ? 8000 : 1000) * US;
            while (sink_replay_pending() != 0 && $realtime < deadline)
                #(2 * US);
            elapsed = $realtime - mark;
            $sformat(detail, "HyperRAM %0.1f MB/s of data, CS# low %0.1f percent of the time during replay",
                     (hram_device.bytes_read + hram_device.bytes_written - bytes_before) / (elapsed / US),
                     100.0 * (hram_device.busy_ps - busy_before) / elapsed);
            #(full_size ? 2000 * US : 50 * US);
            host_read(REPLAY_CONTROL, value, ok2);
            host_read(REPLAY_STATUS, records_before, ok2);
            host_read(DROPPED, later, ok2);
            $sformat(text, "%0d of %0d replayed frames bit exact, %0d bad, REPLAY_CONTROL %0x, frames sent %0d, DROPPED %0d to %0d; %s",
                     sink_frames_replayed() - replayed_before, REPLAY_FRAMES, sink_bad - bad_before, value[1:0],
                     records_before[31:16], earlier, later, detail);
            check(ok && sink_frames_replayed() - replayed_before == REPLAY_FRAMES && sink_bad == bad_before &&
                  value[0] == 1'b0 && records_before[31:16] == REPLAY_FRAMES && later > earlier,
                  "replayed weights match the model, link frames dropped", text);

            // back to the link in the middle of its traffic
            host_write(CONTROL, 32'd1, ok);
            wait_good_weights(3, (full_size ? 8000 : 2000) * US, ok2);
            $sformat(text, "%0d bad weight frames", sink_bad - bad_before);
            check(ok && ok2 && sink_bad == bad_before, "link weights again after replay", text);
            pause_link(ok);
            read_accounting(ok2);
            check(ok && ok2 && accounting_balanced(), "frames accounted after replay", accounting_text());
            source.sending = 1'b1;

            // ---- a DMA on a slot that replay holds is rejected ----
            // The list loops over the three slots while single-word writes
            // go to the record area of the first one. Every write must be
            // rejected with DMA_STATUS[2] and leave the word, or land.
            for (i = 0; i < 600; i = i + 1)
                top_expect_replay(REPLAY_FRAME_BASE + i % REPLAY_FRAMES);
            pause_link(ok);
            host_write(CONTROL, 32'd3, ok2);
            source.sending = 1'b1;
            host_write(REPLAY_CONTROL, 32'd3, ok2);
            rejected = 0;
            good = 1;
            later = 0;
            for (tries = 0; tries < 40; tries = tries + 1) begin
                dma_words[0] = 32'hD0D0_0000 + tries;
                host_dma(1'b1, 8'(REPLAY_BASE), 16'(RECORD + 2700), 1, status, ok);
                host_read(DMA_STATUS, value, ok2);
                host_write(DMA_STATUS, 32'h7, ok2);
                later = later | value;
                if (status == 2'd3) begin
                    rejected = rejected + 1;
                    good = good && value[2:0] == 3'b100 &&
                           hram_device.peek_word(slot_word(REPLAY_BASE, RECORD + 2700)) != 32'hD0D0_0000 + tries;
                end else
                    good = good && ok && status == 2'd0 && value[2:0] == 3'b000 &&
                           hram_device.peek_word(slot_word(REPLAY_BASE, RECORD + 2700)) == 32'hD0D0_0000 + tries;
            end
            // The list ends at entry 0 once the loop bit is cleared. Cleared
            // run instead would leave the index where it stopped, and the
            // one-entry list below would start from that entry.
            host_write(REPLAY_CONTROL, 32'd1, ok2);
            #(full_size ? 3000 * US : 100 * US);
            sink_replay_clear();
            host_write(CONTROL, 32'd1, ok2);
            $sformat(text, "%0d of 40 writes rejected, DMA_STATUS causes %0x, %0d frames replayed in all, %0d bad",
                     rejected, later[2:0], sink_frames_replayed(), sink_bad - bad_before);
            check(good && rejected > 0 && sink_bad == bad_before, "DMA to a slot held by replay rejected", text);
            wait_good_weights(2, (full_size ? 8000 : 2000) * US, ok);

            // ---- trace of link matrices, read back by DMA ----
            host_read(TRACE_RECORDS, records_before, ok);
            host_write(CONTROL, 32'd5, ok2);
            deadline = $realtime + (full_size ? 12000 : 2000) * US;
            value = records_before;
            while (value < records_before + 3 && $realtime < deadline) begin
                #(10 * US);
                host_read(TRACE_RECORDS, value, ok2);
            end
            host_write(CONTROL, 32'd1, ok2);
            #(full_size ? 3000 * US : 100 * US);
            host_read(TRACE_RECORDS, value, ok2);
            host_read(TRACE_NEXT, next_slot, ok2);
            good = value >= records_before + 3;
            detail = "";
            slot = next_slot[7:0];
            for (i = 0; i < 3; i = i + 1) begin
                slot = slot == RING_FIRST ? RING_LAST : slot - 1;
                check_record(slot, 1'b1, sequence_number, ok, text);
                good = good && ok;
                detail = {detail, text, "; "};
            end
            $sformat(text, "TRACE_RECORDS %0d to %0d, TRACE_NEXT %0d; %s", records_before, value, next_slot[7:0], detail);
            check(good, "trace records equal the samples, R and weights", text);

            // ---- record of a replayed matrix in its own slot ----
            top_expect_replay(REPLAY_FRAME_BASE + 1);
            pause_link(ok);
            host_read(TRACE_NEXT, earlier, ok2);
            host_write(REPLAY_LIST, REPLAY_BASE + 1, ok2);
            host_write(REPLAY_LENGTH, 1, ok2);
            host_write(CONTROL, 32'd7, ok2);
            host_write(REPLAY_CONTROL, 32'd1, ok2);
            deadline = $realtime + (full_size ? 8000 : 1000) * US;
            while (sink_replay_pending() != 0 && $realtime < deadline)
                #(2 * US);
            #(full_size ? 2000 * US : 50 * US);
            host_write(CONTROL, 32'd1, ok2);
            host_read(TRACE_NEXT, later, ok2);
            check_record(REPLAY_BASE + 1, 1'b0, sequence_number, good, text);
            good = good && sink_sequence_frame(sequence_number) == REPLAY_FRAME_BASE + 1 && later == earlier;
            for (i = 0; i < ROWS * ANTENNAS; i = i + 1)
                if (hram_device.peek_word(slot_word(REPLAY_BASE + 1, i)) !== link_sample(REPLAY_FRAME_BASE + 1, i))
                    good = 0;
            $sformat(text, "%s, TRACE_NEXT %0d to %0d, matrix area kept", text, earlier[7:0], later[7:0]);
            if (!good) begin
                j = sink_frame_sequence(REPLAY_FRAME_BASE + 1);
                for (i = 0; i < 190; i = i + 1)
                    if (hram_device.peek_word(slot_word(i, RECORD)) == sink_sequence_word(j, 0, 0))
                        $sformat(text, "%s; its status block found in slot %0d", text, i);
                $sformat(text, "%s; sequence of the replayed frame %0d", text, j);
            end
            check(good, "record of a replayed matrix in the replayed slot", text);
            host_write(REPLAY_LIST, REPLAY_BASE, ok2);
            host_write(REPLAY_LENGTH, REPLAY_FRAMES, ok2);
            source.sending = 1'b1;

            // ---- a ring of two slots is not used ----
            host_read(TRACE_SKIPPED, earlier, ok);
            host_read(TRACE_RECORDS, records_before, ok2);
            host_write(TRACE_FIRST, RING_LAST - 1, ok2);
            host_read(REGION_STATUS, value, ok2);
            host_write(CONTROL, 32'd5, ok2);
            wait_good_weights(3, (full_size ? 8000 : 2000) * US, ok);
            host_write(CONTROL, 32'd1, ok2);
            #(50 * US);
            host_read(TRACE_SKIPPED, later, ok2);
            host_read(TRACE_RECORDS, next_slot, ok2);
            $sformat(text, "REGION_STATUS %0x, TRACE_SKIPPED %0d to %0d, TRACE_RECORDS %0d to %0d", value[1:0],
                     earlier, later, records_before, next_slot);
            check(ok && later > earlier && next_slot == records_before, "ring of two slots skipped", text);
            host_write(TRACE_FIRST, RING_FIRST, ok2);

            // ---- trace past one wrap of the ring, host DMA reads meanwhile ----
            // The HyperRAM traffic of this window is measured from the device
            // model against the device's 200 MB/s.
            host_read(TRACE_WRAPS, earlier, ok);
            host_read(TRACE_RECORDS, records_before, ok2);
            host_read(TRACE_SKIPPED, next_slot, ok2);
            bad_before = sink_bad;
            bytes_before = hram_device.bytes_read + hram_device.bytes_written;
            busy_before = hram_device.busy_ps;
            mark = $realtime;
            host_write(CONTROL, 32'd5, ok2);
            good = 1;
            value = earlier;
            tries = 0;
            deadline = $realtime + (full_size ? 30000 : 3000) * US;
            while ((value <= earlier || later < records_before + RING_LAST - RING_FIRST + 2) && $realtime < deadline) begin
                j = ROWS * ANTENNAS < 1024 ? ROWS * ANTENNAS : 1024;
                host_dma(1'b0, 8'(REPLAY_BASE + 2), 16'd0, j, status, ok);
                for (i = 0; i < j; i = i + 1)
                    if (!ok || status != 2'd0 || dma_words[i] !== link_sample(REPLAY_FRAME_BASE + 2, i))
                        good = 0;
                tries = tries + 1;
                host_read(TRACE_WRAPS, value, ok2);
                host_read(TRACE_RECORDS, later, ok2);
            end
            host_write(CONTROL, 32'd1, ok2);
            elapsed = $realtime - mark;
            $sformat(text, "TRACE_WRAPS %0d to %0d, TRACE_RECORDS %0d to %0d, %0d DMA reads all equal: %0d; HyperRAM %0.1f MB/s of data, CS# low %0.1f percent of the time, device peak 200 MB/s",
                     earlier, value, records_before, later, tries, good,
                     (hram_device.bytes_read + hram_device.bytes_written - bytes_before) / (elapsed / US),
                     100.0 * (hram_device.busy_ps - busy_before) / elapsed);
            #(full_size ? 3000 * US : 100 * US);
            host_read(TRACE_SKIPPED, later, ok2);
            check(good && value > earlier && later == next_slot && sink_bad == bad_before,
                  "trace past one ring wrap with host DMA", text);
            host_read(TRACE_NEXT, next_slot, ok2);
            slot = next_slot[7:0];
            good = 1;
            detail = "";
            for (i = 0; i < 3; i = i + 1) begin
                slot = slot == RING_FIRST ? RING_LAST : slot - 1;
                check_record(slot, 1'b1, sequence_number, ok, text);
                good = good && ok;
                detail = {detail, text, "; "};
            end
            check(good, "trace records after the wrap", detail);

            // ---- the first write of a copy clears the status block ----
            check_copy_clears_status(good, text);
            check(good, "copy clears the ring slot's status block", text);

            // ---- looped replay lists with recording ----
            check_looped_lists;

            // ---- device protocol ----
            $sformat(text, "%0d transactions, %0d doubled, longest CS# low %0.3f us, %0d protocol errors: %s",
                     hram_device.transactions, hram_device.doubled_count, hram_device.cs_low_max_ps / 1.0e6,
                     hram_device.errors, hram_device.error_text);
            check(hram_device.errors == 0, "HyperRAM protocol", text);
        end
    endtask

    // ---- replay frames torn by failed reads (SR-16) ------------------------------------
    // RESET# is held low through HRAM_CONTROL[1] while the list of three
    // slots runs, so every read fails after its words have gone out as zeros.
    // Each frame must be torn and counted in TORN and REPLAY_STATUS[15:8],
    // none sent whole, and the frame accounting must balance with both
    // replay counts.
    task automatic check_replay_torn;
        reg [31:0] value, status_before, hram_status;
        reg [31:0] solved_before, dropped_before, torn_before, seen_before, lost_before;
        integer    good_before, bad_before, errors_before, torn_replay, sent_replay;
        bit        ok, ok2, balanced;
        realtime   deadline;
        string     text;
        begin
            pause_link(ok);
            // The weight frame of the last solve leaves the link up to 16 us
            // after the engine is idle, so a full-size run lets it pass first.
            if (full_size)
                #(50 * US);
            read_accounting(ok2);
            ok = ok && ok2;
            solved_before = frames_solved;
            dropped_before = frames_dropped;
            torn_before = frames_torn;
            seen_before = frames_seen;
            lost_before = frames_lost;
            status_before = replay_counts;
            good_before = sink_frames_good();
            bad_before = sink_bad;
            errors_before = hram_device.errors;

            host_write(REPLAY_LENGTH, REPLAY_FRAMES, ok2);
            ok = ok && ok2;
            host_write(HRAM_CONTROL, 32'd2, ok2);
            ok = ok && ok2;
            host_write(CONTROL, 32'd3, ok2);
            ok = ok && ok2;
            host_write(REPLAY_CONTROL, 32'd1, ok2);
            ok = ok && ok2;
            deadline = $realtime + (full_size ? 3000 : 500) * US;
            value = 1;
            while (value[0] && $realtime < deadline) begin
                #(5 * US);
                host_read(REPLAY_CONTROL, value, ok2);
            end
            #(50 * US);
            host_write(HRAM_CONTROL, 32'd0, ok2);
            ok = ok && ok2;
            host_write(CONTROL, 32'd1, ok2);
            ok = ok && ok2;
            deadline = $realtime + 500 * US;
            hram_status = 0;
            while (!hram_status[4] && $realtime < deadline) begin
                #(5 * US);
                host_read(HRAM_STATUS, hram_status, ok2);
            end
            read_accounting(ok2);
            ok = ok && ok2;
            torn_replay = 8'(replay_counts[15:8] - status_before[15:8]);
            sent_replay = 16'(replay_counts[31:16] - status_before[31:16]);
            balanced = accounting_balanced() &&
                       frames_solved - solved_before + frames_dropped - dropped_before + frames_torn - torn_before ==
                       frames_seen - seen_before - (frames_lost - lost_before) + sent_replay + torn_replay;
            $sformat(text, "REPLAY_CONTROL %0x, torn by the reader %0d, sent %0d, TORN %0d to %0d, %0d weight frames, %0d bad, HyperRAM ready %0d, %0d device errors; %s",
                     value[1:0], torn_replay, sent_replay, torn_before, frames_torn,
                     sink_frames_good() - good_before, sink_bad - bad_before, hram_status[4],
                     hram_device.errors - errors_before, accounting_text());
            check(ok && !value[0] && hram_status[4] && torn_replay == REPLAY_FRAMES && sent_replay == 0 &&
                  frames_torn - torn_before == REPLAY_FRAMES && sink_frames_good() == good_before &&
                  sink_bad == bad_before && balanced && hram_device.errors == errors_before,
                  "replay frames torn by failed reads, counted", text);
            source.sending = 1'b1;
        end
    endtask

    // ---- a replay read that times out (SR-8) -------------------------------------------
    // The device gives no strobe for the first segment of the first frame's
    // read, so the words of that segment come as zeros and its error flag
    // only with the req_done after the later segments. The frame must be torn
    // and counted once, and the other two frames of the list replayed whole.
    task automatic check_replay_read_timeout;
        reg [31:0] value, status_before, solved_before, torn_before;
        integer    i, good_before, bad_before, errors_before, replayed_before, silent_before, reads_before;
        integer    torn_replay, sent_replay, reads, replayed;
        bit        ok, ok2;
        realtime   deadline;
        string     text;
        begin
            pause_link(ok);
            // The weight frame of the last solve leaves the link up to 16 us
            // after the engine is idle, so a full-size run lets it pass first.
            if (full_size)
                #(50 * US);
            for (i = 0; i < REPLAY_FRAMES; i = i + 1) begin
                host_write(REPLAY_LIST + 16'(i), REPLAY_BASE + i, ok2);
                ok = ok && ok2;
            end
            host_write(REPLAY_LENGTH, REPLAY_FRAMES, ok2);
            ok = ok && ok2;
            read_accounting(ok2);
            ok = ok && ok2;
            solved_before = frames_solved;
            torn_before = frames_torn;
            status_before = replay_counts;
            good_before = sink_frames_good();
            bad_before = sink_bad;
            replayed_before = sink_frames_replayed();
            errors_before = hram_device.errors;
            silent_before = hram_device.silent_reads;
            reads_before = hram_device.memory_reads;

            sink_replay_clear();
            for (i = 1; i < REPLAY_FRAMES; i = i + 1)
                top_expect_replay(REPLAY_FRAME_BASE + i);
            hram_device.fault_silent_reads = 1;
            host_write(CONTROL, 32'd3, ok2);
            ok = ok && ok2;
            host_write(REPLAY_CONTROL, 32'd1, ok2);
            ok = ok && ok2;
            deadline = $realtime + (full_size ? 8000 : 500) * US;
            value = 1;
            while ((value[0] || sink_replay_pending() != 0) && sink_bad == bad_before && $realtime < deadline) begin
                #(5 * US);
                host_read(REPLAY_CONTROL, value, ok2);
            end
            #(50 * US);
            reads = hram_device.memory_reads - reads_before;
            host_write(CONTROL, 32'd1, ok2);
            ok = ok && ok2;
            read_accounting(ok2);
            ok = ok && ok2;
            hram_device.fault_silent_reads = 0;

            // Replayed frames that reach the capture writer are counted as
            // sent or torn (specification, section 11.4).
            torn_replay = 8'(replay_counts[15:8] - status_before[15:8]);
            sent_replay = 16'(replay_counts[31:16] - status_before[31:16]);
            replayed = sink_frames_replayed() - replayed_before;
            $sformat(text, "%0d read segment without a strobe of %0d, torn by the reader %0d, sent %0d, TORN %0d to %0d, SOLVED %0d to %0d, %0d replayed frames bit exact, %0d other weight frames, %0d bad, %0d device errors; %s",
                     hram_device.silent_reads - silent_before, reads, torn_replay, sent_replay, torn_before,
                     frames_torn, solved_before, frames_solved, replayed, sink_frames_good() - good_before - replayed,
                     sink_bad - bad_before, hram_device.errors - errors_before, accounting_text());
            check(ok && !value[0] && hram_device.silent_reads - silent_before == 1 && reads > REPLAY_FRAMES &&
                  torn_replay == 1 && sent_replay == REPLAY_FRAMES - 1 && frames_torn - torn_before == 1 &&
                  frames_solved - solved_before == REPLAY_FRAMES - 1 && replayed == REPLAY_FRAMES - 1 &&
                  sink_frames_good() - good_before == REPLAY_FRAMES - 1 && sink_bad == bad_before &&
                  accounting_balanced() && hram_device.errors == errors_before,
                  "replay frame with a read time-out torn and counted", text);
            source.sending = 1'b1;
        end
    endtask

    // ---- an hram reset in a record burst (SR-10) ------------------------------------------
    // CS# rising while the hram domain is held in reset marks a transaction
    // cut by the reset. When it is a write into the R rows of the watched
    // slot, the slot's record area is kept as it was at that moment.
    localparam integer CUT_SLOT = REPLAY_BASE + 2, CUT_FRAME = REPLAY_FRAME_BASE + 2;
    localparam integer RECORD_WORDS = SLOT_WORDS - RECORD;

    integer    watch_slot = -1;
    integer    cut_count = 0, cut_bytes = 0;
    bit        cut_in_rows = 0;
    realtime   rows_write_at = 0, reset_fall_at = 0;
    reg [31:0] cut_record [0:RECORD_WORDS - 1];

    always @(negedge dut.hram_domain_reset_n)
        reset_fall_at = $realtime;

    always @(posedge hram_cs_n) begin : cut_monitor
        integer offset, i;
        bit     rows;
        offset = int'(hram_device.half_address / 2) - watch_slot * SLOT_WORDS;
        rows = watch_slot >= 0 && !hram_device.is_read && !hram_device.is_register &&
               hram_device.edge_index > hram_device.first_data_edge &&
               offset >= RECORD + R_OFFSET && offset < RECORD + WEIGHT_OFFSET;
        if (dut.hram_domain_reset_n === 1'b0) begin
            cut_count = cut_count + 1;
            cut_in_rows = rows;
            if (rows) begin
                cut_bytes = hram_device.edge_index - hram_device.first_data_edge;
                for (i = 0; i < RECORD_WORDS; i = i + 1)
                    cut_record[i] = hram_device.peek_word(slot_word(watch_slot, RECORD + i));
            end
        end else if (rows && rows_write_at == 0)
            rows_write_at = real'(hram_device.cs_fall_at);
    end

    // Replays CUT_SLOT once with recording on. With reset set, an hram
    // DOMAIN_RESET is written first and the list starts lead after its
    // status. At full size the read of the matrix varies with the random
    // latency by more than an R burst lasts, so started is the engine start
    // instead and the DOMAIN_RESET is written lead after it. Returns when
    // the frame has been solved or lost.
    task automatic replay_cut_slot(input bit reset, input realtime lead, output realtime started, output bit good);
        reg [31:0] value;
        bit        ok;
        realtime   deadline, solve_before;
        begin
            good = 1;
            sink_replay_clear();
            top_expect_replay(CUT_FRAME);
            rows_write_at = 0;
            if (reset && !full_size) begin
                host_write(DOMAIN_RESET, 32'h10, ok);
                good = good && ok;
                #(lead);
            end
            solve_before = solve_begin_at;
            host_write(REPLAY_CONTROL, 32'd1, ok);
            good = good && ok;
            started = $realtime;
            deadline = $realtime + (full_size ? 4000 : 200) * US;
            if (full_size) begin
                while (solve_begin_at == solve_before && $realtime < deadline)
                    #(1000);
                started = solve_begin_at;
                good = good && started != solve_before;
                if (reset) begin
                    if (started + lead > $realtime)
                        #(started + lead - $realtime);
                    host_write(DOMAIN_RESET, 32'h10, ok);
                    good = good && ok;
                end
            end
            value = 1;
            while (value[0] && $realtime < deadline) begin
                #(2 * US);
                host_read(REPLAY_CONTROL, value, ok);
            end
            while (sink_replay_pending() != 0 && $realtime < deadline)
                #(2 * US);
            value = 0;
            while (!value[4] && $realtime < deadline) begin
                #(5 * US);
                host_read(HRAM_STATUS, value, ok);
            end
            #(20 * US);
            good = good && value[4];
        end
    endtask

    // The replayed slot first gets a complete record, which also gives the
    // time from the start of the list to the record's first R burst. Each
    // attempt then writes DOMAIN_RESET for hram and starts the list so that
    // the reset, 1,024 core cycles after the write, falls in that burst,
    // correcting the start from where the last reset fell.
    task automatic check_record_cut_by_reset;
        reg [31:0] value, records_before, records_after, status_before, solved_before, torn_before;
        reg [31:0] old_status [0:7];
        reg [1:0]  status;
        integer    attempt, i, changed, nonzero, sequence_number, good_before, bad_before, errors_before;
        integer    replayed_before, cuts_before, matrix_wrong;
        bit        ok, ok2, hit, good, old_whole;
        realtime   started, lead, rows_after, burst_at;
        string     text, detail;
        begin
            pause_link(ok);
            host_write(REPLAY_LIST, CUT_SLOT, ok2);
            ok = ok && ok2;
            host_write(REPLAY_LENGTH, 1, ok2);
            ok = ok && ok2;
            host_write(CONTROL, 32'd7, ok2);
            ok = ok && ok2;
            watch_slot = CUT_SLOT;

            host_read(TRACE_RECORDS, records_before, ok2);
            replay_cut_slot(0, 0, started, ok2);
            ok = ok && ok2;
            rows_after = rows_write_at - started;
            host_read(TRACE_RECORDS, value, ok2);
            ok = ok && ok2 && value == records_before + 1 && rows_write_at > started;
            lead = full_size ? rows_after - 21.0 * US : 20.0 * US - rows_after;

            hit = 0;
            attempt = 0;
            while (ok && !hit && attempt < 8) begin
                host_dma(1'b0, 8'(CUT_SLOT), 16'(RECORD), 8, status, ok2);
                if (dma_words[0] == 32'd0) begin
                    replay_cut_slot(0, 0, started, ok2);
                    host_dma(1'b0, 8'(CUT_SLOT), 16'(RECORD), 8, status, ok2);
                end
                for (i = 0; i < 8; i = i + 1)
                    old_status[i] = dma_words[i];
                old_whole = ok2 && status == 2'd0 && dma_words[0] != 32'd0;
                read_accounting(ok2);
                host_read(TRACE_RECORDS, records_before, ok2);
                solved_before = frames_solved;
                torn_before = frames_torn;
                status_before = replay_counts;
                good_before = sink_frames_good();
                bad_before = sink_bad;
                replayed_before = sink_frames_replayed();
                errors_before = hram_device.errors;
                cuts_before = cut_count;

                replay_cut_slot(1, lead < 0 ? 0 : lead, started, ok2);
                hit = ok2 && cut_count == cuts_before + 1 && cut_in_rows;
                burst_at = rows_write_at > 0 ? rows_write_at : started + rows_after;
                $display("  record cut attempt %0d: %0s %0.2f us, reset %0.2f us after the first R burst began, %0s",
                         attempt, full_size ? "DOMAIN_RESET written after the engine start" :
                                              "list started after the DOMAIN_RESET status",
                         lead / US, (reset_fall_at - burst_at) / US, hit ? "cut in the R burst" : "missed");
                if (full_size)
                    lead = lead - (reset_fall_at - burst_at - 0.4 * US);
                else
                    lead = lead + (reset_fall_at - burst_at - 0.4 * US);
                attempt = attempt + 1;
            end
            watch_slot = -1;

            // What the cut record left (specification, section 11.2)
            host_read(TRACE_RECORDS, records_after, ok2);
            ok = ok && ok2;
            read_accounting(ok2);
            ok = ok && ok2;
            host_dma(1'b0, 8'(CUT_SLOT), 16'(RECORD), 8, status, ok2);
            nonzero = 0;
            for (i = 0; i < 8; i = i + 1)
                if (dma_words[i] != 32'd0)
                    nonzero = nonzero + 1;
            changed = 0;
            for (i = 0; i < RECORD_WORDS; i = i + 1)
                if (hram_device.peek_word(slot_word(CUT_SLOT, RECORD + i)) !== cut_record[i])
                    changed = changed + 1;
            matrix_wrong = 0;
            for (i = 0; i < ROWS * ANTENNAS; i = i + 1)
                if (hram_device.peek_word(slot_word(CUT_SLOT, i)) !== link_sample(CUT_FRAME, i))
                    matrix_wrong = matrix_wrong + 1;
            $sformat(text, "%0d attempts, old status block %08x, cut %0d bytes into an R burst, status block read with status %0d and %0d words not zero, %0d record words written after the cut, %0d matrix words changed, TRACE_RECORDS %0d to %0d, sent %0d, torn %0d, SOLVED %0d to %0d, TORN %0d to %0d, %0d replayed frames bit exact, %0d bad, %0d device errors",
                     attempt, old_status[0], cut_bytes, status, nonzero, changed, matrix_wrong, records_before,
                     records_after, 16'(replay_counts[31:16] - status_before[31:16]),
                     8'(replay_counts[15:8] - status_before[15:8]), solved_before, frames_solved, torn_before,
                     frames_torn, sink_frames_replayed() - replayed_before, sink_bad - bad_before,
                     hram_device.errors - errors_before);
            check(ok && hit && old_whole && ok2 && status == 2'd0 && nonzero == 0 && changed == 0 && matrix_wrong == 0 &&
                  records_after == records_before && 16'(replay_counts[31:16] - status_before[31:16]) == 1 &&
                  replay_counts[15:8] == status_before[15:8] && frames_solved == solved_before + 1 &&
                  frames_torn == torn_before && sink_frames_replayed() == replayed_before + 1 &&
                  sink_bad == bad_before && hram_device.errors == errors_before,
                  "record cut by an hram reset in its R burst writes nothing more", text);

            // The hold was released, so the next record of the slot is whole.
            replay_cut_slot(0, 0, started, ok2);
            ok = ok2;
            host_read(TRACE_RECORDS, value, ok2);
            ok = ok && ok2;
            check_record(CUT_SLOT, 1'b0, sequence_number, good, detail);
            $sformat(text, "TRACE_RECORDS %0d to %0d; %s", records_after, value, detail);
            check(ok && good && value == records_after + 1 && sink_sequence_frame(sequence_number) == CUT_FRAME,
                  "record after the cut whole", text);

            host_write(CONTROL, 32'd1, ok2);
            host_write(REPLAY_LIST, REPLAY_BASE, ok2);
            host_write(REPLAY_LENGTH, REPLAY_FRAMES, ok2);
            sink_replay_clear();
            source.sending = 1'b1;
        end
    endtask
    // ---- replay list index after a stop -------------------------------------------------
    // A list of eight slots is stopped in the frames of entries 2 and 5, so
    // the kept index must read 3 and then 6. The replay region then moves,
    // the trace ring takes the old slots and a list of two entries starts.
    // Its REPLAY_LENGTH is below the kept index, so the index must read 0
    // and only the two new slots may be read and replayed. Each stop is
    // written at the start word of its frame, because the next frame waits
    // for a column buffer until the engine has finished a whole solve.
    task automatic check_replay_index_after_stop;
        localparam integer OLD_ENTRIES = 8, NEW_FIRST = 60, NEW_LAST = 65;
        localparam integer NEW_FRAME_BASE = REPLAY_FRAME_BASE + 20;
        reg [31:0] value, status_before, run, region;
        integer    i, stop, sofs, reads_seen, ring_reads, replayed_before, bad_before, slot;
        integer    sof_slot [0:15];
        integer    index [0:5];
        bit        ok, ok2, watching, last_list, slots_right;
        realtime   deadline, mark;
        string     slots, text;
        begin
            mark = $realtime;
            pause_link(ok);
            bad_before = sink_bad;
            replayed_before = sink_frames_replayed();
            sink_replay_clear();
            host_write(REGION_STATUS, 32'h3, ok2);
            ok = ok && ok2;
            host_write(CONTROL, 32'd3, ok2);
            ok = ok && ok2;

            // eight entries from the first slot of the region
            host_write(REPLAY_LAST, REPLAY_BASE + OLD_ENTRIES - 1, ok2);
            ok = ok && ok2;
            for (i = REPLAY_FRAMES; i < OLD_ENTRIES; i = i + 1) begin
                load_matrix(REPLAY_BASE + i, REPLAY_FRAME_BASE + i, ok2);
                ok = ok && ok2;
            end
            for (i = 0; i < OLD_ENTRIES; i = i + 1) begin
                host_write(REPLAY_LIST + 16'(i), REPLAY_BASE + i, ok2);
                ok = ok && ok2;
            end
            host_write(REPLAY_LENGTH, OLD_ENTRIES, ok2);
            ok = ok && ok2;
            host_read(REPLAY_STATUS, status_before, ok2);
            ok = ok && ok2;
            index[0] = status_before[5:0];
            for (i = 0; i < 6; i = i + 1)
                top_expect_replay(REPLAY_FRAME_BASE + i);

            sofs = 0;
            ring_reads = 0;
            reads_seen = hram_device.memory_reads;
            watching = 1;
            last_list = 0;
            fork
                // start words and device reads
                while (watching) begin
                    @(posedge dut.core_clock);
                    if (dut.replay_valid && dut.replay_ready && dut.replay_word[260]) begin
                        if (sofs < 16)
                            sof_slot[sofs] = int'(dut.replay_word[270:263]);
                        sofs = sofs + 1;
                    end
                    if (hram_device.memory_reads != reads_seen) begin
                        reads_seen = hram_device.memory_reads;
                        slot = int'(hram_device.half_address / 2) / SLOT_WORDS;
                        if (last_list && slot >= REPLAY_BASE && slot < REPLAY_BASE + OLD_ENTRIES)
                            ring_reads = ring_reads + 1;
                    end
                end

                begin
                    // stops in entries 2 and 5
                    deadline = $realtime + (full_size ? 20000 : 600) * US;
                    for (stop = 1; stop <= 2; stop = stop + 1) begin
                        host_write(REPLAY_CONTROL, 32'd1, ok2);
                        ok = ok && ok2;
                        while (sofs < 3 * stop && $realtime < deadline)
                            @(posedge dut.core_clock);
                        host_write(REPLAY_CONTROL, 32'd0, ok2);
                        ok = ok && ok2;
                        value = status_before;
                        while (16'(value[31:16] - status_before[31:16]) < 3 * stop && $realtime < deadline) begin
                            #(2 * US);
                            host_read(REPLAY_STATUS, value, ok2);
                        end
                        #(20 * US);
                        host_read(REPLAY_STATUS, value, ok2);
                        ok = ok && ok2;
                        index[stop] = value[5:0];
                    end
                    while (sink_replay_pending() != 0 && sink_bad == bad_before && $realtime < deadline)
                        #(2 * US);

                    // region moved, ring over the old slots
                    host_write(REPLAY_FIRST, NEW_FIRST, ok2);
                    ok = ok && ok2;
                    host_write(REPLAY_LAST, NEW_LAST, ok2);
                    ok = ok && ok2;
                    host_write(TRACE_LAST, REPLAY_BASE + OLD_ENTRIES - 1, ok2);
                    ok = ok && ok2;
                    host_write(TRACE_FIRST, REPLAY_BASE, ok2);
                    ok = ok && ok2;
                    host_read(REPLAY_STATUS, value, ok2);
                    ok = ok && ok2;
                    index[3] = value[5:0];

                    // two entries in the new region
                    for (i = 0; i < 2; i = i + 1) begin
                        load_matrix(NEW_FIRST + i, NEW_FRAME_BASE + i, ok2);
                        ok = ok && ok2;
                        host_write(REPLAY_LIST + 16'(i), NEW_FIRST + i, ok2);
                        ok = ok && ok2;
                        top_expect_replay(NEW_FRAME_BASE + i);
                    end
                    host_write(REPLAY_LENGTH, 2, ok2);
                    ok = ok && ok2;
                    host_read(REPLAY_STATUS, value, ok2);
                    ok = ok && ok2;
                    index[4] = value[5:0];

                    last_list = 1;
                    host_write(REPLAY_CONTROL, 32'd1, ok2);
                    ok = ok && ok2;
                    deadline = $realtime + (full_size ? 6000 : 300) * US;
                    run = 1;
                    while ((run[0] || sink_replay_pending() != 0) && sink_bad == bad_before && $realtime < deadline) begin
                        #(5 * US);
                        host_read(REPLAY_CONTROL, run, ok2);
                    end
                    #(20 * US);
                    host_write(REPLAY_CONTROL, 32'd0, ok2);
                    ok = ok && ok2;
                    #(20 * US);
                    host_read(REPLAY_STATUS, value, ok2);
                    ok = ok && ok2;
                    index[5] = value[5:0];
                    watching = 0;
                end
            join

            // regions and list as the other steps use them
            host_write(TRACE_FIRST, RING_FIRST, ok2);
            ok = ok && ok2;
            host_write(TRACE_LAST, RING_LAST, ok2);
            ok = ok && ok2;
            host_write(REPLAY_FIRST, REPLAY_BASE, ok2);
            ok = ok && ok2;
            host_write(REPLAY_LAST, REPLAY_BASE + 5, ok2);
            ok = ok && ok2;
            for (i = 0; i < REPLAY_FRAMES; i = i + 1) begin
                host_write(REPLAY_LIST + 16'(i), REPLAY_BASE + i, ok2);
                ok = ok && ok2;
            end
            host_write(REPLAY_LENGTH, REPLAY_FRAMES, ok2);
            ok = ok && ok2;
            host_read(REGION_STATUS, region, ok2);
            ok = ok && ok2;
            host_write(CONTROL, 32'd1, ok2);
            ok = ok && ok2;

            slots = "";
            slots_right = sofs == 8;
            for (i = 0; i < sofs && i < 16; i = i + 1) begin
                slots = {slots, $sformatf(" %0d", sof_slot[i])};
                if (sof_slot[i] != (i < 6 ? REPLAY_BASE + i : NEW_FIRST + i - 6))
                    slots_right = 0;
            end
            $sformat(text, "index %0d before the start, %0d and %0d after the stops, %0d after the region move, %0d after REPLAY_LENGTH 2, %0d at the end; start words from slots%s; %0d reads of ring slots; REPLAY_CONTROL %0x at the end, sent %0d, %0d of 8 replayed frames bit exact, %0d bad, REGION_STATUS %0x; %0.1f us",
                     index[0], index[1], index[2], index[3], index[4], index[5], slots, ring_reads, run[1:0],
                     16'(value[31:16] - status_before[31:16]), sink_frames_replayed() - replayed_before,
                     sink_bad - bad_before, region[1:0], ($realtime - mark) / US);
            check(ok && index[0] == 0 && index[1] == 3 && index[2] == 6 && index[3] == 6 && index[4] == 0 &&
                  index[5] == 0 && slots_right && ring_reads == 0 && !run[0] &&
                  16'(value[31:16] - status_before[31:16]) == 8 && sink_frames_replayed() - replayed_before == 8 &&
                  sink_bad == bad_before && region[1:0] == 2'd0,
                  "replay list index after a stop and a region move", text);
            sink_replay_clear();
            source.sending = 1'b1;
        end
    endtask

    // ---- recorded full-size solves with host DMA writes (SR-7) -------------------------
    // With recording on and 1,024-word DMA_WRITEs to a slot outside the ring
    // running without a pause, every recorded solve must take as many cycles
    // from the engine start to its last trailer word as the unrecorded solve
    // before it, and at most 60,000.
    localparam integer RECORDED_SOLVES = 3, DMA_WRITE_SLOT = 100;

    function automatic integer recorded_since(input integer first);
        integer i;
        recorded_since = 0;
        for (i = first; i < solve_count; i = i + 1)
            recorded_since = recorded_since + solve_was_recorded[i % 1024];
    endfunction

    task automatic check_recorded_solves;
        reg [31:0] next_slot;
        reg [1:0]  status;
        bit        ok, ok2, good, data_good, lengths_good;
        integer    i, k, slot, sequence_number, first, unrecorded, longest, writes;
        realtime   deadline;
        string     text, detail;
        begin
            deadline = $realtime + 500 * US;
            next_slot = 0;
            while (!next_slot[4] && $realtime < deadline) begin
                #(5 * US);
                host_read(HRAM_STATUS, next_slot, ok);
            end
            host_write(TRACE_LAST, RING_LAST, ok);
            host_write(TRACE_FIRST, RING_FIRST, ok2);
            ok = ok && ok2 && next_slot[4];
            source.sending = 1'b1;
            host_write(CONTROL, 32'd1, ok2);
            ok = ok && ok2;
            wait_good_weights(1, 4000 * US, ok2);
            ok = ok && ok2 && solve_count > 0 && !solve_was_recorded[(solve_count - 1) % 1024];
            unrecorded = solve_length[(solve_count - 1) % 1024];

            first = solve_count;
            host_write(CONTROL, 32'd5, ok2);
            ok = ok && ok2;
            data_good = 1;
            k = 0;
            deadline = $realtime + 12000 * US;
            while (recorded_since(first) < RECORDED_SOLVES && $realtime < deadline) begin
                for (i = 0; i < 1024; i = i + 1)
                    dma_words[i] = 32'hA000_0000 + k * 1024 + i;
                host_dma(1'b1, 8'(DMA_WRITE_SLOT), 16'((k % 8) * 1024), 1024, status, ok2);
                data_good = data_good && ok2 && status == 2'd0;
                k = k + 1;
            end
            writes = k;
            host_write(CONTROL, 32'd1, ok2);
            ok = ok && ok2;
            #(3000 * US);
            for (i = 0; i < 1024; i = i + 1)
                if (hram_device.peek_word(slot_word(DMA_WRITE_SLOT, ((writes - 1) % 8) * 1024 + i)) !==
                    32'hA000_0000 + (writes - 1) * 1024 + i)
                    data_good = 0;

            lengths_good = recorded_since(first) >= RECORDED_SOLVES;
            longest = 0;
            detail = "";
            for (i = first; i < solve_count; i = i + 1)
                if (solve_was_recorded[i % 1024]) begin
                    lengths_good = lengths_good && solve_length[i % 1024] == unrecorded &&
                                   solve_length[i % 1024] <= 60000;
                    longest = solve_length[i % 1024] > longest ? solve_length[i % 1024] : longest;
                    detail = {detail, $sformatf(" %0d", solve_length[i % 1024])};
                end
            $sformat(text, "%0d recorded solves with %0d DMA_WRITEs of 1,024 words running, cycles engine start to last trailer word:%s, unrecorded %0d, limit 60,000; DMA data %0s",
                     recorded_since(first), writes, detail, unrecorded, data_good ? "exact" : "wrong");
            check(ok && lengths_good && data_good, "recorded full-size solves keep their cycle count with DMA_WRITEs",
                  text);

            host_read(TRACE_NEXT, next_slot, ok2);
            slot = next_slot[7:0];
            good = ok2;
            detail = "";
            for (i = 0; i < RECORDED_SOLVES; i = i + 1) begin
                slot = slot == RING_FIRST ? RING_LAST : slot - 1;
                check_record(slot, 1'b1, sequence_number, ok, text);
                good = good && ok;
                detail = {detail, text, "; "};
            end
            check(good, "records of those solves equal the samples and the model", detail);
        end
    endtask

    // ---- resets of one domain through DOMAIN_RESET ------------------------------------
    // Restores the set-up that a core reset clears and waits for weights.
    task automatic restore_after_core_reset(input integer set, output bit good);
        bit ok;
        begin
            host_write(16'h0002, {4'd0, 4'(REFERENCES), 2'd0, 6'(ANTENNAS), 7'd0, 9'(ROWS)}, good);
            host_write(16'h0003, THRESHOLD, ok);
            good = good && ok;
            load_references(set, ok);
            good = good && ok;
            host_write(16'h0001, 32'd1, ok);
            good = good && ok;
            wait_good_weights(2, (full_size ? 4000 : 2000) * US, ok);
            good = good && ok;
        end
    endtask

    // ---- requests sent right after a DOMAIN_RESET status ----
    // The host sends a 1,024-word DMA_WRITE and a 256-word reference WRITE
    // as soon as the status of a core or usb DOMAIN_RESET write is back. The
    // bridge must leave them in the chip through the reset and answer both
    // whole after it. Each data word is the header of a 17-word WRITE from
    // CONTROL onwards, so a request cut by the reset shows as extra status
    // words and a changed CONTROL.
    localparam integer AFTER_RESET_SLOT = 7;

    task automatic check_requests_after_reset(input [4:0] domains, input string name);
        reg [31:0] sent [0:1023];
        reg [31:0] control_before, control_after, dma_header, write_header;
        reg [1:0]  status;
        integer    expect_count, i, wrong, extra;
        bit        ok, ok2, whole, seen;
        realtime   deadline;
        string     detail;
        begin
            host_read(CONTROL, control_before, ok);
            for (i = 0; i < 1024; i = i + 1)
                sent[i] = {OP_WRITE, 2'b00, 10'd16, 16'(i + 1)};

            host_write(DOMAIN_RESET, 32'(domains), ok2);
            ok = ok && ok2;
            dma_header   = {OP_DMA_WRITE, 2'b00, 10'd1023, 16'd0};
            write_header = {OP_WRITE, 2'b00, 10'd255, 16'h1000};
            expect_count = from_device_count + 2;
            host_push(dma_header);
            host_push(32'(AFTER_RESET_SLOT));
            for (i = 0; i < 1024; i = i + 1)
                host_push(sent[i]);
            host_push(write_header);
            for (i = 0; i < 256; i = i + 1)
                host_push(sent[i]);

            wait_reset_window(domains[0] ? 0 : 3, seen);
            deadline = $realtime + 2000 * US;
            while (from_device_count < expect_count && $realtime < deadline)
                #(100000);
            #(20 * US);

            // the reference WRITE has landed in the inactive copy
            top_reference_overwritten();
            extra = from_device_count - expect_count;
            whole = extra == 0 && from_device[(expect_count - 2) % 4096] == dma_header &&
                    from_device[(expect_count - 1) % 4096] == write_header;
            if (!whole) begin
                host_errors = host_errors + 1;
                from_device_count = expect_count;
            end

            host_dma(1'b0, 8'(AFTER_RESET_SLOT), 16'd0, 1024, status, ok2);
            ok = ok && ok2;
            wrong = 0;
            for (i = 0; i < 1024; i = i + 1)
                if (dma_words[i] !== sent[i])
                    wrong = wrong + 1;
            host_read(CONTROL, control_after, ok2);
            ok = ok && ok2;
            $sformat(detail, "reset seen %0d, status words %0s (%0d extra), DMA read back with status %0d and %0d words wrong, CONTROL %0x to %0x",
                     seen, whole ? "both exact" : "wrong", extra, status, wrong, control_before[2:0], control_after[2:0]);
            check(ok && seen && whole && status == 2'd0 && wrong == 0 &&
                  control_after == (domains[0] ? 32'd0 : control_before),
                  {"requests sent right after a ", name, " DOMAIN_RESET answered whole"}, detail);
        end
    endtask

    // ---- weight link line code ------------------------------------------------------
    // Every clock start must come from the board reset or a tx reset of the
    // scenario, and no symbol time outside the cut ones may fail to decode.
    task automatic check_line_code;
        string detail;
        begin
            $sformat(detail, "%0d line errors, %0d clock starts for %0d expected, %0d symbol times cut by a stop",
                     sink_line_errors, sink_clock_starts, sink_expected_starts, sink_symbols_cut);
            check(sink_line_errors == 0 && sink_clock_starts == sink_expected_starts &&
                  sink_symbols_cut < sink_clock_starts, "weight link line code", detail);
        end
    endtask

    // ---- replay steps alone --------------------------------------------------------------
    // Regions, three matrices and the list that the replay steps need when
    // they run alone (+replay_steps_only). A ring bound written while the
    // trace writer still holds the slot of the last record's status block
    // is rejected, so the set-up waits for that block first.
    task automatic set_up_replay_steps;
        reg [31:0] value;
        bit        ok, ok2;
        integer    i;
        realtime   deadline;
        begin
            #(100 * US);
            deadline = $realtime + 500 * US;
            value = 0;
            while (!value[4] && $realtime < deadline) begin
                #(5 * US);
                host_read(HRAM_STATUS, value, ok);
            end
            ok = value[4];
            host_write(REPLAY_FIRST, REPLAY_BASE, ok2);
            ok = ok && ok2;
            host_write(REPLAY_LAST, REPLAY_BASE + 5, ok2);
            ok = ok && ok2;
            host_write(TRACE_LAST, RING_LAST, ok2);
            ok = ok && ok2;
            host_write(TRACE_FIRST, RING_FIRST, ok2);
            ok = ok && ok2;
            for (i = 0; i < REPLAY_FRAMES; i = i + 1) begin
                load_matrix(REPLAY_BASE + i, REPLAY_FRAME_BASE + i, ok2);
                ok = ok && ok2;
                host_write(REPLAY_LIST + 16'(i), REPLAY_BASE + i, ok2);
                ok = ok && ok2;
            end
            host_write(REPLAY_LENGTH, REPLAY_FRAMES, ok2);
            ok = ok && ok2;
            host_write(REPLAY_SAMPLES, ROWS * ANTENNAS - 1, ok2);
            ok = ok && ok2;
            host_read(REGION_STATUS, value, ok2);
            check(ok && ok2 && value[1:0] == 2'd0, "replay steps set up alone",
                  $sformatf("%0d matrices of %0d words in slots %0d to %0d, REGION_STATUS %0x", REPLAY_FRAMES,
                            ROWS * ANTENNAS, REPLAY_BASE, REPLAY_BASE + REPLAY_FRAMES - 1, value[1:0]));
        end
    endtask

    // ---- cycle count at the longest trace port hold (specification, section 3.6) ----
    // A copy that asks for a slot held by a DMA request waits for that one
    // request while the last R entries of the solve in progress come. The
    // writer passes a recorded solve's weight frame only once every R entry
    // is taken, so a copy word held in the port in front of them would
    // lengthen the solve. Each attempt lets one frame in at a time chosen so
    // that its copy asks for TRACE_NEXT shortly before the last R entry, and
    // sends a 1,024-word DMA_READ of that slot so that its header is
    // accepted just before the copy asks. The copy's SAMPLES words fill the
    // writer's matrix queue in about 512 cycles, so the copy asks 800 cycles
    // ahead. The hold is reached when the copy waits at least 500 cycles
    // from before the last R entry to past it. Between attempts 1,024-word
    // DMA_WRITEs to a slot outside the ring keep the host DMA running. The
    // first attempt sends no DMA_READ and places the later ones.
    localparam integer HOLD_ATTEMPTS = 6, HOLD_TARGET = 800, HOLD_LEAD = 20;

    task automatic check_cycles_at_longest_hold;
        reg [31:0] value, next_slot;
        reg [1:0]  status;
        bit        ok, ok2, data_good, reached, weights_good;
        integer    attempt, i, k, writes, index, first, unrecorded, longest, bad_before, good_before;
        integer    send_at, dma_at, copy_offset, dma_offset, r_last, started_count;
        longint    start_cycle;
        realtime   deadline;
        string     text, detail;
        begin
            deadline = $realtime + 500 * US;
            value = 0;
            while (!value[4] && $realtime < deadline) begin
                #(5 * US);
                host_read(HRAM_STATUS, value, ok);
            end
            ok = value[4];
            host_write(TRACE_LAST, RING_LAST, ok2);
            ok = ok && ok2;
            host_write(TRACE_FIRST, RING_FIRST, ok2);
            ok = ok && ok2;
            host_write(CONTROL, 32'd1, ok2);
            ok = ok && ok2;
            source.sending = 1'b1;
            wait_good_weights(1, (full_size ? 4000 : 500) * US, ok2);
            ok = ok && ok2 && solve_count > 0 && !solve_was_recorded[(solve_count - 1) % 1024];
            unrecorded = solve_length[(solve_count - 1) % 1024];

            // recorded frames one at a time from here
            pause_link(ok2);
            ok = ok && ok2;
            bad_before = sink_bad;
            good_before = sink_frames_good();
            host_write(CONTROL, 32'd5, ok2);
            ok = ok && ok2;
            started_count = source.frame_started_count;
            source.sending = 1'b1;
            while (source.frame_started_count == started_count)
                #(1000);
            source.sending = 1'b0;

            // first guesses: the last R entry comes with the last dot
            // product, ahead of back-substitution, and a frame takes 2,048
            // symbol times to arrive
            r_last = unrecorded - (REFERENCES > 8 ? 1200 : 800);
            send_at = r_last - HOLD_TARGET - 2100;
            dma_at = send_at;
            first = port_solves;
            data_good = 1;
            reached = 0;
            writes = 0;
            k = 0;
            detail = "";
            deadline = $realtime + HOLD_ATTEMPTS * (full_size ? 3000 : 200) * US;
            for (attempt = 0; attempt < HOLD_ATTEMPTS && $realtime < deadline; attempt = attempt + 1) begin
                index = port_solves;
                while (!port_solve_open && $realtime < deadline)
                    @(posedge dut.core_clock);
                start_cycle = port_solve_start;
                host_read(TRACE_NEXT, next_slot, ok2);
                ok = ok && ok2;

                // host DMA up to the frame's start
                while (port_cycle - start_cycle + 3000 < send_at && port_solve_open) begin
                    for (i = 0; i < 1024; i = i + 1)
                        dma_words[i] = 32'hA000_0000 + k * 1024 + i;
                    host_dma(1'b1, 8'(DMA_WRITE_SLOT), 16'((k % 8) * 1024), 1024, status, ok2);
                    data_good = data_good && ok2 && status == 2'd0;
                    k = k + 1;
                end
                while (port_cycle - start_cycle < send_at && port_solve_open)
                    @(posedge dut.core_clock);
                started_count = source.frame_started_count;
                source.sending = 1'b1;
                while (source.frame_started_count == started_count)
                    #(1000);
                source.sending = 1'b0;
                status = 2'd3;
                if (attempt > 0) begin
                    while (port_cycle - start_cycle < dma_at && port_solve_open)
                        @(posedge dut.core_clock);
                    host_dma(1'b0, 8'(next_slot[7:0]), 16'd0, 1024, status, ok2);
                    ok = ok && ok2;
                end
                while (port_solves == index && $realtime < deadline)
                    @(posedge dut.core_clock);
                if (port_solves == index)
                    break;

                // where the copy asked, where the DMA_READ came, next places
                copy_offset = int'(copy_asked_cycle - start_cycle);
                dma_offset = int'(dma_read_cycle - start_cycle);
                if (solve_last_r[index % 1024] > 0 && solve_copy_wait[index % 1024] < 100)
                    r_last = solve_last_r[index % 1024];
                $sformat(text, " [%0d: %0d cycles, DMA_READ of slot %0d status %0d at %0d, copy asked at %0d, last R entry at %0d, port held %0d cycles to %0d, copy waited %0d, weights held %0d]",
                         attempt, solve_cycles[index % 1024], next_slot[7:0], status, dma_offset,
                         copy_offset, solve_last_r[index % 1024], solve_port_longest[index % 1024],
                         solve_port_longest_end[index % 1024], solve_copy_wait[index % 1024],
                         solve_weight_held[index % 1024]);
                detail = {detail, text};
                $display("  longest hold attempt%s", text);
                if (status == 2'd0 && solve_copy_wait[index % 1024] >= 500 && copy_offset > 0 &&
                    copy_offset < solve_last_r[index % 1024] &&
                    copy_offset + solve_copy_wait[index % 1024] > solve_last_r[index % 1024])
                    reached = 1;
                if (copy_asked_cycle > start_cycle) begin
                    dma_at = attempt > 0 && dma_read_cycle > start_cycle ?
                             dma_at + (r_last - HOLD_TARGET - HOLD_LEAD) - dma_offset :
                             r_last - HOLD_TARGET - HOLD_LEAD - 100;
                    send_at = send_at + (r_last - HOLD_TARGET) - copy_offset;
                end
            end
            writes = k;
            pause_link(ok2);
            ok = ok && ok2;
            host_write(CONTROL, 32'd1, ok2);
            ok = ok && ok2;
            for (i = 0; writes > 0 && i < 1024; i = i + 1)
                if (hram_device.peek_word(slot_word(DMA_WRITE_SLOT, ((writes - 1) % 8) * 1024 + i)) !==
                    32'hA000_0000 + (writes - 1) * 1024 + i)
                    data_good = 0;

            longest = 0;
            for (i = first; i < port_solves; i = i + 1)
                longest = solve_cycles[i % 1024] > longest ? solve_cycles[i % 1024] : longest;
            weights_good = sink_bad == bad_before && sink_frames_good() - good_before >= port_solves - first;
            $sformat(text, "%0d recorded solves, longest %0d cycles, margin %0d of 60,000, unrecorded %0d; longest hold reached %0d; %0d DMA_WRITEs, DMA data %0s; %0d weight frames bit exact, %0d bad;%s",
                     port_solves - first, longest, 60000 - longest, unrecorded, reached, writes,
                     data_good ? "exact" : "wrong", sink_frames_good() - good_before, sink_bad - bad_before, detail);
            check(ok && port_solves - first >= HOLD_ATTEMPTS && longest <= 60000 && reached && data_good && weights_good,
                  "cycle count at the longest trace port hold", text);
            source.sending = 1'b1;
        end
    endtask

    // ---- link clock loss during a solve (full size) ----------------------------------
    // The clock stops two symbol times before the end of a frame being
    // captured while the engine solves the frame before it. The loss must
    // be flagged within 10 us of the last clock edge, the solve in progress
    // must end with its cycle count and weights unchanged, the torn frame
    // must be counted and never solved, and the receiver must relock and
    // captures go on within 1 ms of the clock's return without a host
    // access.
    task automatic check_clock_loss_in_solve;
        reg [31:0] torn_before, torn_after, solved_before, losses;
        bit        ok, ok2, in_solve, finished;
        integer    index, length_before, bad_before, good_before;
        realtime   deadline, stop_at, return_at, flag_time, lock_time, resume_time;
        string     text;
        begin
            source.sending = 1'b1;
            wait_good_weights(1, 4000 * US, ok);
            host_read(16'h0012, torn_before, ok2);
            ok = ok && ok2;
            host_read(16'h0010, solved_before, ok2);
            ok = ok && ok2;
            bad_before = sink_bad;
            length_before = solve_length[(solve_count - 1) % 1024];
            deadline = $realtime + 6000 * US;
            while (!(port_solve_open && dut.subsystem.writer.state == 2'd1 &&
                     source.symbol_in_frame == source.frame_symbols - 2) && $realtime < deadline)
                #(1000);
            in_solve = port_solve_open;
            index = solve_count;
            good_before = sink_frames_good();
            loss_flag_at = 0;
            source.running = 1'b0;
            stop_at = $realtime;
            #(30 * US);
            flag_time = loss_flag_at > stop_at ? loss_flag_at - stop_at : -1;
            source.running = 1'b1;
            return_at = $realtime;

            // no host access until captures go on
            deadline = $realtime + 1500 * US;
            while (!(dut.rx_locked && link_start_at > lock_at && lock_at > return_at) && $realtime < deadline)
                #(1 * US);
            lock_time = lock_at > return_at ? lock_at - return_at : -1;
            resume_time = link_start_at > lock_at && lock_at > return_at ? link_start_at - return_at : -1;
            while (solve_count == index && $realtime < deadline)
                #(1 * US);
            finished = solve_count > index && solve_length[index % 1024] == length_before;
            wait_good_weights(2, 4000 * US, ok2);
            ok = ok && ok2;
            host_read(16'h0012, torn_after, ok2);
            ok = ok && ok2;
            host_read(16'h0102, losses, ok2);
            ok = ok && ok2;
            $sformat(text, "loss flagged %0.3f us after the last edge, solve in progress %0s (%0d cycles, %0d before), TORN %0d to %0d, CLOCK_LOSSES %0d, relock %0.1f us and first start word captured %0.1f us after the return, %0d bad weight frames",
                     flag_time / US, !in_solve ? "not running" : finished ? "finished" : "not finished",
                     solve_count > index ? solve_length[index % 1024] : -1, length_before, torn_before, torn_after,
                     losses, lock_time / US, resume_time / US, sink_bad - bad_before);
            check(ok && in_solve && flag_time >= 0 && flag_time <= 10 * US && finished &&
                  torn_after == torn_before + 1 && losses >= 1 && lock_time >= 0 && resume_time >= 0 &&
                  resume_time <= 1000 * US && sink_bad == bad_before, "link clock loss during a solve", text);
            check_accounting("frames accounted after the clock loss", ok);
            source.sending = 1'b1;
        end
    endtask

    // ---- resets of one domain at full size ---------------------------------------------
    // The reset steps of the short run, with waits for full-size solves and
    // a check that a transfer waits at the domain's port in the first cycle
    // after its reset ends. The tx reset is timed so that it ends while the
    // weight stream offers a word.
    function automatic string first_cycle_text(input integer domain, input integer ends_before);
        first_cycle_text = $sformatf("%0d reset ends, transfer waiting in the first cycle %0d at %0.3f us",
                                     first_ends[domain] - ends_before, first_offered[domain],
                                     first_end_at[domain] / US);
    endfunction

    function automatic bit first_cycle_good(input integer domain, input integer ends_before);
        first_cycle_good = first_ends[domain] > ends_before && first_offered[domain];
    endfunction

    task automatic run_reset_steps;
        reg [31:0] value, count_before, count_after;
        reg [1:0]  dma_status, dma_status_after;
        bit        ok, ok2, stopped, good;
        integer    lane, bad_before, started, errors_before, ends_before, attempt, offset, target, index;
        longint    start_cycle;
        realtime   mark, return_at, deadline;
        string     text;
        begin
            // ---- USB domain reset alone: clock stop ----
            bad_before = sink_bad;
            ends_before = first_ends[3];
            usb_running = 1'b0;
            #(3 * US);
            started = from_device_count + 2;
            host_push({OP_READ, 2'b00, 10'd0, 16'h0000});
            usb_running = 1'b1;
            host_wait_words(started, ok);
            value = from_device[(started - 2) % 4096];
            wait_good_weights(2, 4000 * US, ok2);
            $sformat(text, "ID %08x read at the end of the reset, %0d bad weight frames; %s", value,
                     sink_bad - bad_before, first_cycle_text(3, ends_before));
            check(ok && value == 32'h51524431 && ok2 && sink_bad == bad_before && first_cycle_good(3, ends_before),
                  "USB domain reset alone", text);

            // ---- core domain reset alone ----
            bad_before = sink_bad;
            ends_before = first_ends[0];
            host_write(DOMAIN_RESET, 32'h01, ok);
            wait_reset_window(0, stopped);
            started = from_device_count + 3;
            host_push({OP_WRITE, 2'b00, 10'd0, 16'h0002});
            host_push({4'd0, 4'(REFERENCES), 2'd0, 6'(ANTENNAS), 7'd0, 9'(ROWS)});
            host_push({OP_WRITE, 2'b00, 10'd0, 16'h0003});
            host_push(THRESHOLD);
            host_push({OP_WRITE, 2'b00, 10'd0, 16'h0001});
            host_push(32'd1);
            host_wait_words(started, ok2);
            ok = ok && ok2;
            load_references(3, ok2);
            wait_good_weights(2, 4000 * US, ok);
            host_read(16'h0010, value, ok2);
            $sformat(text, "reset seen %0d, SOLVED %0d after the reset, %0d weight frames cut; %s", stopped, value,
                     sink_bad - bad_before, first_cycle_text(0, ends_before));
            check(ok && ok2 && stopped && value < 10 && sink_bad - bad_before <= 1 && first_cycle_good(0, ends_before),
                  "core domain reset alone", text);

            // ---- tx domain reset alone ----
            // The reset ends 1,056 core cycles after the write takes effect,
            // and the write is placed from where the last one ended against
            // the first weight word of the solve.
            ends_before = first_ends[2];
            target = 300;
            offset = solve_first_weight[(port_solves - 1) % 1024] + target - 1056 - 100;
            good = 0;
            for (attempt = 0; attempt < 4 && !good; attempt = attempt + 1) begin
                bad_before = sink_bad;
                deadline = $realtime + 4000 * US;

                // Full-size solves follow one another within a few cycles,
                // so the end of the solve in progress is taken at every core
                // edge rather than polled.
                index = port_solves;
                while (port_solves == index && $realtime < deadline)
                    @(posedge dut.core_clock);
                while (!port_solve_open && $realtime < deadline)
                    @(posedge dut.core_clock);
                index = port_solves;
                start_cycle = port_solve_start;
                while (port_cycle - start_cycle < offset && $realtime < deadline)
                    @(posedge dut.core_clock);
                sink_expected_starts = sink_expected_starts + 1;
                ends_before = first_ends[2];
                host_write(DOMAIN_RESET, 32'h04, ok);
                wait_reset_window(2, stopped);
                while (first_ends[2] == ends_before && $realtime < deadline)
                    #(100000);
                wait_good_weights(2, 4000 * US, ok2);
                good = ok && ok2 && stopped && first_cycle_good(2, ends_before);
                $display("  tx reset attempt %0d: write at cycle %0d of the solve, reset ended at cycle %0d, first weight word at %0d, weight word waiting %0d",
                         attempt, offset, first_end_cycle[2] - start_cycle, solve_first_weight[index % 1024],
                         first_offered[2]);
                if (port_solves > index && solve_first_weight[index % 1024] >= 0)
                    offset = offset + solve_first_weight[index % 1024] + target - int'(first_end_cycle[2] - start_cycle);
            end
            $sformat(text, "%0d attempts, reset seen %0d, %0d weight frames cut; %s", attempt, stopped,
                     sink_bad - bad_before, first_cycle_text(2, ends_before));
            check(good && sink_bad - bad_before <= 1, "tx domain reset alone", text);
            bad_before = sink_bad;

            // ---- hram domain reset alone ----
            for (lane = 0; lane < 1024; lane = lane + 1)
                hram_device.poke_word(6 * SLOT_WORDS + 9984 + lane, 32'hC0DE_0000 + lane);
            ends_before = first_ends[4];
            host_write(DOMAIN_RESET, 32'h10, ok);
            bad_before = sink_bad;
            errors_before = hram_device.errors;
            started = from_device_count;
            #(12 * US);
            fork
                host_dma(1'b0, 8'd6, 16'd9984, 1024, dma_status, ok2);
                begin
                    wait_reset_window(4, stopped);
                    host_push({OP_WRITE, 2'b00, 10'd0, 16'h0200});
                    host_push(32'd1);
                end
            join
            host_wait_words(started + 1026, ok);
            good = ok2 && (dma_status == 2'd0 || dma_status == 2'd2);
            started = -1;
            for (lane = 0; lane < 1024; lane = lane + 1)
                if (dma_words[lane] == 32'd0 && started < 0)
                    started = lane;
                else if (dma_words[lane] != (started < 0 ? 32'hC0DE_0000 + lane : 32'd0))
                    good = 0;
            host_dma(1'b0, 8'd6, 16'd9984, 16, dma_status_after, ok2);
            for (lane = 0; lane < 16; lane = lane + 1)
                if (dma_words[lane] != 32'hC0DE_0000 + lane)
                    ok2 = 0;
            #(50 * US);
            host_read(16'h0201, value, ok);
            host_read(16'h0202, count_after, ok);
            wait_good_weights(2, 4000 * US, ok);
            $sformat(text, "reset seen %0d, DMA cut with status %0d after %0d words, next DMA status %0d, HRAM_STATUS %02x, HRAM_ID_DATA %08x, %0d device errors, %0d bad weight frames; %s",
                     stopped, dma_status, started < 0 ? 1024 : started, dma_status_after, value[7:0], count_after,
                     hram_device.errors - errors_before, sink_bad - bad_before, first_cycle_text(4, ends_before));
            check(ok && ok2 && good && stopped && dma_status_after == 2'd0 && value[1] && !value[0] && !value[3] &&
                  value[4] && count_after == 32'h0C81_0001 && hram_device.errors == errors_before &&
                  sink_bad == bad_before, "hram domain reset alone", text);

            // ---- a DMA burst waiting at the HyperRAM port as the hram reset ends ----
            // A 16-word DMA_READ is sent so that its first burst reaches the
            // port in the middle of the 32-cycle reset, which starts 1,025
            // core cycles after the DOMAIN_RESET write. The time from the
            // header to the burst request is taken from each attempt.
            offset = 60;
            good = 0;
            errors_before = hram_device.errors;
            for (attempt = 0; attempt < 8 && !good; attempt = attempt + 1) begin
                host_write(DOMAIN_RESET, 32'h10, ok);
                ends_before = first_ends[4];
                start_cycle = reset_write_cycle + 1025 + 16 - offset;
                while (port_cycle < start_cycle)
                    @(posedge dut.core_clock);
                start_cycle = port_cycle;
                host_dma(1'b0, 8'd6, 16'd9984, 16, dma_status, ok2);
                good = ok && ok2 && dma_status == 2'd0 && first_cycle_good(4, ends_before) &&
                       port_request_cycle > start_cycle;
                for (lane = 0; lane < 16; lane = lane + 1)
                    if (dma_words[lane] != 32'hC0DE_0000 + lane)
                        good = 0;
                $display("  hram reset attempt %0d: DMA_READ sent %0d cycles before the middle of the reset, burst request %0d cycles after it was sent, DMA status %0d, request waiting in the first cycle %0d",
                         attempt, offset, port_request_cycle - start_cycle, dma_status, first_offered[4]);
                if (port_request_cycle > start_cycle)
                    offset = int'(port_request_cycle - start_cycle);
                #(20 * US);
            end
            $sformat(text, "%0d attempts, DMA status %0d, %0d device errors; %s", attempt, dma_status,
                     hram_device.errors - errors_before, first_cycle_text(4, ends_before));
            check(good && hram_device.errors == errors_before, "DMA burst waiting as the hram reset ends", text);

            // ---- rx domain reset alone: retrain by register ----
            ends_before = first_ends[1];
            host_read(16'h0104, count_before, ok);
            host_write(16'h0100, 32'd3, ok2);
            wait_good_weights(2, 4000 * US, ok);
            host_read(16'h0104, count_after, ok2);
            $sformat(text, "RETRAINS %0d to %0d, %0d bad weight frames; %s", count_before, count_after, sink_bad,
                     first_cycle_text(1, ends_before));
            check(ok && ok2 && count_after == count_before + 1 && sink_bad == bad_before &&
                  first_cycle_good(1, ends_before), "rx domain retrain alone", text);

            // ---- rx domain reset through DOMAIN_RESET ----
            mark = $realtime;
            value = 0;
            while (!value[1] && $realtime < mark + 1500 * US) begin
                #(5 * US);
                host_read(16'h0101, value, ok);
            end
            host_read(16'h0104, count_before, ok);
            bad_before = sink_bad;
            ends_before = first_ends[1];
            host_write(DOMAIN_RESET, 32'h02, ok2);
            ok = ok && ok2 && value[1];
            wait_reset_window(1, stopped);
            mark = $realtime;
            while (value[1] && $realtime < mark + 20 * US)
                host_read(16'h0101, value, ok2);
            good = !value[1];
            while (!value[1] && $realtime < mark + 1500 * US) begin
                #(2 * US);
                host_read(16'h0101, value, ok2);
            end
            return_at = $realtime;
            wait_good_weights(2, 4000 * US, ok2);
            ok = ok && ok2;
            host_read(16'h0104, count_after, ok2);
            ok = ok && ok2;
            host_read(16'h0105, value, ok2);
            ok = ok && ok2;
            $sformat(text, "reset seen %0d, lock lost %0d, locked again %0.1f us after the retrain started, LOCK_TIME %0d cycles, RETRAINS %0d to %0d, %0d bad weight frames; %s",
                     stopped, good, (return_at - mark) / US, value, count_before, count_after, sink_bad - bad_before,
                     first_cycle_text(1, ends_before));
            check(ok && stopped && good && return_at < mark + 1500 * US && value <= 50000 && count_after == count_before + 1 &&
                  sink_bad == bad_before && first_cycle_good(1, ends_before), "rx domain reset by DOMAIN_RESET", text);
            check_accounting("frames accounted after the rx reset", ok);
            source.sending = 1'b1;

            // ---- usb domain reset through DOMAIN_RESET ----
            bad_before = sink_bad;
            ends_before = first_ends[3];
            host_read(16'h0001, count_before, ok);
            host_write(DOMAIN_RESET, 32'h08, ok2);
            ok = ok && ok2;
            wait_reset_window(3, stopped);
            started = from_device_count + 2;
            host_push({OP_READ, 2'b00, 10'd0, 16'h0000});
            host_wait_words(started, ok2);
            ok = ok && ok2;
            value = from_device[(started - 2) % 4096];
            #(10 * US);
            good = from_device_count == started;
            host_read(16'h0001, count_after, ok2);
            ok = ok && ok2;
            wait_good_weights(2, 4000 * US, ok2);
            ok = ok && ok2;
            $sformat(text, "reset seen %0d, ID %08x read at the end of the reset, %0s, CONTROL %0x to %0x, %0d bad weight frames; %s",
                     stopped, value, good ? "no other word" : "other words", count_before[2:0], count_after[2:0],
                     sink_bad - bad_before, first_cycle_text(3, ends_before));
            check(ok && stopped && good && value == 32'h51524431 && count_after == count_before && sink_bad == bad_before &&
                  first_cycle_good(3, ends_before), "usb domain reset by DOMAIN_RESET", text);

            // ---- requests sent right after the status of a core or usb reset ----
            check_requests_after_reset(5'h08, "usb");
            bad_before = sink_bad;
            check_requests_after_reset(5'h01, "core");
            check_requests_after_reset(5'h09, "core and usb");
            restore_after_core_reset(5, ok);
            $sformat(text, "%0d weight frames cut by the two core resets", sink_bad - bad_before);
            check(ok && sink_bad - bad_before <= 1, "weights again after the core resets", text);
        end
    endtask

    // ---- host stopped in a DMA_READ during a recorded solve --------------------------
    // A host that stops in a DMA_READ keeps its slot held, and the copy of
    // the next matrix waits for that slot, but the solve in progress must
    // not wait with it. A lone recorded frame gives the time from its start
    // of frame on the sample link to the end of its weight frame on the
    // weight link. Frame A then goes alone as well, and once it is solving
    // the host sends a 1,024-word DMA_READ of the ring slot after A's, takes
    // the first words and stops reading for 400 us. Frame B follows, so its
    // copy asks for that slot while A solves. The bound on A's time over the
    // lone frame's is derived in tests/top/README.md.
    localparam integer STOP_ROWS = 48, STOP_ANTENNAS = 16, STOP_REFERENCES = 4;
    localparam integer STOP_RING_FIRST = 50, STOP_RING_LAST = 52, STOP_WORDS_TAKEN = 32;
    localparam real    STOP_LENGTH = 400.0 * US, STOP_BOUND = 12.0 * US;

    // Time and slot of the last COPY hold request, and time of its grant.
    realtime copy_request_at = 0, copy_grant_at = 0;
    integer  copy_request_slot = -1;
    bit      copy_request_before = 0, copy_grant_before = 0;

    always @(posedge dut.core_clock) begin
        if (dut.tracer.copy_hold_request && !copy_request_before) begin
            copy_request_at = $realtime;
            copy_request_slot = dut.tracer.copy_hold_slot;
        end
        if (dut.tracer.copy_hold_grant && !copy_grant_before)
            copy_grant_at = $realtime;
        copy_request_before = dut.tracer.copy_hold_request;
        copy_grant_before = dut.tracer.copy_hold_grant;
    end

    task automatic send_one_frame(output integer frame, output realtime started_at);
        integer count;
        begin
            count = source.frame_started_count;
            source.sending = 1'b1;
            while (source.frame_started_count == count)
                #(1000);
            source.sending = 1'b0;
            started_at = $realtime;
            frame = source.frame_number;
        end
    endtask

    // Once stop_armed is set, the host takes STOP_WORDS_TAKEN more words,
    // stops reading, sends frame B and reads again after STOP_LENGTH.
    bit      stop_armed = 0;
    integer  stop_words_from = 0, stop_frame = -1;
    realtime stop_at = 0, stop_frame_at = 0, resume_at = 0;

    initial forever begin : host_stop
        realtime deadline;
        wait (stop_armed);
        deadline = $realtime + 200 * US;
        while (from_device_count < stop_words_from + STOP_WORDS_TAKEN && $realtime < deadline)
            @(posedge usb_clock);
        host_stopped = 1'b1;
        stop_at = $realtime;
        send_one_frame(stop_frame, stop_frame_at);
        #(STOP_LENGTH - ($realtime - stop_at));
        host_stopped = 1'b0;
        resume_at = $realtime;
        stop_armed = 0;
    end

    task automatic wait_weight_end(input integer frame, input realtime after, input realtime limit, output bit good);
        realtime deadline;
        begin
            deadline = $realtime + limit;
            while (weight_end_at[frame % 1024] <= after && $realtime < deadline)
                #(1 * US);
            good = weight_end_at[frame % 1024] > after;
        end
    endtask

    task automatic check_host_stopped_in_dma_read;
        reg [31:0] value, next_slot, records, records_after;
        reg [1:0]  status;
        bit        ok, ok2, lone_good, a_good, b_good, data_good, reached;
        integer    i, lone_frame, frame_a, frame_b, lone_index, a_index, bad_before, good_before;
        realtime   lone_at, a_at, b_at, deadline, lone_time, a_time;
        string     text;
        begin
            // 48 x 16 with 4 references, ring of slots 50 to 52
            deadline = $realtime + 500 * US;
            value = 0;
            while (!value[4] && $realtime < deadline) begin
                #(5 * US);
                host_read(HRAM_STATUS, value, ok);
            end
            ok = value[4];
            pause_link(ok2);
            ok = ok && ok2;
            #(50 * US);
            ROWS = STOP_ROWS;
            ANTENNAS = STOP_ANTENNAS;
            REFERENCES = STOP_REFERENCES;
            host_write(16'h0002, {4'd0, 4'(REFERENCES), 2'd0, 6'(ANTENNAS), 7'd0, 9'(ROWS)}, ok2);
            ok = ok && ok2;
            top_configure(ROWS, ANTENNAS, REFERENCES, THRESHOLD);
            load_references(6, ok2);
            ok = ok && ok2;
            source.frame_samples = ROWS * ANTENNAS;
            host_write(TRACE_FIRST, STOP_RING_FIRST, ok2);
            ok = ok && ok2;
            host_write(TRACE_LAST, STOP_RING_LAST, ok2);
            ok = ok && ok2;
            host_read(REGION_STATUS, value, ok2);
            ok = ok && ok2 && value[1:0] == 2'd0;
            host_read(TRACE_NEXT, next_slot, ok2);
            ok = ok && ok2 && next_slot[7:0] == STOP_RING_FIRST;
            for (i = 0; i < 1024; i = i + 1)
                hram_device.poke_word(slot_word(STOP_RING_LAST, i), 32'h5107_0000 + i);
            host_write(CONTROL, 32'd5, ok2);
            ok = ok && ok2;
            bad_before = sink_bad;
            good_before = sink_frames_good();

            // lone recorded frame, record complete before frame A
            host_read(TRACE_RECORDS, records, ok2);
            ok = ok && ok2;
            lone_index = port_solves;
            send_one_frame(lone_frame, lone_at);
            wait_weight_end(lone_frame, lone_at, 1000 * US, lone_good);
            lone_time = weight_end_at[lone_frame % 1024] - lone_at;
            deadline = $realtime + 200 * US;
            records_after = records;
            while (records_after == records && $realtime < deadline) begin
                #(5 * US);
                host_read(TRACE_RECORDS, records_after, ok2);
            end
            ok = ok && records_after == records + 1;

            // frame A solving, then the DMA_READ, the host stop and frame B
            a_index = port_solves;
            send_one_frame(frame_a, a_at);
            deadline = $realtime + 500 * US;
            while (!(port_solve_open && solve_begin_at > a_at) && $realtime < deadline)
                @(posedge dut.core_clock);
            ok = ok && port_solve_open && solve_begin_at > a_at;
            stop_words_from = from_device_count;
            stop_at = 0;
            resume_at = 0;
            stop_armed = 1;
            host_dma(1'b0, 8'(STOP_RING_LAST), 16'd0, 1024, status, ok2);
            ok = ok && ok2 && !stop_armed && resume_at > stop_at;
            frame_b = stop_frame;
            b_at = stop_frame_at;
            data_good = status == 2'd0;
            for (i = 0; i < 1024; i = i + 1)
                if (dma_words[i] !== 32'h5107_0000 + i)
                    data_good = 0;

            wait_weight_end(frame_a, a_at, 500 * US, a_good);
            wait_weight_end(frame_b, b_at, 500 * US, b_good);
            a_time = weight_end_at[frame_a % 1024] - a_at;
            host_write(CONTROL, 32'd1, ok2);
            ok = ok && ok2;

            // The copy of B must ask for the held slot before A's weight
            // frame is due and wait for the host until after the bound.
            reached = copy_request_slot == STOP_RING_LAST && copy_request_at > b_at &&
                      copy_request_at < a_at + lone_time && resume_at > a_at + lone_time + STOP_BOUND &&
                      copy_grant_at > resume_at;
            $sformat(text, "start of frame to end of weight frame: lone frame %0.2f us, frame A %0.2f us, difference %0.2f us, bound %0.1f us; solve cycles lone %0d, A %0d; host stopped after %0d words for %0.0f us, DMA_READ of slot %0d status %0d, data %0s; B's copy asked for slot %0d %0.2f us after A's start of frame (%0.2f us before the lone frame's end time) and was granted %0.2f us after the host resumed, hold reached %0d; B's weight frame %0.2f us after the resume; %0d of 3 weight frames bit exact, %0d bad",
                     lone_time / US, a_time / US, (a_time - lone_time) / US, STOP_BOUND / US,
                     port_solves > lone_index ? solve_cycles[lone_index % 1024] : -1,
                     port_solves > a_index ? solve_cycles[a_index % 1024] : -1,
                     STOP_WORDS_TAKEN, STOP_LENGTH / US, STOP_RING_LAST, status, data_good ? "exact" : "wrong",
                     copy_request_slot, (copy_request_at - a_at) / US, (a_at + lone_time - copy_request_at) / US,
                     (copy_grant_at - resume_at) / US, reached, (weight_end_at[frame_b % 1024] - resume_at) / US,
                     sink_frames_good() - good_before, sink_bad - bad_before);
            check(ok && lone_good && a_good && b_good && data_good && reached && a_time <= lone_time + STOP_BOUND &&
                  sink_frames_good() - good_before == 3 && sink_bad == bad_before,
                  "host stopped in a DMA_READ holds no solve in progress", text);
        end
    endtask

    // ---- narrow frames back to back at full rate -------------------------------------
    // For n below 8 the capture writer spends more cycles on a frame than the
    // link does. The counts are compared with the link paused before the
    // frames and once the bridge is empty, where frame accounting is exact.
    // The active reference copy is kept when only n changes.
    integer narrow_set = 5;

    task automatic check_narrow_frames(input integer rows, input integer antennas, input integer references,
                                       input integer frames);
        reg [31:0] size, overflows, overflows_after;
        reg [31:0] solved, dropped, torn, seen, lost;
        integer    good_before, bad_before, starts_before, drops_before, first_frame, idle_before, idle_between;
        integer    sent, delivered, symbols;
        bit        ok, ok2, locked;
        realtime   deadline, quiet_since;
        string     name, text;
        begin
            $sformat(name, "narrow frames at full rate, %0d x %0d, r = %0d", rows, antennas, references);
            pause_link(ok);
            #(20 * US);

            // size and references
            host_write(16'h0002, {4'd0, 4'(references), 2'd0, 6'(antennas), 7'd0, 9'(rows)}, ok2);
            ok = ok && ok2;
            host_read(16'h0002, size, ok2);
            ok = ok && ok2 && size[8:0] == rows && size[21:16] == antennas && size[27:24] == references;
            if (rows == ROWS && references == REFERENCES) begin
                ANTENNAS = antennas;
                top_configure(ROWS, ANTENNAS, REFERENCES, THRESHOLD);
                top_reference_loaded(narrow_set);
            end else begin
                ROWS = rows;
                ANTENNAS = antennas;
                REFERENCES = references;
                top_configure(ROWS, ANTENNAS, REFERENCES, THRESHOLD);
                narrow_set = narrow_set + 1;
                load_references(narrow_set, ok2);
                ok = ok && ok2;
            end

            // counts before
            read_accounting(ok2);
            ok = ok && ok2;
            host_read(16'h0107, overflows, ok2);
            ok = ok && ok2;
            solved = frames_solved;
            dropped = frames_dropped;
            torn = frames_torn;
            seen = frames_seen;
            lost = frames_lost;
            good_before = sink_frames_good();
            bad_before = sink_bad;
            starts_before = link_starts_taken;
            drops_before = lock_drops;
            locked = dut.rx_locked;

            // frames back to back
            symbols = (rows * antennas + 3) / 4;
            source.frame_samples = rows * antennas;
            source.gap_symbols = 0;
            first_frame = source.frame_started_count;
            source.sending = 1'b1;
            deadline = $realtime + (20 + frames * symbols * 0.03) * US;
            while (source.frame_started_count == first_frame && $realtime < deadline)
                #(1000);
            idle_before = source.idle_symbols;
            while (source.frame_started_count < first_frame + frames && $realtime < deadline)
                #(1000);
            source.sending = 1'b0;
            idle_between = source.idle_symbols - idle_before;
            sent = source.frame_started_count - first_frame;

            // bridge empty: no word offered for 10 us
            deadline = $realtime + 3000 * US;
            quiet_since = $realtime;
            while ($realtime - quiet_since < 10 * US && $realtime < deadline) begin
                #(1000);
                if (dut.link_valid || source.symbol_in_frame >= 0)
                    quiet_since = $realtime;
            end
            pause_link(ok2);
            ok = ok && ok2 && $realtime < deadline;
            #(20 * US);

            // counts after
            read_accounting(ok2);
            ok = ok && ok2;
            host_read(16'h0107, overflows_after, ok2);
            ok = ok && ok2;
            delivered = link_starts_taken - starts_before;
            solved = frames_solved - solved;
            dropped = frames_dropped - dropped;
            torn = frames_torn - torn;
            seen = frames_seen - seen;
            lost = frames_lost - lost;
            $sformat(text, "%0d frames of %0d symbol times sent with %0d idle symbol times between them, locked %0d, lock lost %0d times; FRAMES_SEEN +%0d, start words delivered +%0d, LOST_FRAMES +%0d, SOLVED +%0d, DROPPED +%0d, TORN +%0d, OVERFLOWS %0d to %0d; %0d weight frames bit exact, %0d bad; %s",
                     sent, symbols, idle_between, locked, lock_drops - drops_before, seen, delivered, lost,
                     solved, dropped, torn, overflows, overflows_after, sink_frames_good() - good_before,
                     sink_bad - bad_before, accounting_text());
            check(ok && locked && lock_drops == drops_before && sent == frames && idle_between == 0 &&
                  seen == frames && torn == 0 && overflows_after == overflows && solved >= 1 &&
                  sink_frames_good() - good_before == solved && sink_bad == bad_before &&
                  seen == delivered + lost && solved + dropped + torn == seen - lost && accounting_balanced(),
                  name, text);
        end
    endtask

    // Sizes of the sweep outside CI (+narrow_only): n = 1 to 7 at each m, with
    // r = 1 and r = 12, the largest r of the SIZE register, which the column
    // buffers hold at every n (N at most 19 of 44 columns). Each case sends at
    // least 24 frames and at least 1,026 bridge words, twice what the bridge
    // FIFO and the packer's output register hold.
    task automatic run_narrow_sweep(input integer only_rows);
        integer rows_list [0:2];
        integer which, references, antennas, words, frames, cases;
        begin
            rows_list[0] = 256;
            rows_list[1] = 64;
            rows_list[2] = 9;
            cases = 0;
            for (which = 0; which < 3; which = which + 1)
                if (only_rows == 0 || only_rows == rows_list[which])
                    for (references = 1; references <= 12; references = references + 11)
                        for (antennas = 1; antennas < 8; antennas = antennas + 1) begin
                            words = ((rows_list[which] * antennas + 3) / 4 + 1) / 2;
                            frames = (1026 + words - 1) / words;
                            if (frames < 24)
                                frames = 24;
                            check_narrow_frames(rows_list[which], antennas, references, frames);
                            cases = cases + 1;
                        end
            if (cases == 0)
                check(0, "narrow frame sweep", $sformatf("no sweep size has m = %0d", only_rows));
        end
    endtask

    // ---- scenario ------------------------------------------------------------------
    reg [31:0] value, count_before, count_after;
    bit        ok, ok2, stopped;
    integer    lane, bad_before, started, packer_before, narrow_rows;
    realtime   mark, return_at, reset_at;
    string     text;

    integer where, length_ns, positions [0:2], lengths [0:2], errors_before;
    reg [1:0] dma_status, dma_status_after;
    bit        good;

    initial begin
        if ($test$plusargs("full")) begin
            full_size = 1;
            ROWS = 256;
            ANTENNAS = 32;
            if (!$value$plusargs("references=%d", REFERENCES))
                REFERENCES = 8;
        end
        for (lane = 0; lane < 17; lane = lane + 1)
            source.skew_ps[lane] = (lane * 7919 + 311) % 2000;
        source.drift_ppm = 2000;
        source.frame_samples = ROWS * ANTENNAS;
        source.gap_symbols = full_size ? 0 : 3;
        top_configure(ROWS, ANTENNAS, REFERENCES, THRESHOLD);
        $display("%0d x %0d antennas, %0d references, %0s", ROWS, ANTENNAS, REFERENCES,
                 full_size ? "back-to-back frames" : "short frames with gaps");

        #(1 * US);
        board_reset_n = 1'b1;
        reset_at = $realtime;
        #(5 * US);

        // ---- host path ----
        host_read(16'h0000, value, ok);
        $sformat(text, "ID reads %08x", value);
        check(ok && value == 32'h51524431, "register read through USB", text);

        host_write(16'h0002, {4'd0, 4'(REFERENCES), 2'd0, 6'(ANTENNAS), 7'd0, 9'(ROWS)}, ok);
        host_write(16'h0003, THRESHOLD, ok2);
        ok = ok && ok2;
        host_read(16'h0002, value, ok2);
        $sformat(text, "SIZE reads %08x", value);
        check(ok && ok2 && value[8:0] == ROWS && value[21:16] == ANTENNAS && value[27:24] == REFERENCES,
              "size written through USB", text);

        load_references(1, ok);
        host_write(16'h0001, 32'd1, ok2);
        check(ok && ok2, "references loaded and capture enabled", "");

        // ---- link training, then weights against the model ----
        mark = $realtime;
        while (!dut.rx_locked && $realtime < mark + 1000 * US)
            #(1 * US);
        host_read(16'h0108, value, ok2);
        $sformat(text, "locked %0.1f us after reset, %0d training attempts", (lock_at - reset_at) / US, value);
        check(dut.rx_locked && lock_at - reset_at <= 1010 * US, "sample link training within 1 ms", text);

        // A full-size solve takes about 1 ms, a short one about 12 us.
        if (full_size)
            wait_good_weights(2, 4000 * US, ok);
        else
            wait_good_weights(6, 2000 * US, ok);
        host_read(16'h0011, value, ok2);
        $sformat(text, "%0d frames bit exact, %0d bad, DROPPED %0d", sink_frames_good(), sink_bad, value);
        check(ok && sink_bad == 0 && value > 0, "weights match the model", text);

        // +looped_only goes from the first weights to the looped replay
        // lists alone.
        if ($test$plusargs("looped_only")) begin
            set_up_looped_lists;
            check_looped_lists;
            $display("%0d passed, %0d failed", passed, failed);
            test_exit(failed != 0);
        end

        // +narrow_only goes from the first weights to the sweep of narrow
        // frames, at one m with +narrow_rows.
        if ($test$plusargs("narrow_only")) begin
            if (!$value$plusargs("narrow_rows=%d", narrow_rows))
                narrow_rows = 0;
            run_narrow_sweep(narrow_rows);
            $sformat(text, "%0d host transfers failed", host_errors);
            check(host_errors == 0, "host transfers", text);
            check_line_code;
            $display("%0d passed, %0d failed", passed, failed);
            test_exit(failed != 0);
        end

        // +replay_steps_only and +reset_steps_only run the two halves of
        // the steps below that follow the HyperRAM steps, at either size,
        // alone after the first weights.
        if ($test$plusargs("replay_steps_only")) begin
            check_cycles_at_longest_hold;
            set_up_replay_steps;
            check_replay_torn;
            check_replay_read_timeout;
            check_record_cut_by_reset;
            check_replay_index_after_stop;
            $sformat(text, "%0d transactions, %0d doubled, longest CS# low %0.3f us, %0d protocol errors: %s",
                     hram_device.transactions, hram_device.doubled_count, hram_device.cs_low_max_ps / 1.0e6,
                     hram_device.errors, hram_device.error_text);
            check(hram_device.errors == 0, "HyperRAM protocol", text);
            $sformat(text, "%0d host transfers failed", host_errors);
            check(host_errors == 0, "host transfers", text);
            check_line_code;
            $display("%0d passed, %0d failed", passed, failed);
            test_exit(failed != 0);
        end
        if ($test$plusargs("reset_steps_only")) begin
            check_clock_loss_in_solve;
            run_reset_steps;
            $sformat(text, "%0d host transfers failed", host_errors);
            check(host_errors == 0, "host transfers", text);
            check_line_code;
            $display("%0d passed, %0d failed", passed, failed);
            test_exit(failed != 0);
        end

        // +host_stop_only goes from the first weights to the host that
        // stops in a DMA_READ.
        if ($test$plusargs("host_stop_only")) begin
            check_host_stopped_in_dma_read;
            $sformat(text, "%0d host transfers failed", host_errors);
            check(host_errors == 0, "host transfers", text);
            check_line_code;
            $display("%0d passed, %0d failed", passed, failed);
            test_exit(failed != 0);
        end

        // +recorded_only goes from the first weights straight to the
        // recorded solves.
        if (full_size) begin
            if (!$test$plusargs("hram_only") && !$test$plusargs("recorded_only"))
                run_full_size;
            if (!$test$plusargs("recorded_only"))
                run_hram_steps;
            check_recorded_solves;
            check_line_code;
            $display("%0d passed, %0d failed", passed, failed);
            test_exit(failed != 0);
        end

        // ---- reference commit while frames stream (DR-11) ----
        load_references(2, ok);
        wait_good_weights(4, 2000 * US, ok2);
        $sformat(text, "%0d bad weight frames", sink_bad);
        check(ok && ok2 && sink_bad == 0, "reference swap at a matrix boundary", text);

        // ---- trace copy on: hand-off through the copier, order kept ----
        host_write(16'h0001, 32'd5, ok);
        wait_good_weights(3, 2000 * US, ok2);
        host_write(16'h0001, 32'd1, ok);
        $sformat(text, "%0d bad weight frames", sink_bad);
        check(ok && ok2 && sink_bad == 0, "trace copy enabled", text);

        // ---- HyperRAM: DMA, replay, trace ----
        // +hram_only ends the run after these steps, and +hram_fault_read
        // flips a bit of every 97th byte that the device reads out.
        if ($test$plusargs("hram_fault_read"))
            hram_device.fault_flip_every = 97;
        run_hram_steps;
        if ($test$plusargs("hram_only")) begin
            $display("%0d passed, %0d failed", passed, failed);
            test_exit(failed != 0);
        end
        check_replay_torn;
        check_replay_read_timeout;
        check_record_cut_by_reset;
        check_replay_index_after_stop;

        // ---- early end of frame: torn at once, buffer not held ----
        // The link pauses so that a buffer is free, then sends one frame of
        // half the samples, followed by a long idle time.
        source.sending = 1'b0;
        #(300 * US);
        host_read(16'h0012, count_before, ok);
        source.frame_samples = ROWS * ANTENNAS / 2;
        source.gap_symbols = 5000;
        started = source.frame_started_count;
        source.sending = 1'b1;
        while (source.frame_started_count == started)
            #(1000);
        #(5 * US);
        host_read(16'h0012, count_after, ok2);
        host_read(16'h0004, value, ok);
        $sformat(text, "TORN %0d to %0d, STATUS %03x in the idle time after the frame",
                 count_before, count_after, value[9:0]);
        check(ok && ok2 && count_after == count_before + 1 && value[3:1] != 3'd1 && value[6:4] != 3'd1,
              "early end of frame", text);
        source.frame_samples = ROWS * ANTENNAS;
        source.gap_symbols = 3;
        #(100 * US);

        // ---- ECC: single flipped bit corrected, double marks the solve invalid ----
        bad_before = sink_bad;
        host_read(16'h0006, count_before, ok);
        host_write(16'h0008, 32'h0011_0005, ok2);
        wait_good_weights(3, 2000 * US, ok);
        host_read(16'h0006, count_after, ok2);
        $sformat(text, "ECC_CORRECTED %0d to %0d, %0d bad weight frames", count_before, count_after,
                 sink_bad - bad_before);
        check(ok && ok2 && count_after > count_before && sink_bad == bad_before,
              "single-bit error injected and corrected", text);

        bad_before = sink_bad;
        host_read(16'h0007, count_before, ok);
        top_expect_invalid(1);
        host_write(16'h0008, 32'h0013_0905, ok2);
        wait_good_weights(4, 2000 * US, ok);
        top_expect_invalid(0);
        host_read(16'h0007, count_after, ok2);
        $sformat(text, "ECC_FAILED %0d to %0d, %0d invalid weight frames, %0d bad", count_before, count_after,
                 sink_frames_invalid(), sink_bad - bad_before);
        check(ok && ok2 && count_after > count_before && sink_frames_invalid() >= 1 && sink_bad == bad_before,
              "double-bit error marks the solve invalid", text);

        // ---- link clock loss in a frame being captured ----
        // The link pauses so that a buffer is free and the next frame is
        // captured, then its clock stops two symbol times before the end of
        // that frame, late enough for its start to have reached the writer.
        source.sending = 1'b0;
        #(300 * US);
        host_read(16'h0012, count_before, ok);
        started = source.frame_started_count;
        source.sending = 1'b1;
        while (source.frame_started_count == started ||
               source.symbol_in_frame != source.frame_symbols - 2)
            #(1000);
        source.running = 1'b0;
        #(30 * US);
        source.running = 1'b1;
        return_at = $realtime;
        wait_good_weights(2, 1000 * US, ok);
        host_read(16'h0012, count_after, ok2);
        host_read(16'h0102, value, ok2);
        $sformat(text, "TORN %0d to %0d, CLOCK_LOSSES %0d, weights again %0.1f us after the return",
                 count_before, count_after, value, ($realtime - return_at) / US);
        check(ok && ok2 && count_after == count_before + 1 && value >= 1, "link clock loss", text);
        check_accounting("frames accounted after the clock loss", ok);
        source.sending = 1'b1;

        // ---- USB domain reset alone in mid-traffic ----
        // The chip's clock stops, which drops the USB PLL's lock. A read is
        // queued in the chip meanwhile, so the bridge meets it in its first
        // cycle out of reset.
        bad_before = sink_bad;
        usb_running = 1'b0;
        #(3 * US);
        started = from_device_count + 2;
        host_push({OP_READ, 2'b00, 10'd0, 16'h0000});
        usb_running = 1'b1;
        host_wait_words(started, ok);
        value = from_device[(started - 2) % 4096];
        wait_good_weights(2, 1000 * US, ok2);
        $sformat(text, "ID %08x read at the end of the reset, %0d bad weight frames", value,
                 sink_bad - bad_before);
        check(ok && value == 32'h51524431 && ok2 && sink_bad == bad_before, "USB domain reset alone", text);

        // ---- core domain reset alone in mid-traffic ----
        // DOMAIN_RESET resets the domain 1,024 core cycles after the write,
        // for 32 cycles. The registers return to their reset values, so the
        // set-up is queued in the chip while the reset is on and runs as
        // soon as it ends.
        bad_before = sink_bad;
        host_write(DOMAIN_RESET, 32'h01, ok);
        wait_reset_window(0, stopped);
        started = from_device_count + 3;
        host_push({OP_WRITE, 2'b00, 10'd0, 16'h0002});
        host_push({4'd0, 4'(REFERENCES), 2'd0, 6'(ANTENNAS), 7'd0, 9'(ROWS)});
        host_push({OP_WRITE, 2'b00, 10'd0, 16'h0003});
        host_push(THRESHOLD);
        host_push({OP_WRITE, 2'b00, 10'd0, 16'h0001});
        host_push(32'd1);
        host_wait_words(started, ok2);
        ok = ok && ok2;
        load_references(3, ok2);
        wait_good_weights(2, 2000 * US, ok);
        host_read(16'h0010, value, ok2);
        $sformat(text, "reset seen %0d, SOLVED %0d after the reset, %0d weight frames cut", stopped, value,
                 sink_bad - bad_before);
        check(ok && ok2 && stopped && value < 10 && sink_bad - bad_before <= 1, "core domain reset alone", text);

        // ---- tx domain reset alone in mid-traffic ----
        // The weight link's clock stops during the reset and starts again
        // after it.
        bad_before = sink_bad;
        sink_expected_starts = sink_expected_starts + 1;
        host_write(DOMAIN_RESET, 32'h04, ok);
        wait_reset_window(2, stopped);
        wait_good_weights(2, 2000 * US, ok2);
        $sformat(text, "reset seen %0d, %0d weight frames cut", stopped, sink_bad - bad_before);
        check(ok && ok2 && stopped && sink_bad - bad_before <= 1, "tx domain reset alone", text);
        bad_before = sink_bad;

        // ---- hram domain reset alone in mid-traffic ----
        // A 1,024-word DMA_READ is under way when the reset comes. It ends
        // with status 0, or with 2 and zeros from the cut on. An ID read
        // queued during the reset and a DMA_READ after it are served.
        for (lane = 0; lane < 1024; lane = lane + 1)
            hram_device.poke_word(6 * SLOT_WORDS + 9984 + lane, 32'hC0DE_0000 + lane);
        host_write(DOMAIN_RESET, 32'h10, ok);
        bad_before = sink_bad;
        errors_before = hram_device.errors;
        started = from_device_count;
        #(12 * US);
        fork
            host_dma(1'b0, 8'd6, 16'd9984, 1024, dma_status, ok2);
            begin
                wait_reset_window(4, stopped);
                host_push({OP_WRITE, 2'b00, 10'd0, 16'h0200});
                host_push(32'd1);
            end
        join
        host_wait_words(started + 1026, ok);
        good = ok2 && (dma_status == 2'd0 || dma_status == 2'd2);
        started = -1;
        for (lane = 0; lane < 1024; lane = lane + 1)
            if (dma_words[lane] == 32'd0 && started < 0)
                started = lane;
            else if (dma_words[lane] != (started < 0 ? 32'hC0DE_0000 + lane : 32'd0))
                good = 0;
        host_dma(1'b0, 8'd6, 16'd9984, 16, dma_status_after, ok2);
        for (lane = 0; lane < 16; lane = lane + 1)
            if (dma_words[lane] != 32'hC0DE_0000 + lane)
                ok2 = 0;
        #(50 * US);
        host_read(16'h0201, value, ok);
        host_read(16'h0202, count_after, ok);
        wait_good_weights(2, 2000 * US, ok);
        $sformat(text, "reset seen %0d, DMA cut with status %0d after %0d words, next DMA status %0d, HRAM_STATUS %02x, HRAM_ID_DATA %08x, %0d device errors, %0d bad weight frames",
                 stopped, dma_status, started < 0 ? 1024 : started, dma_status_after, value[7:0], count_after,
                 hram_device.errors - errors_before, sink_bad - bad_before);
        check(ok && ok2 && good && stopped && dma_status_after == 2'd0 && value[1] && !value[0] && !value[3] &&
              value[4] && count_after == 32'h0C81_0001 && hram_device.errors == errors_before &&
              sink_bad == bad_before, "hram domain reset alone", text);

        // ---- rx domain reset alone: retrain by register ----
        host_read(16'h0104, count_before, ok);
        host_write(16'h0100, 32'd3, ok2);
        wait_good_weights(2, 2000 * US, ok);
        host_read(16'h0104, count_after, ok2);
        $sformat(text, "RETRAINS %0d to %0d, %0d bad weight frames", count_before, count_after, sink_bad);
        check(ok && ok2 && count_after == count_before + 1 && sink_bad == bad_before, "rx domain retrain alone", text);

        // ---- rx domain reset through DOMAIN_RESET in mid-traffic ----
        // The link keeps sending through the hold, so the receiver meets live
        // symbols in its first cycle after it and trains on them. The weights
        // above can come from matrices captured before the last retrain, so
        // the step first waits for the lock in LINK_STATUS.
        mark = $realtime;
        value = 0;
        while (!value[1] && $realtime < mark + 1500 * US) begin
            #(5 * US);
            host_read(16'h0101, value, ok);
        end
        host_read(16'h0104, count_before, ok);
        bad_before = sink_bad;
        host_write(DOMAIN_RESET, 32'h02, ok2);
        ok = ok && ok2 && value[1];
        wait_reset_window(1, stopped);
        mark = $realtime;
        while (value[1] && $realtime < mark + 20 * US)
            host_read(16'h0101, value, ok2);
        good = !value[1];
        while (!value[1] && $realtime < mark + 1500 * US) begin
            #(2 * US);
            host_read(16'h0101, value, ok2);
        end
        return_at = $realtime;
        wait_good_weights(2, 2000 * US, ok2);
        ok = ok && ok2;
        host_read(16'h0104, count_after, ok2);
        ok = ok && ok2;
        host_read(16'h0105, value, ok2);
        ok = ok && ok2;
        $sformat(text, "reset seen %0d, lock lost %0d, locked again %0.1f us after the retrain started, LOCK_TIME %0d cycles, RETRAINS %0d to %0d, %0d bad weight frames",
                 stopped, good, (return_at - mark) / US, value, count_before, count_after, sink_bad - bad_before);
        check(ok && stopped && good && return_at < mark + 1500 * US && value <= 50000 && count_after == count_before + 1 &&
              sink_bad == bad_before, "rx domain reset by DOMAIN_RESET", text);
        check_accounting("frames accounted after the rx reset", ok);
        source.sending = 1'b1;

        // ---- usb domain reset through DOMAIN_RESET in mid-traffic ----
        // A read is queued in the chip once the reset has started, so the
        // bridge meets it in its first cycle out of reset.
        bad_before = sink_bad;
        host_read(16'h0001, count_before, ok);
        host_write(DOMAIN_RESET, 32'h08, ok2);
        ok = ok && ok2;
        wait_reset_window(3, stopped);
        started = from_device_count + 2;
        host_push({OP_READ, 2'b00, 10'd0, 16'h0000});
        host_wait_words(started, ok2);
        ok = ok && ok2;
        value = from_device[(started - 2) % 4096];
        #(10 * US);
        good = from_device_count == started;
        host_read(16'h0001, count_after, ok2);
        ok = ok && ok2;
        wait_good_weights(2, 1000 * US, ok2);
        ok = ok && ok2;
        $sformat(text, "reset seen %0d, ID %08x read at the end of the reset, %0s, CONTROL %0x to %0x, %0d bad weight frames",
                 stopped, value, good ? "no other word" : "other words", count_before[2:0], count_after[2:0],
                 sink_bad - bad_before);
        check(ok && stopped && good && value == 32'h51524431 && count_after == count_before && sink_bad == bad_before,
              "usb domain reset by DOMAIN_RESET", text);

        // ---- requests sent right after the status of a core or usb reset ----
        // The set-up is restored once, after both core resets.
        check_requests_after_reset(5'h08, "usb");
        bad_before = sink_bad;
        check_requests_after_reset(5'h01, "core");
        check_requests_after_reset(5'h09, "core and usb");
        restore_after_core_reset(5, ok);
        $sformat(text, "%0d weight frames cut by the two core resets", sink_bad - bad_before);
        check(ok && sink_bad - bad_before <= 1, "weights again after the core resets", text);

        // ---- hold with a start of frame waiting in the bridge FIFO ----
        // With 12 references the writer appends for 24 cycles, longer than
        // the time from a clock stop to the hold, so the start word of the
        // next frame can wait in the FIFO until the hold flushes it. The
        // link pauses for the change of size, and the references are loaded
        // again for 12 columns.
        bad_before = sink_bad;
        pause_link(ok);
        #(20 * US);
        REFERENCES = 12;
        host_write(16'h0002, {4'd0, 4'(REFERENCES), 2'd0, 6'(ANTENNAS), 7'd0, 9'(ROWS)}, ok2);
        ok = ok && ok2;
        top_configure(ROWS, ANTENNAS, REFERENCES, THRESHOLD);
        load_references(4, ok2);
        ok = ok && ok2;
        source.sending = 1'b1;
        wait_good_weights(2, 1000 * US, ok2);
        $sformat(text, "%0d references, %0d bad weight frames", REFERENCES, sink_bad - bad_before);
        check(ok && ok2 && sink_bad == bad_before, "weights match the model at the new size", text);

        host_read(16'h010C, count_before, ok);
        bad_before = sink_bad;
        started = bridge_sof_flushed;
        packer_before = packer_sof_flushed;
        flush_armed = 1;
        mark = $realtime;
        while (flush_armed && $realtime < mark + 1000 * US)
            #(1000);
        stopped = !flush_armed;
        flush_armed = 0;
        #(30 * US);
        source.running = 1'b1;
        return_at = $realtime;
        wait_good_weights(3, 1500 * US, ok2);
        $sformat(text, "clock stopped at symbol %0d of the next frame, %0d start words flushed unread, weights again %0.1f us after the return, %0d bad weight frames",
                 flush_stop_symbol, bridge_sof_flushed - started, ($realtime - return_at) / US,
                 sink_bad - bad_before);
        check(ok && ok2 && stopped && bridge_sof_flushed - started >= 1 && sink_bad == bad_before,
              "hold flushes a start of frame from the bridge", text);
        check_accounting("frames accounted after the bridge flush", ok2);
        $sformat(text, "LOST_FRAMES %0d to %0d, %0d start words flushed from the FIFO and %0d from the packer",
                 count_before, frames_lost, bridge_sof_flushed - started, packer_sof_flushed - packer_before);
        check(ok && frames_lost - count_before == bridge_sof_flushed - started + packer_sof_flushed - packer_before,
              "flushed frames counted as lost", text);

        // ---- hold with a start of frame in the receiver's packer ----
        count_before = frames_lost;
        bad_before = sink_bad;
        started = bridge_sof_flushed;
        packer_before = packer_sof_flushed;
        source.sending = 1'b1;
        wait_good_weights(1, 1000 * US, ok);
        packer_armed = 1;
        mark = $realtime;
        while (packer_stop_at < mark && $realtime < mark + 1000 * US)
            #(1000);
        stopped = packer_stop_at >= mark;
        packer_armed = 0;
        #(30 * US);
        source.running = 1'b1;
        return_at = $realtime;
        wait_good_weights(3, 1500 * US, ok2);
        $sformat(text, "%0d start words flushed from the packer and %0d from the FIFO, weights again %0.1f us after the return, %0d bad weight frames",
                 packer_sof_flushed - packer_before, bridge_sof_flushed - started, ($realtime - return_at) / US,
                 sink_bad - bad_before);
        check(ok && ok2 && stopped && packer_sof_flushed - packer_before == 1 &&
              bridge_sof_flushed == started && sink_bad == bad_before,
              "hold flushes a start of frame from the packer", text);
        check_accounting("frames accounted after the packer flush", ok2);
        $sformat(text, "LOST_FRAMES %0d to %0d", count_before, frames_lost);
        check(ok && frames_lost - count_before == 1, "packer frame counted as lost", text);

        // ---- host stopped in a DMA_READ during a recorded solve ----
        check_host_stopped_in_dma_read;
        // ---- narrow frames back to back at full rate ----
        check_narrow_frames(256, 1, 1, 24);

        $sformat(text, "%0d host transfers failed", host_errors);
        check(host_errors == 0, "host transfers", text);
        check_line_code;

        $display("%0d passed, %0d failed", passed, failed);
        test_exit(failed != 0);
    end

    initial begin
        #((full_size || $test$plusargs("narrow_only") ? 120000 : 20000) * US);
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        test_exit(1);
    end

endmodule
