// ============================================================================
// hyperram_port.v  HyperRAM requester port, registers and clock crossing
// ============================================================================

/* verilator lint_off PINCONNECTEMPTY */

module hyperram_port #(
    parameter READ_SEGMENT_WORDS  = 16,
    parameter WRITE_SEGMENT_WORDS = 32,
    parameter WRITE_ADDRESS_WIDTH = 8
) (
    input  wire        clock,
    input  wire        reset_n,

    // register port (word addresses 0x0200-0x020F and 0x02FF)
    input  wire        register_enable,
    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [7:0]  bus_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] bus_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        bus_ready,
    output reg  [31:0] bus_read_data,
    input  wire [31:0] usb_counts,

    // requester port
    input  wire        req_valid,
    output wire        req_ready,
    input  wire        req_write,
    input  wire [20:0] req_address,
    input  wire [7:0]  req_length,
    input  wire        wr_valid,
    output wire        wr_ready,
    input  wire [31:0] wr_data,
    output reg         rd_valid,
    output reg  [31:0] rd_data,
    output reg         req_done,
    output reg         req_error,

    // hram domain
    input  wire        hram_eclk,
    input  wire        hram_clock,
    input  wire        hram_reset_n,

    // pads
    output wire        pad_ck,
    output wire        pad_cs_n,
    output wire        pad_reset_n,
    inout  wire        pad_rwds,
    input  wire        pad_rwds_sense,
    inout  wire [7:0]  pad_dq
);

    localparam [1:0] KIND_MEMORY    = 2'd0,
                     KIND_IDENTIFY  = 2'd1,
                     KIND_CONFIGURE = 2'd2;

    // ---- resets of the crossing ------------------------------------------------
    // The FIFOs' two sides must be in reset together, and each side is
    // cleared at an edge of its own clock. A reset of the hram domain reaches
    // the core side through fifo_reset_n, and a core reset reaches the hram
    // side and the controller through hram_run_n, which also waits for the
    // core side.

    wire hram_up;
    /* verilator lint_off SYNCASYNCNET */
    wire fifo_reset_n;
    /* verilator lint_on SYNCASYNCNET */
    wire hram_run_n;

    reset_bridge core_side_reset (
        .clock          (clock),
        .local_reset_n  (reset_n),
        .remote_reset_n (hram_reset_n),
        .reset_n        (fifo_reset_n)
    );

    reset_bridge hram_side_reset (
        .clock          (hram_clock),
        .local_reset_n  (hram_reset_n),
        .remote_reset_n (fifo_reset_n),
        .reset_n        (hram_run_n)
    );

    // hram_up feeds only the synchronizer below, so its asynchronous
    // assertion reaches no other core flop.
    clocks_reset hram_up_reset (
        .clock         (clock),
        .async_reset_n (hram_reset_n),
        .reset_n       (hram_up)
    );

    reg [1:0] hram_alive_sync;
    reg       hram_alive_last;
    wire      hram_alive = hram_alive_sync[1];

    // ---- FIFOs -----------------------------------------------------------------

    wire        command_push;
    wire        command_space;
    reg  [31:0] command_word;
    wire        command_valid;
    wire        command_ready;
    wire [31:0] command;

    async_fifo #(
        .WIDTH         (32),
        .ADDRESS_WIDTH (4)
    ) command_fifo (
        .write_clock   (clock),
        .write_reset_n (fifo_reset_n),
        .write_valid   (command_push),
        .write_ready   (command_space),
        .write_room    (),
        .write_data    (command_word),
        .read_clock    (hram_clock),
        .read_reset_n  (hram_run_n),
        .read_valid    (command_valid),
        .read_ready    (command_ready),
        .read_data     (command)
    );

    wire        data_push;
    wire        data_space;
    wire        data_valid;
    wire        data_ready;
    wire [31:0] data;

    async_fifo #(
        .WIDTH         (32),
        .ADDRESS_WIDTH (WRITE_ADDRESS_WIDTH)
    ) write_fifo (
        .write_clock   (clock),
        .write_reset_n (fifo_reset_n),
        .write_valid   (data_push),
        .write_ready   (data_space),
        .write_room    (),
        .write_data    (wr_data),
        .read_clock    (hram_clock),
        .read_reset_n  (hram_run_n),
        .read_valid    (data_valid),
        .read_ready    (data_ready),
        .read_data     (data)
    );

    wire        result_push;
    wire        result_space;
    wire [33:0] result_word;
    wire        result_valid;
    wire [33:0] result;

    async_fifo #(
        .WIDTH         (34),
        .ADDRESS_WIDTH (4)
    ) response_fifo (
        .write_clock   (hram_clock),
        .write_reset_n (hram_run_n),
        .write_valid   (result_push),
        .write_ready   (result_space),
        .write_room    (),
        .write_data    (result_word),
        .read_clock    (clock),
        .read_reset_n  (fifo_reset_n),
        .read_valid    (result_valid),
        .read_ready    (1'b1),
        .read_data     (result)
    );

    // ---- controller ------------------------------------------------------------

    reg  device_reset;
    wire configured_hram;
    wire dll_lock_hram;

    hyperram_controller controller (
        .hram_eclk      (hram_eclk),
        .hram_clock     (hram_clock),
        .hram_reset_n   (hram_reset_n),
        .reset_n        (hram_run_n),
        .command_valid  (command_valid),
        .command_ready  (command_ready),
        .command        (command),
        .write_valid    (data_valid),
        .write_ready    (data_ready),
        .write_data     (data),
        .response_valid (result_push),
        .response_ready (result_space),
        .response       (result_word),
        .device_reset   (device_reset),
        .configured     (configured_hram),
        .dll_lock       (dll_lock_hram),
        .pad_ck         (pad_ck),
        .pad_cs_n       (pad_cs_n),
        .pad_reset_n    (pad_reset_n),
        .pad_rwds       (pad_rwds),
        .pad_rwds_sense (pad_rwds_sense),
        .pad_dq         (pad_dq)
    );

    // ---- registers -------------------------------------------------------------

    localparam [7:0] HRAM_CONTROL = 8'h00,
                     HRAM_STATUS  = 8'h01,
                     HRAM_ID_DATA = 8'h02,
                     HRAM_LATENCY = 8'h03,
                     USB_COUNTS   = 8'hFF;

    reg        running;
    reg        identify_pending;
    reg        config_pending;
    reg        done;
    reg        timed_out;
    reg [31:0] id_data;
    reg [3:0]  latency;
    reg        fixed_latency;
    reg [1:0]  lock_sync;
    reg [1:0]  configured_sync;

    localparam [1:0] IDLE     = 2'd0,
                     MEMORY   = 2'd1,
                     IDENTIFY = 2'd2,
                     FAIL     = 2'd3;

    reg [1:0] state;

    wire busy      = identify_pending || state == IDENTIFY;
    wire write_now = register_enable && bus_valid && bus_write && running;

    assign bus_ready = running;

    always @(*)
        case (bus_address)
        HRAM_CONTROL: bus_read_data = {30'd0, device_reset, busy};
        HRAM_STATUS:  bus_read_data = {27'd0, configured_sync[1], timed_out,
                                       lock_sync[1], done, busy};
        HRAM_ID_DATA: bus_read_data = id_data;
        HRAM_LATENCY: bus_read_data = {27'd0, fixed_latency, latency};
        USB_COUNTS:   bus_read_data = usb_counts;
        default:      bus_read_data = 32'd0;
        endcase

    // ---- request engine ----------------------------------------------------------
    // A request is cut into segments, each one CS# low period. A write
    // segment's command follows its last data word into the FIFOs, so the
    // controller never waits for write data on the bus.
    //
    // The segment lengths keep CS# low under the 1 us tCSM of a 105 degree
    // part at doubled latency. A read is shorter because one that gets no
    // strobe stays selected for the controller's time-out as well.

    reg        writing;
    reg        error;
    reg [20:0] address;
    reg [8:0]  unissued;
    reg [8:0]  to_accept;
    reg [8:0]  to_deliver;
    reg [8:0]  filled;
    reg [4:0]  outstanding;

    wire [8:0] segment_limit = writing ? WRITE_SEGMENT_WORDS[8:0] : READ_SEGMENT_WORDS[8:0];
    wire [8:0] segment       = (unissued > segment_limit) ? segment_limit : unissued;

    wire result_done = result_valid && result[33];
    wire result_data = result_valid && !result[33];

    wire idle_ready  = state == IDLE && hram_alive && !config_pending && !identify_pending;
    assign req_ready = idle_ready;
    wire accept      = req_valid && idle_ready;

    wire send_config   = state == IDLE && hram_alive && config_pending && command_space;
    wire send_identify = state == IDENTIFY && unissued != 9'd0 && command_space;
    wire send_segment  = state == MEMORY && unissued != 9'd0 && command_space &&
                         (!writing || filled == segment);

    assign command_push = send_config || send_identify || send_segment;

    always @(*)
        if (send_config)
            command_word = {KIND_CONFIGURE, 25'd0, fixed_latency, latency};
        else if (send_identify)
            command_word = {KIND_IDENTIFY, 30'd0};
        else
            command_word = {KIND_MEMORY, writing, address, segment[7:0] - 8'd1};

    wire take_data = state == MEMORY && writing && to_accept != 9'd0 &&
                     filled != segment && data_space;
    wire swallow   = state == FAIL && writing && to_accept != 9'd0;

    assign wr_ready  = take_data || swallow;
    assign data_push = wr_valid && take_data;

    wire [4:0] outstanding_next = outstanding + {4'd0, command_push && state != IDLE}
                                              - {4'd0, result_done};

    // Read data matters only with rd_valid. It is kept out of the reset, so
    // the zero words of a failed request use the flip-flops' synchronous
    // clear instead of a gate on every bit, and it takes its power-up value
    // from the configuration.
    initial rd_data = 32'd0;

    always @(posedge clock)
        if (state == FAIL)
            rd_data <= 32'd0;
        else if (result_data)
            rd_data <= result[31:0];

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            running          <= 1'b0;
            identify_pending <= 1'b0;
            config_pending   <= 1'b1;
            device_reset     <= 1'b0;
            done             <= 1'b0;
            timed_out        <= 1'b0;
            id_data          <= 32'd0;
            latency          <= 4'd6;
            fixed_latency    <= 1'b0;
            lock_sync        <= 2'b00;
            configured_sync  <= 2'b00;
            hram_alive_sync  <= 2'b00;
            hram_alive_last  <= 1'b0;
            state            <= IDLE;
            writing          <= 1'b0;
            error            <= 1'b0;
            address          <= 21'd0;
            unissued         <= 9'd0;
            to_accept        <= 9'd0;
            to_deliver       <= 9'd0;
            filled           <= 9'd0;
            outstanding      <= 5'd0;
            rd_valid         <= 1'b0;
            req_done         <= 1'b0;
            req_error        <= 1'b0;
        end else begin
            running         <= 1'b1;
            lock_sync       <= {lock_sync[0], dll_lock_hram};
            configured_sync <= {configured_sync[0], configured_hram};
            hram_alive_sync <= {hram_alive_sync[0], hram_up};
            hram_alive_last <= hram_alive;
            rd_valid        <= 1'b0;
            req_done        <= 1'b0;

            // register writes
            if (write_now && bus_address == HRAM_CONTROL) begin
                device_reset <= bus_write_data[1];
                if (bus_write_data[0] && !busy) begin
                    identify_pending <= 1'b1;
                    done             <= 1'b0;
                end
            end
            if (write_now && bus_address == HRAM_LATENCY &&
                (bus_write_data[3:0] == 4'd4 || bus_write_data[3:0] == 4'd6)) begin
                latency        <= bus_write_data[3:0];
                fixed_latency  <= bus_write_data[4];
                config_pending <= 1'b1;
            end

            // The controller forgets the latency in its own reset.
            if (hram_alive && !hram_alive_last)
                config_pending <= 1'b1;
            if (send_config)
                config_pending <= 1'b0;

            if (send_segment || send_identify) begin
                address  <= address + {12'd0, segment};
                unissued <= unissued - segment;
                filled   <= 9'd0;
            end
            if (data_push)
                filled <= filled + 9'd1;
            if (data_push || (swallow && wr_valid))
                to_accept <= to_accept - 9'd1;
            outstanding <= outstanding_next;
            if (result_done && result[32])
                error <= 1'b1;

            case (state)
            IDLE:
                if (accept) begin
                    writing     <= req_write;
                    error       <= 1'b0;
                    address     <= req_address;
                    unissued    <= {1'b0, req_length} + 9'd1;
                    to_accept   <= req_write ? {1'b0, req_length} + 9'd1 : 9'd0;
                    to_deliver  <= req_write ? 9'd0 : {1'b0, req_length} + 9'd1;
                    filled      <= 9'd0;
                    outstanding <= 5'd0;
                    state       <= MEMORY;
                end else if (identify_pending && hram_alive && !config_pending) begin
                    identify_pending <= 1'b0;
                    writing          <= 1'b0;
                    error            <= 1'b0;
                    unissued         <= 9'd1;
                    to_accept        <= 9'd0;
                    to_deliver       <= 9'd1;
                    outstanding      <= 5'd0;
                    state            <= IDENTIFY;
                end

            MEMORY:
                if (!hram_alive) begin
                    error    <= 1'b1;
                    unissued <= 9'd0;
                    state    <= FAIL;
                end else begin
                    if (result_data && !writing) begin
                        rd_valid   <= 1'b1;
                        to_deliver <= to_deliver - 9'd1;
                    end
                    if (unissued == 9'd0 && outstanding == 5'd0 && to_accept == 9'd0 &&
                        to_deliver == 9'd0) begin
                        req_done  <= 1'b1;
                        req_error <= error;
                        state     <= IDLE;
                    end
                end

            IDENTIFY:
                if (!hram_alive) begin
                    id_data   <= 32'd0;
                    timed_out <= 1'b1;
                    done      <= 1'b1;
                    state     <= IDLE;
                end else begin
                    if (result_data)
                        id_data <= result[31:0];
                    if (result_done) begin
                        timed_out <= result[32];
                        done      <= 1'b1;
                        state     <= IDLE;
                    end
                end

            // Failed request: the rest of the read comes as zero words and the
            // rest of the write is taken and dropped.
            FAIL:
                if (!writing && to_deliver != 9'd0) begin
                    rd_valid   <= 1'b1;
                    to_deliver <= to_deliver - 9'd1;
                end else if (to_accept == 9'd0 && !rd_valid) begin
                    req_done  <= 1'b1;
                    req_error <= 1'b1;
                    state     <= IDLE;
                end

            default:
                state <= IDLE;
            endcase
        end

endmodule
