// The 32-by-32 byte crossbar. Cycles 5 and 6 form the prefix count of every
// mask bit, and cycle 7 sends each selected byte to output byte (prefix count
// plus offset) modulo 32 through one AND-OR level per output bit. A set-header
// slot enters as the four-byte record {0x01, ID, 0x00, 0x00}, and output bytes
// that no source reaches are zero.

module byte_compactor (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // cycle 5
    input  wire         slot_valid_s5,
    input  wire         slot_header_s5,
    input  wire [255:0] slot_data_s5,
    input  wire [31:0]  template_mask,
    input  wire [7:0]   template_id,

    // cycle 6
    input  wire         slot_valid_s6,
    input  wire [4:0]   slot_offset,
    input  wire         slot_append,

    // cycle 7
    input  wire         slot_valid_s7,
    output reg  [255:0] rotated_s8
);

`ifndef SYNTHESIS
    // The checks start once a reset has held this module for twelve cycles in
    // a row, because its state is undefined from power-on until then. From a
    // random power-on state the reset synchronizer's, stretcher's and
    // distribution flops can pulse the reset for up to seven cycles before the
    // port's reset reaches this module.
    reg checks_armed = 1'b0;
    reg [3:0] reset_run = 4'd0;

    always @(posedge clk) begin
        if (reset === 1'b1) begin
            reset_run <= reset_run + {3'd0, reset_run != 4'd15};
            if (reset_run >= 4'd11)
                checks_armed <= 1'b1;
        end else begin
            reset_run <= 4'd0;
        end
    end

    reset_known: assert property (@(posedge clk) checks_armed |-> !$isunknown(reset));
`endif


    // Group counts, cycle 5. The SRAM's read data arrives early in the cycle,
    // so the counts of each group of four mask bits and the first doubling
    // step over the groups are done here, which shortens cycle 6.
    wire [31:0] mask_s5 = slot_header_s5 ? 32'h0000000f : template_mask;
    wire [2:0]  group_count_s5 [0:7];
    wire [31:0] group_sum_s5;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : group_s5
            wire [3:0] bits = mask_s5[g*4 +: 4];
            assign group_count_s5[g] = {2'b0, bits[0]} + {2'b0, bits[1]} + {2'b0, bits[2]} + {2'b0, bits[3]};
            if (g >= 1) begin : step_1
                assign group_sum_s5[g*4 +: 4] = {1'b0, group_count_s5[g]} + {1'b0, group_count_s5[g-1]};
            end else begin : step_1_copy
                assign group_sum_s5[g*4 +: 4] = {1'b0, group_count_s5[g]};
            end
        end
    endgenerate

    // cycle 6 registers, set-header slots substituted
    wire s6_clk;
    clock_gate u_s6_gate (
        .clk         (clk),
        .enable      (slot_valid_s5),
        .test_enable (scan_en),
        .gated_clk   (s6_clk)
    );

    reg [255:0] data_s6;
    reg [31:0]  mask_s6;
    reg [31:0]  group_sum_s6;

    always @(posedge s6_clk) begin
        data_s6[255:32] <= slot_data_s5[255:32];
        data_s6[31:0] <= slot_header_s5 ? {16'd0, template_id, 8'h01} : slot_data_s5[31:0];
        mask_s6 <= mask_s5;
        group_sum_s6 <= group_sum_s5;
    end

    // Prefix counts. The selected bytes below group g are the pair sums of
    // groups g-1, g-3, g-5 and g-7; with the bytes below i inside its group
    // that makes one sum of up to five terms for each byte.
    wire [159:0] prefix;

    generate
        for (g = 0; g < 8; g = g + 1) begin : group
            wire [2:0] bits = mask_s6[g*4 +: 3];
            wire [1:0] below_2 = {1'b0, bits[0]} + {1'b0, bits[1]};
            wire [4:0] below [0:3];
            assign below[0] = 5'd0;
            assign below[1] = {4'd0, bits[0]};
            assign below[2] = {3'd0, below_2};
            assign below[3] = {3'd0, below_2} + {4'd0, bits[2]};

            wire [4:0] pair_1 = g >= 1 ? {1'b0, group_sum_s6[((g+7)%8)*4 +: 4]} : 5'd0;
            wire [4:0] pair_3 = g >= 3 ? {1'b0, group_sum_s6[((g+5)%8)*4 +: 4]} : 5'd0;
            wire [4:0] pair_5 = g >= 5 ? {1'b0, group_sum_s6[((g+3)%8)*4 +: 4]} : 5'd0;
            wire [4:0] pair_7 = g >= 7 ? {1'b0, group_sum_s6[((g+1)%8)*4 +: 4]} : 5'd0;

            genvar k;
            for (k = 0; k < 4; k = k + 1) begin : byte_in_group
                assign prefix[(g*4+k)*5 +: 5] = pair_1 + pair_3 + pair_5 + pair_7 + below[k];
            end
        end
    endgenerate

    // cycle 7 registers; the offset is kept in eight copies
    wire s7_clk;
    clock_gate u_s7_gate (
        .clk         (clk),
        .enable      (slot_valid_s6),
        .test_enable (scan_en),
        .gated_clk   (s7_clk)
    );

    reg [255:0] data_s7;
    reg [159:0] prefix_s7;
    reg [31:0]  source_valid_s7;
    reg [39:0]  offset_s7;

    always @(posedge s7_clk) begin
        data_s7 <= data_s6;
        prefix_s7 <= prefix;
        source_valid_s7 <= slot_append ? mask_s6 : 32'd0;
        offset_s7 <= {8{slot_offset}};
    end

    // crossbar
    wire [1023:0] select;
    byte_rotator u_rotator (
        .prefix       (prefix_s7),
        .source_valid (source_valid_s7),
        .offset       (offset_s7),
        .select       (select)
    );

    reg [255:0] rotated;
    integer target;
    integer source;
    always @(*) begin
        rotated = 256'd0;
        for (target = 0; target < 32; target = target + 1) begin
            for (source = 0; source < 32; source = source + 1) begin
                rotated[target*8 +: 8] = rotated[target*8 +: 8] | ({8{select[target*32 + source]}} & data_s7[source*8 +: 8]);
            end
        end
    end

    // cycle 8 register
    wire s8_clk;
    clock_gate u_s8_gate (
        .clk         (clk),
        .enable      (slot_valid_s7),
        .test_enable (scan_en),
        .gated_clk   (s8_clk)
    );

    always @(posedge s8_clk) begin
        rotated_s8 <= rotated;
    end

`ifndef SYNTHESIS
    // every output byte has at most one source
    genvar t;
    generate
        for (t = 0; t < 32; t = t + 1) begin : target_check
            single_source: assert property (@(posedge clk) disable iff (reset || !checks_armed)
                slot_valid_s7 |-> $onehot0(select[t*32 +: 32]));
        end
    endgenerate
`endif

endmodule
