// Reset synchronizer, stretch and distribution for one clock domain.
module reset_sync #(
    parameter RELEASE_CYCLES = 24,
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire reset_n,
    output wire reset
);

    // The hold leaves STAGES + 1 cycles for the distribution flops and the
    // first flop behind them, so a stream's ready rises at the RELEASE_CYCLES-th
    // edge after the synchronizer's output rises.
    localparam HOLD = RELEASE_CYCLES - STAGES - 1;
    localparam COUNT_BITS = $clog2(HOLD);

    wire                  released;
    reg  [COUNT_BITS-1:0] hold_count;
    reg                   held;
    reg  [STAGES-1:0]     distribution;

    // synchronizer
    bit_synchronizer #(
        .RESET_VALUE (1'b0)
    ) u_synchronizer (
        .clk   (clk),
        .reset (1'b0),
        .d     (reset_n),
        .q     (released)
    );

    // stretch
    always @(posedge clk) begin
        if (!released) begin
            hold_count <= {COUNT_BITS{1'b0}};
            held <= 1'b1;
        end else if (held) begin
            hold_count <= hold_count + 1'b1;
            held <= (hold_count != HOLD - 1);
        end
    end

    // distribution
    always @(posedge clk) begin
        distribution <= {distribution[STAGES-2:0], held};
    end

    assign reset = distribution[STAGES-1];

endmodule
