// Source-byte select of the crossbar, with the rotation folded in: output
// byte j takes record byte i when i is selected and its prefix count plus the
// collector's offset is j modulo 32. Each group of four source bytes has its
// own copy of the offset, so no offset flop drives more than four adders.

module byte_rotator (
    input  wire [159:0]  prefix,
    input  wire [31:0]   source_valid,
    input  wire [39:0]   offset,
    output wire [1023:0] select
);

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 32; i = i + 1) begin : source
            wire [4:0] position = prefix[i*5 +: 5] + offset[(i/4)*5 +: 5];

            // predecoded position
            wire [3:0] high;
            wire [7:0] low;
            for (j = 0; j < 4; j = j + 1) begin : high_line
                assign high[j] = source_valid[i] && position[4:3] == 2'(j);
            end
            for (j = 0; j < 8; j = j + 1) begin : low_line
                assign low[j] = position[2:0] == 3'(j);
            end

            for (j = 0; j < 32; j = j + 1) begin : target
                assign select[j*32 + i] = high[j/8] && low[j%8];
            end
        end
    endgenerate

endmodule
