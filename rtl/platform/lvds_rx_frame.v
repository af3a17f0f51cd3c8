// ============================================================================
// lvds_rx_frame.v  symbol classification, word packing, link monitor
// ============================================================================

module lvds_rx_frame (
    input  wire         clock,
    input  wire         reset_n,
    input  wire [2:0]   phase,
    input  wire         locked,

    input  wire [127:0] lane_data,
    input  wire [15:0]  lane_control,
    input  wire [15:0]  lane_violation,
    input  wire [7:0]   frame_data,
    input  wire         frame_control,
    input  wire         frame_violation,

    output wire         write_valid,
    input  wire         write_ready,
    input  wire         write_room,
    output wire [287:0] write_word,

    output reg          link_fault,
    output reg  [15:0]  violations,
    output reg  [15:0]  overflows,
    output reg  [15:0]  frames,
    output reg  [15:0]  lost
);

    localparam [7:0] K28_1 = 8'h3C;
    localparam [7:0] K28_5 = 8'hBC;

    // ---- symbol time class -------------------------------------------------------
    // The per-lane tests and then the class are registered, which moves every
    // symbol time two cycles later; the period has room for it.

    reg [15:0]  lane_idle;
    reg [127:0] lane_samples;
    reg         any_control;
    reg         lane_bad;
    reg         frame_start;
    reg         frame_comma;
    reg         frame_bad;
    reg         lane_event;

    integer lane;
    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            lane_idle    <= 16'd0;
            lane_samples <= 128'd0;
            any_control  <= 1'b0;
            lane_bad     <= 1'b0;
            frame_start  <= 1'b0;
            frame_comma  <= 1'b0;
            frame_bad    <= 1'b0;
            lane_event   <= 1'b0;
        end else begin
            for (lane = 0; lane < 16; lane = lane + 1)
                lane_idle[lane] <= lane_control[lane] && (lane_data[8*lane +: 8] == K28_5);
            lane_samples <= lane_data;
            any_control  <= |lane_control;
            lane_bad     <= (|lane_violation) || frame_violation;
            frame_start  <= frame_control && (frame_data == K28_1);
            frame_comma  <= frame_control && (frame_data == K28_5);
            frame_bad    <= frame_violation;
            lane_event   <= locked && ((phase == 3'd1) || (phase == 3'd2));
        end

    wire all_data = !any_control;
    wire all_idle = &lane_idle;

    reg [127:0] samples;
    reg         is_start;
    reg         is_data;
    reg         is_idle;
    reg         is_error;
    reg         any_violation;
    reg         misaligned;
    reg         symbol_event;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            samples       <= 128'd0;
            is_start      <= 1'b0;
            is_data       <= 1'b0;
            is_idle       <= 1'b0;
            is_error      <= 1'b0;
            any_violation <= 1'b0;
            misaligned    <= 1'b0;
            symbol_event  <= 1'b0;
        end else begin
            samples       <= lane_samples;
            is_error      <= lane_bad || !(frame_start || frame_comma) || !(all_data || all_idle) ||
                             (frame_start && !all_data);
            is_start      <= !lane_bad && frame_start && all_data;
            is_data       <= !lane_bad && frame_comma && all_data;
            is_idle       <= !lane_bad && frame_comma && all_idle;
            any_violation <= lane_bad;
            misaligned    <= !frame_bad && !(frame_start || frame_comma);
            symbol_event  <= lane_event;
        end

    // ---- packing -------------------------------------------------------------------
    // Samples past a word's count, and every sample of an abort word, keep
    // their old values, which saves a 256-bit multiplexer.

    reg         in_frame;
    reg         have_word;
    reg         word_full;
    reg         word_sof;
    reg [255:0] word_samples;
    reg         abort_pending;
    // The status counters follow their Gray copies toward the core-domain
    // synchronizers and can end up across the die, so each steps from an
    // event that passes two registers. The start count passes one, so a start
    // reaches frames_gray two rx cycles after it is seen and a clock stop that
    // late still leaves it counted.
    reg         frames_step;
    reg  [1:0]  overflow_step;

    // The held word leaves when the next symbol time does not extend it.
    // Words pass an output register on their way to the bridge FIFO, so the
    // FIFO's flags see a register and not the packer's decisions.
    reg          output_valid;
    reg  [287:0] output_word;
    wire         packer_ready = !output_valid || write_ready;

    wire flush       = have_word && (is_start || is_idle || (is_data && in_frame && word_full));
    wire flush_eof   = is_start || is_idle;
    wire data_write  = symbol_event && flush && !abort_pending;
    wire data_lost   = symbol_event && flush && (abort_pending || !packer_ready);
    wire start_refused = symbol_event && is_start && !write_room && !data_lost;
    wire abort_write = abort_pending && !symbol_event;

    wire         packer_valid = data_write || abort_write;
    wire [287:0] packer_word  = {25'd0, abort_write, !abort_write && flush_eof,
                                 !abort_write && word_sof,
                                 (abort_write || !word_full) ? {2'b00, !abort_write, !abort_write}
                                                             : 4'd7,
                                 word_samples};

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            output_valid <= 1'b0;
            output_word  <= 288'd0;
        end else if (packer_ready) begin
            output_valid <= packer_valid;
            if (packer_valid)
                output_word <= packer_word;
        end

    assign write_valid = output_valid;
    assign write_word  = output_word;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            in_frame      <= 1'b0;
            have_word     <= 1'b0;
            word_full     <= 1'b0;
            word_sof      <= 1'b0;
            word_samples  <= 256'd0;
            abort_pending <= 1'b0;
            frames_step   <= 1'b0;
            overflow_step <= 2'd0;
            overflows     <= 16'd0;
            frames        <= 16'd0;
        end else begin
            if (abort_write && packer_ready)
                abort_pending <= 1'b0;

            frames_step   <= symbol_event && is_start;
            overflow_step <= {overflow_step[0], symbol_event && data_lost && !packer_ready &&
                              !abort_pending};
            if (frames_step)
                frames <= frames + 1'b1;
            if (overflow_step[1])
                overflows <= overflows + 1'b1;

            if (symbol_event) begin
                if (is_start) begin
                    in_frame            <= 1'b1;
                    have_word           <= 1'b1;
                    word_full           <= 1'b0;
                    word_sof            <= 1'b1;
                    word_samples[127:0] <= samples;
                end else if (is_data && in_frame) begin
                    if (have_word && !word_full) begin
                        word_full             <= 1'b1;
                        word_samples[255:128] <= samples;
                    end else begin
                        have_word           <= 1'b1;
                        word_full           <= 1'b0;
                        word_sof            <= 1'b0;
                        word_samples[127:0] <= samples;
                    end
                end else if (is_idle) begin
                    in_frame  <= 1'b0;
                    have_word <= 1'b0;
                end else if (is_error && in_frame) begin
                    in_frame      <= 1'b0;
                    have_word     <= 1'b0;
                    abort_pending <= 1'b1;
                end

                // A frame opens only with room in the FIFO for its longest
                // form with n < 8, so such frames never overflow it.
                if (start_refused) begin
                    in_frame  <= 1'b0;
                    have_word <= 1'b0;
                end

                // A word that cannot be written tears its frame, and the
                // frame just started with it goes too.
                if (data_lost) begin
                    in_frame      <= 1'b0;
                    have_word     <= 1'b0;
                    abort_pending <= 1'b1;
                end
            end

            if (!locked) begin
                in_frame  <= 1'b0;
                have_word <= 1'b0;
            end
        end

    // ---- frames lost whole ----------------------------------------------------------
    // A counted start whose first word never reaches the FIFO: the held first
    // word is discarded by a tear or cannot be written, or the start itself
    // falls in a lost word's symbol time. Two can go in one symbol time, so
    // they queue and the count steps by one per cycle, as its Gray crossing
    // needs. The queue never exceeds 2, because the event that loses two
    // leaves no word or frame open for the next symbol time.

    wire       first_word_lost = have_word && word_sof &&
                                 (data_lost || (symbol_event && is_error && in_frame));
    wire       start_lost      = data_lost && is_start;
    reg  [1:0] lost_events;
    reg  [1:0] lost_queue;
    reg  [1:0] lost_step;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            lost_events <= 2'd0;
            lost_queue  <= 2'd0;
            lost_step   <= 2'd0;
            lost        <= 16'd0;
        end else begin
            lost_events <= {first_word_lost, start_lost || start_refused};
            lost_queue  <= lost_queue + {1'b0, lost_events[1]} + {1'b0, lost_events[0]}
                           - {1'b0, lost_queue != 2'd0};
            lost_step   <= {lost_step[0], lost_queue != 2'd0};
            if (lost_step[1])
                lost <= lost + 1'b1;
        end

    // ---- link monitor ----------------------------------------------------------------
    // A frame lane symbol that decodes clean but is not K28.1 or K28.5 counts
    // as a violation. Two of them in a row mean the frame lane has lost its
    // alignment; a single bit error can turn K28.5 into D28.5, and that alone
    // should not cost a retrain. Violations in 4 of any 64 consecutive symbol
    // times are a link fault too.

    reg [15:0] symbol_time;
    reg [15:0] violation_time [0:2];
    reg [1:0]  violation_seen;
    reg        misaligned_last;
    reg [1:0]  violation_step;

    wire        bad_symbol  = any_violation || misaligned;
    wire [15:0] since_third = symbol_time - violation_time[2];

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            symbol_time       <= 16'd0;
            violation_time[0] <= 16'd0;
            violation_time[1] <= 16'd0;
            violation_time[2] <= 16'd0;
            violation_seen    <= 2'd0;
            misaligned_last   <= 1'b0;
            violation_step    <= 2'd0;
            violations        <= 16'd0;
            link_fault        <= 1'b0;
        end else begin
            violation_step <= {violation_step[0], symbol_event && bad_symbol};
            if (violation_step[1])
                violations <= violations + 1'b1;

            if (symbol_event) begin
                symbol_time     <= symbol_time + 1'b1;
                misaligned_last <= misaligned;
                if (misaligned && misaligned_last)
                    link_fault <= 1'b1;
                if (bad_symbol) begin
                    violation_time[0] <= symbol_time;
                    violation_time[1] <= violation_time[0];
                    violation_time[2] <= violation_time[1];
                    if (violation_seen != 2'd3)
                        violation_seen <= violation_seen + 1'b1;
                    if (violation_seen == 2'd3 && since_third < 16'd64)
                        link_fault <= 1'b1;
                end
            end
        end

endmodule
