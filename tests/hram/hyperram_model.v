// ============================================================================
// hyperram_model.v  behavioural 64 Mb HyperRAM with protocol checks
// ============================================================================
`timescale 1ps/1ps
/* verilator lint_off UNUSEDSIGNAL */

module hyperram_model #(
    parameter integer OUTPUT_DELAY_PS = 2000,
    parameter integer TCSM_PS         = 1000000,
    parameter [15:0]  CR0_RESET       = 16'h8F1F,
    parameter [15:0]  CR1_RESET       = 16'hFFC1,
    parameter [15:0]  ID0_VALUE       = 16'h0C81,
    parameter [15:0]  ID1_VALUE       = 16'h0001
) (
    input  wire       ck,
    input  wire       cs_n,
    input  wire       reset_n,
    inout  wire       rwds,
    inout  wire [7:0] dq
);

    // Figures are those of a 64 Mb HyperRAM at 100 MHz. Those that no data
    // sheet read gives are marked assumed.
    //   tCSM    1 us     CS# low, maximum, a parameter (the distributed refresh
    //                    interval: 4 us up to 85 C, 1 us above)
    //   tCSHI  10 ns     CS# high between transactions, minimum
    //   tRWR   40 ns     read-write recovery, CS# high to the fourth CA edge
    //                    (where it is measured is assumed)
    //   tIS/tIH 1 ns     DQ and RWDS setup and hold at CK
    //   tRPH  200 ns     RESET# high to CS# low (assumed)
    //   tCKD    2 ns     CK edge to DQ and RWDS out, a parameter (the data sheet
    //                    gives 1 to 7 ns)

    localparam integer TCSHI_PS = 10000;
    localparam integer TRWR_PS  = 40000;
    localparam integer TIS_PS   = 1000;
    localparam integer TIH_PS   = 1000;
    localparam integer TRPH_PS  = 200000;

    localparam integer BYTES    = 8388608;

    // ---- testbench controls --------------------------------------------------
    // double_mode: 0 never, 1 always, 2 at random, 3 every double_period-th
    // transaction. It applies only while CR0[3] selects variable latency.
    integer double_mode       = 0;
    integer double_period     = 3;
    integer fault_flip_every  = 0;      // flip bit 0 of every n-th byte read
    integer fault_ignore_mask = 0;      // write masked bytes too
    integer fault_drop_every  = 0;      // leave every n-th written byte unwritten
    reg [15:0] fault_id       = 16'h0;  // flips bits of ID0
    integer fault_cr0_ignored = 0;      // CR0 writes have no effect
    integer fault_silent_reads = 0;     // the next n memory reads give no strobe or data
    integer quiet             = 0;      // errors counted, not printed

    // ---- results ---------------------------------------------------------------
    integer errors          = 0;
    integer transactions    = 0;
    integer doubled_count   = 0;
    integer memory_reads    = 0;
    integer memory_writes   = 0;
    integer register_reads  = 0;
    integer register_writes = 0;
    integer aborted         = 0;        // CS# high before the command-address ended
    integer silent_reads    = 0;        // memory reads left without a strobe
    longint bytes_read      = 0;
    longint bytes_written   = 0;
    longint busy_ps         = 0;        // sum of CS# low times
    longint cs_low_max_ps   = 0;
    string  error_text      = "";       // every error since the testbench cleared it

    // ---- array and registers ---------------------------------------------------
    // The register values at reset (ID0 0x0C81, ID1 0x0001, CR0 0x8F1F with 6
    // clocks and fixed latency, CR1 0xFFC1) are assumed, and so is a register
    // read running on from ID0 to ID1.
    reg [7:0]  memory [0:BYTES-1];
    reg [15:0] cr0;
    reg [15:0] cr1;

    integer fill;
    initial begin
        for (fill = 0; fill < BYTES; fill = fill + 1)
            memory[fill] = 8'(fill ^ (fill >> 8) ^ (fill >> 16) ^ 8'h5A);
        cr0 = CR0_RESET;
        cr1 = CR1_RESET;
    end

    function automatic [31:0] peek_word(input integer word);
        peek_word = {memory[4 * word], memory[4 * word + 1], memory[4 * word + 2], memory[4 * word + 3]};
    endfunction

    task automatic poke_word(input integer word, input [31:0] value);
        {memory[4 * word], memory[4 * word + 1], memory[4 * word + 2], memory[4 * word + 3]} = value;
    endtask

    // ---- pads --------------------------------------------------------------------
    reg  [7:0] dq_out     = 8'd0;
    reg        dq_drive   = 1'b0;
    reg        rwds_out   = 1'b0;
    reg        rwds_drive = 1'b0;

    assign dq   = dq_drive ? dq_out : 8'bz;
    assign rwds = rwds_drive ? rwds_out : 1'bz;

    task automatic flag(input string what);
        errors = errors + 1;
        if (error_text.len() < 2000)
            error_text = {error_text, what, "; "};
        if (quiet == 0 && errors <= 20)
            $display("hyperram_model: ERROR at %0.3f us: %s", $realtime / 1.0e6, what);
    endtask

    // ---- transaction state -------------------------------------------------------
    reg        active          = 1'b0;
    integer    transaction_id  = 0;
    integer    edge_index      = 0;
    reg [47:0] command_address = 48'd0;
    reg        is_read         = 1'b0;
    reg        is_register     = 1'b0;
    reg        doubled         = 1'b0;
    integer    first_data_edge = 0;
    reg [22:0] byte_address    = 23'd0;
    reg [31:0] half_address    = 32'd0;
    reg [15:0] register_data   = 16'd0;
    integer    register_bytes  = 0;
    integer    bytes_flipped   = 0;
    reg        tcsm_flagged    = 1'b0;
    reg        end_flagged     = 1'b0;
    reg        wrapped         = 1'b0;
    reg        silent          = 1'b0;

    longint    cs_fall_at      = 0;
    longint    cs_rise_at      = 0;
    reg        had_transaction = 1'b0;
    longint    reset_rise_at   = 0;
    longint    dq_change_at    = 0;
    longint    rwds_change_at  = 0;
    longint    sample_at       = 0;
    reg        dq_hold_armed   = 1'b0;
    reg        rwds_hold_armed = 1'b0;

    // Latency codes of CR0[7:4]: 0000 5, 0001 6, 0010 7, 1110 3, 1111 4 clocks.
    // The third CA clock counts as the first latency clock, so the first data
    // byte is taken or given at the rising edge of CK clock L + 3 (2L + 3 with
    // doubled latency), the first CA clock being clock 1. A register write has
    // no latency and its two bytes come with clock 4.
    function automatic integer latency_clocks(input [3:0] code);
        case (code)
        4'b0000: latency_clocks = 5;
        4'b0001: latency_clocks = 6;
        4'b0010: latency_clocks = 7;
        4'b1110: latency_clocks = 3;
        4'b1111: latency_clocks = 4;
        default: latency_clocks = 0;
        endcase
    endfunction

    function automatic [15:0] register_value(input [31:0] address);
        case (address)
        32'h0000_0000: register_value = ID0_VALUE ^ fault_id;
        32'h0000_0001: register_value = ID1_VALUE;
        32'h0000_0800: register_value = cr0;
        32'h0000_0801: register_value = cr1;
        default:       register_value = 16'h0000;
        endcase
    endfunction

    // ---- setup and hold ------------------------------------------------------------
    // A change at the very time of a CK edge fails one of the two checks
    // whatever the order of events, so a race in the controller is never
    // passed by chance.
    always @(dq) begin
        dq_change_at = $time;
        if (dq_hold_armed && $time - sample_at < TIH_PS)
            flag($sformatf("DQ hold, changed %0d ps after the CK edge", $time - sample_at));
    end

    always @(rwds) begin
        rwds_change_at = $time;
        if (rwds_hold_armed && $time - sample_at < TIH_PS)
            flag($sformatf("RWDS hold, changed %0d ps after the CK edge", $time - sample_at));
    end

    task automatic check_setup(input bit with_rwds);
        if ($time - dq_change_at < TIS_PS)
            flag($sformatf("DQ setup, changed %0d ps before the CK edge", $time - dq_change_at));
        if (with_rwds && $time - rwds_change_at < TIS_PS)
            flag($sformatf("RWDS setup, changed %0d ps before the CK edge", $time - rwds_change_at));
        if (^dq === 1'bx)
            flag("DQ unknown or floating at a CK edge");
        if (with_rwds && rwds !== 1'b0 && rwds !== 1'b1)
            flag("RWDS unknown or floating at a write data edge");
    endtask

    // ---- reset ---------------------------------------------------------------------
    always @(negedge reset_n) begin
        active     = 1'b0;
        dq_drive   = 1'b0;
        rwds_drive = 1'b0;
        cr0        = CR0_RESET;
        cr1        = CR1_RESET;
    end

    always @(posedge reset_n)
        reset_rise_at = $time;

    // ---- CS# low: start of a transaction ---------------------------------------------
    always @(negedge cs_n) begin : start
        integer id;
        if (reset_n !== 1'b1)
            flag("CS# low while RESET# is low");
        else if ($time - reset_rise_at < TRPH_PS)
            flag($sformatf("CS# low %0d ns after RESET# high (tRPH)", ($time - reset_rise_at) / 1000));
        if (had_transaction && $time - cs_rise_at < TCSHI_PS)
            flag($sformatf("CS# high for %0d ps (tCSHI)", $time - cs_rise_at));
        if (ck !== 1'b0)
            flag("CK not low when CS# falls");

        transaction_id  = transaction_id + 1;
        id              = transaction_id;
        active          = reset_n === 1'b1;
        edge_index      = 0;
        command_address = 48'd0;
        register_bytes  = 0;
        tcsm_flagged    = 1'b0;
        end_flagged     = 1'b0;
        wrapped         = 1'b0;
        silent          = 1'b0;
        dq_hold_armed   = 1'b0;
        rwds_hold_armed = 1'b0;
        cs_fall_at      = $time;
        transactions    = transactions + 1;
        doubled = cr0[3] || double_mode == 1 || (double_mode == 2 && $urandom % 2 == 1) ||
                  (double_mode == 3 && double_period > 0 && transactions % double_period == 0);
        if (doubled)
            doubled_count = doubled_count + 1;

        // RWDS shows the latency during the command-address
        #(OUTPUT_DELAY_PS);
        if (active && id == transaction_id && !cs_n) begin
            rwds_out   = doubled;
            rwds_drive = 1'b1;
        end
    end

    // ---- CS# high: end of a transaction ------------------------------------------------
    always @(posedge cs_n) begin : finish
        longint low;
        if (active) begin
            low = $time - cs_fall_at;
            busy_ps = busy_ps + low;
            if (low > cs_low_max_ps)
                cs_low_max_ps = low;
            if (low > TCSM_PS && !tcsm_flagged)
                flag($sformatf("CS# low for %0.3f us (tCSM)", low / 1.0e6));
            if (edge_index < 6)
                aborted = aborted + 1;
            else if (!is_read && !is_register && edge_index > first_data_edge &&
                     (edge_index - first_data_edge) % 2 != 0)
                flag("write ended in the middle of a half-word");
            else if (!is_read && is_register && register_bytes != 2)
                flag($sformatf("register write of %0d bytes", register_bytes));
            cs_rise_at = $time;
            had_transaction = 1'b1;
        end
        active = 1'b0;
        dq_hold_armed = 1'b0;
        rwds_hold_armed = 1'b0;
        #(OUTPUT_DELAY_PS);
        if (cs_n) begin
            dq_drive   = 1'b0;
            rwds_drive = 1'b0;
        end
    end

    // ---- CK edges ----------------------------------------------------------------------
    always @(posedge ck or negedge ck) begin : clocked
        integer id, offset, latency;
        reg [7:0] value;
        reg       output_byte, ca_done, rising;
        output_byte = 1'b0;
        ca_done     = 1'b0;
        rising      = ck;
        id          = transaction_id;
        if (active && !cs_n && reset_n) begin
            if (!tcsm_flagged && $time - cs_fall_at > TCSM_PS) begin
                flag($sformatf("CS# low for more than %0.1f us (tCSM)", TCSM_PS / 1.0e6));
                tcsm_flagged = 1'b1;
            end

            // command-address
            if (edge_index < 6) begin
                if (rising != (edge_index % 2 == 0))
                    flag("command-address edge out of order");
                check_setup(1'b0);
                command_address[47 - 8 * edge_index -: 8] = dq;
                sample_at = $time;
                dq_hold_armed = 1'b1;
                if (edge_index == 3 && had_transaction && $time - cs_rise_at < TRWR_PS)
                    flag($sformatf("CS# high to the fourth CA edge %0d ns (tRWR)", ($time - cs_rise_at) / 1000));
                if (edge_index == 5) begin
                    ca_done      = 1'b1;
                    is_read      = command_address[47];
                    is_register  = command_address[46];
                    half_address = {command_address[44:16], command_address[2:0]};
                    latency      = latency_clocks(cr0[7:4]);
                    if (!command_address[45])
                        flag("wrapped burst type in the command-address");
                    if (command_address[15:3] != 13'd0)
                        flag("reserved command-address bits set");
                    if (!is_register && half_address >= BYTES / 2)
                        flag($sformatf("half-word address %08x beyond the array", half_address));
                    if (latency == 0)
                        flag($sformatf("latency code %04b in CR0", cr0[7:4]));
                    if (is_register && !is_read)
                        first_data_edge = 6;
                    else
                        first_data_edge = 2 * latency * (doubled ? 2 : 1) + 4;
                    byte_address = 23'(half_address * 2);
                    if (is_register && is_read)
                        register_reads = register_reads + 1;
                    else if (is_register)
                        register_writes = register_writes + 1;
                    else if (is_read)
                        memory_reads = memory_reads + 1;
                    else
                        memory_writes = memory_writes + 1;
                    if (is_read && !is_register && fault_silent_reads > 0) begin
                        fault_silent_reads = fault_silent_reads - 1;
                        silent_reads = silent_reads + 1;
                        silent = 1'b1;
                    end
                end

            // data
            end else if (edge_index >= first_data_edge) begin
                offset = edge_index - first_data_edge;
                if (is_read && silent) begin
                    // RWDS stays low and DQ released
                end else if (is_read) begin
                    if (is_register) begin
                        value = offset % 2 == 0 ? register_value(half_address + offset / 2) >> 8
                                                : register_value(half_address + offset / 2);
                    end else begin
                        value = memory[byte_address];
                        bytes_read = bytes_read + 1;
                        if (fault_flip_every > 0) begin
                            bytes_flipped = bytes_flipped + 1;
                            if (bytes_flipped % fault_flip_every == 0)
                                value[0] = !value[0];
                        end
                    end
                    output_byte = 1'b1;
                end else if (is_register) begin
                    check_setup(1'b0);
                    sample_at = $time;
                    dq_hold_armed = 1'b1;
                    register_data = {register_data[7:0], dq};
                    register_bytes = register_bytes + 1;
                    if (register_bytes == 2)
                        case (half_address)
                        32'h0000_0800: begin
                            if (fault_cr0_ignored == 0)
                                cr0 = register_data;
                            if (!cr0[15])
                                flag("CR0 write enters deep power down");
                        end
                        32'h0000_0801: cr1 = register_data;
                        default: flag($sformatf("write to register %08x", half_address));
                        endcase
                end else begin
                    check_setup(1'b1);
                    sample_at = $time;
                    dq_hold_armed = 1'b1;
                    rwds_hold_armed = 1'b1;
                    bytes_written = bytes_written + 1;
                    if (wrapped && rwds === 1'b0 && !end_flagged) begin
                        flag("linear write burst past the end of the array");
                        end_flagged = 1'b1;
                    end
                    if ((rwds === 1'b0 || fault_ignore_mask != 0) &&
                        !(fault_drop_every > 0 && bytes_written % fault_drop_every == 0))
                        memory[byte_address] = dq;
                end
                // A read may run on past the end, where the device wraps,
                // because the controller drops words it did not ask for.
                if (!is_register) begin
                    if (byte_address == 23'(BYTES - 1))
                        wrapped = 1'b1;
                    byte_address = byte_address + 23'd1;
                end

            // latency
            end else begin
                dq_hold_armed = 1'b0;
            end
            edge_index = edge_index + 1;

            // Outputs change a clock-to-output delay after the edge. Read
            // data is edge aligned: RWDS is high with the byte of a rising
            // edge and low with the byte of a falling edge.
            if (ca_done || output_byte) begin
                #(OUTPUT_DELAY_PS);
                if (active && id == transaction_id && !cs_n) begin
                    if (ca_done) begin
                        rwds_out   = 1'b0;
                        rwds_drive = is_read;
                    end
                    if (output_byte) begin
                        dq_out     = value;
                        dq_drive   = 1'b1;
                        rwds_out   = rising;
                        rwds_drive = 1'b1;
                    end
                end
            end
        end
    end

    // ---- summary -----------------------------------------------------------------------
    task automatic report;
        $display("hyperram_model: %0d transactions (%0d memory reads, %0d memory writes, %0d register reads, %0d register writes, %0d aborted), %0d with doubled latency, %0d bytes read, %0d written, longest CS# low %0.3f us, %0d errors",
                 transactions, memory_reads, memory_writes, register_reads, register_writes, aborted,
                 doubled_count, bytes_read, bytes_written, cs_low_max_ps / 1.0e6, errors);
    endtask

endmodule
