// ============================================================================
// capture_writer.v  sample frames and reference columns into a column buffer
// ============================================================================
module capture_writer (
    input  wire         clock,
    input  wire         reset_n,

    // ---- sample streams ----------------------------------------------------
    input  wire         link_valid,
    output wire         link_ready,
    input  wire [287:0] link_word,
    input  wire         replay_valid,
    output wire         replay_ready,
    input  wire [287:0] replay_word,

    // ---- registers ---------------------------------------------------------
    input  wire         capture_enable,
    input  wire         source_select,
    input  wire         trace_enable,
    input  wire [8:0]   size_rows,
    input  wire [5:0]   size_columns,
    input  wire [3:0]   size_references,
    input  wire [5:0]   threshold,

    // ---- buffer control ----------------------------------------------------
    input  wire         buffer_free,
    input  wire         capture_buffer,
    output wire         capture_start,
    output wire         capture_abort,
    output wire         capture_done,
    output wire         capture_idle,

    // ---- descriptor of the matrix in capture -------------------------------
    output reg  [8:0]   descriptor_rows,
    output reg  [5:0]   descriptor_columns,
    output reg  [3:0]   descriptor_references,
    output reg  [5:0]   descriptor_threshold,
    output reg  [543:0] descriptor_scales,
    output reg  [15:0]  descriptor_sequence,
    output reg          descriptor_source,
    output reg          descriptor_trace,
    output reg          descriptor_record,
    output reg  [7:0]   descriptor_slot,
    output reg  [7:0]   descriptor_reference_set,

    // ---- column memory, bank order -----------------------------------------
    output reg  [7:0]   write_enable,
    output reg  [87:0]  write_address,
    output reg          write_buffer,
    output wire [511:0] write_data,

    // ---- reference store ---------------------------------------------------
    output wire         appending,
    output wire         reference_read_enable,
    output wire [3:0]   reference_read_column,
    output wire [4:0]   reference_read_group,
    input  wire [255:0] reference_read_data,
    input  wire [7:0]   reference_set,

    // ---- events ------------------------------------------------------------
    output reg  [1:0]   dropped_frames,
    output reg          torn_frame
);

    localparam [1:0] IDLE      = 2'd0,
                     TAKING    = 2'd1,
                     REFERENCE = 2'd2,
                     DRAIN     = 2'd3;

    localparam SOF   = 260,
               EOF   = 261,
               ABORT = 262,
               SLOT  = 263;

    integer bank;
    integer slot;
    integer group_slot;
    integer column;

    // ---- int16 to binary32 -------------------------------------------------
    // A sample is split into sign and magnitude once, ahead of the rotator,
    // and both the conversion and the column scale take the magnitude.
    function [16:0] sign_magnitude;
        input [15:0] value;
        sign_magnitude = {value[15], value[15] ? 16'd0 - value : value};
    endfunction

    function [7:0] exponent;
        input [3:0] shift;
        exponent = shift == 4'd15 ? 8'd127 : {4'b1000, 4'd14 - shift};
    endfunction

    function [31:0] to_binary32;
        input [16:0] value;
        reg   [15:0] normal;
        reg   [3:0]  shift;
        begin
            normal   = value[15:0];
            shift[3] = normal[15:8] == 8'd0;
            if (shift[3])
                normal = {normal[7:0], 8'd0};
            shift[2] = normal[15:12] == 4'd0;
            if (shift[2])
                normal = {normal[11:0], 4'd0};
            shift[1] = normal[15:14] == 2'd0;
            if (shift[1])
                normal = {normal[13:0], 2'd0};
            shift[0] = !normal[15];
            if (shift[0])
                normal = {normal[14:0], 1'b0};
            if (normal[15])
                to_binary32 = {value[16], exponent(shift), normal[14:0], 8'd0};
            else
                to_binary32 = 32'd0;
        end
    endfunction

    // ---- rotators ----------------------------------------------------------
    // Element i moves to position i + amount mod 8, in three shared stages.
    function [271:0] rotate_samples;
        input [271:0] lanes;
        input [2:0]   amount;
        reg   [271:0] stage;
        begin
            stage = lanes;
            if (amount[0])
                stage = {stage[237:0], stage[271:238]};
            if (amount[1])
                stage = {stage[203:0], stage[271:204]};
            if (amount[2])
                stage = {stage[135:0], stage[271:136]};
            rotate_samples = stage;
        end
    endfunction

    function [135:0] rotate_scales;
        input [135:0] scales;
        input [2:0]   amount;
        reg   [135:0] stage;
        begin
            stage = scales;
            if (amount[0])
                stage = {stage[118:0], stage[135:119]};
            if (amount[1])
                stage = {stage[101:0], stage[135:102]};
            if (amount[2])
                stage = {stage[67:0], stage[135:68]};
            rotate_scales = stage;
        end
    endfunction

    function [16:0] sample_scale;
        input [15:0] in_phase;
        input [15:0] quadrature;
        sample_scale = {1'b0, in_phase > quadrature ? in_phase : quadrature};
    endfunction

    // ---- source selection --------------------------------------------------
    // Running holds both inputs off until the first cycle after reset.
    reg [1:0] state;
    reg       source;
    reg       running;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            running <= 1'b0;
        else
            running <= 1'b1;

    wire         selected_valid = running && (source ? replay_valid : link_valid);
    wire [287:0] selected_word  = source ? replay_word : link_word;
    wire         other_valid    = running && (source ? link_valid : replay_valid);
    wire [287:0] other_word     = source ? link_word : replay_word;

    // ---- frame position ----------------------------------------------------
    // The start word is taken in the cycle that starts the capture, so a hold
    // that flushes an offered start word leaves the writer idle. Its samples
    // wait in the segment stage and its count and end flag here, because
    // words of fewer than eight columns take several cycles.
    reg [7:0] row;
    reg [5:0] column_index;
    reg [2:0] offset;
    reg       first_word;
    reg [2:0] first_count;
    reg       first_eof;

    wire word_sof   = selected_word[SOF];
    wire word_eof   = first_word ? first_eof : selected_word[EOF];
    wire word_abort = selected_word[ABORT];
    wire [3:0] word_count = {1'b0, first_word ? first_count : selected_word[258:256]} + 4'd1;

    wire [3:0] word_remaining = word_count - {1'b0, offset};
    wire [5:0] row_remaining  = descriptor_columns - column_index;
    wire [3:0] length         = row_remaining < {2'd0, word_remaining} ?
                                row_remaining[3:0] : word_remaining;
    wire [5:0] next_column    = column_index + {2'd0, length};
    wire       row_done       = next_column == descriptor_columns;
    wire       frame_done     = row_done && {1'b0, row} + 9'd1 == descriptor_rows;
    wire       word_done      = {1'b0, offset} + length == word_count;

    // ---- word decisions ----------------------------------------------------
    wire idle_word    = state == IDLE && selected_valid;
    wire start        = idle_word && word_sof && capture_enable && buffer_free;
    wire drop         = idle_word && word_sof && !start;
    wire taking_word  = state == TAKING && (first_word || selected_valid);
    wire restart      = taking_word && word_sof && !first_word;
    wire aborted      = taking_word && word_abort && !first_word;
    wire segment      = taking_word && !restart && !aborted;
    wire short_frame  = segment && word_done && word_eof && !frame_done;

    // A replayed frame must end on its m x n-th sample. A link frame may run
    // on, and the samples past m x n are ignored.
    wire long_frame   = segment && frame_done && source && !(word_done && word_eof);

    wire selected_pop = idle_word || aborted ||
                        (segment && !first_word && (word_done || frame_done));

    assign link_ready   = source ? running : selected_pop;
    assign replay_ready = source ? selected_pop : running;

    wire other_sof = other_valid && other_word[SOF];

    assign capture_start = start;
    assign capture_abort = restart || aborted || short_frame || long_frame;

    // ---- control -----------------------------------------------------------
    reg [3:0] reference_column;
    reg [4:0] reference_group;
    reg [1:0]  drain_count;
    reg [15:0] frames_seen;

    wire [5:0] groups          = (descriptor_rows[8:3] + {5'd0, descriptor_rows[2:0] != 3'd0});
    wire       last_group      = {1'b0, reference_group} + 6'd1 == groups;
    wire       last_reference  = last_group && reference_column + 4'd1 == descriptor_references;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            state               <= IDLE;
            source              <= 1'b0;
            row                 <= 8'd0;
            column_index        <= 6'd0;
            offset              <= 3'd0;
            first_word          <= 1'b0;
            first_count         <= 3'd0;
            first_eof           <= 1'b0;
            reference_column    <= 4'd0;
            reference_group     <= 5'd0;
            drain_count         <= 2'd0;
            frames_seen         <= 16'd0;
            dropped_frames      <= 2'd0;
            torn_frame          <= 1'b0;
        end else begin
            dropped_frames <= {1'b0, drop} + {1'b0, other_sof};
            torn_frame     <= capture_abort;
            frames_seen    <= frames_seen + {15'd0, idle_word && word_sof} + {15'd0, other_sof};

            case (state)
                IDLE:
                    if (start) begin
                        state        <= TAKING;
                        row          <= 8'd0;
                        column_index <= 6'd0;
                        offset       <= 3'd0;
                        first_word   <= 1'b1;
                        first_count  <= selected_word[258:256];
                        first_eof    <= selected_word[EOF];
                    end else begin
                        source <= source_select;
                    end

                TAKING:
                    if (capture_abort) begin
                        state <= IDLE;
                    end else if (segment) begin
                        column_index <= row_done ? 6'd0 : next_column;
                        row          <= row + {7'd0, row_done};
                        offset       <= word_done ? 3'd0 : offset + length[2:0];
                        if (word_done || frame_done)
                            first_word <= 1'b0;
                        if (frame_done) begin
                            state            <= REFERENCE;
                            reference_column <= 4'd0;
                            reference_group  <= 5'd0;
                        end
                    end

                REFERENCE:
                    if (last_reference) begin
                        state       <= DRAIN;
                        drain_count <= 2'd3;
                    end else if (last_group) begin
                        reference_column <= reference_column + 4'd1;
                        reference_group  <= 5'd0;
                    end else begin
                        reference_group <= reference_group + 5'd1;
                    end

                default:
                    if (drain_count == 2'd0)
                        state <= IDLE;
                    else
                        drain_count <= drain_count - 2'd1;
            endcase
        end

    assign capture_done = state == DRAIN && drain_count == 2'd0;
    assign capture_idle = state == IDLE;

    // ---- descriptor --------------------------------------------------------
    // Frames are numbered at their start of frame, the selected input's
    // first when both inputs bring one in the same cycle.
    always @(posedge clock) begin
        if (start) begin
            descriptor_sequence   <= frames_seen;
            descriptor_rows       <= size_rows;
            descriptor_columns    <= size_columns;
            descriptor_references <= size_references;
            descriptor_threshold  <= threshold;
            descriptor_source     <= source;
            descriptor_trace      <= trace_enable && !source;
            descriptor_record     <= trace_enable;
            descriptor_slot       <= source ? selected_word[SLOT +: 8] : 8'd0;
        end
        if (state == REFERENCE && reference_column == 4'd0 && reference_group == 5'd0)
            descriptor_reference_set <= reference_set;
    end

    // ---- segment stage -----------------------------------------------------
    reg         segment_valid;
    reg [7:0]   segment_row;
    reg [5:0]   segment_column;
    reg [2:0]   segment_offset;
    reg [3:0]   segment_length;
    reg [255:0] segment_samples;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            segment_valid <= 1'b0;
        else
            segment_valid <= segment;

    always @(posedge clock) begin
        if (segment) begin
            segment_row     <= row;
            segment_column  <= column_index;
            segment_offset  <= offset;
            segment_length  <= length;
        end
        if (start || (segment && !first_word && offset == 3'd0))
            segment_samples <= selected_word[255:0];
    end

    // ---- reference stage ---------------------------------------------------
    reg       reference_valid;
    reg [5:0] reference_target;
    reg [4:0] reference_target_group;

    assign appending             = state == REFERENCE;
    assign reference_read_enable = state == REFERENCE;
    assign reference_read_column = reference_column;
    assign reference_read_group  = reference_group;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            reference_valid <= 1'b0;
        else
            reference_valid <= state == REFERENCE;

    always @(posedge clock) begin
        reference_target       <= descriptor_columns + {2'd0, reference_column};
        reference_target_group <= reference_group;
    end

    // ---- bank writes -------------------------------------------------------
    // Element (k, c) goes to bank (k + c) mod 8 at address 32c + k / 8. A
    // segment lies in one row, so its samples fall in distinct banks and
    // bank b takes sample b - (k + c - offset) mod 8. A reference group
    // takes lane b - j mod 8 in the same way, so both share one rotator.
    // The rotated samples are registered before the conversion, because the
    // reference RAM output and the conversion do not fit in one cycle. The
    // magnitudes are formed ahead of the rotator, so the column scales use
    // them as well.
    reg [2:0]   element_offset;
    reg [5:0]   element_column;
    reg [7:0]   bank_enable;
    reg [87:0]  bank_address;
    reg [255:0] lane_sample;
    reg [271:0] lane_magnitude;
    reg [271:0] write_sample;

    wire [2:0] segment_rotation = segment_row[2:0] + segment_column[2:0] - segment_offset;
    wire [2:0] rotation         = reference_valid ? reference_target[2:0] : segment_rotation;

    always @(*)
        for (bank = 0; bank < 8; bank = bank + 1) begin
            element_offset = bank[2:0] - segment_row[2:0] - segment_column[2:0];
            element_column = segment_column + {3'd0, element_offset};
            if (reference_valid) begin
                bank_enable[bank]           = 1'b1;
                bank_address[11*bank +: 11] = {reference_target, reference_target_group};
                lane_sample[32*bank +: 32]  =
                    {1'b0, reference_target_group, bank[2:0]} < descriptor_rows ?
                    reference_read_data[32*bank +: 32] : 32'd0;
            end else begin
                bank_enable[bank]           = segment_valid &&
                                              {1'b0, element_offset} < segment_length;
                bank_address[11*bank +: 11] = {element_column, segment_row[7:3]};
                lane_sample[32*bank +: 32]  = segment_samples[32*bank +: 32];
            end
            lane_magnitude[34*bank +: 34] = {sign_magnitude(lane_sample[32*bank + 16 +: 16]),
                                             sign_magnitude(lane_sample[32*bank +: 16])};
        end

    wire [271:0] bank_sample = rotate_samples(lane_magnitude, rotation);

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            write_enable <= 8'd0;
        else
            write_enable <= bank_enable;

    // A write carries the buffer number of its issue cycle, because a tear
    // lets buffer control hand out another buffer while the torn frame's
    // last write is still in this pipeline. Segments and reference reads
    // both reach write_enable two cycles after issue.
    reg issue_buffer;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            issue_buffer <= 1'b0;
            write_buffer <= 1'b0;
        end else begin
            issue_buffer <= capture_buffer;
            write_buffer <= issue_buffer;
        end

    always @(posedge clock) begin
        write_address <= bank_address;
        write_sample  <= bank_sample;
    end

    genvar converter;
    generate
        for (converter = 0; converter < 8; converter = converter + 1) begin : conversion
            wire [33:0] sample = write_sample[34*converter +: 34];

            assign write_data[64*converter +: 64] = {to_binary32(sample[16:0]),
                                                     to_binary32(sample[33:17])};
        end
    endgenerate

    // ---- column scales -----------------------------------------------------
    // Slot z carries the segment's sample whose column is z mod 8, so the
    // sample scales are rotated by c - offset. The lane magnitudes are the
    // segment's own whenever a slot is valid. The lane scales are registered
    // before the rotation and the compare, which is one cycle behind the
    // bank writes, because the magnitudes already take most of the segment
    // cycle. Each slot compares against the one column of its own residue
    // that it updates. The scales land one edge after the bank writes, and
    // a capture start may come in the cycle after a torn frame's last
    // segment. The start therefore clears the scales, drops the slots of the
    // segment in the segment stage and wins over an update in its own cycle,
    // so no segment issued before a start updates that capture.
    reg [135:0] lane_scale;
    reg [2:0]   scale_rotation;
    reg [1:0]   slot_group  [0:7];
    reg [7:0]   slot_valid;
    reg [135:0] sample_scales;
    reg [7:0]   next_slot_valid;
    reg [15:0]  next_slot_group;
    reg [2:0]   slot_offset;

    always @(*)
        for (slot = 0; slot < 8; slot = slot + 1) begin
            sample_scales[17*slot +: 17] = sample_scale(lane_magnitude[34*slot +: 16],
                                                         lane_magnitude[34*slot + 17 +: 16]);
            slot_offset                  = slot[2:0] - segment_column[2:0];
            next_slot_valid[slot]        = segment_valid && {1'b0, slot_offset} < segment_length;
            // The FPGA synthesis inverts the strictness of a compare with a
            // constant left operand, so the slot index goes on the right.
            next_slot_group[2*slot +: 2] = segment_column[4:3] +
                                           {1'b0, segment_column[2:0] > slot[2:0]};
        end

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            slot_valid <= 8'd0;
        else
            slot_valid <= start ? 8'd0 : next_slot_valid;

    always @(posedge clock) begin
        lane_scale     <= sample_scales;
        scale_rotation <= segment_column[2:0] - segment_offset;
        for (group_slot = 0; group_slot < 8; group_slot = group_slot + 1)
            slot_group[group_slot] <= next_slot_group[2*group_slot +: 2];
    end

    wire [135:0] slot_scales = rotate_scales(lane_scale, scale_rotation);
    wire [16:0]  slot_scale [0:7];

    genvar scale;
    generate
        for (scale = 0; scale < 8; scale = scale + 1) begin : slots
            assign slot_scale[scale] = slot_scales[17*scale +: 17];
        end
    endgenerate

    reg [16:0] column_scale;
    reg [7:0]  slot_larger;

    always @(*)
        for (slot = 0; slot < 8; slot = slot + 1) begin
            case (slot_group[slot])
                2'd0:    column_scale = descriptor_scales[17*slot +: 17];
                2'd1:    column_scale = descriptor_scales[17*(slot + 8) +: 17];
                2'd2:    column_scale = descriptor_scales[17*(slot + 16) +: 17];
                default: column_scale = descriptor_scales[17*(slot + 24) +: 17];
            endcase
            slot_larger[slot] = slot_valid[slot] && slot_scale[slot] > column_scale;
        end

    always @(posedge clock)
        for (column = 0; column < 32; column = column + 1)
            if (start)
                descriptor_scales[17*column +: 17] <= 17'd0;
            else if (slot_larger[column % 8] && slot_group[column % 8] == column[4:3])
                descriptor_scales[17*column +: 17] <= slot_scale[column % 8];

endmodule
