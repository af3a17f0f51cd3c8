// ============================================================================
// lvds_source.v  sample link transmitter model, 8b/10b at 500 Mb/s
// ============================================================================
`timescale 1ps/1ps

module lvds_source (
    output reg         pad_clock,
    output wire        pad_frame,
    output wire [15:0] pad_data
);

    import "DPI-C" function int line_encode(input int code, inout int disparity);
    import "DPI-C" function int link_sample(input int frame, input int index);

    localparam K28_1 = 32'h13C;
    localparam K28_5 = 32'h1BC;

    // ---- controls, set by the testbench ------------------------------------
    integer bit_ps            = 2000;
    integer drift_ppm         = 0;       // peak, triangle wave
    integer drift_period_bits = 400000;
    integer skew_ps [0:16];
    reg     running           = 1'b1;    // clock and data move
    reg     muted             = 1'b0;    // every sample zero
    reg     sending           = 1'b1;    // start frames
    integer frame_samples     = 128;     // m x n of the next frame
    integer gap_symbols       = 0;       // idle symbol times between frames
    integer corrupt_lane      = -1;      // one symbol of this lane gets a flipped bit
    integer next_frame        = 0;       // number of the next frame started

    // ---- state -------------------------------------------------------------
    reg  [16:0] line_bit;
    reg  [16:0] line_out;
    reg  [9:0]  symbol [0:16];
    integer     disparity [0:16];
    integer     bit_index;
    integer     frame_number;
    integer     symbol_in_frame;         // -1 between frames
    integer     frame_symbols;
    integer     gap_left;
    integer     drift_phase;
    integer     frame_started_count;
    integer     idle_symbols;            // idle symbol times sent

    assign pad_frame = line_out[16];
    assign pad_data  = line_out[15:0];

    genvar lane;
    generate
        for (lane = 0; lane < 17; lane = lane + 1) begin : skew
            always @(line_bit[lane])
                line_out[lane] <= #(skew_ps[lane]) line_bit[lane];
        end
    endgenerate

    // ---- symbol time -------------------------------------------------------
    function automatic integer lane_byte(input integer sample, input integer byte_lane);
        case (byte_lane)
            0: lane_byte = sample & 255;
            1: lane_byte = (sample >> 8) & 255;
            2: lane_byte = (sample >> 16) & 255;
            default: lane_byte = (sample >> 24) & 255;
        endcase
    endfunction

    task automatic encode_lane(input integer index, input integer code);
        integer rd;
        begin
            rd = disparity[index];
            symbol[index] = line_encode(code, rd)[9:0];
            disparity[index] = rd;
        end
    endtask

    task automatic next_symbol_time;
        integer j, sample, index;
        begin
            if (symbol_in_frame < 0 && gap_left == 0 && sending) begin
                symbol_in_frame = 0;
                frame_number = next_frame;
                next_frame = next_frame + 1;
                frame_started_count = frame_started_count + 1;
                frame_symbols = (frame_samples + 3) / 4;
            end

            if (symbol_in_frame >= 0) begin
                encode_lane(16, symbol_in_frame == 0 ? K28_1 : K28_5);
                for (j = 0; j < 4; j = j + 1) begin
                    index = 4 * symbol_in_frame + j;
                    sample = (muted || index >= frame_samples) ? 0 : link_sample(frame_number, index);
                    encode_lane(4 * j + 0, lane_byte(sample, 0));
                    encode_lane(4 * j + 1, lane_byte(sample, 1));
                    encode_lane(4 * j + 2, lane_byte(sample, 2));
                    encode_lane(4 * j + 3, lane_byte(sample, 3));
                end
                symbol_in_frame = symbol_in_frame + 1;
                if (symbol_in_frame == frame_symbols) begin
                    symbol_in_frame = -1;
                    gap_left = gap_symbols;
                end
            end else begin
                idle_symbols = idle_symbols + 1;
                for (j = 0; j < 17; j = j + 1)
                    encode_lane(j, K28_5);
                if (gap_left > 0)
                    gap_left = gap_left - 1;
            end

            if (corrupt_lane >= 0) begin
                symbol[corrupt_lane] = symbol[corrupt_lane] ^ 10'h010;
                corrupt_lane = -1;
            end
        end
    endtask

    // ---- serializer --------------------------------------------------------
    // One clock edge per bit, at the bit boundary, so the receiver must find
    // the eye with its input delays.
    integer step_ps;
    integer index;
    real    triangle;
    initial begin
        pad_clock = 1'b0;
        line_bit = 17'd0;
        line_out = 17'd0;
        bit_index = 0;
        symbol_in_frame = -1;
        gap_left = 0;
        frame_number = 0;
        frame_symbols = 0;
        drift_phase = 0;
        frame_started_count = 0;
        idle_symbols = 0;
        for (index = 0; index < 17; index = index + 1) begin
            disparity[index] = 0;
            symbol[index] = 10'd0;
            if (skew_ps[index] === 32'bx)
                skew_ps[index] = 0;
        end

        forever begin
            if (running) begin
                if (bit_index == 0)
                    next_symbol_time;
                for (index = 0; index < 17; index = index + 1)
                    line_bit[index] = symbol[index][bit_index];
                pad_clock = !pad_clock;
                bit_index = bit_index == 9 ? 0 : bit_index + 1;

                drift_phase = drift_phase + 1;
                if (drift_phase >= drift_period_bits)
                    drift_phase = 0;
                triangle = drift_phase < drift_period_bits / 2 ?
                           (4.0 * drift_phase - drift_period_bits) / drift_period_bits :
                           (3.0 * drift_period_bits - 4.0 * drift_phase) / drift_period_bits;
                step_ps = bit_ps + $rtoi(bit_ps * drift_ppm * 1.0e-6 * triangle);
            end else begin
                step_ps = bit_ps;
            end
            #(step_ps);
        end
    end

endmodule
