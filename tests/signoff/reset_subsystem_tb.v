// ============================================================================
// reset_subsystem_tb.v  four-state reset run of qrd_subsystem
// ============================================================================
`timescale 1ns / 1ps

module reset_subsystem_tb;

    reg          clock = 1'b0;
    reg          reset_n = 1'b0;
    reg          bus_valid = 1'b0;
    reg          bus_write = 1'b0;
    reg  [15:0]  bus_address = 16'd0;
    reg  [31:0]  bus_write_data = 32'bx;
    reg          trace_ready = 1'b0;
    reg          trace_copy_allow = 1'b0;

    wire         link_ready;
    wire         replay_ready;
    wire         weight_valid;
    wire [63:0]  weight_data;
    wire         weight_sof;
    wire         weight_eof;
    wire         weight_traced;
    wire         capture_free;
    wire         replay_selected;
    wire         trace_valid;
    wire [2:0]   trace_tag;
    wire [63:0]  trace_data;
    wire         register_clock;
    wire         register_enable;
    wire         bus_ready;
    wire [31:0]  bus_read_data;

    // Idle streams carry unknown payload, so any use of a word that is not
    // offered shows up as an unknown control output.
    qrd_subsystem dut (
        .clock           (clock),
        .reset_n         (reset_n),
        .test_enable     (1'b0),
        .link_valid      (1'b0),
        .link_ready      (link_ready),
        .link_word       ({288{1'bx}}),
        .replay_valid    (1'b0),
        .replay_ready    (replay_ready),
        .replay_word     ({288{1'bx}}),
        .weight_valid    (weight_valid),
        .weight_ready    (1'b1),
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

    always #10 clock = ~clock;

    // ---- control outputs ---------------------------------------------------
    integer passed = 0;
    integer failed = 0;
    integer unknown_cycles = 0;
    integer checked_cycles = 0;
    integer held_cycles = 0;
    integer trace_words = 0;
    reg     released = 1'b0;

    wire [11:0] control = {link_ready, replay_ready, weight_valid, weight_sof, weight_eof,
                           weight_traced, capture_free, replay_selected, trace_valid,
                           register_clock, register_enable, bus_ready};

    // Sampled just before the rising edge, where the ports are read.
    always @(negedge clock)
        if (released) begin
            #9;
            checked_cycles = checked_cycles + 1;
            if (trace_ready !== 1'b1)
                held_cycles = held_cycles + 1;
            if (trace_valid === 1'b1)
                trace_words = trace_words + 1;
            if (^control === 1'bx || (weight_valid === 1'b1 && ^weight_data === 1'bx) ||
                (trace_valid === 1'b1 && ^{trace_tag, trace_data} === 1'bx)) begin
                if (unknown_cycles < 10)
                    $display("FAIL %0t unknown control output: link_ready %b replay_ready %b weight_valid %b sof %b eof %b traced %b capture_free %b replay_selected %b trace_valid %b tag %b register_clock %b register_enable %b bus_ready %b",
                             $time, link_ready, replay_ready, weight_valid, weight_sof, weight_eof,
                             weight_traced, capture_free, replay_selected, trace_valid, trace_tag,
                             register_clock, register_enable, bus_ready);
                unknown_cycles = unknown_cycles + 1;
            end
        end

    // ---- register bus ------------------------------------------------------
    // A transfer completes on a register clock edge with the enable high.
    reg [31:0] read_value;

    task bus_access(input write, input [15:0] address, input [31:0] data);
        begin
            @(negedge clock);
            bus_valid      = 1'b1;
            bus_write      = write;
            bus_address    = address;
            bus_write_data = write ? data : 32'bx;
            begin : wait_transfer
                forever begin
                    @(posedge register_clock);
                    if (register_enable === 1'b1 && bus_ready === 1'b1) begin
                        read_value = bus_read_data;
                        disable wait_transfer;
                    end
                end
            end
            @(negedge clock);
            bus_valid      = 1'b0;
            bus_write      = 1'b0;
            bus_address    = 16'd0;
            bus_write_data = 32'bx;
        end
    endtask

    task expect_read(input [15:0] address, input [31:0] mask, input [31:0] expected);
        begin
            bus_access(1'b0, address, 32'd0);
            if (^read_value === 1'bx || (read_value & mask) !== (expected & mask)) begin
                $display("FAIL read %h returned %h, expected %h under mask %h",
                         address, read_value, expected, mask);
                failed = failed + 1;
            end else
                passed = passed + 1;
        end
    endtask

    // ---- sequence ----------------------------------------------------------
    integer         idle_cycles;
    integer         watchdog;
    reg [8*256-1:0] vcd_path;

    initial begin
        if (!$value$plusargs("idle=%d", idle_cycles))
            idle_cycles = 400;
        if ($value$plusargs("vcd=%s", vcd_path)) begin
            $dumpfile(vcd_path);
            $dumpvars(0, dut);
`ifdef STATE_DUMP
            `include "state_dump.vh"
`endif
        end

        // ports quiet in reset
        repeat (20) @(posedge clock);
        if ({link_ready, replay_ready, weight_valid, bus_ready} !== 4'b0000) begin
            $display("FAIL ports not quiet in reset: link_ready %b replay_ready %b weight_valid %b bus_ready %b",
                     link_ready, replay_ready, weight_valid, bus_ready);
            failed = failed + 1;
        end else
            passed = passed + 1;

        @(negedge clock);
        reset_n  = 1'b1;
        released = 1'b1;
        repeat (idle_cycles / 2) @(posedge clock);

        // trace port held, then released
        @(negedge clock);
        trace_ready      = 1'b1;
        trace_copy_allow = 1'b1;
        repeat (idle_cycles - idle_cycles / 2) @(posedge clock);

        expect_read(16'h0000, 32'hFFFF_FFFF, 32'h5152_4431);
        bus_access(1'b1, 16'h0003, 32'd17);
        expect_read(16'h0003, 32'h0000_003F, 32'd17);
        bus_access(1'b1, 16'h0002, 32'h0402_0010);
        expect_read(16'h0002, 32'h0F3F_01FF, 32'h0402_0010);
        expect_read(16'h0004, 32'h0000_0001, 32'd0);
        expect_read(16'h0010, 32'hFFFF_FFFF, 32'd0);
        repeat (50) @(posedge clock);

        if (unknown_cycles != 0) begin
            $display("FAIL control outputs unknown in %0d of %0d cycles after reset",
                     unknown_cycles, checked_cycles);
            failed = failed + 1;
        end else if (checked_cycles < idle_cycles) begin
            $display("FAIL only %0d cycles checked", checked_cycles);
            failed = failed + 1;
        end else
            passed = passed + 1;
        $display("control outputs checked in %0d cycles after reset", checked_cycles);
        $display("trace_ready low in %0d of them, trace_valid high in %0d", held_cycles, trace_words);
        $dumpflush;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        watchdog = 200000;
        #(watchdog * 20);
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
