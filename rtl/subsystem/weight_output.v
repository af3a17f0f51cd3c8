// ============================================================================
// weight_output.v  weight frame assembly and weight buffer
// ============================================================================
module weight_output (
    input  wire         clock,
    input  wire         reset_n,

    // ---- frame fields ------------------------------------------------------
    input  wire         frame_start,
    input  wire [15:0]  sequence_number,
    input  wire         source,
    input  wire [8:0]   rows,
    input  wire [5:0]   antennas,
    input  wire [3:0]   references,
    input  wire [31:0]  deficient_mask,
    input  wire [15:0]  drop_count,
    input  wire [15:0]  tear_count,
    input  wire         invalid,
    input  wire [31:0]  cycle_count,
    input  wire [15:0]  corrected_count,
    input  wire [15:0]  failed_count,

    // ---- solved weights, one pivot row at a time ---------------------------
    input  wire         weights_ready,
    input  wire [4:0]   weights_row,
    input  wire [767:0] weights,
    input  wire [11:0]  weights_overflow,

    // ---- weight stream -----------------------------------------------------
    output wire         weight_valid,
    input  wire         weight_ready,
    output wire [63:0]  weight_data,
    output wire         weight_sof,
    output wire         weight_eof,

    output reg          frame_done,
    output reg  [31:0]  overflow_mask,
    output reg  [31:0]  solve_cycles
);

    // ---- frame assembly ----------------------------------------------------
    localparam [2:0] IDLE      = 3'd0;
    localparam [2:0] HEADER_1  = 3'd2;
    localparam [2:0] WAIT      = 3'd3;
    localparam [2:0] WEIGHTS   = 3'd4;
    localparam [2:0] TRAILER_0 = 3'd5;
    localparam [2:0] TRAILER_1 = 3'd6;
    localparam [2:0] DRAIN     = 3'd7;

    reg [2:0]  state;
    reg [3:0]  column;
    reg [11:0] column_pick;
    reg [5:0]  rows_left;
    reg        buffer_write;
    reg [65:0] buffer_word;
    reg [65:0] field_word;

    wire        last_column = column == references - 4'd1;
    wire        eof_out;

    // ---- word select -------------------------------------------------------
    // The column pick is one-hot and clear outside the weight words, so the
    // select packs as AND-OR terms of flops. The word register is loaded on
    // every cycle because the buffer ignores it when no word is written.
    reg  [63:0] weight;
    integer     pick;

    always @(*) begin
        weight = 64'd0;
        for (pick = 0; pick < 12; pick = pick + 1)
            weight = weight | (weights[64*pick +: 64] & {64{column_pick[pick]}});
    end

    always @(*)
        case (state)
            IDLE:      field_word = frame_start ?
                                    {2'b01, 15'd0, rows, 2'd0, antennas, 4'd0,
                                     references, 7'd0, source, sequence_number} : 66'd0;
            HEADER_1:  field_word = {2'b00, tear_count, drop_count, deficient_mask};
            TRAILER_0: field_word = {2'b00, 31'd0, invalid, overflow_mask};
            TRAILER_1: field_word = {2'b10, failed_count, corrected_count, solve_cycles};
            default:   field_word = 66'd0;
        endcase

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            state         <= IDLE;
            column        <= 4'd0;
            column_pick   <= 12'd0;
            rows_left     <= 6'd0;
            buffer_write  <= 1'b0;
            buffer_word   <= 66'd0;
            frame_done    <= 1'b0;
            overflow_mask <= 32'd0;
            solve_cycles  <= 32'd0;
        end else begin
            buffer_write <= 1'b0;
            frame_done   <= 1'b0;
            buffer_word  <= {2'b00, weight} | field_word;
            column_pick  <= 12'd0;
            case (state)
                IDLE:
                    if (frame_start) begin
                        overflow_mask <= 32'd0;
                        rows_left     <= antennas;
                        buffer_write  <= 1'b1;
                        state         <= HEADER_1;
                    end
                HEADER_1: begin
                    buffer_write <= 1'b1;
                    state        <= WAIT;
                end
                WAIT:
                    if (weights_ready) begin
                        column      <= 4'd0;
                        column_pick <= 12'd1;
                        if (|(weights_overflow & ~(12'hFFF << references)))
                            overflow_mask[weights_row] <= 1'b1;
                        state <= WEIGHTS;
                    end
                WEIGHTS: begin
                    buffer_write <= 1'b1;
                    column       <= column + 4'd1;
                    if (last_column) begin
                        rows_left <= rows_left - 6'd1;
                        if (rows_left == 6'd1) begin
                            solve_cycles <= cycle_count;
                            state        <= TRAILER_0;
                        end else
                            state <= WAIT;
                    end else
                        column_pick <= column_pick << 1;
                end
                TRAILER_0: begin
                    buffer_write <= 1'b1;
                    state        <= TRAILER_1;
                end
                TRAILER_1: begin
                    buffer_write <= 1'b1;
                    state        <= DRAIN;
                end
                DRAIN:
                    if (weight_valid && weight_ready && eof_out) begin
                        frame_done <= 1'b1;
                        state      <= IDLE;
                    end
                default:
                    state <= IDLE;
            endcase
        end

    // ---- weight buffer -----------------------------------------------------
    // 512 words hold a whole frame (at most 388), so assembly never waits
    // for the stream.
    reg  [8:0]  write_pointer;
    reg  [8:0]  read_pointer;
    wire [65:0] read_word;

    // ---- first-word fall-through output ------------------------------------
    // An output register and one skid register. A fetch is made only when
    // both can still hold the word a cycle later.
    reg        output_valid;
    reg [65:0] output_word;
    reg        skid_valid;
    reg [65:0] skid_word;
    reg        fetched;

    wire       take      = output_valid && weight_ready;
    wire       not_empty = write_pointer != read_pointer;
    wire [1:0] held      = {1'b0, output_valid} + {1'b0, skid_valid} + {1'b0, fetched}
                         - {1'b0, take};
    wire       fetch     = not_empty && held < 2'd2;

    sram_1r1w #(
        .DEPTH (512),
        .WIDTH (66)
    ) buffer (
        .clock         (clock),
        .write_enable  (buffer_write),
        .write_address (write_pointer),
        .write_data    (buffer_word),
        .read_enable   (fetch),
        .read_address  (read_pointer),
        .read_data     (read_word)
    );

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            write_pointer <= 9'd0;
            read_pointer  <= 9'd0;
            output_valid  <= 1'b0;
            skid_valid    <= 1'b0;
            fetched       <= 1'b0;
            output_word   <= 66'd0;
            skid_word     <= 66'd0;
        end else begin
            if (buffer_write)
                write_pointer <= write_pointer + 9'd1;
            if (fetch)
                read_pointer <= read_pointer + 9'd1;
            fetched <= fetch;

            if (!output_valid || take) begin
                if (skid_valid) begin
                    output_valid <= 1'b1;
                    output_word  <= skid_word;
                    skid_valid   <= fetched;
                    skid_word    <= read_word;
                end else begin
                    output_valid <= fetched;
                    if (fetched)
                        output_word <= read_word;
                end
            end else if (fetched) begin
                skid_valid <= 1'b1;
                skid_word  <= read_word;
            end
        end

    assign weight_valid = output_valid;
    assign weight_data  = output_word[63:0];
    assign weight_sof   = output_valid && output_word[64];
    assign weight_eof   = output_valid && output_word[65];
    assign eof_out      = output_word[65];

endmodule
