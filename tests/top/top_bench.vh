// ============================================================================
// top_bench.vh  board models, host and weight sink of the top-level benches
// ============================================================================
// Included inside a testbench module, to which it adds the instances dut,
// source and hram_device.

    import "DPI-C" function void top_configure(input int m, input int n, input int r, input int t);
    import "DPI-C" function void top_reference_loaded(input int set);
    import "DPI-C" function void top_reference_overwritten();
    import "DPI-C" function void top_core_reset(input int next_frame);
    import "DPI-C" function void top_expect_invalid(input int on);
    import "DPI-C" function int  reference_sample(input int set, input int j, input int k);
    import "DPI-C" function int  line_decode_any(input int symbol);
    import "DPI-C" function void sink_word(input int index, input int high, input int low);
    import "DPI-C" function int  sink_frame_done(input int now_us, input int frames_sent);
    import "DPI-C" function int  sink_last_frame();
    import "DPI-C" function int  sink_frames_good();
    import "DPI-C" function int  sink_frames_invalid();
    import "DPI-C" function void test_exit(input int code);
    import "DPI-C" function int  link_sample(input int frame, input int index);
    import "DPI-C" function void top_expect_replay(input int frame);
    import "DPI-C" function int  sink_replay_pending();
    import "DPI-C" function int  sink_frames_replayed();
    import "DPI-C" function void sink_replay_clear();
    import "DPI-C" function int  sink_sequence_frame(input int sequence_number);
    import "DPI-C" function int  sink_sequence_word(input int sequence_number, input int index, input int high);
    import "DPI-C" function int  sink_sequence_words(input int sequence_number);
    import "DPI-C" function int  sink_frame_sequence(input int frame);
    import "DPI-C" function int  model_r_word(input int sequence_number, input int entry, input int high);

    localparam real US = 1.0e6;

    // ---- test size ---------------------------------------------------------
    // +full runs full-size matrices back to back at the full link rate; the
    // default is short frames with idle gaps.
    integer ROWS       = 16;
    integer ANTENNAS   = 4;
    integer REFERENCES = 2;
    integer THRESHOLD  = 32;
    bit     full_size  = 0;

    // ---- board clocks --------------------------------------------------------
    // The oscillator is steady. The USB chip's clock drifts by 0.3 percent
    // and can be stopped, which drops the USB PLL's lock.
    reg osc_clock     = 1'b0;
    reg board_reset_n = 1'b0;
    always #20000 osc_clock = !osc_clock;

    reg     usb_clock   = 1'b0;
    reg     usb_running = 1'b1;
    integer usb_half_ps = 5000;
    integer usb_phase   = 0;
    always begin
        #(usb_half_ps);
        if (usb_running)
            usb_clock = !usb_clock;
        usb_phase = (usb_phase + 1) % 20000;
        usb_half_ps = 5000 + (usb_phase < 10000 ? usb_phase : 20000 - usb_phase) * 15 / 10000 - 7;
    end

    // ---- device ------------------------------------------------------------------
    wire        rx_clock, rx_frame;
    wire [15:0] rx_data;
    wire        tx_clock, tx_frame;
    wire [3:0]  tx_data;
    wire        hram_ck, hram_cs_n, hram_reset_n, hram_rwds;
    wire [7:0]  hram_dq;
    wire        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
    wire        usb_siwu_n, usb_wakeup_n, usb_reset_n;
    wire [3:0]  usb_be;
    wire [31:0] usb_data;

    lvds_source source (
        .pad_clock (rx_clock),
        .pad_frame (rx_frame),
        .pad_data  (rx_data)
    );

    qrd_top dut (
        .osc_clock     (osc_clock),
        .board_reset_n (board_reset_n),
        .rx_clock      (rx_clock),
        .rx_frame      (rx_frame),
        .rx_data       (rx_data),
        .tx_clock      (tx_clock),
        .tx_frame      (tx_frame),
        .tx_data       (tx_data),
        .hram_ck       (hram_ck),
        .hram_cs_n     (hram_cs_n),
        .hram_reset_n  (hram_reset_n),
        .hram_rwds       (hram_rwds),
        .hram_rwds_sense (hram_rwds),
        .hram_dq       (hram_dq),
        .usb_clock     (usb_clock),
        .usb_rxf_n     (usb_rxf_n),
        .usb_txe_n     (usb_txe_n),
        .usb_rd_n      (usb_rd_n),
        .usb_wr_n      (usb_wr_n),
        .usb_oe_n      (usb_oe_n),
        .usb_siwu_n    (usb_siwu_n),
        .usb_wakeup_n  (usb_wakeup_n),
        .usb_reset_n   (usb_reset_n),
        .usb_be        (usb_be),
        .usb_data      (usb_data)
    );

    // The RWDS sense input shares the board net with RWDS. The device asks
    // for doubled latency at random, as a refresh collision would.
    initial hram_device.double_mode = 2;

    hyperram_model hram_device (
        .ck      (hram_ck),
        .cs_n    (hram_cs_n),
        .reset_n (hram_reset_n),
        .rwds    (hram_rwds),
        .dq      (hram_dq)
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
            $display("FAIL %s: %s (at %0.1f us)", name, detail, $realtime / US);
        end
        $fflush;
    endtask

    // ---- USB FIFO chip -------------------------------------------------------
    // 245 synchronous FIFO mode. The chip's outputs change 1 ns after the
    // clock edge, and it samples RD_N, WR_N and OE_N at the edge. TXE_N goes
    // high for a few cycles now and then, so refused writes are exercised,
    // and stays high while host_stopped is set, as for a host that stops
    // reading.
    reg  [31:0] to_device [0:4095];
    integer     to_device_head = 0, to_device_tail = 0;
    reg  [31:0] from_device [0:4095];
    integer     from_device_count = 0;
    reg         chip_rxf_n = 1'b1;
    reg         chip_txe_n = 1'b1;
    integer     txe_busy = 0;
    bit         host_stopped = 0;

    assign usb_rxf_n = chip_rxf_n;
    assign usb_txe_n = chip_txe_n;
    assign usb_data  = !usb_oe_n ? to_device[to_device_head % 4096] : 32'bz;
    assign usb_be    = !usb_oe_n ? 4'hF : 4'bz;

    // The device's pins are taken half a cycle before the edge, because in
    // simulation its output registers change at the edge itself.
    reg        pin_rd_n = 1'b1, pin_wr_n = 1'b1;
    reg [31:0] pin_data;
    always @(negedge usb_clock) begin
        pin_rd_n = usb_rd_n;
        pin_wr_n = usb_wr_n;
        pin_data = usb_data;
    end

    always @(posedge usb_clock) begin : chip
        bit take, give;
        take = !chip_rxf_n && !pin_rd_n;
        give = !chip_txe_n && !pin_wr_n;
        if (give) begin
            from_device[from_device_count % 4096] = pin_data;
            from_device_count = from_device_count + 1;
        end
        #1000;
        if (take)
            to_device_head = to_device_head + 1;
        chip_rxf_n = to_device_head == to_device_tail;
        if (txe_busy > 0)
            txe_busy = txe_busy - 1;
        else if ($urandom % 64 == 0)
            txe_busy = 3;
        chip_txe_n = txe_busy > 0 || host_stopped;
    end

    // ---- host ----------------------------------------------------------------
    localparam [3:0] OP_WRITE = 4'h1, OP_READ = 4'h2;

    integer host_errors = 0;

    task automatic host_push(input [31:0] word);
        begin
            to_device[to_device_tail % 4096] = word;
            to_device_tail = to_device_tail + 1;
        end
    endtask

    task automatic host_wait_words(input integer count, output bit good);
        realtime deadline;
        begin
            deadline = $realtime + 200 * US;
            while (from_device_count < count && $realtime < deadline)
                #(100000);
            good = from_device_count >= count;
        end
    endtask

    task automatic host_write(input [15:0] address, input [31:0] data, output bit good);
        integer expect_count;
        begin
            expect_count = from_device_count + 1;
            host_push({OP_WRITE, 2'b00, 10'd0, address});
            host_push(data);
            host_wait_words(expect_count, good);
            if (good)
                good = from_device[(expect_count - 1) % 4096] == {OP_WRITE, 2'b00, 10'd0, address};
            if (!good)
                host_errors = host_errors + 1;
        end
    endtask

    task automatic host_read(input [15:0] address, output [31:0] data, output bit good);
        integer expect_count;
        begin
            expect_count = from_device_count + 2;
            host_push({OP_READ, 2'b00, 10'd0, address});
            host_wait_words(expect_count, good);
            data = from_device[(expect_count - 2) % 4096];
            if (good)
                good = from_device[(expect_count - 1) % 4096] == {OP_READ, 2'b00, 10'd0, address};
            if (!good)
                host_errors = host_errors + 1;
        end
    endtask

    // ---- host DMA ---------------------------------------------------------------
    // DMA_WRITE sends dma_words[0..count-1] to slot word offset onwards and
    // DMA_READ returns count words into dma_words, each followed by a status
    // word that repeats the header with the status in [27:26].
    localparam [3:0]   OP_DMA_WRITE = 4'h4, OP_DMA_READ = 4'h5;
    localparam integer SLOT_WORDS   = 11008;

    reg [31:0] dma_words [0:1023];

    task automatic host_dma(input bit write, input [7:0] slot, input [15:0] offset, input integer count,
                            output [1:0] status, output bit good);
        integer expect_count, i;
        reg [31:0] header, answer;
        realtime deadline;
        begin
            header = {write ? OP_DMA_WRITE : OP_DMA_READ, 2'b00, 10'(count - 1), offset};
            expect_count = from_device_count + (write ? 1 : count + 1);
            host_push(header);
            host_push({24'd0, slot});
            for (i = 0; write && i < count; i = i + 1) begin
                while (to_device_tail - to_device_head > 3000)
                    #(100000);
                host_push(dma_words[i]);
            end
            deadline = $realtime + 2000 * US;
            while (from_device_count < expect_count && $realtime < deadline)
                #(100000);
            good = from_device_count >= expect_count;
            for (i = 0; good && !write && i < count; i = i + 1)
                dma_words[i] = from_device[(expect_count - count - 1 + i) % 4096];
            answer = from_device[(expect_count - 1) % 4096];
            status = answer[27:26];
            good = good && {answer[31:28], answer[25:0]} == {header[31:28], header[25:0]};
            if (!good)
                host_errors = host_errors + 1;
        end
    endtask

    // ---- weight link sink ------------------------------------------------------
    // The transmitter's clock has an edge at every bit boundary, so each lane
    // is sampled 1 ns after every clock edge. Symbols are framed by the comma
    // on the frame lane.
    //
    // The clock stops while the tx domain is in reset, and the framing starts
    // afresh with it. A symbol time is decoded only when the next edge shows
    // the clock still running, and one that ends at a stop is counted as cut.
    // After every start of the clock the first symbol time must be a comma.
    // Any other symbol time that does not decode is a line error.
    localparam real SINK_STOP_PS = 5000.0;

    reg  [9:0] lane_shift [0:4];
    reg  [9:0] symbol_held [0:4];
    bit        symbol_waiting = 0;
    integer    sink_words = 0, sink_half = 0;
    reg [31:0] sink_high;
    bit        sink_open = 0;
    integer    sink_bad = 0, sink_line_errors = 0;
    integer    sink_clock_starts = 0, sink_symbols_cut = 0, sink_expected_starts = 1;

    // End of the weight frame of link frame f, at weight_end_at[f % 1024].
    realtime   weight_end_at [0:1023];

    task automatic sink_line_error(input string what);
        sink_line_errors = sink_line_errors + 1;
        $display("  weight link at %0.3f us: %s, frame lane %03x, data lanes %03x %03x %03x %03x", $realtime / US,
                 what, symbol_held[4], symbol_held[3], symbol_held[2], symbol_held[1], symbol_held[0]);
    endtask

    task automatic sink_symbol_time;
        integer frame_code, lane, codes [0:3], matched_before;
        reg [31:0] half;
        bit idle, data;
        begin
            frame_code = line_decode_any({22'd0, symbol_held[4]});
            idle = 1;
            data = 1;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                codes[lane] = line_decode_any({22'd0, symbol_held[lane]});
                idle = idle && codes[lane] == 32'h1BC;
                data = data && codes[lane] >= 0 && codes[lane] < 256;
            end
            half = {codes[3][7:0], codes[2][7:0], codes[1][7:0], codes[0][7:0]};

            // A symbol that does not decode means the framing was lost.
            if (frame_code < 0 || (!idle && !data)) begin
                sink_line_error("symbol time does not decode");
                sink_aligned = 0;
            end
            if (sink_open && (idle || frame_code == 32'h13C)) begin
                sink_open = 0;
                matched_before = sink_last_frame();
                if (!sink_frame_done($rtoi($realtime / US), source.next_frame))
                    sink_bad = sink_bad + 1;
                else if (sink_last_frame() != matched_before)
                    weight_end_at[sink_last_frame() % 1024] = $realtime;
            end
            if (frame_code == 32'h13C) begin
                sink_open = 1;
                sink_words = 0;
                sink_half = 0;
            end
            if (sink_open && data) begin
                if (sink_half == 0) begin
                    sink_high = half;
                    sink_half = 1;
                end else begin
                    sink_word(sink_words, sink_high, half);
                    sink_words = sink_words + 1;
                    sink_half = 0;
                end
            end
        end
    endtask

    bit      sink_aligned = 0;
    bit      sink_first_comma = 0;
    integer  sink_count = 0, sink_bits = 0;
    realtime sink_edge_at = 0;

    always @(tx_clock) begin : sink
        integer lane;
        #1000;

        // clock start after a stop
        if (sink_clock_starts == 0 || $realtime - sink_edge_at > SINK_STOP_PS) begin
            if (symbol_waiting || (sink_aligned && sink_count != 0))
                sink_symbols_cut = sink_symbols_cut + 1;
            symbol_waiting = 0;
            sink_aligned = 0;
            sink_first_comma = 1;
            sink_bits = 0;
            sink_clock_starts = sink_clock_starts + 1;
        end
        sink_edge_at = $realtime;
        if (symbol_waiting) begin
            symbol_waiting = 0;
            sink_symbol_time;
        end

        for (lane = 0; lane < 4; lane = lane + 1)
            lane_shift[lane] = {tx_data[lane], lane_shift[lane][9:1]};
        lane_shift[4] = {tx_frame, lane_shift[4][9:1]};
        if (sink_first_comma)
            sink_bits = sink_bits + 1;

        if (sink_aligned) begin
            sink_count = sink_count + 1;
            if (sink_count == 10)
                sink_count = 0;
        end else if (lane_shift[4][6:0] == 7'b1111100 || lane_shift[4][6:0] == 7'b0000011) begin
            sink_aligned = 1;
            sink_count = 0;
        end
        if (sink_aligned && sink_count == 0) begin
            for (lane = 0; lane < 5; lane = lane + 1)
                symbol_held[lane] = lane_shift[lane];
            symbol_waiting = 1;
            if (sink_first_comma && sink_bits != 10)
                sink_line_error($sformatf("%0d bits before the first comma after the clock started", sink_bits - 10));
            sink_first_comma = 0;
        end
    end

    // ---- waits and set-up ----------------------------------------------------------
    task automatic wait_good_weights(input integer count, input realtime limit, output bit good);
        integer start;
        realtime deadline;
        begin
            start = sink_frames_good();
            deadline = $realtime + limit;
            while (sink_frames_good() < start + count && $realtime < deadline)
                #(1000000);
            good = sink_frames_good() >= start + count;
        end
    endtask

    task automatic load_references(input integer set, output bit good);
        integer j, k;
        bit ok;
        begin
            good = 1;
            for (j = 0; j < REFERENCES; j = j + 1)
                for (k = 0; k < ROWS; k = k + 1) begin
                    host_write(16'h1000 + 16'(256 * j + k), reference_sample(set, j, k), ok);
                    good = good && ok;
                end
            host_write(16'h0005, 32'd1, ok);
            good = good && ok;
            top_reference_loaded(set);
        end
    endtask
