// ============================================================================
// hram_tb.v  HyperRAM port, controller and PHY against the device model
// ============================================================================
`timescale 1ps/1ps

module hram_tb;

    localparam real US = 1.0e6;

    // ---- run options -----------------------------------------------------------
    // +bursts=N random bursts per phase, +seed=N, +cut_ns=N where the reset
    // cuts the burst. +fault_read, +fault_write, +fault_id and +fault_cr0
    // plant a device fault that the checks must catch. +dll_lock_cycles=N
    // sets the lock time of the DDRDLLA model in edge clock cycles.
    integer bursts = 40;
    integer seed   = 1;
    integer cut_ns = 600;               // reset this long after CS# falls

    // ---- clocks and resets ---------------------------------------------------------
    // hram_eclk 100 MHz with hram_clock at half its rate and in phase, as the
    // PLL gives them. The core clock is 0.13 percent slow against them, so the
    // phases of the two 50 MHz domains walk through each other.
    reg hram_eclk  = 1'b0;
    reg hram_clock = 1'b0;
    reg core_clock = 1'b0;
    always #5000 hram_eclk = !hram_eclk;
    always @(posedge hram_eclk) hram_clock <= !hram_clock;
    always #10013 core_clock = !core_clock;

    reg core_reset_n      = 1'b0;
    reg hram_reset_n      = 1'b0;
    reg register_enable   = 1'b0;
    always @(posedge core_clock) register_enable <= !register_enable;

    // ---- device under test -------------------------------------------------------
    reg         bus_valid      = 1'b0;
    reg         bus_write      = 1'b0;
    reg  [7:0]  bus_address    = 8'd0;
    reg  [31:0] bus_write_data = 32'd0;
    wire        bus_ready;
    wire [31:0] bus_read_data;

    reg         req_valid   = 1'b0;
    wire        req_ready;
    reg         req_write   = 1'b0;
    reg  [20:0] req_address = 21'd0;
    reg  [7:0]  req_length  = 8'd0;
    reg         wr_valid    = 1'b0;
    wire        wr_ready;
    reg  [31:0] wr_data     = 32'd0;
    wire        rd_valid;
    wire [31:0] rd_data;
    wire        req_done;
    wire        req_error;

    wire        pad_ck, pad_cs_n, pad_reset_n, pad_rwds;
    wire [7:0]  pad_dq;

    hyperram_port dut (
        .clock           (core_clock),
        .reset_n         (core_reset_n),
        .register_enable (register_enable),
        .bus_valid       (bus_valid),
        .bus_write       (bus_write),
        .bus_address     (bus_address),
        .bus_write_data  (bus_write_data),
        .bus_ready       (bus_ready),
        .bus_read_data   (bus_read_data),
        .usb_counts      (32'h5A5A_0001),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_write       (req_write),
        .req_address     (req_address),
        .req_length      (req_length),
        .wr_valid        (wr_valid),
        .wr_ready        (wr_ready),
        .wr_data         (wr_data),
        .rd_valid        (rd_valid),
        .rd_data         (rd_data),
        .req_done        (req_done),
        .req_error       (req_error),
        .hram_eclk       (hram_eclk),
        .hram_clock      (hram_clock),
        .hram_reset_n    (hram_reset_n),
        .pad_ck          (pad_ck),
        .pad_cs_n        (pad_cs_n),
        .pad_reset_n     (pad_reset_n),
        .pad_rwds        (pad_rwds),
        .pad_rwds_sense  (pad_rwds),
        .pad_dq          (pad_dq)
    );

    hyperram_model device (
        .ck      (pad_ck),
        .cs_n    (pad_cs_n),
        .reset_n (pad_reset_n),
        .rwds    (pad_rwds),
        .dq      (pad_dq)
    );

    // ---- results -----------------------------------------------------------------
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

    // ---- register port ---------------------------------------------------------------
    localparam [7:0] HRAM_CONTROL = 8'h00, HRAM_STATUS = 8'h01, HRAM_ID_DATA = 8'h02,
                     HRAM_LATENCY = 8'h03, USB_COUNTS = 8'hFF;

    task automatic register_access(input bit write, input [7:0] address, input [31:0] data,
                                   output [31:0] value);
        integer waited;
        begin
            @(posedge core_clock);
            #1000;
            bus_valid = 1'b1;
            bus_write = write;
            bus_address = address;
            bus_write_data = data;
            waited = 0;
            @(posedge core_clock);
            while (!(register_enable && bus_ready) && waited < 1000) begin
                @(posedge core_clock);
                waited = waited + 1;
            end
            value = bus_read_data;
            #1000;
            bus_valid = 1'b0;
        end
    endtask

    task automatic register_write(input [7:0] address, input [31:0] data);
        reg [31:0] ignored;
        register_access(1'b1, address, data, ignored);
    endtask

    task automatic register_read(input [7:0] address, output [31:0] value);
        register_access(1'b0, address, 32'd0, value);
    endtask

    // ---- scoreboard --------------------------------------------------------------------
    // The expected contents of every word, starting from the model's fill.
    localparam integer WORDS = 2097152;
    reg [31:0] expected [0:WORDS-1];
    integer    word_index;

    // ---- requester ------------------------------------------------------------------------
    // One request at a time, as the arbiter issues them. Write data is
    // offered with random gaps; read words and req_done are collected by the
    // monitor below, which also counts words that arrive outside a request.
    realtime   accepted_at = 0;
    reg [31:0] write_words [0:255];
    reg [31:0] read_words  [0:511];
    integer    read_count   = 0;
    integer    stray_words  = 0;
    integer    done_count   = 0;
    reg        done_error   = 1'b0;
    reg        in_flight    = 1'b0;
    integer    gap_percent  = 20;

    always @(posedge core_clock) begin
        if (rd_valid) begin
            if (in_flight && read_count < 512)
                read_words[read_count] = rd_data;
            if (in_flight)
                read_count = read_count + 1;
            else
                stray_words = stray_words + 1;
        end
        if (req_done) begin
            done_count = done_count + 1;
            done_error = req_error;
        end
    end

    // Returns 0 when the request did not complete in time.
    task automatic request(input bit write, input [20:0] address, input integer words,
                           output bit completed, output bit error_flag);
        integer sent, done_before, waited;
        begin
            done_before = done_count;
            read_count = 0;
            @(posedge core_clock);
            #1000;
            in_flight = 1'b1;
            req_valid = 1'b1;
            req_write = write;
            req_address = address;
            req_length = 8'(words - 1);
            waited = 0;
            @(posedge core_clock);
            while (!req_ready && waited < 20000) begin
                @(posedge core_clock);
                waited = waited + 1;
            end
            accepted_at = $realtime;
            #1000;
            req_valid = 1'b0;
            completed = waited < 20000;

            sent = 0;
            while (completed && write && sent < words) begin
                wr_valid = $urandom % 100 >= gap_percent;
                wr_data = write_words[sent];
                @(posedge core_clock);
                if (wr_valid && wr_ready)
                    sent = sent + 1;
                #1000;
                wr_valid = 1'b0;
            end

            waited = 0;
            while (completed && done_count == done_before && waited < 20000) begin
                @(posedge core_clock);
                waited = waited + 1;
            end
            completed = completed && done_count == done_before + 1;
            error_flag = done_error;
            #1000;
            in_flight = 1'b0;
        end
    endtask

    // Writes words at address and records them; reads and compares.
    integer mismatches   = 0;
    integer write_misses = 0;
    integer count_errors = 0;
    integer hangs        = 0;
    integer errors_seen  = 0;

    task automatic write_burst(input [20:0] address, input integer words);
        integer i;
        bit completed, error_flag;
        begin
            for (i = 0; i < words; i = i + 1)
                write_words[i] = $urandom;
            request(1'b1, address, words, completed, error_flag);
            if (!completed)
                hangs = hangs + 1;
            if (error_flag)
                errors_seen = errors_seen + 1;
            for (i = 0; i < words; i = i + 1)
                if (!error_flag)
                    expected[address + i] = write_words[i];

            // A completed write must be in the array at req_done.
            for (i = 0; i < words; i = i + 1)
                if (completed && !error_flag && device.peek_word(address + i) !== write_words[i]) begin
                    if (write_misses < 5)
                        $display("  write of word %06x: array %08x, written %08x", address + i,
                                 device.peek_word(address + i), write_words[i]);
                    write_misses = write_misses + 1;
                end
        end
    endtask

    task automatic read_burst(input [20:0] address, input integer words);
        integer i;
        bit completed, error_flag;
        begin
            request(1'b0, address, words, completed, error_flag);
            if (!completed)
                hangs = hangs + 1;
            if (error_flag)
                errors_seen = errors_seen + 1;
            if (completed && read_count != words)
                count_errors = count_errors + 1;
            for (i = 0; i < words && i < read_count; i = i + 1)
                if (completed && !error_flag && read_words[i] !== expected[address + i]) begin
                    if (mismatches < 5)
                        $display("  read of word %06x: %08x, expected %08x", address + i, read_words[i],
                                 expected[address + i]);
                    mismatches = mismatches + 1;
                end
        end
    endtask

    function automatic string traffic_text;
        traffic_text = $sformatf("%0d read mismatches, %0d write misses, %0d wrong word counts, %0d hangs, %0d error flags, %0d stray words, %0d model errors",
                                 mismatches, write_misses, count_errors, hangs, errors_seen, stray_words,
                                 device.errors);
    endfunction

    function automatic bit traffic_clean;
        traffic_clean = mismatches == 0 && write_misses == 0 && count_errors == 0 && hangs == 0 &&
                        errors_seen == 0 && stray_words == 0 && device.errors == 0;
    endfunction

    // Random bursts of 1 to max_words at random addresses, each written
    // range read back at once and again later from a random older burst.
    reg [20:0] history_address [0:1023];
    integer    history_words   [0:1023];
    integer    history_count = 0;

    task automatic random_traffic(input integer count, input integer max_words);
        integer n, words, pick;
        reg [20:0] address;
        begin
            for (n = 0; n < count; n = n + 1) begin
                words = 1 + $urandom % max_words;
                case ($urandom % 8)
                0:       address = 21'd0;
                1:       address = 21'(WORDS - words);
                default: address = 21'($urandom % (WORDS - words + 1));
                endcase
                write_burst(address, words);
                read_burst(address, words);
                history_address[history_count % 1024] = address;
                history_words[history_count % 1024] = words;
                history_count = history_count + 1;
                if ($urandom % 2 == 0) begin
                    pick = $urandom % (history_count < 1024 ? history_count : 1024);
                    read_burst(history_address[pick], history_words[pick]);
                end
            end
        end
    endtask

    task automatic wait_ready(input integer limit_us, output bit ready);
        reg [31:0] status;
        realtime deadline;
        begin
            deadline = $realtime + limit_us * US;
            status = 32'd0;
            while (!status[4] && $realtime < deadline) begin
                #(1 * US);
                register_read(HRAM_STATUS, status);
            end
            ready = status[4];
        end
    endtask

    // ---- hram reset monitor -------------------------------------------------------------
    // No request may be accepted while the hram domain is in reset, allowing
    // the port's synchronizer four core cycles to see the reset.
    integer reset_age     = 0;
    integer accepted_in_reset = 0;
    always @(posedge core_clock) begin
        reset_age = hram_reset_n ? 0 : reset_age + 1;
        if (reset_age > 4 && req_valid && req_ready)
            accepted_in_reset = accepted_in_reset + 1;
    end

    // ---- DLL lock monitor ---------------------------------------------------------------
    // No transaction may start while the DDRDLLA is unlocked. The lock is
    // taken from the primitive model's output, ahead of the controller's
    // synchronizer.
    integer cs_falls_unlocked = 0;
    integer dll_locks         = 0;
    always @(negedge pad_cs_n)
        if (dut.controller.phy.dll.LOCK !== 1'b1)
            cs_falls_unlocked = cs_falls_unlocked + 1;
    always @(posedge dut.controller.phy.dll.LOCK)
        dll_locks = dll_locks + 1;

    // ---- scenario ------------------------------------------------------------------------
    reg [31:0] value, cr0_expected;
    reg [20:0] address;
    realtime   reset_end, first_accepted;
    bit        pads_released;
    bit        ok, completed, error_flag;
    string     text;
    integer    i, transactions_before, doubled_before, errors_before;
    longint    bytes_before;
    realtime   mark;

    initial begin
        if ($value$plusargs("bursts=%d", bursts)) ;
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("cut_ns=%d", cut_ns)) ;
        $display("hram_tb: seed %0d, %0d bursts a phase", seed, bursts);
        void'($urandom(seed));
        if ($test$plusargs("fault_read"))
            device.fault_flip_every = 97;
        if ($test$plusargs("fault_write"))
            device.fault_drop_every = 89;
        if ($test$plusargs("fault_id"))
            device.fault_id = 16'h0100;
        if ($test$plusargs("fault_cr0"))
            device.fault_cr0_ignored = 1;
        for (word_index = 0; word_index < WORDS; word_index = word_index + 1)
            expected[word_index] = device.peek_word(word_index);

        // ---- reset, then the controller writes CR0 ----
        #(200000);
        core_reset_n = 1'b1;
        @(posedge hram_clock);
        hram_reset_n = 1'b1;
        wait_ready(400, ok);
        register_read(HRAM_LATENCY, value);
        cr0_expected = 32'h8F17;
        $sformat(text, "HRAM_LATENCY %02x, CR0 %04x, %0d model errors", value[7:0], device.cr0,
                 device.errors);
        check(ok && value[4:0] == 5'd6 && device.cr0 == cr0_expected[15:0] && device.errors == 0,
              "controller ready, CR0 written with the reset latency", text);

        // ---- identification through HRAM_CONTROL ----
        register_write(HRAM_CONTROL, 32'd1);
        mark = $realtime;
        value = 32'd1;
        while (value[0] && $realtime < mark + 100 * US)
            register_read(HRAM_STATUS, value);
        register_read(HRAM_ID_DATA, value);
        register_read(HRAM_STATUS, cr0_expected);
        $sformat(text, "HRAM_ID_DATA %08x, HRAM_STATUS %02x", value, cr0_expected[7:0]);
        check(value == 32'h0C81_0001 && cr0_expected[1] && !cr0_expected[3], "identification read", text);
        register_read(USB_COUNTS, value);
        check(value == 32'h5A5A_0001, "USB_COUNTS passed through", $sformatf("%08x", value));

        // ---- random bursts, latency 6 variable, never doubled ----
        device.double_mode = 0;
        transactions_before = device.transactions;
        bytes_before = device.bytes_read + device.bytes_written;
        mark = $realtime;
        random_traffic(bursts, 256);
        $sformat(text, "%0d bursts of 1 to 256 words, %0d transactions, %0.1f MB/s; %s", bursts,
                 device.transactions - transactions_before,
                 (device.bytes_read + device.bytes_written - bytes_before) / (($realtime - mark) / US),
                 traffic_text());
        check(traffic_clean(), "bursts at latency 6 against the scoreboard", text);

        // ---- every burst of 256 words, doubled latency: split for tCSM ----
        device.double_mode = 1;
        transactions_before = device.transactions;
        for (i = 0; i < 8; i = i + 1) begin
            address = 21'($urandom % (WORDS - 256));
            write_burst(address, 256);
            read_burst(address, 256);
        end
        $sformat(text, "%0d transactions for 16 requests, CS# low at most %0.3f us; %s",
                 device.transactions - transactions_before, device.cs_low_max_ps / 1.0e6, traffic_text());
        check(traffic_clean() &&
              device.transactions - transactions_before >= 8 * (256 / dut.WRITE_SEGMENT_WORDS + 256 / dut.READ_SEGMENT_WORDS) &&
              device.cs_low_max_ps <= 64'(device.TCSM_PS), "256-word bursts split within tCSM", text);

        // ---- latency doubled at random ----
        device.double_mode = 2;
        doubled_before = device.doubled_count;
        transactions_before = device.transactions;
        random_traffic(bursts, 64);
        $sformat(text, "%0d of %0d transactions doubled; %s", device.doubled_count - doubled_before,
                 device.transactions - transactions_before, traffic_text());
        check(traffic_clean() && device.doubled_count > doubled_before &&
              device.doubled_count - doubled_before < device.transactions - transactions_before,
              "latency doubled at random by RWDS", text);
        device.double_mode = 0;

        // ---- HRAM_LATENCY: 4 clocks, then fixed latency, then back to 6 ----
        register_write(HRAM_LATENCY, 32'h04);
        wait_ready(100, ok);
        register_read(HRAM_LATENCY, value);
        random_traffic(bursts / 2, 256);
        $sformat(text, "HRAM_LATENCY %02x, CR0 %04x; %s", value[7:0], device.cr0, traffic_text());
        check(ok && value[4:0] == 5'h04 && device.cr0 == 16'h8FF7 && traffic_clean(),
              "latency 4 written to CR0", text);

        register_write(HRAM_LATENCY, 32'h05);
        #(5 * US);
        register_read(HRAM_LATENCY, value);
        check(value[4:0] == 5'h04 && device.cr0 == 16'h8FF7, "unsupported latency 5 ignored",
              $sformatf("HRAM_LATENCY %02x, CR0 %04x", value[7:0], device.cr0));

        register_write(HRAM_LATENCY, 32'h14);
        wait_ready(100, ok);
        doubled_before = device.doubled_count;
        transactions_before = device.transactions;
        random_traffic(bursts / 2, 256);
        $sformat(text, "CR0 %04x, %0d of %0d transactions doubled; %s", device.cr0,
                 device.doubled_count - doubled_before, device.transactions - transactions_before,
                 traffic_text());
        check(ok && device.cr0 == 16'h8FFF && traffic_clean() &&
              device.doubled_count - doubled_before == device.transactions - transactions_before,
              "fixed latency 4", text);

        register_write(HRAM_LATENCY, 32'h06);
        wait_ready(100, ok);
        check(ok && device.cr0 == 16'h8F17, "latency 6 variable again", $sformatf("CR0 %04x", device.cr0));

        // ---- hram domain reset alone in mid-burst ----
        // A 256-word write and then a 256-word read are cut by the reset
        // while CS# is low. Each must end with req_done and the error flag,
        // the read with all its words. The next request follows at once, so
        // it waits at the port when the reset ends and is met in the port's
        // first cycle out of reset.
        for (i = 0; i < 2; i = i + 1) begin
            errors_before = device.errors;
            fork
                begin
                    if (i == 0)
                        write_burst(21'h01_2345, 256);
                    else
                        read_burst(21'h01_2345, 256);
                    $sformat(text, "req_done with error flag %0d, %0d words read, %0d model errors, %0d accepted in reset",
                             errors_seen, read_count, device.errors - errors_before, accepted_in_reset);
                    check(errors_seen == 1 && (i == 0 || read_count == 256) && device.errors == errors_before &&
                          accepted_in_reset == 0,
                          $sformatf("hram reset cuts a %0s burst", i == 0 ? "write" : "read"), text);
                    errors_seen = 0;
                    if (i == 0)
                        for (word_index = 0; word_index < 256; word_index = word_index + 1)
                            expected[21'h01_2345 + word_index] = device.peek_word(21'h01_2345 + word_index);
                    write_burst(21'h02_0000 + 21'(i * 512), 200);
                    first_accepted = accepted_at;
                end
                begin
                    @(negedge pad_cs_n);
                    #((cut_ns + i * 300) * 1000);
                    hram_reset_n = 1'b0;
                    #(40000);
                    value[0] = pad_cs_n;
                    pads_released = pad_dq === 8'bz && pad_rwds === 1'bz;
                    #(2 * US);
                    @(posedge hram_clock);
                    hram_reset_n = 1'b1;
                    reset_end = $realtime;
                end
            join
            check(value[0], "CS# high 40 ns into the hram reset", "");
`ifdef FOUR_STATE
            check(pads_released, "DQ and RWDS released 40 ns into the hram reset", "");
`endif
            read_burst(21'h02_0000 + 21'(i * 512), 200);
            $sformat(text, "accepted %0.2f us after the reset ended, CR0 %04x; %s", (first_accepted - reset_end) / US,
                     device.cr0, traffic_text());
            check(traffic_clean() && device.cr0 == 16'h8F17 && first_accepted > reset_end,
                  "first access after the hram reset", text);
        end

        $sformat(text, "%0d CS# falls with the DLL unlocked, %0d DLL locks, %0d transactions", cs_falls_unlocked,
                 dll_locks, device.transactions);
        check(cs_falls_unlocked == 0 && dll_locks >= 3, "no transaction before the DLL lock", text);

        device.report;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(60000 * US);
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
