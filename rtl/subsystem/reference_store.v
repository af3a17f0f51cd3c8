// ============================================================================
// reference_store.v  double-buffered reference columns with commit and swap
// ============================================================================
module reference_store (
    input  wire         clock,
    input  wire         reset_n,

    // ---- host side ---------------------------------------------------------
    input  wire         host_write,
    input  wire [3:0]   host_column,
    input  wire [7:0]   host_row,
    input  wire [31:0]  host_data,
    input  wire         host_commit,
    output wire         host_rejected,
    output reg          swap_pending,
    output reg  [7:0]   reference_set,

    // ---- capture writer side -----------------------------------------------
    input  wire         appending,
    input  wire         read_enable,
    input  wire [3:0]   read_column,
    input  wire [4:0]   read_group,
    output reg  [255:0] read_data
);

    // ---- placement ---------------------------------------------------------
    // Row k = 8t + L of reference j sits in RAM L, except that an even lane
    // keeps references 8 to 11, and an odd lane references 4 to 7, in the
    // RAM 8 + L / 2 that it shares with its neighbour. The eight rows of one
    // group are then in eight different RAMs, every RAM holds exactly 256
    // words of each copy, and each lane chooses between two RAMs only. An
    // even lane's own RAM is addressed by j mod 8, every other RAM by
    // {j / 8, j mod 4}, below the copy and above t.
    function shared_column;
        input [3:2] column;
        input       odd_lane;
        shared_column = odd_lane ? column[2] && !column[3] : column[3];
    endfunction

    // ---- copies, commit and swap -------------------------------------------
    reg active;

    wire write_accepted  = host_write && !swap_pending;
    wire commit_accepted = host_commit && !swap_pending;
    assign host_rejected = (host_write || host_commit) && swap_pending;

    always @(posedge clock or negedge reset_n)
        if (!reset_n) begin
            active        <= 1'b0;
            swap_pending  <= 1'b0;
            reference_set <= 8'd0;
        end else if (swap_pending && !appending) begin
            active        <= !active;
            swap_pending  <= 1'b0;
            reference_set <= reference_set + 8'd1;
        end else if (commit_accepted) begin
            swap_pending  <= 1'b1;
        end

    // ---- RAMs --------------------------------------------------------------
    wire [2:0]  write_lane   = host_row[2:0];
    wire        write_shared = shared_column(host_column[3:2], write_lane[0]);
    wire [31:0] ram_data [0:11];

    genvar ram;
    generate
        for (ram = 0; ram < 12; ram = ram + 1) begin : rams
            localparam EVEN_LANE = ram < 8 && ram % 2 == 0;

            wire selected = ram < 8 ? {1'b0, write_lane} == ram && !write_shared
                                    : {2'b10, write_lane[2:1]} == ram && write_shared;

            wire [2:0] write_column = EVEN_LANE ? host_column[2:0]
                                                : {host_column[3], host_column[1:0]};
            wire [2:0] read_column_address = EVEN_LANE ? read_column[2:0]
                                                       : {read_column[3], read_column[1:0]};

            sram_1r1w #(
                .DEPTH (512),
                .WIDTH (32)
            ) copy_pair (
                .clock         (clock),
                .write_enable  (write_accepted && selected),
                .write_address ({!active, write_column, host_row[7:3]}),
                .write_data    (host_data),
                .read_enable   (read_enable),
                .read_address  ({active, read_column_address, read_group}),
                .read_data     (ram_data[ram])
            );
        end
    endgenerate

    // ---- lane order --------------------------------------------------------
    reg [1:0] read_shared;
    integer   lane;

    always @(posedge clock)
        if (read_enable)
            read_shared <= {shared_column(read_column[3:2], 1'b1),
                            shared_column(read_column[3:2], 1'b0)};

    always @(*)
        for (lane = 0; lane < 8; lane = lane + 1)
            read_data[32*lane +: 32] = read_shared[lane % 2] ? ram_data[8 + lane / 2] : ram_data[lane];

endmodule
