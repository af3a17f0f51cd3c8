// ============================================================================
// qrd_top.v  FPGA prototype top level, LFE5U-85F CABGA381
// ============================================================================

/* verilator lint_off PINCONNECTEMPTY */

module qrd_top (
    // board
    input  wire        osc_clock,
    input  wire        board_reset_n,

    // sample link
    input  wire        rx_clock,
    input  wire        rx_frame,
    input  wire [15:0] rx_data,

    // weight link
    output wire        tx_clock,
    output wire        tx_frame,
    output wire [3:0]  tx_data,

    // HyperRAM
    output wire        hram_ck,
    output wire        hram_cs_n,
    output wire        hram_reset_n,
    inout  wire        hram_rwds,
    input  wire        hram_rwds_sense,
    inout  wire [7:0]  hram_dq,

    // USB FIFO bridge
    input  wire        usb_clock,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n,
    output wire        usb_wakeup_n,
    output wire        usb_reset_n,
    inout  wire [3:0]  usb_be,
    inout  wire [31:0] usb_data
);

    // ---- clocks and resets -----------------------------------------------------

    wire core_clock;
    wire tx_pll_clock;
    wire hram_eclk;
    wire hram_clock;
    wire usb_core_clock;
    wire main_locked;
    wire usb_locked;
    wire platform_reset_n;
    wire core_reset_n;
    wire hram_domain_reset_n;
    // The usb reset clears the usb domain directly and is sampled on the core
    // clock for the core side of the USB bridge.
    /* verilator lint_off SYNCASYNCNET */
    wire usb_domain_reset_n;
    /* verilator lint_on SYNCASYNCNET */
    wire core_reset_request;
    wire rx_retrain_request;
    wire tx_reset_request;
    wire usb_reset_request;
    wire hram_reset_request;
    wire bridge_hold;

    clocks clocks (
        .osc_clock          (osc_clock),
        .usb_pin_clock      (usb_clock),
        .board_reset_n      (board_reset_n),
        .core_reset_request (core_reset_request),
        .usb_reset_request  (usb_reset_request),
        .hram_reset_request (hram_reset_request),
        .core_clock       (core_clock),
        .tx_pll_clock     (tx_pll_clock),
        .hram_eclk        (hram_eclk),
        .hram_clock       (hram_clock),
        .usb_clock        (usb_core_clock),
        .main_locked      (main_locked),
        .usb_locked       (usb_locked),
        .platform_reset_n (platform_reset_n),
        .core_reset_n     (core_reset_n),
        .hram_reset_n     (hram_domain_reset_n),
        .usb_reset_n      (usb_domain_reset_n)
    );

    // ---- register bus ----------------------------------------------------------

    wire        register_enable;
    wire        bus_valid;
    wire        bus_write;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    wire        bus_ready;
    wire [31:0] bus_read_data;

    // Subsystem registers and the reference window, link, HyperRAM.
    wire select_subsystem = (bus_address[15:8] == 8'h00) ||
                            (bus_address >= 16'h1000 && bus_address <= 16'h1BFF);
    wire select_link      = (bus_address[15:8] == 8'h01);
    wire select_hram      = (bus_address[15:8] == 8'h02);

    wire        subsystem_ready;
    wire [31:0] subsystem_read_data;
    wire        link_ready_bus;
    wire [31:0] link_read_data;
    wire        hram_ready;
    wire [31:0] hram_read_data;

    // The slot manager answers 0x0210-0x02FE, the HyperRAM port the rest of
    // its block.
    wire        select_slots = (bus_address[7:0] >= 8'h10) && (bus_address[7:0] != 8'hFF);
    wire        port_bus_ready;
    wire [31:0] port_bus_read_data;
    wire        slots_bus_ready;
    wire [31:0] slots_bus_read_data;

    assign hram_ready     = select_slots ? slots_bus_ready : port_bus_ready;
    assign hram_read_data = select_slots ? slots_bus_read_data : port_bus_read_data;

    // An address that selects nothing completes at once and reads zero.
    assign bus_ready = select_subsystem ? subsystem_ready
                     : select_link      ? link_ready_bus
                     : select_hram      ? hram_ready
                     : 1'b1;
    assign bus_read_data = select_subsystem ? subsystem_read_data
                         : select_link      ? link_read_data
                         : select_hram      ? hram_read_data
                         : 32'd0;

    // ---- resets of one domain ------------------------------------------------------

    domain_resets domain_resets (
        .clock            (core_clock),
        .platform_reset_n (platform_reset_n),
        .request_write    (register_enable && bus_valid && bus_write && bus_ready &&
                           bus_address == 16'h010D),
        .request_data     (bus_write_data[4:0]),
        .core_reset       (core_reset_request),
        .rx_retrain       (rx_retrain_request),
        .tx_reset         (tx_reset_request),
        .usb_reset        (usb_reset_request),
        .hram_reset       (hram_reset_request),
        .bridge_hold      (bridge_hold)
    );

    // ---- USB bridge ------------------------------------------------------------

    wire [31:0] usb_data_out;
    wire        usb_data_drive;
    wire [3:0]  usb_be_out;
    wire [15:0] usb_packets;
    wire [15:0] usb_errors;
    wire        dma_start;
    wire        dma_write;
    wire [7:0]  dma_slot;
    wire [15:0] dma_offset;
    wire [9:0]  dma_count_minus_one;
    wire        dma_cancel;
    wire        dma_in_valid;
    wire        dma_in_ready;
    wire [31:0] dma_in_data;
    wire        dma_out_valid;
    wire        dma_out_ready;
    wire [31:0] dma_out_data;
    wire        dma_busy;
    wire [1:0]  dma_result;

    assign usb_data     = usb_data_drive ? usb_data_out : 32'bz;
    assign usb_be       = usb_data_drive ? usb_be_out : 4'bz;
    assign usb_siwu_n   = 1'b1;
    assign usb_wakeup_n = 1'b1;
    assign usb_reset_n  = platform_reset_n;

    usb_bridge usb (
        .usb_clock           (usb_core_clock),
        .usb_reset_n         (usb_domain_reset_n),
        .usb_data_in         (usb_data),
        .usb_data_out        (usb_data_out),
        .usb_data_drive      (usb_data_drive),
        .usb_be_in           (usb_be),
        .usb_be_out          (usb_be_out),
        .usb_rxf_n           (usb_rxf_n),
        .usb_txe_n           (usb_txe_n),
        .usb_rd_n            (usb_rd_n),
        .usb_wr_n            (usb_wr_n),
        .usb_oe_n            (usb_oe_n),
        .clock               (core_clock),
        .reset_n             (core_reset_n),
        .read_hold           (bridge_hold),
        .register_enable     (register_enable),
        .bus_valid           (bus_valid),
        .bus_write           (bus_write),
        .bus_address         (bus_address),
        .bus_write_data      (bus_write_data),
        .bus_ready           (bus_ready),
        .bus_read_data       (bus_read_data),
        .packet_count        (usb_packets),
        .error_count         (usb_errors),
        .dma_start           (dma_start),
        .dma_write           (dma_write),
        .dma_slot            (dma_slot),
        .dma_offset          (dma_offset),
        .dma_count_minus_one (dma_count_minus_one),
        .dma_cancel          (dma_cancel),
        .dma_in_valid        (dma_in_valid),
        .dma_in_ready        (dma_in_ready),
        .dma_in_data         (dma_in_data),
        .dma_out_valid       (dma_out_valid),
        .dma_out_ready       (dma_out_ready),
        .dma_out_data        (dma_out_data),
        .dma_busy            (dma_busy),
        .dma_result          (dma_result)
    );

    // ---- sample receiver and supervisor ------------------------------------------

    wire         link_valid;
    wire         link_ready;
    wire [287:0] link_word;
    wire [3:0]   heartbeat;
    wire         rx_locked;
    wire         rx_link_fault;
    wire [3:0]   rx_train_state;
    wire [31:0]  rx_attempts;
    wire [31:0]  rx_violations;
    wire [31:0]  rx_overflows;
    wire [31:0]  rx_frames;
    wire [31:0]  rx_lost;
    wire [118:0] rx_lane_tap;
    wire [84:0]  rx_lane_offset;
    wire         rx_hold;

    lvds_rx receiver (
        .pad_clock        (rx_clock),
        .pad_frame        (rx_frame),
        .pad_data         (rx_data),
        .clock            (core_clock),
        .reset_n          (core_reset_n),
        .rx_hold          (rx_hold),
        .link_valid       (link_valid),
        .link_ready       (link_ready),
        .link_word        (link_word),
        .heartbeat        (heartbeat),
        .locked           (rx_locked),
        .link_fault       (rx_link_fault),
        .train_state      (rx_train_state),
        .attempts_total   (rx_attempts),
        .violations_total (rx_violations),
        .overflows_total  (rx_overflows),
        .frames_total     (rx_frames),
        .lost_total       (rx_lost),
        .lane_tap         (rx_lane_tap),
        .lane_offset      (rx_lane_offset)
    );

    wire        link_enable;
    wire        link_retrain;
    wire        rx_clock_present;
    wire [1:0]  supervisor_state;
    wire        clock_loss_event;
    wire        link_loss_event;
    wire [31:0] clock_losses;
    wire [31:0] link_losses;
    wire [31:0] retrains;
    wire [31:0] lock_time;

    link_supervisor supervisor (
        .clock            (core_clock),
        .reset_n          (core_reset_n),
        .enable           (link_enable),
        .retrain_request  (link_retrain || rx_retrain_request),
        .heartbeat        (heartbeat),
        .locked           (rx_locked),
        .link_fault       (rx_link_fault),
        .rx_hold          (rx_hold),
        .clock_present    (rx_clock_present),
        .state            (supervisor_state),
        .clock_loss_event (clock_loss_event),
        .link_loss_event  (link_loss_event),
        .clock_losses     (clock_losses),
        .link_losses      (link_losses),
        .retrains         (retrains),
        .lock_time        (lock_time)
    );

    // ---- weight transmitter ------------------------------------------------------

    wire        weight_valid;
    wire        weight_ready;
    wire [63:0] weight_data;
    wire        weight_sof;
    wire        weight_eof;
    wire        weight_traced;
    wire        transmitter_ready;
    wire        weight_allow;

    // The trace writer taps the weight frames at the subsystem boundary and
    // can hold them while its record buffer is full.
    assign weight_ready = transmitter_ready && weight_allow;
    wire [15:0] tx_frames_sent;
    wire [15:0] tx_underruns;
    wire        tx_running;

    lvds_tx transmitter (
        .clock        (core_clock),
        .reset_n      (core_reset_n),
        .weight_valid (weight_valid && weight_allow),
        .weight_ready (transmitter_ready),
        .weight_data  (weight_data),
        .weight_sof   (weight_sof),
        .weight_eof   (weight_eof),
        .frames_sent  (tx_frames_sent),
        .underruns    (tx_underruns),
        .tx_running   (tx_running),
        .pll_clock    (tx_pll_clock),
        .tx_reset_n   (platform_reset_n && !tx_reset_request),
        .tx_clock     (),
        .pad_clock    (tx_clock),
        .pad_frame    (tx_frame),
        .pad_data     (tx_data)
    );

    // ---- link and platform registers -------------------------------------------

    link_registers link_registers (
        .clock            (core_clock),
        .reset_n          (core_reset_n),
        .register_enable  (register_enable),
        .bus_valid        (bus_valid && select_link),
        .bus_write        (bus_write),
        .bus_address      (bus_address[7:0]),
        .bus_write_data   (bus_write_data),
        .bus_ready        (link_ready_bus),
        .bus_read_data    (link_read_data),
        .link_enable      (link_enable),
        .retrain_request  (link_retrain),
        .rx_locked        (rx_locked),
        .rx_train_state   (rx_train_state),
        .rx_attempts      (rx_attempts),
        .rx_violations    (rx_violations),
        .rx_overflows     (rx_overflows),
        .rx_frames        (rx_frames),
        .rx_lost          (rx_lost),
        .rx_lane_tap      (rx_lane_tap),
        .rx_lane_offset   (rx_lane_offset),
        .clock_present    (rx_clock_present),
        .supervisor_state (supervisor_state),
        .clock_loss_event (clock_loss_event),
        .link_loss_event  (link_loss_event),
        .clock_losses     (clock_losses),
        .link_losses      (link_losses),
        .retrains         (retrains),
        .lock_time        (lock_time),
        .tx_frames_sent   (tx_frames_sent),
        .tx_underruns     (tx_underruns),
        .tx_running       (tx_running),
        .main_locked      (main_locked),
        .usb_locked       (usb_locked)
    );

    // ---- solver subsystem ------------------------------------------------------
    // The register clock output is the core clock itself in the FPGA view.

    wire         replay_valid;
    wire         replay_ready;
    wire [287:0] replay_word;
    wire         capture_free;
    wire         replay_selected;
    wire         trace_valid;
    wire         trace_ready;
    wire [2:0]   trace_tag;
    wire [63:0]  trace_data;
    wire         trace_copy_allow;

    qrd_subsystem subsystem (
        .clock           (core_clock),
        .reset_n         (core_reset_n),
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
        .bus_valid       (bus_valid && select_subsystem),
        .bus_write       (bus_write),
        .bus_address     (bus_address),
        .bus_write_data  (bus_write_data),
        .bus_ready       (subsystem_ready),
        .bus_read_data   (subsystem_read_data),
        .register_clock  (),
        .register_enable (register_enable)
    );

    // ---- HyperRAM slots and host DMA -------------------------------------------

    wire        copy_hold_request;
    wire [7:0]  copy_hold_slot;
    wire        copy_hold_grant;
    wire        record_hold_request;
    wire [7:0]  record_hold_slot;
    wire        record_hold_grant;
    wire        replay_hold_request;
    wire [7:0]  replay_hold_slot;
    wire        replay_hold_grant;
    wire [7:0]  ring_slot;
    wire        ring_advance;
    wire        record_done;
    wire        copy_skipped;
    wire        trace_ready_cfg;
    wire        replay_run;
    wire        replay_loop;
    wire [6:0]  replay_length;
    wire [12:0] replay_samples;
    wire [5:0]  replay_index;
    wire [7:0]  replay_slot;
    wire        replay_sent;
    wire        replay_torn;
    wire        replay_end;
    wire        dma_check;
    wire        dma_check_write;
    wire [7:0]  dma_check_slot;
    wire [15:0] dma_check_offset;
    wire [9:0]  dma_check_count_minus_one;
    wire        dma_reject;
    wire        dma_release;

    slot_manager slots (
        .clock                     (core_clock),
        .reset_n                   (core_reset_n),
        .register_enable           (register_enable),
        .bus_valid                 (bus_valid && select_hram && select_slots),
        .bus_write                 (bus_write),
        .bus_address               (bus_address[7:0]),
        .bus_write_data            (bus_write_data),
        .bus_ready                 (slots_bus_ready),
        .bus_read_data             (slots_bus_read_data),
        .copy_hold_request         (copy_hold_request),
        .copy_hold_slot            (copy_hold_slot),
        .copy_hold_grant           (copy_hold_grant),
        .record_hold_request       (record_hold_request),
        .record_hold_slot          (record_hold_slot),
        .record_hold_grant         (record_hold_grant),
        .replay_hold_request       (replay_hold_request),
        .replay_hold_slot          (replay_hold_slot),
        .replay_hold_grant         (replay_hold_grant),
        .ring_slot                 (ring_slot),
        .ring_advance              (ring_advance),
        .record_done               (record_done),
        .trace_skipped             (copy_skipped),
        .trace_ready_cfg           (trace_ready_cfg),
        .replay_run                (replay_run),
        .replay_loop               (replay_loop),
        .replay_length             (replay_length),
        .replay_samples            (replay_samples),
        .replay_index              (replay_index),
        .replay_slot               (replay_slot),
        .replay_sent               (replay_sent),
        .replay_torn               (replay_torn),
        .replay_end                (replay_end),
        .dma_check                 (dma_check),
        .dma_check_write           (dma_check_write),
        .dma_check_slot            (dma_check_slot),
        .dma_check_offset          (dma_check_offset),
        .dma_check_count_minus_one (dma_check_count_minus_one),
        .dma_reject                (dma_reject),
        .dma_release               (dma_release)
    );

    wire        dma_req_valid;
    wire        dma_req_ready;
    wire        dma_req_write;
    wire [20:0] dma_req_address;
    wire [7:0]  dma_req_length;
    wire        dma_wr_valid;
    wire        dma_wr_ready;
    wire [31:0] dma_wr_data;
    wire        dma_rd_valid;
    wire [31:0] dma_rd_data;
    wire        dma_req_done;
    wire        dma_req_error;

    dma_engine dma (
        .clock                 (core_clock),
        .reset_n               (core_reset_n),
        .start                 (dma_start),
        .write                 (dma_write),
        .slot                  (dma_slot),
        .offset                (dma_offset),
        .count_minus_one       (dma_count_minus_one),
        .cancel                (dma_cancel),
        .in_valid              (dma_in_valid),
        .in_ready              (dma_in_ready),
        .in_data               (dma_in_data),
        .out_valid             (dma_out_valid),
        .out_ready             (dma_out_ready),
        .out_data              (dma_out_data),
        .busy                  (dma_busy),
        .result                (dma_result),
        .check                 (dma_check),
        .check_write           (dma_check_write),
        .check_slot            (dma_check_slot),
        .check_offset          (dma_check_offset),
        .check_count_minus_one (dma_check_count_minus_one),
        .reject                (dma_reject),
        .release_hold          (dma_release),
        .req_valid             (dma_req_valid),
        .req_ready             (dma_req_ready),
        .req_write             (dma_req_write),
        .req_address           (dma_req_address),
        .req_length            (dma_req_length),
        .wr_valid              (dma_wr_valid),
        .wr_ready              (dma_wr_ready),
        .wr_data               (dma_wr_data),
        .rd_valid              (dma_rd_valid),
        .rd_data               (dma_rd_data),
        .req_done              (dma_req_done),
        .req_error             (dma_req_error)
    );

    // ---- trace writer and replay reader ----------------------------------------

    wire        trace_req_valid;
    wire        trace_req_ready;
    wire        trace_req_write;
    wire [20:0] trace_req_address;
    wire [7:0]  trace_req_length;
    wire        trace_req_urgent;
    wire        trace_wr_valid;
    wire        trace_wr_ready;
    wire [31:0] trace_wr_data;
    wire        trace_rd_valid;
    wire [31:0] trace_rd_data;
    wire        trace_req_done;
    wire        trace_req_error;

    trace_writer tracer (
        .clock               (core_clock),
        .reset_n             (core_reset_n),
        .trace_valid         (trace_valid),
        .trace_ready         (trace_ready),
        .trace_tag           (trace_tag),
        .trace_data          (trace_data),
        .trace_copy_allow    (trace_copy_allow),
        .weight_valid        (weight_valid),
        .weight_ready        (weight_ready),
        .weight_data         (weight_data),
        .weight_sof          (weight_sof),
        .weight_eof          (weight_eof),
        .weight_traced       (weight_traced),
        .weight_allow        (weight_allow),
        .req_valid           (trace_req_valid),
        .req_ready           (trace_req_ready),
        .req_write           (trace_req_write),
        .req_address         (trace_req_address),
        .req_length          (trace_req_length),
        .req_urgent          (trace_req_urgent),
        .wr_valid            (trace_wr_valid),
        .wr_ready            (trace_wr_ready),
        .wr_data             (trace_wr_data),
        .rd_valid            (trace_rd_valid),
        .rd_data             (trace_rd_data),
        .req_done            (trace_req_done),
        .req_error           (trace_req_error),
        .copy_hold_request   (copy_hold_request),
        .copy_hold_slot      (copy_hold_slot),
        .copy_hold_grant     (copy_hold_grant),
        .record_hold_request (record_hold_request),
        .record_hold_slot    (record_hold_slot),
        .record_hold_grant   (record_hold_grant),
        .ring_slot           (ring_slot),
        .ring_advance        (ring_advance),
        .record_done         (record_done),
        .trace_ready_cfg     (trace_ready_cfg),
        .copy_skipped        (copy_skipped)
    );

    wire        replay_req_valid;
    wire        replay_req_ready;
    wire        replay_req_write;
    wire [20:0] replay_req_address;
    wire [7:0]  replay_req_length;
    wire        replay_wr_valid;
    wire        replay_wr_ready;
    wire [31:0] replay_wr_data;
    wire        replay_rd_valid;
    wire [31:0] replay_rd_data;
    wire        replay_req_done;
    wire        replay_req_error;

    // The capture writer's ready is decoded from the word it is given, and the
    // replay reader sits by the HyperRAM arbiter, so the register keeps the
    // handshake from crossing the die twice in one cycle.
    wire         replayer_valid;
    wire         replayer_ready;
    wire [287:0] replayer_word;

    stream_register #(
        .WIDTH (288)
    ) replay_register (
        .clock     (core_clock),
        .reset_n   (core_reset_n),
        .in_valid  (replayer_valid),
        .in_ready  (replayer_ready),
        .in_data   (replayer_word),
        .out_valid (replay_valid),
        .out_ready (replay_ready),
        .out_data  (replay_word)
    );

    replay_reader replayer (
        .clock               (core_clock),
        .reset_n             (core_reset_n),
        .replay_selected     (replay_selected),
        .capture_free        (capture_free),
        .replay_valid        (replayer_valid),
        .replay_ready        (replayer_ready),
        .replay_word         (replayer_word),
        .req_valid           (replay_req_valid),
        .req_ready           (replay_req_ready),
        .req_write           (replay_req_write),
        .req_address         (replay_req_address),
        .req_length          (replay_req_length),
        .wr_valid            (replay_wr_valid),
        .wr_ready            (replay_wr_ready),
        .wr_data             (replay_wr_data),
        .rd_valid            (replay_rd_valid),
        .rd_data             (replay_rd_data),
        .req_done            (replay_req_done),
        .req_error           (replay_req_error),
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

    // ---- HyperRAM arbiter and port ---------------------------------------------

    wire        port_req_valid;
    wire        port_req_ready;
    wire        port_req_write;
    wire [20:0] port_req_address;
    wire [7:0]  port_req_length;
    wire        port_wr_valid;
    wire        port_wr_ready;
    wire [31:0] port_wr_data;
    wire        port_rd_valid;
    wire [31:0] port_rd_data;
    wire        port_req_done;
    wire        port_req_error;

    hram_arbiter arbiter (
        .clock              (core_clock),
        .reset_n            (core_reset_n),
        .dma_req_valid      (dma_req_valid),
        .dma_req_ready      (dma_req_ready),
        .dma_req_write      (dma_req_write),
        .dma_req_address    (dma_req_address),
        .dma_req_length     (dma_req_length),
        .dma_wr_valid       (dma_wr_valid),
        .dma_wr_ready       (dma_wr_ready),
        .dma_wr_data        (dma_wr_data),
        .dma_rd_valid       (dma_rd_valid),
        .dma_rd_data        (dma_rd_data),
        .dma_req_done       (dma_req_done),
        .dma_req_error      (dma_req_error),
        .trace_req_valid    (trace_req_valid),
        .trace_req_ready    (trace_req_ready),
        .trace_req_write    (trace_req_write),
        .trace_req_address  (trace_req_address),
        .trace_req_length   (trace_req_length),
        .trace_req_urgent   (trace_req_urgent),
        .trace_wr_valid     (trace_wr_valid),
        .trace_wr_ready     (trace_wr_ready),
        .trace_wr_data      (trace_wr_data),
        .trace_rd_valid     (trace_rd_valid),
        .trace_rd_data      (trace_rd_data),
        .trace_req_done     (trace_req_done),
        .trace_req_error    (trace_req_error),
        .replay_req_valid   (replay_req_valid),
        .replay_req_ready   (replay_req_ready),
        .replay_req_write   (replay_req_write),
        .replay_req_address (replay_req_address),
        .replay_req_length  (replay_req_length),
        .replay_wr_valid    (replay_wr_valid),
        .replay_wr_ready    (replay_wr_ready),
        .replay_wr_data     (replay_wr_data),
        .replay_rd_valid    (replay_rd_valid),
        .replay_rd_data     (replay_rd_data),
        .replay_req_done    (replay_req_done),
        .replay_req_error   (replay_req_error),
        .port_req_valid     (port_req_valid),
        .port_req_ready     (port_req_ready),
        .port_req_write     (port_req_write),
        .port_req_address   (port_req_address),
        .port_req_length    (port_req_length),
        .port_wr_valid      (port_wr_valid),
        .port_wr_ready      (port_wr_ready),
        .port_wr_data       (port_wr_data),
        .port_rd_valid      (port_rd_valid),
        .port_rd_data       (port_rd_data),
        .port_req_done      (port_req_done),
        .port_req_error     (port_req_error)
    );

    hyperram_port hyperram (
        .clock           (core_clock),
        .reset_n         (core_reset_n),
        .register_enable (register_enable),
        .bus_valid       (bus_valid && select_hram && !select_slots),
        .bus_write       (bus_write),
        .bus_address     (bus_address[7:0]),
        .bus_write_data  (bus_write_data),
        .bus_ready       (port_bus_ready),
        .bus_read_data   (port_bus_read_data),
        .usb_counts      ({usb_errors, usb_packets}),
        .req_valid       (port_req_valid),
        .req_ready       (port_req_ready),
        .req_write       (port_req_write),
        .req_address     (port_req_address),
        .req_length      (port_req_length),
        .wr_valid        (port_wr_valid),
        .wr_ready        (port_wr_ready),
        .wr_data         (port_wr_data),
        .rd_valid        (port_rd_valid),
        .rd_data         (port_rd_data),
        .req_done        (port_req_done),
        .req_error       (port_req_error),
        .hram_eclk       (hram_eclk),
        .hram_clock      (hram_clock),
        .hram_reset_n    (hram_domain_reset_n),
        .pad_ck          (hram_ck),
        .pad_cs_n        (hram_cs_n),
        .pad_reset_n     (hram_reset_n),
        .pad_rwds        (hram_rwds),
        .pad_rwds_sense  (hram_rwds_sense),
        .pad_dq          (hram_dq)
    );

endmodule
