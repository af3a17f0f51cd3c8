// ============================================================================
// lvds_rx_core.v  receive logic of the rx domain, lanes to bridge words
// ============================================================================

module lvds_rx_core #(
    parameter WINDOW     = 64,
    parameter SETTLE     = 16,
    parameter GRID_STEP  = 16,
    parameter GRID_COUNT = 8,
    parameter TAP_COUNT  = 128,
    parameter MIN_EYE    = 8,
    parameter FINE_STEP  = 2
) (
    input  wire          clock,
    input  wire          reset_n,        // released on this clock
    input  wire [67:0]   line,           // lane 16 is the frame lane

    output wire          delay_loadn,
    output wire [16:0]   delay_move,
    output wire          delay_direction,

    output wire          write_valid,
    input  wire          write_ready,
    input  wire          write_room,
    output wire [287:0]  write_word,

    output wire          locked,
    output wire [3:0]    train_state,
    output wire [15:0]   attempts,
    output wire          link_fault,
    output wire [15:0]   violations,
    output wire [15:0]   overflows,
    output wire [15:0]   frames,
    output wire [15:0]   lost,
    output wire [118:0]  lane_tap,
    output wire [84:0]   lane_offset
);

    // ---- symbol period -----------------------------------------------------------
    // Two symbol times are five rx cycles of four bits. Decoded symbols are
    // presented in phase 1 (first) and phase 2 (second).

    reg [2:0] phase;
    always @(posedge clock or negedge reset_n)
        if (!reset_n)            phase <= 3'd0;
        else if (phase == 3'd4)  phase <= 3'd0;
        else                     phase <= phase + 1'b1;

    // ---- lanes -------------------------------------------------------------------

    wire [135:0] lane_data;
    wire [16:0]  lane_control;
    wire [16:0]  lane_violation;

    // The frame lane (16) has a decoder of its own; its second slot is idle.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [143:0] pair_data;
    wire [17:0]  pair_control;
    wire [17:0]  pair_violation;
    wire [89:0]  pair_held;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [84:0]  train_offset;
    wire [89:0]  pair_offset = {5'd0, train_offset};
    wire [71:0]  pair_line   = {4'd0, line};

    // Each pair counts the period itself. With one shared phase, synthesis
    // merged the slot registers of all nine decoders into one set whose
    // enables held every lane's decoder to one spot on the die.
    genvar pair;
    generate
        for (pair = 0; pair < 9; pair = pair + 1) begin : lanes
            (* keep *) reg [2:0] lane_phase;
            always @(posedge clock or negedge reset_n)
                if (!reset_n)                 lane_phase <= 3'd0;
                else if (lane_phase == 3'd4)  lane_phase <= 3'd0;
                else                          lane_phase <= lane_phase + 1'b1;

            lvds_rx_lane receiver (
                .clock     (clock),
                .reset_n   (reset_n),
                .phase     (lane_phase),
                .bits      (pair_line[8*pair +: 8]),
                .offset    (pair_offset[10*pair +: 10]),
                .held      (pair_held[10*pair +: 10]),
                .data      (pair_data[16*pair +: 16]),
                .control   (pair_control[2*pair +: 2]),
                .violation (pair_violation[2*pair +: 2])
            );
        end
    endgenerate

    assign lane_offset    = pair_held[84:0];
    assign lane_data      = pair_data[135:0];
    assign lane_control   = pair_control[16:0];
    assign lane_violation = pair_violation[16:0];

    // ---- training ------------------------------------------------------------------

    // The clean flags are registered beside the lanes, so the training logic
    // sees them one cycle late and its window is delayed to match.
    wire        frame_comma = lane_control[16] &&
                              (lane_data[135:128] == 8'hBC || lane_data[135:128] == 8'h3C);
    reg  [16:0] lane_clean;
    always @(posedge clock or negedge reset_n)
        if (!reset_n) lane_clean <= 17'd0;
        else          lane_clean <= {!lane_violation[16] && frame_comma, ~lane_violation[15:0]};

    lvds_rx_train #(
        .LANES      (17),
        .WINDOW     (WINDOW),
        .SETTLE     (SETTLE),
        .GRID_STEP  (GRID_STEP),
        .GRID_COUNT (GRID_COUNT),
        .TAP_COUNT  (TAP_COUNT),
        .MIN_EYE    (MIN_EYE),
        .FINE_STEP  (FINE_STEP)
    ) train (
        .clock           (clock),
        .reset_n         (reset_n),
        .phase           (phase),
        .lane_clean      (lane_clean),
        .offset          (train_offset),
        .tap             (lane_tap),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .step            (train_state),
        .locked          (locked),
        .attempts        (attempts)
    );

    // ---- frames ----------------------------------------------------------------------

    lvds_rx_frame frame (
        .clock           (clock),
        .reset_n         (reset_n),
        .phase           (phase),
        .locked          (locked),
        .lane_data       (lane_data[127:0]),
        .lane_control    (lane_control[15:0]),
        .lane_violation  (lane_violation[15:0]),
        .frame_data      (lane_data[135:128]),
        .frame_control   (lane_control[16]),
        .frame_violation (lane_violation[16]),
        .write_valid     (write_valid),
        .write_ready     (write_ready),
        .write_room      (write_room),
        .write_word      (write_word),
        .link_fault      (link_fault),
        .violations      (violations),
        .overflows       (overflows),
        .frames          (frames),
        .lost            (lost)
    );

endmodule
