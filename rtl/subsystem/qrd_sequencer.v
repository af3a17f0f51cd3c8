// ============================================================================
// qrd_sequencer.v  operation schedule and hazard checks of the engine
// ============================================================================
module qrd_sequencer (
    input  wire        clock,
    input  wire        reset_n,

    input  wire        start,
    input  wire [8:0]  rows,
    input  wire [5:0]  antennas,
    input  wire [3:0]  references,

    // ---- progress of the datapath ------------------------------------------
    input  wire [5:0]  pivots_done,
    input  wire        r_ready,
    input  wire        reductions_idle,

    // ---- issued element ----------------------------------------------------
    output wire        issue_valid,
    output wire [2:0]  issue_code,
    output wire [5:0]  issue_column,
    output wire [4:0]  issue_group,
    output wire [4:0]  issue_pivot,
    output wire [4:0]  issue_index,
    output wire        issue_first,
    output wire        issue_last,
    output wire [7:0]  issue_rows_valid,

    // ---- column memory -----------------------------------------------------
    output wire        read_enable,
    output wire [10:0] read_address,
    output wire [2:0]  read_rotation,
    output wire        write_enable,
    output wire [10:0] write_address,
    output wire [2:0]  write_rotation,

    // ---- phase events ------------------------------------------------------
    output wire        solve_start,
    output reg         release_buffer
);

    localparam [2:0] OP_NORM      = 3'd0;
    localparam [2:0] OP_NORMALIZE = 3'd1;
    localparam [2:0] OP_DOT       = 3'd2;
    localparam [2:0] OP_UPDATE    = 3'd3;
    localparam [2:0] OP_SOLVE     = 3'd4;
    localparam [2:0] OP_ELIMINATE = 3'd5;

    // Hazard distances in cycles between the starts of two operations. They
    // follow from the lane stages, counted from issue. A column write leaves
    // the lane at 17 and reaches the SRAM at 19, the q cache is written at 14
    // and read at 6, weight terms are written at 14 and read at 7, and d is
    // written at 17 and read at 3. The column distance keeps one cycle of
    // margin on the SRAM read time.
    localparam COLUMN_GUARD = 20;
    localparam Q_GUARD      = 9;
    localparam WEIGHT_GUARD = 8;
    localparam SOLVE_GUARD  = 15;
    localparam WRITE_DELAY  = 17;
    localparam RELEASE_WAIT = 24;

    // ---- states ------------------------------------------------------------
    localparam [3:0] IDLE           = 4'd0;
    localparam [3:0] FIRST_NORM     = 4'd1;
    localparam [3:0] FIRST_SCALE    = 4'd2;
    localparam [3:0] DOT_NEXT       = 4'd3;
    localparam [3:0] DOT_SECOND     = 4'd4;
    localparam [3:0] UPDATE_NEXT    = 4'd5;
    localparam [3:0] NORM_NEXT      = 4'd6;
    localparam [3:0] DOT_AHEAD      = 4'd7;
    localparam [3:0] UPDATE_BEHIND  = 4'd8;
    localparam [3:0] SCALE_NEXT     = 4'd9;
    localparam [3:0] UPDATE_LAST    = 4'd10;
    localparam [3:0] DOT_FINAL      = 4'd11;
    localparam [3:0] SOLVE_WAIT     = 4'd12;
    localparam [3:0] SOLVE          = 4'd13;
    localparam [3:0] ELIMINATE      = 4'd14;

    reg [3:0] state;
    reg [4:0] pivot;
    reg [5:0] column;
    reg [4:0] row;
    reg [5:0] element;
    reg [4:0] solve_row;
    reg       solved_ahead;
    reg       step_done;

    reg [8:0] matrix_rows;
    reg [5:0] matrix_antennas;

    // Sizes derived once at the start, so the issue logic compares with
    // flops rather than with adders.
    reg [5:0] last_group;
    reg [5:0] last_column;
    reg [5:0] last_pivot;
    reg       two_sets;

    wire [5:0] next_pivot   = {1'b0, pivot} + 6'd1;

    // The next weight is solved once d of its row has been eliminated, which
    // takes SOLVE_GUARD cycles, so it is issued that many elimination cycles
    // after the first elimination of the step.
    wire [4:0] insert_span  = two_sets ? 5'd7 : 5'd14;
    wire [4:0] insert_row   = (pivot - 5'd1 > insert_span) ? pivot - 5'd1 - insert_span : 5'd0;

    // ---- operation of the state --------------------------------------------
    reg        op_exists;
    reg [2:0]  op_code;
    reg [5:0]  op_column;
    reg [4:0]  op_pivot;

    always @(*) begin
        op_exists = 1'b1;
        op_code   = OP_DOT;
        op_column = column;
        op_pivot  = pivot;
        case (state)
            FIRST_NORM:    begin op_code = OP_NORM;      op_column = 6'd0; end
            FIRST_SCALE:   begin op_code = OP_NORMALIZE; op_column = 6'd0; end
            DOT_NEXT:      op_column = next_pivot;
            DOT_SECOND:    op_column = next_pivot + 6'd1;
            UPDATE_NEXT:   begin op_code = OP_UPDATE; op_column = next_pivot; end
            NORM_NEXT:     begin op_code = OP_NORM; op_column = next_pivot;
                                 op_pivot = next_pivot[4:0]; end
            DOT_AHEAD:     op_column = column;
            UPDATE_BEHIND: begin op_code = OP_UPDATE; op_column = column - 6'd1; end
            SCALE_NEXT:    begin op_code = OP_NORMALIZE; op_column = next_pivot;
                                 op_pivot = next_pivot[4:0]; end
            UPDATE_LAST:   begin op_code = OP_UPDATE; op_column = last_column; end
            DOT_FINAL:     op_column = column;
            SOLVE:         begin op_code = OP_SOLVE; op_pivot = solve_row; end
            ELIMINATE:     op_code = OP_ELIMINATE;
            default:       op_exists = 1'b0;
        endcase
    end

    wire memory_op = op_code == OP_NORM || op_code == OP_NORMALIZE ||
                     op_code == OP_DOT  || op_code == OP_UPDATE;
    wire [5:0] last_element = memory_op ? last_group : {5'd0, two_sets};

    // ---- recent starts -----------------------------------------------------
    // Starts of updates (keyed by column) and eliminations (keyed by the row
    // of d) in the last cycles, so a reader of the same column or row waits
    // for the write.
    reg        recent_update    [0:COLUMN_GUARD-2];
    reg        recent_eliminate [0:COLUMN_GUARD-2];
    reg [5:0]  recent_key   [0:COLUMN_GUARD-2];
    reg [4:0]  q_age;
    reg        q_slot;
    reg [4:0]  weight_age;
    reg [4:0]  weight_row;

    reg column_busy;
    reg row_busy;
    reg index_busy;
    integer busy_entry, recent_entry;

    always @(*) begin
        column_busy = 1'b0;
        row_busy    = 1'b0;
        index_busy  = 1'b0;
        for (busy_entry = 0; busy_entry <= COLUMN_GUARD - 2; busy_entry = busy_entry + 1) begin
            if (recent_update[busy_entry] && recent_key[busy_entry] == op_column)
                column_busy = 1'b1;
            if (busy_entry <= SOLVE_GUARD - 2 && recent_eliminate[busy_entry]) begin
                if (recent_key[busy_entry] == {1'b0, solve_row})
                    row_busy = 1'b1;
                if (recent_key[busy_entry] == {1'b0, row})
                    index_busy = 1'b1;
            end
        end
    end

    // ---- reduction spacing -------------------------------------------------
    // The accumulator's final adder is shared in time, so the last elements
    // of two reductions must not be 1, 3 or 4 cycles apart. Only G < 5 can
    // break this.
    reg  [4:1] reduce_history;
    wire [5:0] span = last_group;
    wire       reduce_conflict =
        (reduce_history[1] && (span == 6'd0 || span == 6'd2 || span == 6'd3)) ||
        (reduce_history[2] && (span == 6'd1 || span == 6'd2)) ||
        (reduce_history[3] && (span == 6'd0 || span == 6'd1)) ||
        (reduce_history[4] &&  span == 6'd0);

    // ---- hazard check at the first element ---------------------------------
    reg ready;

    always @(*)
        case (op_code)
            OP_NORM:      ready = !column_busy && !reduce_conflict;
            OP_NORMALIZE: ready = !column_busy && pivots_done > {1'b0, op_pivot};
            OP_DOT:       ready = !column_busy && !reduce_conflict &&
                                  !(q_slot == op_pivot[0] && q_age < Q_GUARD);
            OP_UPDATE:    ready = !column_busy && r_ready &&
                                  !(q_slot == op_pivot[0] && q_age < Q_GUARD);
            OP_SOLVE:     ready = !row_busy;
            default:      ready = !index_busy &&
                                  !(weight_row == pivot && weight_age < WEIGHT_GUARD);
        endcase

    wire issue   = op_exists && (element != 6'd0 || ready);
    wire first   = element == 6'd0;
    wire last    = element == last_element;
    wire advance = issue && last;

    // ---- state machine -----------------------------------------------------
    reg solve_start_pulse;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            state             <= IDLE;
            pivot             <= 5'd0;
            column            <= 6'd0;
            row               <= 5'd0;
            element           <= 6'd0;
            matrix_rows       <= 9'd1;
            matrix_antennas   <= 6'd1;
            last_group        <= 6'd0;
            last_column       <= 6'd1;
            last_pivot        <= 6'd0;
            two_sets          <= 1'b0;
            solve_start_pulse <= 1'b0;
            solve_row         <= 5'd0;
            solved_ahead      <= 1'b0;
            step_done         <= 1'b0;
        end else begin
            solve_start_pulse <= 1'b0;
            if (issue)
                element <= last ? 6'd0 : element + 6'd1;
            case (state)
                IDLE:
                    if (start) begin
                        matrix_rows       <= rows;
                        matrix_antennas   <= antennas;
                        last_group        <= rows[8:3] - {5'd0, rows[2:0] == 3'd0};
                        last_column       <= antennas + {2'd0, references} - 6'd1;
                        last_pivot        <= antennas - 6'd1;
                        two_sets          <= references > 4'd8;
                        pivot             <= 5'd0;
                        state             <= FIRST_NORM;
                    end
                FIRST_NORM:
                    if (advance)
                        state <= FIRST_SCALE;
                FIRST_SCALE:
                    if (advance) begin
                        if (matrix_antennas == 6'd1) begin
                            column <= 6'd1;
                            state  <= DOT_FINAL;
                        end else
                            state <= DOT_NEXT;
                    end
                DOT_NEXT:
                    if (advance)
                        state <= DOT_SECOND;
                DOT_SECOND:
                    if (advance)
                        state <= UPDATE_NEXT;
                UPDATE_NEXT:
                    if (advance)
                        state <= NORM_NEXT;
                NORM_NEXT:
                    if (advance) begin
                        column <= next_pivot + 6'd2;
                        state  <= (next_pivot + 6'd2 <= last_column) ? DOT_AHEAD : SCALE_NEXT;
                    end
                DOT_AHEAD:
                    if (advance)
                        state <= UPDATE_BEHIND;
                UPDATE_BEHIND:
                    if (advance) begin
                        column <= column + 6'd1;
                        state  <= (column == last_column) ? SCALE_NEXT : DOT_AHEAD;
                    end
                SCALE_NEXT:
                    if (advance)
                        state <= UPDATE_LAST;
                UPDATE_LAST:
                    if (advance) begin
                        pivot <= next_pivot[4:0];
                        if (next_pivot == last_pivot) begin
                            column <= matrix_antennas;
                            state  <= DOT_FINAL;
                        end else
                            state <= DOT_NEXT;
                    end
                DOT_FINAL:
                    if (advance) begin
                        column <= column + 6'd1;
                        if (column == last_column)
                            state <= SOLVE_WAIT;
                    end
                SOLVE_WAIT:
                    if (reductions_idle && pivots_done == matrix_antennas) begin
                        solve_start_pulse <= 1'b1;
                        pivot             <= last_pivot[4:0];
                        solve_row         <= last_pivot[4:0];
                        state             <= SOLVE;
                    end
                SOLVE:
                    if (advance) begin
                        if (solve_row == pivot) begin
                            row          <= pivot - 5'd1;
                            solved_ahead <= 1'b0;
                            state        <= (pivot == 5'd0) ? IDLE : ELIMINATE;
                        end else if (step_done) begin
                            pivot        <= solve_row;
                            row          <= solve_row - 5'd1;
                            solved_ahead <= 1'b0;
                            state        <= (solve_row == 5'd0) ? IDLE : ELIMINATE;
                        end else begin
                            solved_ahead <= 1'b1;
                            state        <= ELIMINATE;
                        end
                    end
                ELIMINATE:
                    if (advance) begin
                        row <= row - 5'd1;
                        if (!solved_ahead && row == insert_row) begin
                            solve_row <= pivot - 5'd1;
                            step_done <= row == 5'd0;
                            state     <= SOLVE;
                        end else if (row == 5'd0) begin
                            pivot        <= pivot - 5'd1;
                            row          <= pivot - 5'd2;
                            solved_ahead <= 1'b0;
                            if (pivot == 5'd1)
                                state <= IDLE;
                        end
                    end
                default:
                    state <= IDLE;
            endcase
        end

    assign solve_start = solve_start_pulse;

    // ---- hazard bookkeeping ------------------------------------------------
    wire element_start = issue && first;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            for (recent_entry = 0; recent_entry <= COLUMN_GUARD - 2; recent_entry = recent_entry + 1) begin
                recent_update[recent_entry]    <= 1'b0;
                recent_eliminate[recent_entry] <= 1'b0;
                recent_key[recent_entry]       <= 6'd0;
            end
            reduce_history <= 4'd0;
            q_age      <= 5'd31;
            q_slot     <= 1'b0;
            weight_age <= 5'd31;
            weight_row <= 5'd0;
        end else begin
            recent_update[0]    <= element_start && op_code == OP_UPDATE;
            recent_eliminate[0] <= element_start && op_code == OP_ELIMINATE;
            recent_key[0]       <= op_code == OP_ELIMINATE ? {1'b0, row} : op_column;
            for (recent_entry = 1; recent_entry <= COLUMN_GUARD - 2; recent_entry = recent_entry + 1) begin
                recent_update[recent_entry]    <= recent_update[recent_entry-1];
                recent_eliminate[recent_entry] <= recent_eliminate[recent_entry-1];
                recent_key[recent_entry]       <= recent_key[recent_entry-1];
            end

            reduce_history <= {reduce_history[3:1],
                               issue && last && (op_code == OP_NORM || op_code == OP_DOT)};

            if (issue && first && op_code == OP_NORMALIZE) begin
                q_age  <= 5'd1;
                q_slot <= op_pivot[0];
            end else if (q_age != 5'd31)
                q_age <= q_age + 5'd1;

            if (issue && first && op_code == OP_SOLVE) begin
                weight_age <= 5'd1;
                weight_row <= solve_row;
            end
            else if (weight_age != 5'd31)
                weight_age <= weight_age + 5'd1;
        end

    // ---- release of the column buffer --------------------------------------
    // The last reads are those of the final dot products, and the last writes
    // were issued before them, so the buffer is free a fixed time later.
    reg [4:0] release_count;
    wire      last_memory = advance && state == DOT_FINAL && column == last_column;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            release_count  <= 5'd0;
            release_buffer <= 1'b0;
        end else begin
            release_buffer <= release_count == 5'd1;
            if (last_memory)
                release_count <= RELEASE_WAIT;
            else if (release_count != 5'd0)
                release_count <= release_count - 5'd1;
        end

    // ---- issued element ----------------------------------------------------
    wire [4:0] group = element[4:0];

    // Row group*8 + lane is below m when the group is below m's last group,
    // or is that group and the lane is below m mod 8.
    wire       group_full = {1'b0, group} < matrix_rows[8:3];
    wire       group_tail = {1'b0, group} == matrix_rows[8:3];
    wire [7:0] tail_lanes = ~(8'hFF << matrix_rows[2:0]);

    assign issue_rows_valid = {8{group_full}} | ({8{group_tail}} & tail_lanes);

    assign issue_valid  = issue;
    assign issue_code   = op_code;
    assign issue_column = op_column;
    assign issue_group  = group;
    assign issue_pivot  = op_pivot;
    assign issue_index  = op_code == OP_SOLVE ? solve_row : row;
    assign issue_first  = first;
    assign issue_last   = last;

    assign read_enable   = issue && memory_op;
    assign read_address  = {op_column, group};
    assign read_rotation = op_column[2:0];

    // ---- write-back timing -------------------------------------------------
    reg        write_valid    [1:WRITE_DELAY];
    reg [10:0] write_location [1:WRITE_DELAY];
    integer write_stage;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            for (write_stage = 1; write_stage <= WRITE_DELAY; write_stage = write_stage + 1) begin
                write_valid[write_stage]    <= 1'b0;
                write_location[write_stage] <= 11'd0;
            end
        end else begin
            write_valid[1]    <= issue && op_code == OP_UPDATE;
            write_location[1] <= {op_column, group};
            for (write_stage = 2; write_stage <= WRITE_DELAY; write_stage = write_stage + 1) begin
                write_valid[write_stage]    <= write_valid[write_stage-1];
                write_location[write_stage] <= write_location[write_stage-1];
            end
        end

    assign write_enable   = write_valid[WRITE_DELAY];
    assign write_address  = write_location[WRITE_DELAY];
    assign write_rotation = write_location[WRITE_DELAY][7:5];

endmodule
