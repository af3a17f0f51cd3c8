// ============================================================================
// usb_bridge.v  USB 245 synchronous FIFO bridge to the register bus
// ============================================================================

/* verilator lint_off PINCONNECTEMPTY */

module usb_bridge (
    // usb domain and pins
    input  wire        usb_clock,
    input  wire        usb_reset_n,
    input  wire [31:0] usb_data_in,
    (* syn_useioff = 1 *)
    output reg  [31:0] usb_data_out,
    output reg         usb_data_drive,
    input  wire [3:0]  usb_be_in,
    output wire [3:0]  usb_be_out,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    (* syn_useioff = 1 *)
    output reg         usb_rd_n,
    (* syn_useioff = 1 *)
    output reg         usb_wr_n,
    (* syn_useioff = 1 *)
    output reg         usb_oe_n,

    // core domain
    input  wire        clock,
    input  wire        reset_n,
    input  wire        read_hold,
    input  wire        register_enable,
    output wire        bus_valid,
    output wire        bus_write,
    output wire [15:0] bus_address,
    output wire [31:0] bus_write_data,
    input  wire        bus_ready,
    input  wire [31:0] bus_read_data,
    output wire [15:0] packet_count,
    output wire [15:0] error_count,

    // host DMA
    output wire        dma_start,
    output wire        dma_write,
    output wire [7:0]  dma_slot,
    output wire [15:0] dma_offset,
    output wire [9:0]  dma_count_minus_one,
    output wire        dma_cancel,
    output wire        dma_in_valid,
    input  wire        dma_in_ready,
    output wire [31:0] dma_in_data,
    input  wire        dma_out_valid,
    output wire        dma_out_ready,
    input  wire [31:0] dma_out_data,
    input  wire        dma_busy,
    input  wire [1:0]  dma_result
);

    // ---- pin registers -------------------------------------------------------
    // Every pin has its own register in the I/O cell, so the pins see the
    // sequencer one cycle late. The shadow copies stand for the output pins
    // inside, because a register packed into an I/O cell drives only its pad.
    // They hold the inverted level, which stops synthesis from merging them
    // with the pin registers.

    (* syn_useioff = 1 *) reg [31:0] data_sample;
    (* syn_useioff = 1 *) reg [3:0]  be_sample;
    (* syn_useioff = 1 *) reg        rxf_sample_n;
    (* syn_useioff = 1 *) reg        txe_sample_n;

    reg        rd_state_n;
    reg        wr_state_n;
    reg        oe_state_n;
    reg        drive_state;
    reg [31:0] data_state;
    reg        rd_shadow;
    reg        wr_shadow;
    reg        rd_seen_n;
    reg        wr_seen_n;

    // Input and output registers of one I/O cell share its reset.
    always @(posedge usb_clock or negedge usb_reset_n)
        if (!usb_reset_n) begin
            data_sample    <= 32'd0;
            be_sample      <= 4'd0;
            rxf_sample_n   <= 1'b1;
            txe_sample_n   <= 1'b1;
            usb_rd_n       <= 1'b1;
            usb_wr_n       <= 1'b1;
            usb_oe_n       <= 1'b1;
            usb_data_out   <= 32'd0;
            usb_data_drive <= 1'b0;
            rd_shadow      <= 1'b0;
            wr_shadow      <= 1'b0;
            rd_seen_n      <= 1'b1;
            wr_seen_n      <= 1'b1;
        end else begin
            data_sample    <= usb_data_in;
            be_sample      <= usb_be_in;
            rxf_sample_n   <= usb_rxf_n;
            txe_sample_n   <= usb_txe_n;
            usb_rd_n       <= rd_state_n;
            usb_wr_n       <= wr_state_n;
            usb_oe_n       <= oe_state_n;
            usb_data_out   <= data_state;
            usb_data_drive <= drive_state;
            rd_shadow      <= !rd_state_n;
            wr_shadow      <= !wr_state_n;
            rd_seen_n      <= !rd_shadow;
            wr_seen_n      <= !wr_shadow;
        end

    assign usb_be_out = 4'hF;

    // A word was taken from the chip at the last edge when RXF_N and RD_N
    // were both low there. A write was taken when TXE_N and WR_N were.
    wire word_received = !rxf_sample_n && !rd_seen_n;
    wire word_sent     = !txe_sample_n && !wr_seen_n;

    // ---- receive skid buffer -------------------------------------------------
    // Reads stop three edges after the decision, so the buffer keeps room for
    // the words still in flight.

    reg  [32:0] skid [0:7];
    reg  [2:0]  skid_write;
    reg  [2:0]  skid_read;
    reg  [3:0]  skid_count;

    reg         skid_room;

    wire        skid_push  = word_received;
    wire        command_ready;
    wire        skid_pop   = (skid_count != 4'd0) && command_ready;
    wire [3:0]  skid_next  = skid_count + {3'd0, skid_push} - {3'd0, skid_pop};

    // The room flag is registered from the next count, which keeps the FIFO
    // full flag out of the path to the pin sequencer.
    always @(posedge usb_clock or negedge usb_reset_n)
        if (!usb_reset_n) begin
            skid_write <= 3'd0;
            skid_read  <= 3'd0;
            skid_count <= 4'd0;
            skid_room  <= 1'b1;
        end else begin
            if (skid_push)
                skid_write <= skid_write + 3'd1;
            if (skid_pop)
                skid_read <= skid_read + 3'd1;
            skid_count <= skid_next;
            skid_room  <= (skid_next < 4'd4);
        end

    // Bit 32 marks a word with missing bytes, which the master discards.
    always @(posedge usb_clock)
        if (skid_push)
            skid[skid_write] <= {be_sample != 4'hF, data_sample};

    // ---- bridge resets ---------------------------------------------------------
    // Each side of the FIFOs and the bus master is cleared at an edge of its
    // own clock. A usb reset reaches the core side through core_side_reset_n,
    // and a core reset reaches the usb side through usb_side_reset_n, which
    // also waits for the core side, so both sides are in reset together. The
    // two-stage synchronizers clear a side no later than a word could leave
    // it after the other side's pointer has jumped to zero.

    /* verilator lint_off SYNCASYNCNET */
    wire core_side_reset_n;
    /* verilator lint_on SYNCASYNCNET */
    wire usb_side_reset_n;

    reset_bridge core_side_reset (
        .clock          (clock),
        .local_reset_n  (reset_n),
        .remote_reset_n (usb_reset_n),
        .reset_n        (core_side_reset_n)
    );

    reset_bridge usb_side_reset (
        .clock          (usb_clock),
        .local_reset_n  (usb_reset_n),
        .remote_reset_n (core_side_reset_n),
        .reset_n        (usb_side_reset_n)
    );

    // ---- clock crossings -------------------------------------------------------
    // Sixteen words each way are enough, because the bus master takes a
    // word only every few core cycles and the host waits for responses.
    // The FIFOs then sit in distributed RAM next to their logic rather than
    // in a block RAM that the placer may put far from the USB pins.

    wire        command_valid;
    wire [32:0] command_word;
    wire        command_accept;

    async_fifo #(
        .WIDTH         (33),
        .ADDRESS_WIDTH (4)
    ) command_fifo (
        .write_clock   (usb_clock),
        .write_reset_n (usb_side_reset_n),
        .write_valid   (skid_count != 4'd0),
        .write_ready   (command_ready),
        .write_room    (),
        .write_data    (skid[skid_read]),
        .read_clock    (clock),
        .read_reset_n  (core_side_reset_n),
        .read_valid    (command_valid),
        .read_ready    (command_accept),
        .read_data     (command_word)
    );

    wire        response_valid;
    wire [31:0] response_word;
    wire        response_ready;
    wire        reply_valid;
    wire [31:0] reply_word;
    wire        reply_accept;

    async_fifo #(
        .WIDTH         (32),
        .ADDRESS_WIDTH (4)
    ) response_fifo (
        .write_clock   (clock),
        .write_reset_n (core_side_reset_n),
        .write_valid   (response_valid),
        .write_ready   (response_ready),
        .write_room    (),
        .write_data    (response_word),
        .read_clock    (usb_clock),
        .read_reset_n  (usb_side_reset_n),
        .read_valid    (reply_valid),
        .read_ready    (reply_accept),
        .read_data     (reply_word)
    );

    // ---- read hold -----------------------------------------------------------
    // The hold rises one core cycle before the status word of its DOMAIN_RESET
    // write enters the response FIFO, so reads stop before the host can see
    // that status. The synchronizer leaves a usb reset set, so nothing is read
    // until the hold has been sampled.

    reg [1:0] hold_sync;

    always @(posedge usb_clock or negedge usb_reset_n)
        if (!usb_reset_n) hold_sync <= 2'b11;
        else              hold_sync <= {hold_sync[0], read_hold};

    wire hold = hold_sync[1];

    // ---- pin sequencer -------------------------------------------------------

    localparam [2:0] IDLE        = 3'd0,
                     READ_ENABLE = 3'd1,
                     READ        = 3'd2,
                     TURNAROUND  = 3'd3,
                     WRITE       = 3'd4,
                     WRITE_WAIT  = 3'd5,
                     WRITE_CHECK = 3'd6;

    reg [2:0] state;
    reg       reply_pop;

    // A write strobe lasts one cycle and its outcome is known two cycles
    // later, so a word is never written twice and a refused word is resent.
    // The word is taken from the FIFO one cycle after that, from a register,
    // and the sequencer waits for the FIFO output to move on.
    assign reply_accept = reply_pop;

    always @(posedge usb_clock or negedge usb_reset_n)
        if (!usb_reset_n) begin
            state       <= IDLE;
            rd_state_n  <= 1'b1;
            wr_state_n  <= 1'b1;
            oe_state_n  <= 1'b1;
            drive_state <= 1'b0;
            data_state  <= 32'd0;
            reply_pop   <= 1'b0;
        end else begin
            reply_pop <= 1'b0;
            case (state)
            IDLE:
                if (!rxf_sample_n && skid_room && !hold) begin
                    oe_state_n <= 1'b0;
                    state      <= READ_ENABLE;
                end else if (reply_valid && !reply_pop && !txe_sample_n) begin
                    drive_state <= 1'b1;
                    data_state  <= reply_word;
                    wr_state_n  <= 1'b0;
                    state       <= WRITE;
                end

            READ_ENABLE: begin
                rd_state_n <= 1'b0;
                state      <= READ;
            end

            READ:
                if (rxf_sample_n || !skid_room || hold) begin
                    rd_state_n <= 1'b1;
                    oe_state_n <= 1'b1;
                    state      <= TURNAROUND;
                end

            TURNAROUND:
                state <= IDLE;

            WRITE: begin
                wr_state_n <= 1'b1;
                state      <= WRITE_WAIT;
            end

            WRITE_WAIT:
                state <= WRITE_CHECK;

            WRITE_CHECK:
                if (!word_sent) begin
                    wr_state_n <= 1'b0;
                    state      <= WRITE;
                end else begin
                    drive_state <= 1'b0;
                    reply_pop   <= 1'b1;
                    state       <= IDLE;
                end

            default:
                state <= IDLE;
            endcase
        end

    // ---- register bus master -------------------------------------------------
    // The master is reset with the core side of the FIFOs, so a packet cut by
    // a reset of either domain is dropped whole. A usb reset clears bus_valid
    // at a core edge, so an access in progress ends without a transfer and
    // its loads never see the bus change inside a core cycle.

    usb_bus_master bus_master (
        .clock               (clock),
        .reset_n             (core_side_reset_n),
        .register_enable     (register_enable),
        .command_valid       (command_valid),
        .command_word        (command_word),
        .command_accept      (command_accept),
        .response_valid      (response_valid),
        .response_word       (response_word),
        .response_ready      (response_ready),
        .bus_valid           (bus_valid),
        .bus_write           (bus_write),
        .bus_address         (bus_address),
        .bus_write_data      (bus_write_data),
        .bus_ready           (bus_ready),
        .bus_read_data       (bus_read_data),
        .packet_count        (packet_count),
        .error_count         (error_count),
        .dma_start           (dma_start),
        .dma_write           (dma_write),
        .dma_slot            (dma_slot),
        .dma_offset          (dma_offset),
        .dma_count_minus_one (dma_count_minus_one),
        .dma_in_valid        (dma_in_valid),
        .dma_in_ready        (dma_in_ready),
        .dma_in_data         (dma_in_data),
        .dma_out_valid       (dma_out_valid),
        .dma_out_ready       (dma_out_ready),
        .dma_out_data        (dma_out_data),
        .dma_busy            (dma_busy),
        .dma_result          (dma_result)
    );

    // A DMA request cut by the master's reset ends at the engine without its
    // host words.
    assign dma_cancel = !core_side_reset_n;

endmodule
