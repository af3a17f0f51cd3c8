// ============================================================================
// async_fifo.v  dual-clock FIFO, Gray pointers, first-word fall-through
// ============================================================================

module async_fifo #(
    parameter WIDTH         = 72,
    parameter ADDRESS_WIDTH = 9,
    parameter ROOM          = 0
) (
    // Both sides must be in reset at once before either leaves it. A side
    // left out of reset would keep a pointer that the other side no longer
    // matches.
    input  wire             write_clock,
    input  wire             write_reset_n,
    input  wire             write_valid,
    output wire             write_ready,
    output wire             write_room,
    input  wire [WIDTH-1:0] write_data,

    input  wire             read_clock,
    input  wire             read_reset_n,
    output reg              read_valid,
    input  wire             read_ready,
    output reg  [WIDTH-1:0] read_data
);

    localparam DEPTH = 1 << ADDRESS_WIDTH;

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    // ---- reset synchronizers -----------------------------------------------

    // The write side's second stage is write_ready_register below.
    reg write_reset_first;
    always @(posedge write_clock or negedge write_reset_n)
        if (!write_reset_n) write_reset_first <= 1'b0;
        else                write_reset_first <= 1'b1;

    reg [1:0] read_reset_pipe;
    always @(posedge read_clock or negedge read_reset_n)
        if (!read_reset_n) read_reset_pipe <= 2'b00;
        else               read_reset_pipe <= {read_reset_pipe[0], 1'b1};
    wire read_run = read_reset_pipe[1];

    // ---- write side ----------------------------------------------------------

    reg  [ADDRESS_WIDTH-1:0] write_address;
    reg  [ADDRESS_WIDTH:0]   write_gray;
    reg  [ADDRESS_WIDTH:0]   write_binary_next;
    reg  [ADDRESS_WIDTH:0]   write_gray_next;
    reg  [ADDRESS_WIDTH:0]   read_gray;
    reg  [ADDRESS_WIDTH:0]   read_gray_meta;
    reg  [ADDRESS_WIDTH:0]   read_gray_sync;
    reg                      write_ready_register;

    // Ready is registered, so the writer sees a register and not a pointer
    // compare. It is the run flag and not full, where full takes the write
    // pointer of the next cycle and the synchronized read pointer of this
    // one, so space freed by the reader shows one write cycle later than the
    // pointer; full itself is never late.
    wire [ADDRESS_WIDTH:0] read_gray_full = {~read_gray_sync[ADDRESS_WIDTH:ADDRESS_WIDTH-1],
                                             read_gray_sync[ADDRESS_WIDTH-2:0]};
    assign write_ready = write_ready_register;

    // The pointer's next value waits in registers one step ahead, so the
    // increment hangs off registers and not off write_valid, which can come
    // late from the writer's own logic.
    wire                   write_accept       = write_valid && write_ready;
    wire [ADDRESS_WIDTH:0] write_binary_after = write_binary_next + 1'b1;
    wire                   write_full_next    = write_accept ? (write_gray_next == read_gray_full)
                                                             : (write_gray == read_gray_full);

    always @(posedge write_clock or negedge write_reset_n)
        if (!write_reset_n) begin
            write_address        <= 0;
            write_gray           <= 0;
            write_binary_next    <= 1;
            write_gray_next      <= 1;
            write_ready_register <= 1'b0;
            read_gray_meta       <= 0;
            read_gray_sync       <= 0;
        end else begin
            read_gray_meta <= read_gray;
            read_gray_sync <= read_gray_meta;
            write_ready_register <= write_reset_first && !write_full_next;
            if (write_accept) begin
                write_address     <= write_binary_next[ADDRESS_WIDTH-1:0];
                write_gray        <= write_gray_next;
                write_binary_next <= write_binary_after;
                write_gray_next   <= write_binary_after ^ (write_binary_after >> 1);
            end
        end

    always @(posedge write_clock)
        if (write_accept)
            memory[write_address] <= write_data;

    // ---- room flag -----------------------------------------------------------
    // Write_room is set while at least ROOM words are free. It is formed in
    // three register stages, so it lags the pointers by up to three write
    // cycles and the writer must allow for the words written meanwhile.
    generate
        if (ROOM == 0) begin : no_room
            assign write_room = 1'b1;
        end else begin : room
            reg [ADDRESS_WIDTH:0] read_binary_sync;
            reg [ADDRESS_WIDTH:0] used_next;
            reg                   room_register;
            integer               bit_index;

            always @(posedge write_clock or negedge write_reset_n)
                if (!write_reset_n) begin
                    read_binary_sync <= 0;
                    used_next        <= 0;
                    room_register    <= 1'b0;
                end else begin
                    for (bit_index = 0; bit_index <= ADDRESS_WIDTH; bit_index = bit_index + 1)
                        read_binary_sync[bit_index] <= ^(read_gray_sync >> bit_index);
                    used_next     <= write_binary_next - read_binary_sync;
                    room_register <= used_next <= DEPTH + 1 - ROOM;
                end

            assign write_room = room_register;
        end
    endgenerate

    // ---- read side -----------------------------------------------------------

    reg  [ADDRESS_WIDTH:0] read_binary;
    reg  [ADDRESS_WIDTH:0] write_gray_meta;
    reg  [ADDRESS_WIDTH:0] write_gray_sync;

    wire                   empty            = (read_gray == write_gray_sync);
    wire                   fetch            = read_run && !empty && (!read_valid || read_ready);
    wire [ADDRESS_WIDTH:0] read_binary_next = read_binary + 1'b1;

    always @(posedge read_clock or negedge read_reset_n)
        if (!read_reset_n) begin
            read_binary     <= 0;
            read_gray       <= 0;
            write_gray_meta <= 0;
            write_gray_sync <= 0;
            read_valid      <= 1'b0;
        end else begin
            write_gray_meta <= write_gray;
            write_gray_sync <= write_gray_meta;
            if (fetch) begin
                read_binary <= read_binary_next;
                read_gray   <= read_binary_next ^ (read_binary_next >> 1);
            end
            if (fetch)
                read_valid <= 1'b1;
            else if (read_ready)
                read_valid <= 1'b0;
        end

    // Output register of the block RAM, so it holds while the word waits.
    always @(posedge read_clock)
        if (fetch)
            read_data <= memory[read_binary[ADDRESS_WIDTH-1:0]];

endmodule
