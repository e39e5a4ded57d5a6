// Simulation model of the 256x128 SRAM macro, pins as in the kit's LEF and Liberty

module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] words [0:255];

    // A write replaces the word and leaves rd_out alone; a read registers it.
    always @(posedge clk) begin
        if (ce_in && we_in)
            words[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= words[addr_in];
    end

endmodule
