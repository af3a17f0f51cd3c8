// ============================================================================
// qrd_subsystem.v  QR solver subsystem top
// ============================================================================
module qrd_subsystem (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         test_enable,

    // ---- sample streams ----------------------------------------------------
    input  wire         link_valid,
    output wire         link_ready,
    input  wire [287:0] link_word,
    input  wire         replay_valid,
    output wire         replay_ready,
    input  wire [287:0] replay_word,

    // ---- weight stream -----------------------------------------------------
    output wire         weight_valid,
    input  wire         weight_ready,
    output wire [63:0]  weight_data,
    output wire         weight_sof,
    output wire         weight_eof,
    output wire         weight_traced,

    // ---- trace -------------------------------------------------------------
    output wire         capture_free,
    output wire         replay_selected,
    output wire         trace_valid,
    input  wire         trace_ready,
    output wire [2:0]   trace_tag,
    output wire [63:0]  trace_data,
    input  wire         trace_copy_allow,

    // ---- register bus ------------------------------------------------------
    output wire         register_clock,
    output wire         register_enable,
    input  wire         bus_valid,
    input  wire         bus_write,
    input  wire [15:0]  bus_address,
    input  wire [31:0]  bus_write_data,
    output wire         bus_ready,
    output wire [31:0]  bus_read_data
);

    // ---- register clock ----------------------------------------------------
    register_clock_divider divider (
        .clock           (clock),
        .reset_n         (reset_n),
        .register_clock  (register_clock),
        .register_enable (register_enable)
    );

    // ---- registers ---------------------------------------------------------
    wire         capture_enable;
    wire         source_select;
    wire         trace_enable;
    wire [8:0]   size_rows;
    wire [5:0]   size_columns;
    wire [3:0]   size_references;
    wire [5:0]   threshold;
    wire         reference_write;
    wire [3:0]   reference_column;
    wire [7:0]   reference_row;
    wire [31:0]  reference_data;
    wire         reference_commit;
    wire         reference_rejected;
    wire         reference_swap_pending;
    wire [4:0]   column_corrected_events;
    wire [4:0]   column_uncorrectable_events;
    wire         store_corrected;
    wire         store_uncorrectable;
    wire         column_inject_armed;
    wire         store_inject_armed;
    wire [6:0]   inject_bit_a;
    wire [6:0]   inject_bit_b;
    wire         inject_flip_a;
    wire         inject_flip_b;
    wire         column_inject_done;
    wire         store_inject_done;
    wire [15:0]  ecc_corrected_count;
    wire [15:0]  ecc_failed_count;
    wire [1:0]   dropped_frames;
    wire         torn_frame;
    wire [15:0]  drop_count;
    wire [15:0]  tear_count;
    wire         engine_busy;
    wire         engine_solved;
    wire [15:0]  last_sequence;
    wire [31:0]  last_deficient;
    wire [31:0]  last_overflow;
    wire         last_invalid;
    wire         last_source;
    wire [31:0]  last_cycles;
    wire [2:0]   buffer0_state;
    wire [2:0]   buffer1_state;

    register_block registers (
        .clock                       (clock),
        .reset_n                     (reset_n),
        .register_clock              (register_clock),
        .register_enable             (register_enable),
        .bus_valid                   (bus_valid),
        .bus_write                   (bus_write),
        .bus_address                 (bus_address),
        .bus_write_data              (bus_write_data),
        .bus_ready                   (bus_ready),
        .bus_read_data               (bus_read_data),
        .capture_enable              (capture_enable),
        .source_select               (source_select),
        .trace_enable                (trace_enable),
        .size_rows                   (size_rows),
        .size_columns                (size_columns),
        .size_references             (size_references),
        .threshold                   (threshold),
        .reference_write             (reference_write),
        .reference_column            (reference_column),
        .reference_row               (reference_row),
        .reference_data              (reference_data),
        .reference_commit            (reference_commit),
        .reference_rejected          (reference_rejected),
        .reference_swap_pending      (reference_swap_pending),
        .column_corrected_events     (column_corrected_events),
        .column_uncorrectable_events (column_uncorrectable_events),
        .store_corrected             (store_corrected),
        .store_uncorrectable         (store_uncorrectable),
        .column_inject_armed         (column_inject_armed),
        .store_inject_armed          (store_inject_armed),
        .inject_bit_a                (inject_bit_a),
        .inject_bit_b                (inject_bit_b),
        .inject_flip_a               (inject_flip_a),
        .inject_flip_b               (inject_flip_b),
        .column_inject_done          (column_inject_done),
        .store_inject_done           (store_inject_done),
        .ecc_corrected_count         (ecc_corrected_count),
        .ecc_failed_count            (ecc_failed_count),
        .dropped_frames              (dropped_frames),
        .torn_frame                  (torn_frame),
        .drop_count                  (drop_count),
        .tear_count                  (tear_count),
        .engine_busy                 (engine_busy),
        .engine_solved               (engine_solved),
        .last_sequence               (last_sequence),
        .last_deficient              (last_deficient),
        .last_overflow               (last_overflow),
        .last_invalid                (last_invalid),
        .last_source                 (last_source),
        .last_cycles                 (last_cycles),
        .buffer0_state               (buffer0_state),
        .buffer1_state               (buffer1_state)
    );

    // ---- reference store ---------------------------------------------------
    wire         appending;
    wire         reference_read_enable;
    wire [3:0]   reference_read_column;
    wire [4:0]   reference_read_group;
    wire [255:0] reference_read_data;
    wire [7:0]   reference_set;

    reference_store references (
        .clock         (clock),
        .reset_n       (reset_n),
        .host_write    (reference_write),
        .host_column   (reference_column),
        .host_row      (reference_row),
        .host_data     (reference_data),
        .host_commit   (reference_commit),
        .host_rejected (reference_rejected),
        .swap_pending  (reference_swap_pending),
        .reference_set (reference_set),
        .appending     (appending),
        .read_enable   (reference_read_enable),
        .read_column   (reference_read_column),
        .read_group    (reference_read_group),
        .read_data     (reference_read_data)
    );

    // ---- capture writer ----------------------------------------------------
    wire         buffer_free;
    wire         capture_buffer;
    wire         capture_start;
    wire         capture_abort;
    wire         capture_done;
    wire         capture_idle;
    wire         capture_record;
    wire [7:0]   capture_slot;
    wire [8:0]   capture_rows;
    wire [5:0]   capture_columns;
    wire [3:0]   capture_references;
    wire [5:0]   capture_threshold;
    wire [543:0] capture_scales;
    wire [15:0]  capture_sequence;
    wire         capture_source;
    wire         capture_trace;
    wire [7:0]   capture_reference_set;
    wire [7:0]   capture_write_enable;
    wire [87:0]  capture_write_address;
    wire         capture_write_buffer;
    wire [511:0] capture_write_data;

    capture_writer writer (
        .clock                    (clock),
        .reset_n                  (reset_n),
        .link_valid               (link_valid),
        .link_ready               (link_ready),
        .link_word                (link_word),
        .replay_valid             (replay_valid),
        .replay_ready             (replay_ready),
        .replay_word              (replay_word),
        .capture_enable           (capture_enable),
        .source_select            (source_select),
        .trace_enable             (trace_enable),
        .size_rows                (size_rows),
        .size_columns             (size_columns),
        .size_references          (size_references),
        .threshold                (threshold),
        .buffer_free              (buffer_free),
        .capture_buffer           (capture_buffer),
        .capture_start            (capture_start),
        .capture_abort            (capture_abort),
        .capture_done             (capture_done),
        .capture_idle             (capture_idle),
        .descriptor_rows          (capture_rows),
        .descriptor_columns       (capture_columns),
        .descriptor_references    (capture_references),
        .descriptor_threshold     (capture_threshold),
        .descriptor_scales        (capture_scales),
        .descriptor_sequence      (capture_sequence),
        .descriptor_source        (capture_source),
        .descriptor_trace         (capture_trace),
        .descriptor_record        (capture_record),
        .descriptor_slot          (capture_slot),
        .descriptor_reference_set (capture_reference_set),
        .write_enable             (capture_write_enable),
        .write_address            (capture_write_address),
        .write_buffer             (capture_write_buffer),
        .write_data               (capture_write_data),
        .appending                (appending),
        .reference_read_enable    (reference_read_enable),
        .reference_read_column    (reference_read_column),
        .reference_read_group     (reference_read_group),
        .reference_read_data      (reference_read_data),
        .reference_set            (reference_set),
        .dropped_frames           (dropped_frames),
        .torn_frame               (torn_frame)
    );

    assign capture_free    = buffer_free && capture_idle;
    assign replay_selected = source_select;

    // ---- buffer hand-off ---------------------------------------------------
    wire         copy_buffer;
    wire         copy_start;
    wire         copy_done;
    wire         engine_start;
    wire         engine_buffer;
    wire [8:0]   engine_rows;
    wire [5:0]   engine_columns;
    wire [3:0]   engine_references;
    wire [5:0]   engine_threshold;
    wire [543:0] engine_scales;
    wire [15:0]  engine_sequence;
    wire         engine_source;
    wire         engine_copied;
    wire         engine_record;
    wire [7:0]   engine_slot;
    wire         engine_release;
    wire         record_pending;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]   engine_reference_set;
    /* verilator lint_on UNUSEDSIGNAL */

    buffer_control control (
        .clock                 (clock),
        .reset_n               (reset_n),
        .capture_free          (buffer_free),
        .capture_buffer        (capture_buffer),
        .capture_start         (capture_start),
        .capture_abort         (capture_abort),
        .capture_done          (capture_done),
        .capture_trace         (capture_trace),
        .capture_rows          (capture_rows),
        .capture_columns       (capture_columns),
        .capture_references    (capture_references),
        .capture_threshold     (capture_threshold),
        .capture_scales        (capture_scales),
        .capture_sequence      (capture_sequence),
        .capture_source        (capture_source),
        .capture_reference_set (capture_reference_set),
        .capture_record        (capture_record),
        .capture_slot          (capture_slot),
        .copy_start            (copy_start),
        .copy_buffer           (copy_buffer),
        .copy_done             (copy_done),
        .engine_start          (engine_start),
        .engine_buffer         (engine_buffer),
        .engine_rows           (engine_rows),
        .engine_columns        (engine_columns),
        .engine_references     (engine_references),
        .engine_threshold      (engine_threshold),
        .engine_scales         (engine_scales),
        .engine_sequence       (engine_sequence),
        .engine_source         (engine_source),
        .engine_reference_set  (engine_reference_set),
        .engine_copied         (engine_copied),
        .engine_record         (engine_record),
        .engine_slot           (engine_slot),
        .engine_release        (engine_release),
        .engine_busy           (engine_busy || record_pending),
        .buffer0_state         (buffer0_state),
        .buffer1_state         (buffer1_state)
    );

    // ---- trace copier ------------------------------------------------------
    wire         trace_read_enable;
    wire [10:0]  trace_read_address;
    wire [7:0]   trace_read_banks;
    wire [511:0] trace_read_data;
    wire         record_valid;
    wire         record_ready;
    wire         record_start;
    wire [63:0]  record_data;

    trace_copier copier (
        .clock              (clock),
        .reset_n            (reset_n),
        .capture_done       (capture_done),
        .capture_buffer     (capture_buffer),
        .capture_rows       (capture_rows),
        .capture_columns    (capture_columns),
        .capture_references (capture_references),
        .capture_sequence   (capture_sequence),
        .capture_source     (capture_source),
        .copy_start         (copy_start),
        .copy_buffer        (copy_buffer),
        .copy_done          (copy_done),
        .read_enable        (trace_read_enable),
        .read_address       (trace_read_address),
        .read_banks         (trace_read_banks),
        .read_data          (trace_read_data),
        .record_valid       (record_valid),
        .record_ready       (record_ready),
        .record_start       (record_start),
        .record_data        (record_data),
        .trace_valid        (trace_valid),
        .trace_ready        (trace_ready),
        .trace_tag          (trace_tag),
        .trace_data         (trace_data),
        .trace_copy_allow   (trace_copy_allow)
    );

    // ---- column memory -----------------------------------------------------
    wire         column_read_enable;
    wire [10:0]  column_read_address;
    wire [2:0]   column_read_rotation;
    wire [511:0] column_read_data;
    wire [7:0]   column_read_uncorrectable;
    wire         column_write_enable;
    wire [10:0]  column_write_address;
    wire [2:0]   column_write_rotation;
    wire [511:0] column_write_data;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]   trace_read_uncorrectable;
    /* verilator lint_on UNUSEDSIGNAL */

    column_memory memory (
        .clock                    (clock),
        .reset_n                  (reset_n),
        .engine_buffer            (engine_buffer),
        .engine_rows              (engine_rows),
        .capture_buffer           (capture_write_buffer),
        .trace_buffer             (copy_buffer),
        .read_enable              (column_read_enable),
        .read_address             (column_read_address),
        .read_rotation            (column_read_rotation),
        .read_data                (column_read_data),
        .read_uncorrectable       (column_read_uncorrectable),
        .write_enable             (column_write_enable),
        .write_address            (column_write_address),
        .write_rotation           (column_write_rotation),
        .write_data               (column_write_data),
        .capture_write_enable     (capture_write_enable),
        .capture_write_address    (capture_write_address),
        .capture_write_data       (capture_write_data),
        .trace_read_enable        (trace_read_enable),
        .trace_read_address       (trace_read_address),
        .trace_read_banks         (trace_read_banks),
        .trace_read_data          (trace_read_data),
        .trace_read_uncorrectable (trace_read_uncorrectable),
        .inject_armed             (column_inject_armed),
        .inject_bit_a             (inject_bit_a),
        .inject_bit_b             (inject_bit_b),
        .inject_flip_a            (inject_flip_a),
        .inject_flip_b            (inject_flip_b),
        .inject_done              (column_inject_done),
        .corrected_events         (column_corrected_events),
        .uncorrectable_events     (column_uncorrectable_events)
    );

    // ---- engine ------------------------------------------------------------
    qrd_engine engine (
        .clock                     (clock),
        .reset_n                   (reset_n),
        .test_enable               (test_enable),
        .engine_start              (engine_start),
        .engine_buffer             (engine_buffer),
        .descriptor_rows           (engine_rows),
        .descriptor_antennas       (engine_columns),
        .descriptor_references     (engine_references),
        .descriptor_threshold      (engine_threshold),
        .descriptor_scale          (engine_scales),
        .descriptor_sequence       (engine_sequence),
        .descriptor_source         (engine_source),
        .descriptor_record         (engine_record),
        .descriptor_copied         (engine_copied),
        .descriptor_slot           (engine_slot),
        .engine_release            (engine_release),
        .engine_busy               (engine_busy),
        .column_read_enable        (column_read_enable),
        .column_read_address       (column_read_address),
        .column_read_rotation      (column_read_rotation),
        .column_read_data          (column_read_data),
        .column_read_uncorrectable (column_read_uncorrectable),
        .column_write_enable       (column_write_enable),
        .column_write_address      (column_write_address),
        .column_write_rotation     (column_write_rotation),
        .column_write_data         (column_write_data),
        .weight_valid              (weight_valid),
        .weight_ready              (weight_ready),
        .weight_data               (weight_data),
        .weight_sof                (weight_sof),
        .weight_eof                (weight_eof),
        .weight_traced             (weight_traced),
        .record_valid              (record_valid),
        .record_ready              (record_ready),
        .record_start              (record_start),
        .record_data               (record_data),
        .record_pending            (record_pending),
        .drop_count                (drop_count),
        .tear_count                (tear_count),
        .ecc_corrected_count       (ecc_corrected_count),
        .ecc_failed_count          (ecc_failed_count),
        .solved                    (engine_solved),
        .last_sequence             (last_sequence),
        .last_deficient            (last_deficient),
        .last_overflow             (last_overflow),
        .last_invalid              (last_invalid),
        .last_source               (last_source),
        .last_cycles               (last_cycles),
        .r_store_corrected         (store_corrected),
        .r_store_uncorrectable     (store_uncorrectable),
        .r_store_inject_armed      (store_inject_armed),
        .r_store_inject_bit_a      (inject_bit_a),
        .r_store_inject_bit_b      (inject_bit_b),
        .r_store_inject_flip_a     (inject_flip_a),
        .r_store_inject_flip_b     (inject_flip_b),
        .r_store_inject_done       (store_inject_done)
    );

endmodule
