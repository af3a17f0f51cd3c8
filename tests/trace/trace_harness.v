// ============================================================================
// trace_harness.v  subsystem with trace writer and replay reader
// ============================================================================
module trace_harness (
    input  wire         clock,
    input  wire         reset_n,

    // ---- sample link and weight sink ---------------------------------------
    input  wire         link_valid,
    output wire         link_ready,
    input  wire [287:0] link_word,
    output wire         weight_valid,
    input  wire         weight_sink_ready,
    output wire         weight_ready,
    output wire [63:0]  weight_data,
    output wire         weight_sof,
    output wire         weight_eof,

    // ---- register bus ------------------------------------------------------
    output wire         register_clock,
    output wire         register_enable,
    input  wire         bus_valid,
    input  wire         bus_write,
    input  wire [15:0]  bus_address,
    input  wire [31:0]  bus_write_data,
    output wire         bus_ready,
    output wire [31:0]  bus_read_data,

    // ---- HyperRAM port -----------------------------------------------------
    output wire         req_valid,
    input  wire         req_ready,
    output wire         req_write,
    output wire [20:0]  req_address,
    output wire [7:0]   req_length,
    output wire         wr_valid,
    input  wire         wr_ready,
    output wire [31:0]  wr_data,
    input  wire         rd_valid,
    input  wire [31:0]  rd_data,
    input  wire         req_done,
    input  wire         req_error,

    // ---- slot manager stand-in ---------------------------------------------
    input  wire [7:0]   trace_first,
    input  wire [7:0]   trace_last,
    input  wire         ring_valid,
    input  wire         dma_active,
    input  wire [7:0]   dma_slot,
    output reg  [7:0]   ring_slot,
    output wire         ring_advance,
    output wire         record_done,
    output wire         copy_skipped,
    output wire [7:0]   copy_hold_slot,
    output wire         copy_hold_grant,
    output wire [7:0]   record_hold_slot,
    output wire         record_hold_grant,
    output wire         replay_hold_grant,
    input  wire         replay_run,
    input  wire         replay_loop,
    input  wire [6:0]   replay_length,
    input  wire [12:0]  replay_samples,
    output wire [5:0]   replay_index,
    input  wire [7:0]   replay_slot,
    output wire         replay_sent,
    output wire         replay_torn,
    output wire         replay_end,
    input  wire         copy_allow_high,
    output wire         trace_taken,
    output wire [2:0]   trace_taken_tag,
    output wire         trace_valid,
    output wire         trace_copy_allow
);

    // ---- subsystem ---------------------------------------------------------
    wire         replay_valid;
    wire         replay_ready;
    wire [287:0] replay_word;
    wire         weight_traced;
    wire         weight_allow;
    wire         capture_free;
    wire         replay_selected;
    wire         trace_ready;
    wire [2:0]   trace_tag;
    wire [63:0]  trace_data;
    wire         writer_copy_allow;

    assign weight_ready    = weight_sink_ready && weight_allow;
    assign trace_taken     = trace_valid && trace_ready;
    assign trace_taken_tag = trace_tag;

    // Tied high, the copier offers copy words as it did before the writer
    // gave trace_copy_allow.
    assign trace_copy_allow = writer_copy_allow || copy_allow_high;

    qrd_subsystem subsystem (
        .clock           (clock),
        .reset_n         (reset_n),
        .test_enable     (1'b0),
        .link_valid      (link_valid),
        .link_ready      (link_ready),
        .link_word       (link_word),
        .replay_valid    (replay_valid),
        .replay_ready    (replay_ready),
        .replay_word     (replay_word),
        .weight_valid    (weight_valid),
        .weight_ready    (weight_ready),
        .weight_data     (weight_data),
        .weight_sof      (weight_sof),
        .weight_eof      (weight_eof),
        .weight_traced   (weight_traced),
        .capture_free    (capture_free),
        .replay_selected (replay_selected),
        .trace_valid     (trace_valid),
        .trace_ready     (trace_ready),
        .trace_tag       (trace_tag),
        .trace_data      (trace_data),
        .trace_copy_allow (trace_copy_allow),
        .register_clock  (register_clock),
        .register_enable (register_enable),
        .bus_valid       (bus_valid),
        .bus_write       (bus_write),
        .bus_address     (bus_address),
        .bus_write_data  (bus_write_data),
        .bus_ready       (bus_ready),
        .bus_read_data   (bus_read_data)
    );

    // ---- ring and holds ----------------------------------------------------
    // A hold is granted when the slot is not the one a DMA request is on,
    // and stays granted until the request falls.
    wire       copy_hold_request;
    wire       record_hold_request;
    wire       replay_hold_request;
    wire [7:0] replay_hold_slot;
    reg        copy_granted;
    reg        record_granted;
    reg        replay_granted;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            ring_slot      <= 8'd0;
            copy_granted   <= 1'b0;
            record_granted <= 1'b0;
            replay_granted <= 1'b0;
        end else begin
            if (!ring_valid)
                ring_slot <= trace_first;
            else if (ring_advance)
                ring_slot <= ring_slot == trace_last ? trace_first : ring_slot + 8'd1;
            copy_granted   <= copy_hold_request &&
                              (copy_granted || !(dma_active && dma_slot == copy_hold_slot));
            record_granted <= record_hold_request &&
                              (record_granted || !(dma_active && dma_slot == record_hold_slot));
            replay_granted <= replay_hold_request &&
                              (replay_granted || !(dma_active && dma_slot == replay_hold_slot));
        end

    assign copy_hold_grant   = copy_granted;
    assign record_hold_grant = record_granted;
    assign replay_hold_grant = replay_granted;

    // ---- requesters --------------------------------------------------------
    wire        trace_req_valid;
    wire        trace_req_write;
    wire [20:0] trace_req_address;
    wire [7:0]  trace_req_length;
    wire        trace_wr_valid;
    wire [31:0] trace_wr_data;
    wire        replay_req_valid;
    wire        replay_req_write;
    wire [20:0] replay_req_address;
    wire [7:0]  replay_req_length;
    wire        replay_wr_valid;
    wire [31:0] replay_wr_data;

    // Round robin, one request from acceptance to its done pulse.
    reg owner;
    reg active;
    reg last_owner;

    wire pick = active ? owner : (trace_req_valid && replay_req_valid ? !last_owner
                                                                      : replay_req_valid);

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            owner      <= 1'b0;
            active     <= 1'b0;
            last_owner <= 1'b1;
        end else if (!active) begin
            if (req_valid && req_ready) begin
                active     <= 1'b1;
                owner      <= pick;
                last_owner <= pick;
            end
        end else if (req_done)
            active <= 1'b0;

    assign req_valid   = !active && (pick ? replay_req_valid : trace_req_valid);
    assign req_write   = pick ? replay_req_write : trace_req_write;
    assign req_address = pick ? replay_req_address : trace_req_address;
    assign req_length  = pick ? replay_req_length : trace_req_length;
    assign wr_valid    = pick ? replay_wr_valid : trace_wr_valid;
    assign wr_data     = pick ? replay_wr_data : trace_wr_data;

    trace_writer writer (
        .clock               (clock),
        .reset_n             (reset_n),
        .trace_valid         (trace_valid),
        .trace_ready         (trace_ready),
        .trace_tag           (trace_tag),
        .trace_data          (trace_data),
        .trace_copy_allow    (writer_copy_allow),
        .weight_valid        (weight_valid),
        .weight_ready        (weight_ready),
        .weight_data         (weight_data),
        .weight_sof          (weight_sof),
        .weight_eof          (weight_eof),
        .weight_traced       (weight_traced),
        .weight_allow        (weight_allow),
        .req_valid           (trace_req_valid),
        .req_ready           (req_ready && !active && !pick),
        .req_write           (trace_req_write),
        .req_address         (trace_req_address),
        .req_length          (trace_req_length),
        .wr_valid            (trace_wr_valid),
        .wr_ready            (wr_ready && active && !owner),
        .wr_data             (trace_wr_data),
        .rd_valid            (1'b0),
        .rd_data             (32'd0),
        .req_done            (req_done && active && !owner),
        .req_error           (req_error),
        .copy_hold_request   (copy_hold_request),
        .copy_hold_slot      (copy_hold_slot),
        .copy_hold_grant     (copy_hold_grant),
        .record_hold_request (record_hold_request),
        .record_hold_slot    (record_hold_slot),
        .record_hold_grant   (record_hold_grant),
        .ring_slot           (ring_slot),
        .trace_ready_cfg     (ring_valid),
        .ring_advance        (ring_advance),
        .copy_skipped        (copy_skipped),
        .record_done         (record_done)
    );

    replay_reader reader (
        .clock               (clock),
        .reset_n             (reset_n),
        .replay_selected     (replay_selected),
        .capture_free        (capture_free),
        .replay_valid        (replay_valid),
        .replay_ready        (replay_ready),
        .replay_word         (replay_word),
        .req_valid           (replay_req_valid),
        .req_ready           (req_ready && !active && pick),
        .req_write           (replay_req_write),
        .req_address         (replay_req_address),
        .req_length          (replay_req_length),
        .wr_valid            (replay_wr_valid),
        .wr_ready            (1'b0),
        .wr_data             (replay_wr_data),
        .rd_valid            (rd_valid && active && owner),
        .rd_data             (rd_data),
        .req_done            (req_done && active && owner),
        .req_error           (req_error),
        .replay_hold_request (replay_hold_request),
        .replay_hold_slot    (replay_hold_slot),
        .replay_hold_grant   (replay_hold_grant),
        .replay_run          (replay_run),
        .replay_loop         (replay_loop),
        .replay_length       (replay_length),
        .replay_samples      (replay_samples),
        .replay_index        (replay_index),
        .replay_slot         (replay_slot),
        .replay_sent         (replay_sent),
        .replay_torn         (replay_torn),
        .replay_end          (replay_end)
    );

endmodule
