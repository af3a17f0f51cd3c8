// ============================================================================
// slot_manager.v  HyperRAM regions, slot holds and replay list
// ============================================================================

module slot_manager (
    input  wire        clock,
    input  wire        reset_n,

    // register port, word addresses 0x0210-0x027F
    input  wire        register_enable,
    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [7:0]  bus_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] bus_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        bus_ready,
    output reg  [31:0] bus_read_data,

    // slot holds
    input  wire        copy_hold_request,
    input  wire [7:0]  copy_hold_slot,
    output reg         copy_hold_grant,
    input  wire        record_hold_request,
    input  wire [7:0]  record_hold_slot,
    output reg         record_hold_grant,
    input  wire        replay_hold_request,
    input  wire [7:0]  replay_hold_slot,
    output reg         replay_hold_grant,

    // trace ring
    output wire [7:0]  ring_slot,
    input  wire        ring_advance,
    input  wire        record_done,
    input  wire        trace_skipped,
    output wire        trace_ready_cfg,

    // replay list
    output wire        replay_run,
    output wire        replay_loop,
    output wire [6:0]  replay_length,
    output wire [12:0] replay_samples,
    input  wire [5:0]  replay_index,
    output wire [7:0]  replay_slot,
    input  wire        replay_sent,
    input  wire        replay_torn,
    input  wire        replay_end,

    // host DMA checks
    input  wire        dma_check,
    input  wire        dma_check_write,
    input  wire [7:0]  dma_check_slot,
    input  wire [15:0] dma_check_offset,
    input  wire [9:0]  dma_check_count_minus_one,
    output wire        dma_reject,
    input  wire        dma_release
);

    localparam [7:0]  LAST_SLOT  = 8'd189;
    localparam [16:0] SLOT_WORDS = 17'd11008;

    localparam [7:0] TRACE_FIRST    = 8'h10,
                     TRACE_LAST     = 8'h11,
                     TRACE_NEXT     = 8'h12,
                     TRACE_RECORDS  = 8'h13,
                     TRACE_WRAPS    = 8'h14,
                     TRACE_SKIPPED  = 8'h15,
                     REPLAY_FIRST   = 8'h18,
                     REPLAY_LAST    = 8'h19,
                     REPLAY_CONTROL = 8'h1A,
                     REPLAY_LENGTH  = 8'h1B,
                     REPLAY_SAMPLES = 8'h1C,
                     REPLAY_STATUS  = 8'h1D,
                     REGION_STATUS  = 8'h20,
                     DMA_STATUS     = 8'h21;

    // ---- register writes -----------------------------------------------------

    reg running;
    always @(posedge clock or negedge reset_n)
        if (!reset_n) running <= 1'b0;
        else          running <= 1'b1;

    assign bus_ready = running;

    wire       write_now   = register_enable && bus_valid && bus_write && running;
    wire [7:0] write_slot  = bus_write_data[7:0];
    wire       write_list  = write_now && bus_address[7:6] == 2'b01;

    // ---- regions -------------------------------------------------------------
    // A region whose first slot is above its last is empty. Without the empty
    // state two regions could never change places, because every single
    // register write on the way would make them overlap. A ring of one or two
    // slots is unused as well: a copy could then land on a record still open,
    // and a copy that waited for it would stall the trace port in front of the
    // words that close the record.

    reg [7:0] ring_first;
    reg [7:0] ring_last;
    reg [7:0] replay_first;
    reg [7:0] replay_last;
    reg       run;

    wire ring_write   = write_now && (bus_address == TRACE_FIRST || bus_address == TRACE_LAST);
    wire replay_write = write_now && (bus_address == REPLAY_FIRST || bus_address == REPLAY_LAST);

    wire [7:0] new_ring_first   = bus_address == TRACE_FIRST  ? write_slot : ring_first;
    wire [7:0] new_ring_last    = bus_address == TRACE_LAST   ? write_slot : ring_last;
    wire [7:0] new_replay_first = bus_address == REPLAY_FIRST ? write_slot : replay_first;
    wire [7:0] new_replay_last  = bus_address == REPLAY_LAST  ? write_slot : replay_last;

    // A write changes one bound, so the written slot is compared with the
    // four bounds in force and the rest of each check is kept in flip-flops:
    // the usable flags and the two orders between ring and replay bounds.
    // Each is loaded with the compares that its accepted write makes.
    reg ring_filled;
    reg replay_filled;
    reg ring_first_to_replay;
    reg replay_first_to_ring;

    wire [8:0] to_ring_last    = {1'b0, ring_last} - {1'b0, write_slot};
    wire [8:0] from_ring_first = {1'b0, write_slot} - {1'b0, ring_first};
    wire below_ring_last    = !to_ring_last[8];
    wire above_ring_first   = !from_ring_first[8];
    wire below_replay_last  = write_slot <= replay_last;
    wire above_replay_first = write_slot >= replay_first;

    wire new_ring_filled   = bus_address == TRACE_FIRST ?
                                 below_ring_last && to_ring_last[7:0] >= 8'd2 :
                                 above_ring_first && from_ring_first[7:0] >= 8'd2;
    wire new_replay_filled = bus_address == REPLAY_FIRST ? below_replay_last : above_replay_first;

    wire ring_against_replay = new_ring_filled && replay_filled &&
                               (bus_address == TRACE_FIRST ?
                                    below_replay_last && replay_first_to_ring :
                                    ring_first_to_replay && above_replay_first);
    wire replay_against_ring = new_replay_filled && ring_filled &&
                               (bus_address == REPLAY_FIRST ?
                                    below_ring_last && ring_first_to_replay :
                                    replay_first_to_ring && above_ring_first);

    wire trace_active  = copy_hold_request || record_hold_request || ring_advance;
    wire replay_active = run || replay_hold_request;

    wire ring_refused   = write_slot > LAST_SLOT || ring_against_replay || trace_active;
    wire replay_refused = write_slot > LAST_SLOT || replay_against_ring || replay_active;

    wire ring_taken   = ring_write && !ring_refused;
    wire replay_taken = replay_write && !replay_refused;

    assign trace_ready_cfg = ring_filled;

    // ---- trace ring ----------------------------------------------------------

    reg [7:0]  ring_next;
    reg [31:0] record_count;
    reg [31:0] wrap_count;
    reg [31:0] skip_count;

    assign ring_slot = ring_next;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            ring_first           <= 8'd1;
            ring_last            <= 8'd0;
            ring_filled          <= 1'b0;
            ring_first_to_replay <= 1'b0;
            replay_first_to_ring <= 1'b0;
            ring_next            <= 8'd1;
            record_count         <= 32'd0;
            wrap_count           <= 32'd0;
            skip_count           <= 32'd0;
        end else begin
            if (ring_taken && bus_address == TRACE_FIRST)
                ring_first_to_replay <= below_replay_last;
            else if (replay_taken && bus_address == REPLAY_LAST)
                ring_first_to_replay <= above_ring_first;
            if (replay_taken && bus_address == REPLAY_FIRST)
                replay_first_to_ring <= below_ring_last;
            else if (ring_taken && bus_address == TRACE_LAST)
                replay_first_to_ring <= above_replay_first;

            if (ring_taken) begin
                ring_first  <= new_ring_first;
                ring_last   <= new_ring_last;
                ring_filled <= new_ring_filled;
                ring_next   <= new_ring_first;
            end else if (ring_advance && ring_filled) begin
                if (ring_next == ring_last) begin
                    ring_next  <= ring_first;
                    wrap_count <= wrap_count + 32'd1;
                end else
                    ring_next <= ring_next + 8'd1;
            end

            if (record_done)
                record_count <= record_count + 32'd1;
            if (trace_skipped)
                skip_count <= skip_count + 32'd1;
        end

    // ---- replay list -----------------------------------------------------------
    // An entry is valid once written with a slot of the replay region, and
    // every entry falls invalid when the region moves. A run starts only on a
    // list whose first REPLAY_LENGTH entries are valid.

    reg [7:0]  list [0:63];
    reg [63:0] list_valid;
    reg        loop;
    reg [6:0]  length;
    reg [12:0] samples;
    reg [15:0] frames_sent;
    reg [7:0]  frames_torn;

    wire entry_refused = !replay_filled || !above_replay_first || !below_replay_last;
    wire entry_taken   = write_list && !entry_refused;

    // Entry e is needed when e < REPLAY_LENGTH. The test is split into
    // groups of eight, so every entry shares one group compare and one
    // compare inside the group, instead of a 7-bit compare of its own.
    reg [7:0]  group_below;
    reg [7:0]  group_at;
    reg [7:0]  entry_below;
    reg [63:0] list_needed;
    integer    entry;

    // The constant index goes on the right of each compare, because the
    // -cmp2softlogic map of Yosys inverts the strictness of a compare whose
    // left operand is constant.
    always @(*) begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            group_below[entry] = length[6:3] > entry[3:0];
            group_at[entry]    = length[6:3] == entry[3:0];
            entry_below[entry] = length[2:0] > entry[2:0];
        end
        for (entry = 0; entry < 64; entry = entry + 1)
            list_needed[entry] = group_below[entry / 8] ||
                                 (group_at[entry / 8] && entry_below[entry % 8]);
    end

    wire list_complete = &(list_valid | ~list_needed);

    wire control_write  = write_now && bus_address == REPLAY_CONTROL;
    wire length_write   = write_now && bus_address == REPLAY_LENGTH;
    wire samples_write  = write_now && bus_address == REPLAY_SAMPLES;
    wire start_refused  = bus_write_data[0] && !run && !list_complete;
    wire length_refused = run || bus_write_data[6:0] == 7'd0 || bus_write_data[6:0] > 7'd64;

    always @(posedge clock)
        if (entry_taken)
            list[bus_address[5:0]] <= write_slot;

    assign replay_slot    = list[replay_index];
    assign replay_run     = run;
    assign replay_loop    = loop;
    assign replay_length  = length;
    assign replay_samples = samples;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            replay_first  <= 8'd1;
            replay_last   <= 8'd0;
            replay_filled <= 1'b0;
            list_valid    <= 64'd0;
            run           <= 1'b0;
            loop          <= 1'b0;
            length        <= 7'd1;
            samples       <= 13'd0;
            frames_sent   <= 16'd0;
            frames_torn   <= 8'd0;
        end else begin
            if (replay_taken) begin
                replay_first  <= new_replay_first;
                replay_last   <= new_replay_last;
                replay_filled <= new_replay_filled;
                list_valid    <= 64'd0;
            end else if (entry_taken)
                list_valid[bus_address[5:0]] <= 1'b1;

            if (control_write) begin
                run  <= bus_write_data[0] && !start_refused;
                loop <= bus_write_data[1];
            end else if (replay_end)
                run <= 1'b0;

            if (length_write && !length_refused)
                length <= bus_write_data[6:0];
            if (samples_write && !run)
                samples <= bus_write_data[12:0];

            if (replay_sent)
                frames_sent <= frames_sent + 16'd1;
            if (replay_torn)
                frames_torn <= frames_torn + 8'd1;
        end

    // ---- host DMA checks -------------------------------------------------------
    // A slot counts as held from the request of its holder, granted or not, so
    // a holder that waits for one DMA request is never passed by the next.

    reg       dma_active;
    reg [7:0] dma_slot;

    wire [16:0] dma_end = {1'b0, dma_check_offset} + {7'd0, dma_check_count_minus_one};

    // A ring slot is not held between the end of its copy and the start of
    // its solve, so a host write there could replace the matrix of a record
    // that is still to come. Writes into the ring are therefore refused.
    wire in_ring = ring_filled && dma_check_slot >= ring_first && dma_check_slot <= ring_last;

    wire [2:0] dma_causes;
    assign dma_causes[0] = dma_check_slot > LAST_SLOT;
    assign dma_causes[1] = dma_end >= SLOT_WORDS;
    assign dma_causes[2] = (copy_hold_request   && copy_hold_slot   == dma_check_slot) ||
                           (record_hold_request && record_hold_slot == dma_check_slot) ||
                           (replay_hold_request && replay_hold_slot == dma_check_slot) ||
                           (dma_check_write && in_ring);

    assign dma_reject = dma_causes != 3'd0;

    wire dma_taken = dma_check && !dma_reject;

    wire copy_blocked   = dma_active && dma_slot == copy_hold_slot;
    wire record_blocked = dma_active && dma_slot == record_hold_slot;
    wire replay_blocked = dma_active && dma_slot == replay_hold_slot;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            dma_active        <= 1'b0;
            dma_slot          <= 8'd0;
            copy_hold_grant   <= 1'b0;
            record_hold_grant <= 1'b0;
            replay_hold_grant <= 1'b0;
        end else begin
            if (dma_taken) begin
                dma_active <= 1'b1;
                dma_slot   <= dma_check_slot;
            end else if (dma_release)
                dma_active <= 1'b0;

            copy_hold_grant   <= copy_hold_request   && (copy_hold_grant   || !copy_blocked);
            record_hold_grant <= record_hold_request && (record_hold_grant || !record_blocked);
            replay_hold_grant <= replay_hold_request && (replay_hold_grant || !replay_blocked);
        end

    // ---- status flags ----------------------------------------------------------
    // A write of 1 clears a flag, and a rejection in the same cycle wins.

    reg [1:0] region_status;
    reg [2:0] dma_status;

    wire region_refused = (ring_write && ring_refused) || (replay_write && replay_refused);
    wire list_refused   = (write_list && entry_refused) ||
                          (control_write && start_refused) ||
                          (length_write && length_refused) ||
                          (samples_write && run);

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            region_status <= 2'd0;
            dma_status    <= 3'd0;
        end else begin
            if (write_now && bus_address == REGION_STATUS)
                region_status <= region_status & ~bus_write_data[1:0];
            if (region_refused)
                region_status[0] <= 1'b1;
            if (list_refused)
                region_status[1] <= 1'b1;

            if (dma_check && dma_reject)
                dma_status <= dma_status | dma_causes;
            else if (write_now && bus_address == DMA_STATUS)
                dma_status <= dma_status & ~bus_write_data[2:0];
        end

    // ---- register reads ------------------------------------------------------

    wire [7:0] list_read = list[bus_address[5:0]];

    always @(*)
        if (bus_address[7:6] == 2'b01)
            bus_read_data = {24'd0, list_read};
        else
            case (bus_address)
            TRACE_FIRST:    bus_read_data = {24'd0, ring_first};
            TRACE_LAST:     bus_read_data = {24'd0, ring_last};
            TRACE_NEXT:     bus_read_data = {24'd0, ring_next};
            TRACE_RECORDS:  bus_read_data = record_count;
            TRACE_WRAPS:    bus_read_data = wrap_count;
            TRACE_SKIPPED:  bus_read_data = skip_count;
            REPLAY_FIRST:   bus_read_data = {24'd0, replay_first};
            REPLAY_LAST:    bus_read_data = {24'd0, replay_last};
            REPLAY_CONTROL: bus_read_data = {30'd0, loop, run};
            REPLAY_LENGTH:  bus_read_data = {25'd0, length};
            REPLAY_SAMPLES: bus_read_data = {19'd0, samples};
            REPLAY_STATUS:  bus_read_data = {frames_sent, frames_torn, 2'd0, replay_index};
            REGION_STATUS:  bus_read_data = {30'd0, region_status};
            DMA_STATUS:     bus_read_data = {29'd0, dma_status};
            default:        bus_read_data = 32'd0;
            endcase

endmodule
