// ============================================================================
// qrd_lane.v  complex binary32 multiply-add lane
// ============================================================================
// The lane stays a separate hierarchy level in synthesis, so its control
// pipeline is not merged with the identical pipelines of the other lanes and
// then routed across the die.
(* keep_hierarchy *)
module qrd_lane #(
    parameter PAIR_SUM = 1
) (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        enable,
    input  wire        test_enable,

    // ---- operation, one stage ahead of the data ----------------------------
    input  wire        op_valid,
    input  wire [2:0]  op_code,
    input  wire [4:0]  op_group,
    input  wire        op_slot,
    input  wire        op_set,
    input  wire [4:0]  op_index,
    input  wire        op_row_valid,
    input  wire        op_force_zero,

    // ---- operands ----------------------------------------------------------
    // The broadcast operands arrive one cycle before their use (stage -1 for
    // R, stage 2 for y) and are registered here, because they are routed
    // from the engine to all lanes.
    input  wire [63:0] memory_data,
    input  wire        memory_uncorrectable,
    input  wire [63:0] broadcast_r,
    input  wire [31:0] broadcast_y,

    // ---- reference column capture ------------------------------------------
    input  wire        capture_valid,
    input  wire        capture_set,
    input  wire [4:0]  capture_index,
    input  wire [63:0] capture_value,

    // ---- tree data of the next lane, for the pair sum ---------------------
    input  wire [63:0] pair_data,

    // ---- results -----------------------------------------------------------
    input  wire        weight_parity,
    output wire [63:0] tree_data,
    output wire [63:0] write_data,
    output wire        uncorrectable,
    output wire [63:0] weight_a,
    output wire [63:0] weight_b,
    output wire        overflow_a,
    output wire        overflow_b
);

    localparam [2:0] OP_NORM      = 3'd0;
    localparam [2:0] OP_NORMALIZE = 3'd1;
    localparam [2:0] OP_DOT       = 3'd2;
    localparam [2:0] OP_UPDATE    = 3'd3;
    localparam [2:0] OP_SOLVE     = 3'd4;
    localparam [2:0] OP_ELIMINATE = 3'd5;

    localparam [31:0] SIGN = 32'h80000000;

    // ---- clock gate --------------------------------------------------------
    wire gated_clock;
    wire gated_enable;

    clock_gate gate (
        .clock        (clock),
        .enable       (enable),
        .test_enable  (test_enable),
        .gated_clock  (gated_clock),
        .gated_enable (gated_enable)
    );

    // ---- control pipeline --------------------------------------------------
    // Stage 0 is the cycle in which the memory data reaches the lane. The
    // operation arrives one cycle earlier so that local storage can be read.
    localparam LAST_STAGE = 13;

    reg        valid      [0:LAST_STAGE];
    reg [2:0]  code       [0:LAST_STAGE];
    reg [4:0]  group      [0:LAST_STAGE];
    reg        slot       [0:LAST_STAGE];
    reg        set        [0:LAST_STAGE];
    reg [4:0]  index      [0:LAST_STAGE];
    reg        row_valid  [0:LAST_STAGE];
    reg        force_zero [0:LAST_STAGE];

    integer valid_stage, control_stage, delay_stage;

    always @(posedge gated_clock or negedge reset_n)
        if (!reset_n) begin
            for (valid_stage = 0; valid_stage <= LAST_STAGE; valid_stage = valid_stage + 1)
                valid[valid_stage] <= 1'b0;
        end else if (gated_enable) begin
            valid[0] <= op_valid;
            for (valid_stage = 1; valid_stage <= LAST_STAGE; valid_stage = valid_stage + 1)
                valid[valid_stage] <= valid[valid_stage-1];
        end

    always @(posedge gated_clock)
        if (gated_enable) begin
            code[0]       <= op_code;
            group[0]      <= op_group;
            slot[0]       <= op_slot;
            set[0]        <= op_set;
            index[0]      <= op_index;
            row_valid[0]  <= op_row_valid;
            force_zero[0] <= op_force_zero;
            for (control_stage = 1; control_stage <= LAST_STAGE; control_stage = control_stage + 1) begin
                code[control_stage]       <= code[control_stage-1];
                group[control_stage]      <= group[control_stage-1];
                slot[control_stage]       <= slot[control_stage-1];
                set[control_stage]        <= set[control_stage-1];
                index[control_stage]      <= index[control_stage-1];
                row_valid[control_stage]  <= row_valid[control_stage-1];
                force_zero[control_stage] <= force_zero[control_stage-1];
            end
        end

    // ---- right-hand side store ---------------------------------------------
    // Two columns of d per lane (set a and set b), filled from the
    // accumulator during the factorization and rewritten by eliminations.
    // Both lane memories go into block RAM on the FPGA, because distributed
    // RAM and its read multiplexers cost about 1,700 LUTs per lane. A read of
    // either memory can meet a write of the same word, so both keep the
    // bypass that returns the old word.
    (* ram_style = "block" *)
    reg [63:0] solve_store [0:63];
    reg [63:0] store_read;

    wire       eliminate_write = valid[LAST_STAGE] && code[LAST_STAGE] == OP_ELIMINATE;
    wire       store_unused    = !(op_code == OP_ELIMINATE || op_code == OP_SOLVE);
    wire [63:0] eliminate_result;

    always @(posedge gated_clock)
        if (gated_enable) begin
            if (eliminate_write)
                solve_store[{set[LAST_STAGE], index[LAST_STAGE]}] <= eliminate_result;
            else if (capture_valid)
                solve_store[{capture_set, capture_index}] <= capture_value;
            if (store_unused)
                store_read <= 64'd0;
            else
                store_read <= solve_store[{op_set, op_index}];
        end

    // ---- broadcast operands ------------------------------------------------
    // R and the d store output are reset to zero for the operations that do
    // not use them, so the stage 0 selects reduce to an OR.
    reg [63:0] r_value;

    always @(posedge gated_clock)
        if (gated_enable) begin
            if (op_code == OP_UPDATE || op_code == OP_ELIMINATE)
                r_value <= broadcast_r;
            else
                r_value <= 64'd0;
        end

    // ---- stage 0: operand select -------------------------------------------
    wire reads_memory  = code[0] == OP_NORM || code[0] == OP_NORMALIZE ||
                         code[0] == OP_DOT  || code[0] == OP_UPDATE;
    wire store_operand = code[0] == OP_SOLVE;
    wire row_operand   = row_valid[0] && !(code[0] == OP_UPDATE || code[0] == OP_ELIMINATE ||
                                           code[0] == OP_SOLVE);
    wire row_minuend   = row_valid[0] && !(code[0] == OP_ELIMINATE || code[0] == OP_SOLVE);

    wire [63:0] operand_a = r_value | (store_operand ? store_read : 64'd0) |
                            (row_operand ? memory_data : 64'd0);
    wire [63:0] minuend   = store_read | (row_minuend ? memory_data : 64'd0);

    assign uncorrectable = valid[0] && reads_memory && row_valid[0] && memory_uncorrectable;

    // a sum, xr + xi or Rr + Ri
    wire [31:0] a_sum;

    fp_add add_a (
        .clock  (gated_clock),
        .enable (gated_enable),
        .a      (operand_a[63:32]),
        .b      (operand_a[31:0]),
        .sum    (a_sum)
    );

    reg [63:0] operand_delay [1:3];
    reg [63:0] minuend_delay [1:10];

    always @(posedge gated_clock)
        if (gated_enable) begin
            operand_delay[1] <= operand_a;
            operand_delay[2] <= operand_delay[1];
            operand_delay[3] <= operand_delay[2];
            minuend_delay[1] <= minuend;
            for (delay_stage = 2; delay_stage <= 10; delay_stage = delay_stage + 1)
                minuend_delay[delay_stage] <= minuend_delay[delay_stage-1];
        end

    // ---- q cache -----------------------------------------------------------
    // Per row group: qr, u = qr + qi and v = qr - qi, for two pivots. The
    // products never need qi itself.
    (* ram_style = "block" *)
    reg [95:0] q_cache [0:63];
    reg [95:0] q_read;

    wire        normalize_write = valid[10] && code[10] == OP_NORMALIZE;
    wire [95:0] q_write_data;

    // A forced zero is kept as a flag per entry, which clears the block RAM
    // output on the read instead of zeroing 96 bits of write data.
    reg         q_zero [0:63];
    wire        q_unused = !(code[2] == OP_DOT || code[2] == OP_UPDATE) ||
                           q_zero[{slot[2], group[2]}];

    always @(posedge gated_clock)
        if (gated_enable) begin
            if (normalize_write) begin
                q_cache[{slot[10], group[10]}] <= q_write_data;
                q_zero[{slot[10], group[10]}]  <= force_zero[10];
            end
            if (q_unused)
                q_read <= 96'd0;
            else
                q_read <= q_cache[{slot[2], group[2]}];
        end

    wire [31:0] q_re = q_read[95:64];
    wire [31:0] q_u  = q_read[63:32];
    wire [31:0] q_v  = q_read[31:0];

    // ---- solved weight registers -------------------------------------------
    // w and its sums wi - wr and wr + wi, per set and per parity of the
    // pivot, because the next weight is solved while eliminations of the
    // current one are still being issued. The weights for the outputs are
    // kept in flops, and the eliminations read their own distributed RAM
    // copy of the terms, which is cheaper than one RAM with three read ports.
    (* ram_style = "logic" *)
    reg [63:0] weight_value    [0:3];
    reg [95:0] weight_terms    [0:3];
    reg        weight_overflow [0:3];

    wire [31:0] terms_re    = weight_terms[{set[3], slot[3]}][95:64];
    wire [31:0] terms_minus = weight_terms[{set[3], slot[3]}][63:32];
    wire [31:0] terms_plus  = weight_terms[{set[3], slot[3]}][31:0];

    // ---- stage 2: a or y ---------------------------------------------------
    // The multiplier operands other than q and the weight terms are chosen
    // one stage early and are zero for the other operations, as is the q
    // cache output, so stage 3 only has to OR the sources together.
    wire a_operand = code[2] == OP_NORM;
    wire y_operand = !(code[2] == OP_NORM || code[2] == OP_DOT || code[2] == OP_UPDATE ||
                       code[2] == OP_ELIMINATE);

    reg [31:0] a_or_y_re;
    reg [31:0] a_or_y_im;

    always @(posedge gated_clock)
        if (gated_enable) begin
            a_or_y_re <= a_operand ? operand_delay[2][63:32] : y_operand ? broadcast_y : 32'd0;
            a_or_y_im <= a_operand ? operand_delay[2][31:0]  : y_operand ? broadcast_y : 32'd0;
        end

    // ---- stage 3: products -------------------------------------------------
    wire [31:0] a_re = operand_delay[3][63:32];
    wire [31:0] a_im = operand_delay[3][31:0];

    wire select_q     = code[3] == OP_DOT || code[3] == OP_UPDATE;
    wire select_terms = code[3] == OP_ELIMINATE;
    wire swap_q       = code[3] == OP_UPDATE;

    wire [31:0] q_first  = (swap_q ? q_v : q_u) ^ (select_q ? SIGN : 32'd0);
    wire [31:0] q_second = swap_q ? q_u : q_v;

    wire [31:0] b_re         = q_re | (select_terms ? terms_re : 32'd0) | a_or_y_re;
    wire [31:0] b_difference = q_first | (select_terms ? terms_minus : 32'd0) | a_or_y_re;
    wire [31:0] b_sum        = q_second | (select_terms ? terms_plus : 32'd0) | a_or_y_im;

    wire [31:0] t1;
    wire [31:0] t2;
    wire [31:0] t3;

    fp_mul multiply_1 (
        .clock   (gated_clock),
        .enable  (gated_enable),
        .a       (b_re),
        .b       (a_sum),
        .product (t1)
    );

    fp_mul multiply_2 (
        .clock   (gated_clock),
        .enable  (gated_enable),
        .a       (a_re),
        .b       (b_difference),
        .product (t2)
    );

    fp_mul multiply_3 (
        .clock   (gated_clock),
        .enable  (gated_enable),
        .a       (a_im),
        .b       (b_sum),
        .product (t3)
    );

    // ---- stage 7: combine --------------------------------------------------
    // A weight that is not finite is replaced by +0 before its sums are
    // formed, so the eliminations see the replaced value.
    wire combine_norm      = code[7] == OP_NORM;
    wire combine_normalize = code[7] == OP_NORMALIZE;
    wire combine_solve     = code[7] == OP_SOLVE;

    wire not_finite  = combine_solve && (t2[30:23] == 8'hFF || t3[30:23] == 8'hFF);
    wire keep_weight = combine_solve && !not_finite;
    wire take_square = combine_norm || keep_weight;
    wire take_t1     = !(combine_norm || combine_normalize || combine_solve);

    // re is t1 - t3, qr - qi, wi - wr or the norm term
    wire [31:0] re_a = take_square ? t3 : combine_normalize ? t2 : take_t1 ? t1 : 32'd0;
    wire [31:0] re_b = take_square ? t2 ^ (combine_norm ? SIGN : 32'd0) : not_finite ? 32'd0 : t3;
    // im is t1 + t2, qi + qr, wi + wr or +0 for the norm
    wire [31:0] im_a = (keep_weight || combine_normalize) ? t3 : take_t1 ? t1 : 32'd0;
    wire [31:0] im_b = (combine_norm || not_finite) ? 32'd0 : t2;

    wire [31:0] re;
    wire [31:0] im;

    fp_add add_re (
        .clock  (gated_clock),
        .enable (gated_enable),
        .a      (re_a),
        .b      (re_b ^ SIGN),
        .sum    (re)
    );

    fp_add add_im (
        .clock  (gated_clock),
        .enable (gated_enable),
        .a      (im_a),
        .b      (im_b),
        .sum    (im)
    );

    // A weight that is not finite is zeroed by the flops' synchronous reset.
    reg [63:0] scaled_delay [8:10];
    reg        not_finite_delay [8:10];

    always @(posedge gated_clock)
        if (gated_enable) begin
            if (not_finite)
                scaled_delay[8] <= 64'd0;
            else
                scaled_delay[8] <= {t2, t3};
            scaled_delay[9]      <= scaled_delay[8];
            scaled_delay[10]     <= scaled_delay[9];
            not_finite_delay[8]  <= not_finite;
            not_finite_delay[9]  <= not_finite_delay[8];
            not_finite_delay[10] <= not_finite_delay[9];
        end

    // ---- stage 10: results -------------------------------------------------
    assign tree_data = {re, im};

    assign q_write_data = {scaled_delay[10][63:32], im, re};

    always @(posedge gated_clock)
        if (gated_enable && valid[10] && code[10] == OP_SOLVE) begin
            weight_value[{set[10], slot[10]}]    <= scaled_delay[10];
            weight_terms[{set[10], slot[10]}]    <= {scaled_delay[10][63:32], re, im};
            weight_overflow[{set[10], slot[10]}] <= not_finite_delay[10];
        end

    assign weight_a   = weight_value[{1'b0, weight_parity}];
    assign weight_b   = weight_value[{1'b1, weight_parity}];
    assign overflow_a = weight_overflow[{1'b0, weight_parity}];
    assign overflow_b = weight_overflow[{1'b1, weight_parity}];

    // ---- stage 10 to 13: subtract from the element, or sum the pair --------
    // The subtract adders are idle while a norm or dot element passes
    // stage 10, so a pair lead adds its own product and the next lane's
    // there, in that operand order, as the first level of the reduction tree.
    reg pair_select;

    always @(posedge gated_clock or negedge reset_n)
        if (!reset_n)
            pair_select <= 1'b0;
        else if (gated_enable)
            pair_select <= PAIR_SUM != 0 && (code[9] == OP_NORM || code[9] == OP_DOT);

    // The subtraction is formed as -product + minuend. The adder is
    // commutative, so only the product's sign is switched and the second
    // operand takes the one 64-bit select.
    wire [31:0] product_sign = pair_select ? 32'd0 : SIGN;
    wire [63:0] subtract_a   = {re ^ product_sign, im ^ product_sign};
    wire [63:0] subtract_b   = pair_select ? pair_data : minuend_delay[10];

    wire [31:0] result_re;
    wire [31:0] result_im;

    fp_add subtract_re (
        .clock  (gated_clock),
        .enable (gated_enable),
        .a      (subtract_a[63:32]),
        .b      (subtract_b[63:32]),
        .sum    (result_re)
    );

    fp_add subtract_im (
        .clock  (gated_clock),
        .enable (gated_enable),
        .a      (subtract_a[31:0]),
        .b      (subtract_b[31:0]),
        .sum    (result_im)
    );

    assign write_data       = {result_re, result_im};
    assign eliminate_result = {result_re, result_im};

endmodule
