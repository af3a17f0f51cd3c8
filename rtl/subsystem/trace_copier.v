// ============================================================================
// trace_copier.v  capture buffer copy and R rows onto the trace port
// ============================================================================
module trace_copier (
    input  wire         clock,
    input  wire         reset_n,

    // ---- captured matrix, latched per buffer -------------------------------
    input  wire         capture_done,
    input  wire         capture_buffer,
    input  wire [8:0]   capture_rows,
    input  wire [5:0]   capture_columns,
    input  wire [3:0]   capture_references,
    input  wire [15:0]  capture_sequence,
    input  wire         capture_source,

    // ---- buffer control ----------------------------------------------------
    input  wire         copy_start,
    input  wire         copy_buffer,
    output reg          copy_done,

    // ---- column memory trace read ------------------------------------------
    output wire         read_enable,
    output wire [10:0]  read_address,
    output wire [7:0]   read_banks,
    input  wire [511:0] read_data,

    // ---- R rows from the engine --------------------------------------------
    input  wire         record_valid,
    output wire         record_ready,
    input  wire         record_start,
    input  wire [63:0]  record_data,

    // ---- trace port --------------------------------------------------------
    output reg          trace_valid,
    input  wire         trace_ready,
    output reg  [2:0]   trace_tag,
    output reg  [63:0]  trace_data,
    input  wire         trace_copy_allow
);

    localparam [2:0] TAG_COPY_START  = 3'd0,
                     TAG_SAMPLES     = 3'd1,
                     TAG_COPY_END    = 3'd2,
                     TAG_SOLVE_START = 3'd3,
                     TAG_R_ENTRY     = 3'd4;

    localparam [1:0] IDLE    = 2'd0,
                     HEADER  = 2'd1,
                     SAMPLES = 2'd2,
                     TRAILER = 2'd3;

    // Reads in flight (column memory and select, four cycles) count against
    // the queue, because read data cannot wait.
    localparam QUEUE_DEPTH = 8;

    // ---- binary32 to int16 -------------------------------------------------
    // Captured values are integers of magnitude 32,768 or less, so the
    // exponent lies in 127 to 142 and the conversion is exact. Any other
    // exponent can only come from an uncorrectable word and gives 0.
    function [15:0] to_int16;
        input [31:8] value;
        reg   [3:0]  shift;
        reg   [15:0] magnitude;
        begin
            shift = 4'd14 - value[26:23];
            if (value[30:23] < 8'd127 || value[30:23] > 8'd142)
                magnitude = 16'd0;
            else
                magnitude = {1'b1, value[22:8]} >> shift;
            to_int16 = value[31] ? 16'd0 - magnitude : magnitude;
        end
    endfunction

    // ---- header of each captured buffer ------------------------------------
    // Two entries are cheaper in flip-flops than in distributed RAM.
    (* ram_style = "logic" *)
    reg [35:0] header [0:1];

    always @(posedge clock)
        if (capture_done)
            header[capture_buffer] <= {capture_rows, capture_columns, capture_references,
                                       capture_sequence, capture_source};

    reg  [35:0] copy_header;
    wire [8:0]  rows            = copy_header[35:27];
    wire [5:0]  columns         = copy_header[26:21];
    wire [3:0]  references      = copy_header[20:17];
    wire [15:0] sequence_number = copy_header[16:1];
    wire        source          = copy_header[0];

    wire [63:0] header_word = {1'b1, 14'd0, rows, 2'd0, columns, 4'd0, references, 7'd0,
                               source, sequence_number};

    // ---- copy control ------------------------------------------------------
    reg  [1:0]  state;
    reg  [7:0]  issue_row;
    reg  [5:0]  issue_column;
    reg         issue_done;
    reg  [2:0]  flight;
    reg  [3:0]  count;

    wire        copy_word_taken;
    wire        last_word_taken;
    wire        queue_push;
    wire [1:0]  queue_pop;

    wire last_sample = {1'b0, issue_row} == rows - 9'd1 && issue_column == columns - 6'd1;
    wire issue       = state == SAMPLES && !issue_done &&
                       {1'b0, count} + {2'd0, flight} < QUEUE_DEPTH;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            state        <= IDLE;
            copy_header  <= 36'd0;
            issue_row    <= 8'd0;
            issue_column <= 6'd0;
            issue_done   <= 1'b0;
            flight       <= 3'd0;
            copy_done    <= 1'b0;
        end else begin
            copy_done <= 1'b0;
            flight    <= flight + {2'd0, issue} - {2'd0, queue_push};

            case (state)
                IDLE:
                    if (copy_start) begin
                        state        <= HEADER;
                        copy_header  <= header[copy_buffer];
                        issue_row    <= 8'd0;
                        issue_column <= 6'd0;
                        issue_done   <= 1'b0;
                    end
                HEADER:
                    if (copy_word_taken)
                        state <= SAMPLES;
                SAMPLES: begin
                    if (issue) begin
                        issue_done   <= last_sample;
                        issue_column <= issue_column == columns - 6'd1 ? 6'd0 : issue_column + 6'd1;
                        issue_row    <= issue_row + {7'd0, issue_column == columns - 6'd1};
                    end
                    if (last_word_taken)
                        state <= TRAILER;
                end
                default:
                    if (copy_word_taken) begin
                        state     <= IDLE;
                        copy_done <= 1'b1;
                    end
            endcase
        end

    // ---- column memory read ------------------------------------------------
    // Element (k, c) lies in bank (k + c) mod 8 at address 32c + k / 8. One
    // element is taken per read, and only its bank counts ECC events.
    wire [2:0] issue_bank = issue_row[2:0] + issue_column[2:0];

    assign read_enable  = issue;
    assign read_address = {issue_column, issue_row[7:3]};
    assign read_banks   = issue ? 8'd1 << issue_bank : 8'd0;

    // The bank travels one-hot, so the select packs as AND-OR terms.
    reg        select_valid [1:3];
    reg [7:0]  select_bank  [1:3];
    reg        select_last  [1:3];
    integer    stage;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            for (stage = 1; stage <= 3; stage = stage + 1)
                select_valid[stage] <= 1'b0;
        end else begin
            select_valid[1] <= issue;
            for (stage = 2; stage <= 3; stage = stage + 1)
                select_valid[stage] <= select_valid[stage-1];
        end

    always @(posedge clock) begin
        select_bank[1] <= 8'd1 << issue_bank;
        select_last[1] <= last_sample;
        for (stage = 2; stage <= 3; stage = stage + 1) begin
            select_bank[stage] <= select_bank[stage-1];
            select_last[stage] <= select_last[stage-1];
        end
    end

    // The selected element is registered before the conversion, because the
    // decoder output and the bank select take most of a cycle.
    reg        element_valid;
    reg        element_last;
    reg [23:0] element_real;
    reg [23:0] element_imaginary;

    always @(posedge clock or negedge reset_n)
        if (!reset_n)
            element_valid <= 1'b0;
        else
            element_valid <= select_valid[3];

    reg [23:0] picked_real;
    reg [23:0] picked_imaginary;
    integer    bank;

    always @(*) begin
        picked_real      = 24'd0;
        picked_imaginary = 24'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            picked_real      = picked_real | (read_data[64*bank + 40 +: 24] &
                                              {24{select_bank[3][bank]}});
            picked_imaginary = picked_imaginary | (read_data[64*bank + 8 +: 24] &
                                                   {24{select_bank[3][bank]}});
        end
    end

    always @(posedge clock) begin
        element_real      <= picked_real;
        element_imaginary <= picked_imaginary;
        element_last      <= select_last[3];
    end

    // ---- sample queue ------------------------------------------------------
    reg [32:0] queue [0:QUEUE_DEPTH-1];
    reg [2:0]  head;
    reg [2:0]  tail;

    assign queue_push = element_valid;

    always @(posedge clock)
        if (queue_push)
            queue[tail] <= {element_last, to_int16(element_imaginary), to_int16(element_real)};

    wire [32:0] first  = queue[head];
    wire [32:0] second = queue[head + 3'd1];
    wire        single = first[32];

    wire        copy_word_valid = state == HEADER || state == TRAILER ||
                                  (state == SAMPLES && (count >= 4'd2 || (count == 4'd1 && single)));
    wire [2:0]  copy_word_tag   = state == HEADER ? TAG_COPY_START :
                                  state == TRAILER ? TAG_COPY_END : TAG_SAMPLES;
    wire [63:0] copy_word_data  = state == SAMPLES ? {single ? 32'd0 : second[31:0], first[31:0]}
                                                   : header_word;

    assign queue_pop       = state == SAMPLES && copy_word_taken ? (single ? 2'd1 : 2'd2) : 2'd0;
    assign last_word_taken = state == SAMPLES && copy_word_taken && (single || second[32]);

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            head  <= 3'd0;
            tail  <= 3'd0;
            count <= 4'd0;
        end else begin
            if (queue_push)
                tail <= tail + 3'd1;
            head  <= head + {1'b0, queue_pop};
            count <= count + {3'd0, queue_push} - {2'd0, queue_pop};
        end

    // ---- trace port --------------------------------------------------------
    // R rows go first, because the next solve waits for them while a copy
    // only holds its own buffer. A copy word enters the port register only
    // with trace_copy_allow, so a copy that cannot go on never stands in
    // front of R rows.
    wire load       = !trace_valid || trace_ready;
    wire copy_offer = copy_word_valid && trace_copy_allow;

    assign record_ready    = load;
    assign copy_word_taken = load && !record_valid && copy_offer;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            trace_valid <= 1'b0;
            trace_tag   <= TAG_COPY_START;
        end else if (load) begin
            trace_valid <= record_valid || copy_offer;
            trace_tag   <= !record_valid ? copy_word_tag :
                           record_start ? TAG_SOLVE_START : TAG_R_ENTRY;
        end

    always @(posedge clock)
        if (load)
            trace_data <= record_valid ? record_data : copy_word_data;

endmodule
