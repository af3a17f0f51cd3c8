// ============================================================================
// subsystem_probe.v  qrd_subsystem with column SRAM write ports brought out
// ============================================================================
module subsystem_probe (
    input  wire          clock,
    input  wire          reset_n,
    input  wire          test_enable,

    // ---- subsystem ports ---------------------------------------------------
    input  wire          link_valid,
    output wire          link_ready,
    input  wire [287:0]  link_word,
    input  wire          replay_valid,
    output wire          replay_ready,
    input  wire [287:0]  replay_word,
    output wire          weight_valid,
    input  wire          weight_ready,
    output wire [63:0]   weight_data,
    output wire          weight_sof,
    output wire          weight_eof,
    output wire          weight_traced,
    output wire          capture_free,
    output wire          replay_selected,
    output wire          trace_valid,
    input  wire          trace_ready,
    output wire [2:0]    trace_tag,
    output wire [63:0]   trace_data,
    input  wire          trace_copy_allow,
    output wire          register_clock,
    output wire          register_enable,
    input  wire          bus_valid,
    input  wire          bus_write,
    input  wire [15:0]   bus_address,
    input  wire [31:0]   bus_write_data,
    output wire          bus_ready,
    output wire [31:0]   bus_read_data,

    // ---- probes, SRAM index 2 x bank + buffer ------------------------------
    output wire          probe_engine_release,
    output wire          probe_solve_held,
    output wire [2:0]    probe_buffer0_state,
    output wire [2:0]    probe_buffer1_state,
    output wire [15:0]   probe_write_enable,
    output wire [175:0]  probe_write_address,
    output wire [1151:0] probe_write_data
);

    qrd_subsystem dut (
        .clock           (clock),
        .reset_n         (reset_n),
        .test_enable     (test_enable),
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

    // ---- hand-off ----------------------------------------------------------
    assign probe_engine_release = dut.engine_release;

    // A READY buffer that waits only for the R rows of the previous solve.
    assign probe_solve_held = dut.record_pending && !dut.engine_busy &&
                              (dut.buffer0_state == 3'd4 || dut.buffer1_state == 3'd4);
    assign probe_buffer0_state  = dut.buffer0_state;
    assign probe_buffer1_state  = dut.buffer1_state;

    // ---- SRAM write ports --------------------------------------------------
    // Taken at the SRAM cells, after the buffer steering and the error
    // inject, so whatever path a write takes its landing place is seen.
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : taps
            assign probe_write_enable[2*bank]             = dut.memory.banks[bank].bank.buffers[0].ram.write_enable;
            assign probe_write_enable[2*bank+1]           = dut.memory.banks[bank].bank.buffers[1].ram.write_enable;
            assign probe_write_address[22*bank +: 11]     = dut.memory.banks[bank].bank.buffers[0].ram.write_address;
            assign probe_write_address[22*bank+11 +: 11]  = dut.memory.banks[bank].bank.buffers[1].ram.write_address;
            assign probe_write_data[144*bank +: 72]       = dut.memory.banks[bank].bank.buffers[0].ram.write_data;
            assign probe_write_data[144*bank+72 +: 72]    = dut.memory.banks[bank].bank.buffers[1].ram.write_data;
        end
    endgenerate

endmodule
