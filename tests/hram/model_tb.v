// ============================================================================
// model_tb.v  HyperRAM device model against a bus-level master
// ============================================================================
`timescale 1ps/1ps

module model_tb;

    localparam integer HALF_PS = 5000;

    reg        ck         = 1'b0;
    reg        cs_n       = 1'b1;
    reg        reset_n    = 1'b0;
    reg  [7:0] dq_out     = 8'd0;
    reg        dq_drive   = 1'b0;
    reg        rwds_out   = 1'b0;
    reg        rwds_drive = 1'b0;
    wire [7:0] dq;
    wire       rwds;

    assign dq   = dq_drive ? dq_out : 8'bz;
    assign rwds = rwds_drive ? rwds_out : 1'bz;

    hyperram_model device (
        .ck      (ck),
        .cs_n    (cs_n),
        .reset_n (reset_n),
        .rwds    (rwds),
        .dq      (dq)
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
            $display("FAIL %s: %s (at %0.3f us)", name, detail, $realtime / 1.0e6);
        end
    endtask

    // ---- bus master ----------------------------------------------------------------
    // Outputs change a quarter clock before each CK edge, so they are centred
    // on the edge.
    reg  [7:0] bytes_in  [0:1023];
    reg  [7:0] bytes_out [0:1023];
    reg        mask_out  [0:1023];
    reg        rwds_at_ca;
    reg        rwds_edge_aligned;
    integer    clocks_to_data;
    integer    cs_high_ps    = 50000;
    integer    setup_skew_ps = 0;       // above 0 towards the edge before, below towards the edge after

    task automatic half_clock(input [7:0] value, input bit drive, input bit mask, input bit mask_drive);
        #(HALF_PS / 2 - setup_skew_ps);
        dq_out = value;
        dq_drive = drive;
        rwds_out = mask;
        rwds_drive = mask_drive;
        #(HALF_PS / 2 + setup_skew_ps);
        ck = !ck;
    endtask

    // Read bytes are taken 4 ns after their CK edge, 2 ns after the device's
    // outputs moved.
    task automatic take_byte(input integer index);
        begin
            bytes_in[index] = dq;
            if (rwds !== (index % 2 == 0))
                rwds_edge_aligned = 1'b0;
        end
    endtask

    // One transaction: count bytes after the latency the device asks for.
    // latency is the configured count, the master doubles it when RWDS is
    // high at the end of the command-address.
    task automatic transaction(input bit read, input bit register, input [31:0] half_address,
                               input integer count, input integer latency, input integer extra_clocks);
        reg [47:0] ca;
        integer edge_number, first_data, index;
        begin
            ca = 48'd0;
            ca[47:45] = {read, register, 1'b1};
            ca[44:16] = half_address[31:3];
            ca[2:0] = half_address[2:0];
            #(cs_high_ps);
            cs_n = 1'b0;
            #(HALF_PS / 2);
            for (edge_number = 0; edge_number < 6; edge_number = edge_number + 1)
                half_clock(ca[47 - 8 * edge_number -: 8], 1'b1, 1'b0, 1'b0);
            rwds_at_ca = rwds;
            if (register && !read)
                first_data = 6;
            else
                first_data = 2 * latency * (rwds_at_ca ? 2 : 1) + 4;
            clocks_to_data = first_data / 2 + 1;
            rwds_edge_aligned = 1'b1;
            for (edge_number = 6; edge_number < first_data + count + extra_clocks; edge_number = edge_number + 1) begin
                index = edge_number - first_data;
                if (read) begin
                    #(HALF_PS / 2);
                    dq_drive = 1'b0;
                    #(HALF_PS / 2 - 1000);
                    if (index > 0 && index <= count)
                        take_byte(index - 1);
                    #(1000);
                    ck = !ck;
                end else if (index >= 0 && index < count)
                    half_clock(bytes_out[index], 1'b1, mask_out[index], !register);
                else
                    half_clock(8'd0, 1'b1, 1'b0, !register && edge_number >= 8);
            end
            if (read && count > 0 && extra_clocks == 0) begin
                #(HALF_PS - 1000);
                take_byte(count - 1);
                #(1000);
            end
            #(HALF_PS / 2);
            cs_n = 1'b1;
            dq_drive = 1'b0;
            rwds_drive = 1'b0;
            #(1000);
            ck = 1'b0;
        end
    endtask

    // ---- scenario ----------------------------------------------------------------------
    integer    i, errors_before, latency;
    bit        good;
    string     text;
    reg [15:0] id0, id1;
    reg [31:0] word;

    function automatic bit contains(input string text, input string part);
        integer at;
        contains = 0;
        for (at = 0; at + part.len() <= text.len(); at = at + 1)
            if (text.substr(at, at + part.len() - 1) == part)
                contains = 1;
    endfunction

    task automatic expect_error(input string name, input string what);
        begin
            $sformat(text, "model errors %0d to %0d: %s", errors_before, device.errors, device.error_text);
            check(device.errors > errors_before && contains(device.error_text, what), name, text);
            errors_before = device.errors;
            device.error_text = "";
        end
    endtask

    initial begin
        #(100000);
        reset_n = 1'b1;
        #(300000);

        // ---- register space at the reset latency (6, fixed, so doubled) ----
        transaction(1'b1, 1'b1, 32'h0, 4, 6, 0);
        id0 = {bytes_in[0], bytes_in[1]};
        id1 = {bytes_in[2], bytes_in[3]};
        $sformat(text, "ID0 %04x ID1 %04x, RWDS %b during CA, first byte at clock %0d", id0, id1, rwds_at_ca,
                 clocks_to_data);
        check(id0 == 16'h0C81 && id1 == 16'h0001 && rwds_at_ca && clocks_to_data == 15 && device.errors == 0,
              "identification read, fixed latency", text);

        // ---- memory write with a byte mask, then read back ----
        for (i = 0; i < 64; i = i + 1) begin
            bytes_out[i] = 8'(i * 37 + 11);
            mask_out[i] = i % 7 == 3;
        end
        word = device.peek_word(32'h100);
        transaction(1'b0, 1'b0, 32'h200, 64, 6, 0);
        transaction(1'b1, 1'b0, 32'h200, 64, 6, 0);
        good = 1;
        for (i = 0; i < 64; i = i + 1)
            if (bytes_in[i] !== (mask_out[i] ? device.memory[32'h400 + i] : bytes_out[i]))
                good = 0;
        $sformat(text, "64 bytes, every seventh masked, errors %0d", device.errors);
        check(good && device.errors == 0, "memory write with mask and read back", text);
        check(device.peek_word(32'h100) == {bytes_out[0], bytes_out[1], bytes_out[2], word[7:0]},
              "word order in the array", $sformatf("word 0x100 = %08x", device.peek_word(32'h100)));
        check(rwds_edge_aligned, "read data edge aligned with RWDS", "RWDS high with every rising-edge byte");

        // ---- CR0: 4 clocks, variable latency ----
        bytes_out[0] = 8'h8F;
        bytes_out[1] = 8'hF7;
        transaction(1'b0, 1'b1, 32'h800, 2, 0, 0);
        transaction(1'b1, 1'b1, 32'h800, 2, 4, 0);
        $sformat(text, "CR0 reads %02x%02x, RWDS %b during CA, first byte at clock %0d", bytes_in[0], bytes_in[1],
                 rwds_at_ca, clocks_to_data);
        check(bytes_in[0] == 8'h8F && bytes_in[1] == 8'hF7 && !rwds_at_ca && clocks_to_data == 7 &&
              device.errors == 0, "CR0 write sets 4 clocks, variable latency", text);

        // ---- latency doubled on a pattern ----
        device.double_mode = 3;
        device.double_period = 2;
        good = 1;
        latency = 0;
        for (i = 0; i < 6; i = i + 1) begin
            transaction(1'b1, 1'b0, 32'h200, 8, 4, 0);
            latency = latency + rwds_at_ca;
            good = good && bytes_in[0] == device.memory[32'h400] && bytes_in[7] == device.memory[32'h407] &&
                   clocks_to_data == (rwds_at_ca ? 11 : 7);
        end
        $sformat(text, "%0d of 6 reads doubled, errors %0d", latency, device.errors);
        check(good && latency == 3 && device.errors == 0, "latency doubled on RWDS", text);
        device.double_mode = 0;

        // ---- planted model faults seen by the read-back ----
        device.fault_flip_every = 5;
        transaction(1'b1, 1'b0, 32'h200, 64, 4, 0);
        device.fault_flip_every = 0;
        good = 1;
        for (i = 0; i < 64; i = i + 1)
            if (bytes_in[i] !== device.memory[32'h400 + i])
                good = 0;
        check(!good, "planted read fault seen", "flipped bits differ from the array");

        // ---- protocol violations, each flagged ----
        errors_before = device.errors;
        device.error_text = "";
        device.quiet = 1;

        cs_high_ps = 6000;
        transaction(1'b1, 1'b0, 32'h0, 4, 4, 0);
        expect_error("tCSHI violation flagged", "CS# high for");
        cs_high_ps = 50000;

        cs_high_ps = 15000;
        transaction(1'b1, 1'b0, 32'h0, 4, 4, 0);
        expect_error("tRWR violation flagged", "CS# high to the fourth CA edge");
        cs_high_ps = 50000;

        // CS# low lasts (12 + bytes + extra clocks) x 5 ns at latency 4
        transaction(1'b1, 1'b0, 32'h0, 180, 4, 0);
        $sformat(text, "CS# low %0.3f us at most, errors %0d", device.cs_low_max_ps / 1.0e6, device.errors - errors_before);
        check(device.errors == errors_before && device.cs_low_max_ps > 960000, "0.96 us burst within tCSM", text);

        errors_before = device.errors;
        transaction(1'b1, 1'b0, 32'h0, 4, 4, 194);
        expect_error("tCSM violation flagged at 1.05 us", "CS# low for more than");

        setup_skew_ps = -2000;
        transaction(1'b1, 1'b0, 32'h0, 4, 4, 0);
        expect_error("DQ setup violation flagged", "DQ setup");
        setup_skew_ps = 2000;
        transaction(1'b1, 1'b0, 32'h0, 4, 4, 0);
        expect_error("DQ hold violation flagged", "DQ hold");
        setup_skew_ps = 0;

        bytes_out[0] = 8'h12;
        transaction(1'b0, 1'b0, 32'h0, 3, 4, 0);
        expect_error("write ending in a half-word flagged", "write ended in the middle");

        transaction(1'b1, 1'b0, 32'h40_0000, 4, 4, 0);
        expect_error("address beyond the array flagged", "half-word address");

        transaction(1'b1, 1'b0, 32'h3F_FFFF, 6, 4, 0);
        check(device.errors == errors_before, "read running past the end allowed", device.error_text);
        transaction(1'b0, 1'b0, 32'h3F_FFFF, 4, 4, 0);
        expect_error("write past the end of the array flagged", "linear write burst past the end");

        reset_n = 1'b0;
        #(300000);
        reset_n = 1'b1;
        cs_high_ps = 1000;
        transaction(1'b1, 1'b1, 32'h0, 4, 6, 0);
        expect_error("access within tRPH flagged", "CS# low");
        cs_high_ps = 50000;
        transaction(1'b1, 1'b1, 32'h800, 2, 6, 0);
        $sformat(text, "CR0 reads %02x%02x after RESET#", bytes_in[0], bytes_in[1]);
        check({bytes_in[0], bytes_in[1]} == 16'h8F1F && device.errors == errors_before,
              "RESET# restores CR0", text);

        device.report;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(100 * 1000000);
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
