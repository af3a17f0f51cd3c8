// ============================================================================
// sram_1r1w.v  one-read one-write SRAM as block RAM, FPGA view
// ============================================================================
module sram_1r1w #(
    parameter DEPTH = 512,
    parameter WIDTH = 32
) (
    input  wire                     clock,
    input  wire                     write_enable,
    input  wire [$clog2(DEPTH)-1:0] write_address,
    input  wire [WIDTH-1:0]         write_data,
    input  wire                     read_enable,
    input  wire [$clog2(DEPTH)-1:0] read_address,
    output wire [WIDTH-1:0]         read_data
);

    generate
        if (DEPTH > 1024 && DEPTH <= 2048 && WIDTH % 9 == 0) begin : slices

            // ---- one 9-bit block RAM per slice of the word -----------------
            // Each slice maps to one block in its 2,048 x 9 mode, so every
            // data bit enters and leaves exactly one block RAM, and no depth
            // multiplexer or OR joins two parts. Its logic can then sit
            // beside the block that holds it.
            genvar slice;
            for (slice = 0; slice < WIDTH / 9; slice = slice + 1) begin : slice_ram
                (* ram_style = "block", no_rw_check *)
                reg [8:0] storage [0:DEPTH-1];
                reg [8:0] data;

                always @(posedge clock) begin
                    if (write_enable)
                        storage[write_address] <= write_data[9*slice +: 9];
                    if (read_enable)
                        data <= storage[read_address];
                end

                assign read_data[9*slice +: 9] = data;
            end

        end else if (DEPTH <= 1024 || DEPTH > 2048) begin : single

            (* ram_style = "block", no_rw_check *)
            reg [WIDTH-1:0] storage [0:DEPTH-1];
            reg [WIDTH-1:0] data;

            always @(posedge clock) begin
                if (write_enable)
                    storage[write_address] <= write_data;
                if (read_enable)
                    data <= storage[read_address];
            end

            assign read_data = data;

        end else begin : split

            // ---- lower 1,024 words and the rest ----------------------------
            // The words above 1,023 sit in blocks of their own. A read clears
            // the output latch of the part not addressed, through the block
            // RAM's synchronous reset, so the two outputs are ORed and no
            // depth multiplexer or select flop is needed. Address bit 10
            // picks the part, so a caller that never reads the upper words
            // lets synthesis drop them.
            localparam UPPER_DEPTH = DEPTH - 1024;
            localparam UPPER_BITS  = $clog2(UPPER_DEPTH);

            wire write_upper = write_address[10];
            wire read_upper  = read_address[10];

            (* ram_style = "block", no_rw_check *)
            reg [WIDTH-1:0] lower [0:1023];
            (* ram_style = "block", no_rw_check *)
            reg [WIDTH-1:0] upper [0:UPPER_DEPTH-1];
            reg [WIDTH-1:0] lower_data;
            reg [WIDTH-1:0] upper_data;

            always @(posedge clock) begin
                if (write_enable && !write_upper)
                    lower[write_address[9:0]] <= write_data;
                if (read_enable && read_upper)
                    lower_data <= {WIDTH{1'b0}};
                else if (read_enable)
                    lower_data <= lower[read_address[9:0]];
            end

            always @(posedge clock) begin
                if (write_enable && write_upper)
                    upper[write_address[UPPER_BITS-1:0]] <= write_data;
                if (read_enable && !read_upper)
                    upper_data <= {WIDTH{1'b0}};
                else if (read_enable)
                    upper_data <= upper[read_address[UPPER_BITS-1:0]];
            end

            assign read_data = lower_data | upper_data;

        end
    endgenerate

endmodule
