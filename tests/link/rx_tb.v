// ============================================================================
// rx_tb.v  sample receiver and supervisor against an LVDS source model
// ============================================================================
`timescale 1ps/1ps

module rx_tb;

    import "DPI-C" function int link_sample(input int frame, input int index);
    import "DPI-C" function void test_exit(input int code);

    // ---- clocks and reset --------------------------------------------------
    reg core_clock = 1'b0;
    reg reset_n    = 1'b0;
    always #10000 core_clock = !core_clock;

    wire        pad_clock;
    wire        pad_frame;
    wire [15:0] pad_data;

    lvds_source source (
        .pad_clock (pad_clock),
        .pad_frame (pad_frame),
        .pad_data  (pad_data)
    );

    // ---- receiver and supervisor -------------------------------------------
    wire         link_valid;
    reg          link_ready = 1'b1;
    wire [287:0] link_word;
    wire [3:0]   heartbeat;
    wire         locked;
    wire         link_fault;
    wire         rx_hold;
    wire         clock_present;
    wire         clock_loss_event;
    wire         link_loss_event;
    wire [31:0]  clock_losses;
    wire [31:0]  link_losses;
    wire [31:0]  lock_time;
    wire [31:0]  violations_total;
    wire [31:0]  frames_total;
    wire [31:0]  lost_total;
    reg          retrain = 1'b0;

    lvds_rx receiver (
        .pad_clock        (pad_clock),
        .pad_frame        (pad_frame),
        .pad_data         (pad_data),
        .clock            (core_clock),
        .reset_n          (reset_n),
        .rx_hold          (rx_hold),
        .link_valid       (link_valid),
        .link_ready       (link_ready),
        .link_word        (link_word),
        .heartbeat        (heartbeat),
        .locked           (locked),
        .link_fault       (link_fault),
        .train_state      (),
        .attempts_total   (),
        .violations_total (violations_total),
        .overflows_total  (),
        .frames_total     (frames_total),
        .lost_total       (lost_total),
        .lane_tap         (),
        .lane_offset      ()
    );

    link_supervisor supervisor (
        .clock            (core_clock),
        .reset_n          (reset_n),
        .enable           (1'b1),
        .retrain_request  (retrain),
        .heartbeat        (heartbeat),
        .locked           (locked),
        .link_fault       (link_fault),
        .rx_hold          (rx_hold),
        .clock_present    (clock_present),
        .state            (),
        .clock_loss_event (clock_loss_event),
        .link_loss_event  (link_loss_event),
        .clock_losses     (clock_losses),
        .link_losses      (link_losses),
        .retrains         (),
        .lock_time        (lock_time)
    );

    // ---- results -----------------------------------------------------------
    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit good, input string name, input string detail);
        if (good) begin
            passed = passed + 1;
            $display("PASS %s: %s", name, detail);
        end else begin
            failed = failed + 1;
            $display("FAIL %s: %s", name, detail);
        end
    endtask

    // ---- frame checker -----------------------------------------------------
    // Every word is checked against the source's samples. A frame counts as
    // good when it arrives whole, in order, and ends in an end of frame at
    // its last sample; a frame ended by an abort counts as torn.
    integer good_frames = 0, torn_frames = 0, stray_aborts = 0, bad_words = 0;
    integer gaps = 0, last_good = -1, received = 0, frame_id = 0;
    integer expected_total = 0;
    bit     frame_open = 0, frame_muted = 0, frame_bad = 0;
    realtime last_good_time = 0;

    always @(posedge core_clock) begin : frame_checker
        integer index, count, value, expected;
        if (reset_n && link_valid && link_ready) begin
            count = link_word[259:256] + 1;
            if (link_word[262]) begin
                if (frame_open)
                    torn_frames = torn_frames + 1;
                else
                    stray_aborts = stray_aborts + 1;
                frame_open = 0;
            end else begin
                if (link_word[260]) begin
                    if (frame_open)
                        bad_words = bad_words + 1;
                    frame_open = 1;
                    frame_bad = 0;
                    received = 0;
                    frame_muted = link_word[31:0] == 32'd0;
                    frame_id = link_word[15:0];
                    expected_total = 4 * ((source.frame_samples + 3) / 4);
                end
                if (!frame_open) begin
                    bad_words = bad_words + 1;
                end else begin
                    for (index = 0; index < count; index = index + 1) begin
                        value = link_word[32 * index +: 32];
                        expected = (frame_muted || received + index >= source.frame_samples) ? 0 :
                                   link_sample(frame_id, received + index);
                        if (value != expected)
                            frame_bad = 1;
                    end
                    if (!link_word[261] && count != 8)
                        frame_bad = 1;
                    received = received + count;
                    if (link_word[261]) begin
                        frame_open = 0;
                        if (frame_bad || received != expected_total) begin
                            bad_words = bad_words + 1;
                        end else if (!frame_muted) begin
                            if (last_good >= 0 && frame_id != ((last_good + 1) & 16'hFFFF))
                                gaps = gaps + 1;
                            last_good = frame_id;
                            good_frames = good_frames + 1;
                            last_good_time = $realtime;
                        end
                    end
                end
            end
        end
    end

    // ---- frame accounting at every hold ------------------------------------
    // Once a hold has run for 12 cycles the bridge is empty and the counts are
    // frozen, so FRAMES_SEEN must equal the start words taken plus LOST_FRAMES.
    integer starts_taken = 0, hold_cycles = 0, holds_checked = 0, holds_wrong = 0;

    always @(posedge core_clock) begin
        if (reset_n && link_valid && link_ready && link_word[260] && !link_word[262])
            starts_taken = starts_taken + 1;
        hold_cycles = rx_hold ? hold_cycles + 1 : 0;
        if (reset_n && hold_cycles == 12) begin
            holds_checked = holds_checked + 1;
            if (frames_total != starts_taken + lost_total) begin
                holds_wrong = holds_wrong + 1;
                $display("hold at %0.1f us: FRAMES_SEEN %0d, start words taken %0d, LOST_FRAMES %0d",
                         $realtime / 1.0e6, frames_total, starts_taken, lost_total);
            end
        end
    end

    // ---- event times -------------------------------------------------------
    realtime lock_at = 0, clock_loss_at = 0, link_loss_at = 0;
    always @(posedge locked) lock_at = $realtime;
    always @(posedge core_clock) begin
        if (clock_loss_event) clock_loss_at = $realtime;
        if (link_loss_event)  link_loss_at  = $realtime;
    end

    // Polls once a microsecond, so times are good to a microsecond.
    task automatic wait_good_frame(input realtime limit, output realtime at);
        integer start;
        realtime deadline;
        begin
            start = good_frames;
            deadline = $realtime + limit;
            while (good_frames == start && $realtime < deadline)
                #(1000000);
            at = good_frames > start ? last_good_time : -1;
        end
    endtask

    task automatic wait_mid_frame;
        begin
            wait (source.symbol_in_frame == (source.frame_symbols / 2));
        end
    endtask

    // ---- scenario ----------------------------------------------------------
    localparam real US = 1.0e6;
    integer lane, before_good, before_torn, before_bad, before_gaps;
    integer before_frames, before_lost, before_taken, before_holds, before_holds2, waited;
    bit     offered;
    integer before_clock, before_link, before_violations;
    realtime mark, first_at, stop_at, return_at;
    string text;

    integer skew_max_ps, drift_ppm;

    initial begin
        if (!$value$plusargs("skew_max_ps=%d", skew_max_ps))
            skew_max_ps = 1999;
        if (!$value$plusargs("drift_ppm=%d", drift_ppm))
            drift_ppm = 2000;
        for (lane = 0; lane < 17; lane = lane + 1)
            source.skew_ps[lane] = (lane * 7919 + 311) % (skew_max_ps + 1);
        source.drift_ppm = drift_ppm;
        source.frame_samples = 256;
        source.muted = 1'b1;
        $display("lane skew 0 to %0d ps, clock drift %0d ppm", skew_max_ps, drift_ppm);

        #200000;
        reset_n = 1'b1;

        // ---- muted front end: every data lane repeats D0.0 ----
        #(600 * US);
        before_bad = bad_words;
        $sformat(text, "lock %0s during 600 us of repeated D0.0, %0d bad words",
                 lock_at > 0 ? "taken" : "never taken", bad_words);
        check(bad_words == 0, "muted front end", text);

        // ---- live traffic: training time and back-to-back frames ----
        // A lane locked at a wrong offset while muted would show here as
        // a violation, a link loss or a bad frame.
        source.muted = 1'b0;
        mark = $realtime;
        before_link = link_losses;
        wait_good_frame(1000 * US, first_at);
        if (first_at > 0)
            $sformat(text, "first good frame %0.1f us after live data, lock_time %0d cycles (%0.1f us)",
                     (first_at - mark) / US, lock_time, lock_time * 0.02);
        else
            $sformat(text, "no good frame within 1000 us of live data, %0d training attempts",
                     receiver.attempts_total);
        check(first_at > 0 && first_at - mark < 1000 * US, "training on live data", text);
        if (first_at < 0) begin
            check(0, "back-to-back frames with skew and drift", "not run, no lock");
            check(0, "code violation tears the frame", "not run, no lock");
            check(0, "48 ns clock interruption", "not run, no lock");
            check(0, "clock loss", "not run, no lock");
            check(0, "traffic after clock loss", "not run, no lock");
            check(0, "hold with a start word offered and not taken", "not run, no lock");
            check(0, "traffic after that hold", "not run, no lock");
            check(0, "frame accounting at every hold", "not run, no lock");
            $display("%0d passed, %0d failed", passed, failed);
            test_exit(1);
        end

        before_good = good_frames;
        before_torn = torn_frames;
        before_gaps = gaps;
        before_bad = bad_words;
        before_link = link_losses;
        #(200 * US);
        $sformat(text, "%0d frames good, %0d torn, %0d gaps, %0d bad, %0d link losses",
                 good_frames - before_good, torn_frames - before_torn, gaps - before_gaps,
                 bad_words - before_bad, link_losses - before_link);
        check(good_frames - before_good >= 140 && torn_frames == before_torn &&
              gaps == before_gaps && bad_words == before_bad && link_losses == before_link,
              "back-to-back frames with skew and drift", text);

        // ---- single code violation: frame torn, no retrain ----
        wait_mid_frame;
        before_torn = torn_frames;
        before_violations = violations_total;
        before_link = link_losses;
        source.corrupt_lane = 5;
        #(20 * US);
        $sformat(text, "%0d frames torn, %0d violations counted, %0d link losses",
                 torn_frames - before_torn, violations_total - before_violations,
                 link_losses - before_link);
        check(torn_frames - before_torn == 1 && link_losses == before_link &&
              violations_total > before_violations, "code violation tears the frame", text);

        // ---- 48 ns clock interruption ----
        wait_mid_frame;
        before_clock = clock_losses;
        before_link = link_losses;
        before_torn = torn_frames;
        stop_at = $realtime;
        source.running = 1'b0;
        #48000;
        source.running = 1'b1;
        return_at = $realtime;
        wait_good_frame(1000 * US, first_at);
        $sformat(text, "%0d clock and %0d link losses flagged, %0d torn, good frame %0.1f us after return",
                 clock_losses - before_clock, link_losses - before_link, torn_frames - before_torn,
                 first_at > 0 ? (first_at - return_at) / US : -1.0);
        check((clock_losses - before_clock) + (link_losses - before_link) >= 1 &&
              torn_frames - before_torn >= 1 && first_at > 0 && first_at - return_at < 1000 * US,
              "48 ns clock interruption", text);

        // ---- clock loss of 30 us ----
        #(50 * US);
        wait_mid_frame;
        before_clock = clock_losses;
        before_torn = torn_frames;
        clock_loss_at = 0;
        stop_at = $realtime;
        source.running = 1'b0;
        #(30 * US);
        source.running = 1'b1;
        return_at = $realtime;
        wait_good_frame(1000 * US, first_at);
        $sformat(text, "flagged %0.2f us after the stop, %0d torn, good frame %0.1f us after return",
                 clock_loss_at > 0 ? (clock_loss_at - stop_at) / US : -1.0, torn_frames - before_torn,
                 first_at > 0 ? (first_at - return_at) / US : -1.0);
        check(clock_losses - before_clock == 1 && clock_loss_at > stop_at &&
              clock_loss_at - stop_at < 10 * US && torn_frames - before_torn == 1 &&
              first_at > 0 && first_at - return_at < 1000 * US, "clock loss", text);

        before_good = good_frames;
        before_gaps = gaps;
        before_bad = bad_words;
        #(100 * US);
        $sformat(text, "%0d frames good, %0d gaps, %0d bad after the retrain",
                 good_frames - before_good, gaps - before_gaps, bad_words - before_bad);
        check(good_frames - before_good >= 70 && gaps == before_gaps && bad_words == before_bad,
              "traffic after clock loss", text);

        // ---- hold with a start word offered and not taken ----
        // The reader lowers link_ready in the first cycle in which a start
        // word is offered, and a retrain request then flushes the word. It
        // was never delivered, so no abort may follow and LOST_FRAMES must
        // count it once.
        for (waited = 0; waited < 1000 && !(link_valid && link_word[260]); waited = waited + 1)
            @(negedge core_clock);
        offered = link_valid && link_word[260];
        link_ready = 1'b0;
        before_frames = frames_total;
        before_lost = lost_total;
        before_taken = starts_taken;
        before_holds = holds_checked;
        before_bad = bad_words;
        retrain = 1'b1;
        @(negedge core_clock);
        retrain = 1'b0;
        for (waited = 0; waited < 100 && holds_checked == before_holds; waited = waited + 1)
            @(negedge core_clock);
        $sformat(text, "start word %0s, FRAMES_SEEN %0d (was %0d), LOST_FRAMES %0d (was %0d), %0d taken, link_valid %0d",
                 offered ? "offered" : "not found", frames_total, before_frames, lost_total,
                 before_lost, starts_taken - before_taken, link_valid);
        check(offered && holds_checked == before_holds + 1 && frames_total == before_frames &&
              lost_total == before_lost + 1 && starts_taken == before_taken &&
              frames_total == starts_taken + lost_total && !link_valid,
              "hold with a start word offered and not taken", text);
        link_ready = 1'b1;
        mark = $realtime;
        wait_good_frame(1000 * US, first_at);
        $sformat(text, "good frame %0.1f us after the hold, %0d bad words",
                 first_at > 0 ? (first_at - mark) / US : -1.0, bad_words - before_bad);
        check(first_at > 0 && bad_words == before_bad, "traffic after that hold", text);

        // ---- a later hold with the reader taking every word ----
        before_holds2 = holds_checked;
        @(negedge core_clock);
        retrain = 1'b1;
        @(negedge core_clock);
        retrain = 1'b0;
        for (waited = 0; waited < 100 && holds_checked == before_holds2; waited = waited + 1)
            @(negedge core_clock);

        $sformat(text, "rule held at %0d of %0d holds, %0d after the flushed start word",
                 holds_checked - holds_wrong, holds_checked, holds_checked - before_holds);
        check(holds_wrong == 0 && holds_checked - before_holds == 2, "frame accounting at every hold",
              text);

        $sformat(text, "%0d stray aborts", stray_aborts);
        check(stray_aborts == 0, "no abort outside a frame", text);

        $display("%0d passed, %0d failed", passed, failed);
        test_exit(failed != 0);
    end

endmodule
