// Two-flop synchronizer for one bit.
module bit_synchronizer #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire reset,
    input  wire d,
    output wire q
);

    reg first;
    reg second;

    always @(posedge clk) begin
        if (reset) begin
            first <= RESET_VALUE;
            second <= RESET_VALUE;
        end else begin
            first <= d;
            second <= first;
        end
    end

    assign q = second;

endmodule
