// ============================================================================
// lvds_rx.v  sample link receiver and speed bridge
// ============================================================================

// The receiver stays a separate hierarchy level in synthesis, so its logic is
// mapped to LUTs on its own. Mapped with the rest of the image, its paths were
// made as deep as the slowest core path, which the 125 MHz clock cannot take.
(* keep_hierarchy *)
module lvds_rx #(
    parameter WINDOW     = 64,
    parameter SETTLE     = 16,
    parameter GRID_STEP  = 16,
    parameter GRID_COUNT = 8,
    parameter TAP_COUNT  = 128,
    parameter MIN_EYE    = 8,
    parameter FINE_STEP  = 2
) (
    // pads
    input  wire          pad_clock,
    input  wire          pad_frame,
    input  wire [15:0]   pad_data,

    // core domain
    input  wire          clock,
    input  wire          reset_n,
    input  wire          rx_hold,

    output wire          link_valid,
    input  wire          link_ready,
    output wire [287:0]  link_word,

    output wire [3:0]    heartbeat,
    output wire          locked,
    output wire          link_fault,
    output wire [3:0]    train_state,
    output reg  [31:0]   attempts_total,
    output reg  [31:0]   violations_total,
    output reg  [31:0]   overflows_total,
    output reg  [31:0]   frames_total,
    output reg  [31:0]   lost_total,
    output reg  [118:0]  lane_tap,
    output reg  [84:0]   lane_offset
);

    // ---- clocking and I/O --------------------------------------------------------

    wire         rx_clock;
    wire [67:0]  line;
    /* verilator lint_off SYNCASYNCNET */
    wire         delay_loadn;
    /* verilator lint_on SYNCASYNCNET */
    wire [16:0]  delay_move;
    wire         delay_direction;
    wire         rx_reset_n;

    lvds_rx_io io (
        .pad_clock       (pad_clock),
        .pad_frame       (pad_frame),
        .pad_data        (pad_data),
        .gearing_reset   (!rx_reset_n),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .rx_clock        (rx_clock),
        .line            (line)
    );

    // ---- clock presence ------------------------------------------------------------
    // Free-running and never reset, so the core side sees the forwarded clock
    // come back while the rest of the rx domain is held in reset.

    reg [3:0] heartbeat_count;
    reg [3:0] heartbeat_gray;
    initial begin
        heartbeat_count = 4'd0;
        heartbeat_gray  = 4'd0;
    end
    always @(posedge rx_clock) begin
        heartbeat_count <= heartbeat_count + 1'b1;
        heartbeat_gray  <= (heartbeat_count + 1'b1) ^ ((heartbeat_count + 1'b1) >> 1);
    end

    reg [3:0] heartbeat_meta;
    reg [3:0] heartbeat_sync;
    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            heartbeat_meta <= 4'd0;
            heartbeat_sync <= 4'd0;
        end else begin
            heartbeat_meta <= heartbeat_gray;
            heartbeat_sync <= heartbeat_meta;
        end
    assign heartbeat = heartbeat_sync;

    // ---- rx domain reset -------------------------------------------------------------
    // The hold from the supervisor resets the rx logic and both sides of the
    // bridge FIFO together. It is asserted at once, also with no rx clock.

    reg  hold_register;
    always @(posedge clock or negedge reset_n)
        if (!reset_n) hold_register <= 1'b1;
        else          hold_register <= rx_hold;
    // Also used as a synchronous qualifier in the core domain below.
    /* verilator lint_off SYNCASYNCNET */
    wire bridge_reset_n = reset_n && !hold_register;
    /* verilator lint_on SYNCASYNCNET */

    reg [1:0] rx_reset_pipe;
    always @(posedge rx_clock or negedge bridge_reset_n)
        if (!bridge_reset_n) rx_reset_pipe <= 2'b00;
        else                 rx_reset_pipe <= {rx_reset_pipe[0], 1'b1};
    assign rx_reset_n = rx_reset_pipe[1];

    // ---- rx logic ----------------------------------------------------------------------

    wire         write_valid;
    wire         write_ready;
    wire         write_room;
    wire [287:0] write_word;
    wire         rx_locked;
    wire [3:0]   rx_train_state;
    wire [15:0]  rx_attempts;
    wire         rx_link_fault;
    wire [15:0]  rx_violations;
    wire [15:0]  rx_overflows;
    wire [15:0]  rx_frames;
    wire [15:0]  rx_lost;
    wire [118:0] rx_lane_tap;
    wire [84:0]  rx_lane_offset;

    // The receiver logic and the bridge FIFO are mapped on their own too, so
    // the core-domain totals below do not set the depth of their rx paths.
    (* keep_hierarchy *)
    lvds_rx_core #(
        .WINDOW     (WINDOW),
        .SETTLE     (SETTLE),
        .GRID_STEP  (GRID_STEP),
        .GRID_COUNT (GRID_COUNT),
        .TAP_COUNT  (TAP_COUNT),
        .MIN_EYE    (MIN_EYE),
        .FINE_STEP  (FINE_STEP)
    ) core (
        .clock           (rx_clock),
        .reset_n         (rx_reset_n),
        .line            (line),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .write_valid     (write_valid),
        .write_ready     (write_ready),
        .write_room      (write_room),
        .write_word      (write_word),
        .locked          (rx_locked),
        .train_state     (rx_train_state),
        .attempts        (rx_attempts),
        .link_fault      (rx_link_fault),
        .violations      (rx_violations),
        .overflows       (rx_overflows),
        .frames          (rx_frames),
        .lost            (rx_lost),
        .lane_tap        (rx_lane_tap),
        .lane_offset     (rx_lane_offset)
    );

    // ---- bridge FIFO -----------------------------------------------------------------------

    wire         fifo_valid;
    wire         fifo_ready;
    // Bits 287:263 are zero in every word written.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [287:0] fifo_word;
    /* verilator lint_on UNUSEDSIGNAL */

    // A frame opens only with 228 words free: the 224 words of a 256 x 7
    // frame, the word that its start closes, the packer's output register and
    // two words written while the room flag is formed.
    localparam FRAME_ROOM = 228;

    (* keep_hierarchy *)
    async_fifo #(
        .WIDTH         (288),
        .ADDRESS_WIDTH (9),
        .ROOM          (FRAME_ROOM)
    ) bridge (
        .write_clock   (rx_clock),
        .write_reset_n (bridge_reset_n),
        .write_valid   (write_valid),
        .write_ready   (write_ready),
        .write_room    (write_room),
        .write_data    (write_word),
        .read_clock    (clock),
        .read_reset_n  (bridge_reset_n),
        .read_valid    (fifo_valid),
        .read_ready    (fifo_ready),
        .read_data     (fifo_word)
    );

    // ---- read side -------------------------------------------------------------------------
    // The reader must see every frame that it has started end in an end of
    // frame or an abort. A hold flushes the FIFO, so an abort is put in front
    // when a frame is open; aborts that find no open frame are dropped. The
    // count and samples of an abort word carry no meaning.
    //
    // The words leave through an output register with a skid register behind
    // it, so link_valid, link_word and the FIFO's read enable are all driven by
    // registers and the reader's ready only loads them. A hold empties both
    // registers; the output then shows an abort when the reader has an open
    // frame, and nothing otherwise.

    reg          out_valid;
    reg  [2:0]   out_flags;
    reg  [259:0] out_samples;
    reg          skid_valid;
    reg  [2:0]   skid_flags;
    reg  [259:0] skid_samples;
    reg          open_accepted;
    reg          open_delivered;

    // Flags (abort, end, start) are held low while the FIFO shows no word, so
    // they are never unknown in simulation before the first write.
    wire [2:0] fifo_flags = {3{fifo_valid}} & fifo_word[262:260];
    wire       stray      = fifo_word[262] && !open_accepted;
    wire       flushing   = rx_hold || !bridge_reset_n;
    wire       delivered  = out_valid && link_ready;
    wire       out_free   = !out_valid || link_ready;
    wire       fifo_take  = fifo_valid && fifo_ready && !stray;

    assign fifo_ready = !skid_valid && !flushing;
    assign link_valid = out_valid;
    assign link_word  = {25'd0, out_flags, out_samples};

    wire open_after = delivered ? !(out_flags[2] || out_flags[1]) && (out_flags[0] || open_delivered)
                                : open_delivered;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            out_valid      <= 1'b0;
            out_flags      <= 3'd0;
            skid_valid     <= 1'b0;
            skid_flags     <= 3'd0;
            open_accepted  <= 1'b0;
            open_delivered <= 1'b0;
        end else begin
            open_delivered <= open_after;

            if (flushing) begin
                skid_valid    <= 1'b0;
                open_accepted <= 1'b0;
                out_valid     <= open_after;
                out_flags     <= 3'b100;
            end else begin
                if (fifo_take)
                    open_accepted <= !(fifo_word[262] || fifo_word[261]) &&
                                     (fifo_word[260] || open_accepted);

                if (out_free) begin
                    out_valid  <= skid_valid || fifo_take;
                    out_flags  <= skid_valid ? skid_flags : fifo_flags;
                    skid_valid <= 1'b0;
                end else if (fifo_take) begin
                    skid_valid <= 1'b1;
                end

                if (!skid_valid)
                    skid_flags <= fifo_flags;
            end
        end

    // Samples load only with a word, so they hold no unknown bits from the
    // block RAM, and a hold leaves them as they are.
    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            out_samples  <= 260'd0;
            skid_samples <= 260'd0;
        end else begin
            if (out_free && !flushing && (skid_valid || fifo_valid))
                out_samples <= skid_valid ? skid_samples : fifo_word[259:0];
            if (!skid_valid && fifo_valid)
                skid_samples <= fifo_word[259:0];
        end

    // ---- status to core ----------------------------------------------------------------------
    // Counters cross as Gray code. The rx counters restart at every hold, so
    // the core side adds up their increments and ignores them while held.
    // Every other status bit crosses from two copies of its own, so the core
    // side never pulls the receiver's control registers away from the lanes,
    // and each copy takes at most half the distance to the synchronizers.

    reg [15:0]  attempts_gray, violations_gray, overflows_gray, frames_gray, lost_gray;
    reg [5:0]   status_copy, status_cross;
    reg [118:0] tap_copy, tap_cross;
    always @(posedge rx_clock or negedge rx_reset_n)
        if (!rx_reset_n) begin
            attempts_gray   <= 16'd0;
            violations_gray <= 16'd0;
            overflows_gray  <= 16'd0;
            frames_gray     <= 16'd0;
            lost_gray       <= 16'd0;
            status_copy     <= 6'd0;
            status_cross    <= 6'd0;
            tap_copy        <= 119'd0;
            tap_cross       <= 119'd0;
        end else begin
            status_copy     <= {rx_locked, rx_link_fault, rx_train_state};
            status_cross    <= status_copy;
            tap_copy        <= rx_lane_tap;
            tap_cross       <= tap_copy;
            attempts_gray   <= rx_attempts   ^ (rx_attempts   >> 1);
            violations_gray <= rx_violations ^ (rx_violations >> 1);
            overflows_gray  <= rx_overflows  ^ (rx_overflows  >> 1);
            frames_gray     <= rx_frames     ^ (rx_frames     >> 1);
            lost_gray       <= rx_lost       ^ (rx_lost       >> 1);
        end

    function [15:0] gray_to_binary;
        input [15:0] gray;
        integer i;
        begin
            gray_to_binary[15] = gray[15];
            for (i = 14; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
        end
    endfunction

    reg [79:0] counts_meta, counts_sync;
    reg [79:0] counts_last;
    reg [1:0]  locked_pipe, fault_pipe;
    reg [3:0]  state_meta, state_sync;

    wire [15:0] attempts_now   = gray_to_binary(counts_sync[15:0]);
    wire [15:0] violations_now = gray_to_binary(counts_sync[31:16]);
    wire [15:0] overflows_now  = gray_to_binary(counts_sync[47:32]);
    wire [15:0] frames_now     = gray_to_binary(counts_sync[63:48]);
    wire [15:0] lost_now       = gray_to_binary(counts_sync[79:64]);

    wire [15:0] attempts_step   = attempts_now   - counts_last[15:0];
    wire [15:0] violations_step = violations_now - counts_last[31:16];
    wire [15:0] overflows_step  = overflows_now  - counts_last[47:32];
    wire [15:0] frames_step     = frames_now     - counts_last[63:48];
    wire [15:0] lost_step       = lost_now       - counts_last[79:64];

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            counts_meta      <= 80'd0;
            counts_sync      <= 80'd0;
            counts_last      <= 80'd0;
            locked_pipe      <= 2'b00;
            fault_pipe       <= 2'b00;
            state_meta       <= 4'd0;
            state_sync       <= 4'd0;
            attempts_total   <= 32'd0;
            violations_total <= 32'd0;
            overflows_total  <= 32'd0;
            frames_total     <= 32'd0;
        end else begin
            counts_meta <= {lost_gray, frames_gray, overflows_gray, violations_gray, attempts_gray};
            counts_sync <= counts_meta;
            locked_pipe <= bridge_reset_n ? {locked_pipe[0], status_cross[5]} : 2'b00;
            fault_pipe  <= bridge_reset_n ? {fault_pipe[0], status_cross[4]}  : 2'b00;
            state_meta  <= status_cross[3:0];
            state_sync  <= state_meta;
            if (!bridge_reset_n) begin
                counts_last <= 80'd0;
            end else begin
                counts_last      <= {lost_now, frames_now, overflows_now, violations_now,
                                     attempts_now};
                attempts_total   <= attempts_total   + {16'd0, attempts_step};
                violations_total <= violations_total + {16'd0, violations_step};
                overflows_total  <= overflows_total  + {16'd0, overflows_step};
                frames_total     <= frames_total     + {16'd0, frames_step};
            end
        end

    // ---- frames lost in the bridge -------------------------------------------------------
    // Between holds the count follows the receiver's own count of frames lost
    // whole. A hold flushes the packer and the FIFO, and from its first cycle
    // frames_total and the delivered starts are frozen, so the count is set to
    // their difference. That also takes in any increment of the receiver's
    // count that the hold cut off in the synchronizer. A start never reaches
    // the reader before frames_total has counted it. Its count enters
    // frames_gray at most one rx cycle after its first word is written, and
    // the FIFO pointer then passes a synchronizer of the same depth, the fetch
    // register and the output register, which is one core cycle more than the
    // count's own path.

    reg [31:0] starts_delivered;
    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            starts_delivered <= 32'd0;
            lost_total       <= 32'd0;
        end else begin
            if (delivered && link_word[260])
                starts_delivered <= starts_delivered + 1'b1;
            if (!bridge_reset_n)
                lost_total <= frames_total - starts_delivered;
            else
                lost_total <= lost_total + {16'd0, lost_step};
        end

    assign locked      = locked_pipe[1] && bridge_reset_n;
    assign link_fault  = fault_pipe[1] && bridge_reset_n;
    assign train_state = state_sync;

    // Quasi-static: taps and offsets are written before the rx side sets
    // locked, and are read only while the synchronized locked is high. The
    // offsets come from the copies held in the lanes.
    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            lane_tap    <= 119'd0;
            lane_offset <= 85'd0;
        end else begin
            lane_tap    <= tap_cross;
            lane_offset <= rx_lane_offset;
        end

endmodule
