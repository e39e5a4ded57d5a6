// Residue words of the collectors and the merge of each rotated slot into
// its collector's residue. Cycle 7 decodes the slot's offset and length into
// byte masks, held in one copy per collector so that each mask flop drives
// eight merge cells, and cycle 8 is one AND-OR level per residue bit. The
// first record of a message merges into the seed word (header bytes 32 to 61)
// instead, and a completed word goes to the buffer write in cycle 9.

module collector_merge #(
    parameter COLLECTORS = 4,
    parameter ADDRESS_BITS = 8
) (
    input  wire                      clk,
    input  wire                      reset,
    input  wire                      scan_en,

    // slot in cycle 7
    input  wire                      slot_valid_s7,
    input  wire [2:0]                slot_collector_s7,
    input  wire [4:0]                slot_offset_s7,
    input  wire [5:0]                slot_length_s7,
    input  wire                      slot_first_s7,
    input  wire [4:0]                slot_word_s7,
    input  wire                      slot_half_s7,
    input  wire                      close_valid_s7,
    input  wire [2:0]                close_collector_s7,
    input  wire                      close_half_s7,

    // cycle 8 data
    input  wire [255:0]              rotated_s8,
    input  wire [COLLECTORS*240-1:0] seed,

    // residues and the slot in cycle 8
    output wire [COLLECTORS*256-1:0] residue,
    output reg                       slot_valid_s8,
    output reg  [2:0]                slot_collector_s8,
    output reg                       close_valid_s8,
    output reg  [2:0]                close_collector_s8,
    output reg                       close_half_s8,

    // buffer write in cycle 9
    output reg                       write_valid_s9,
    output reg  [ADDRESS_BITS-1:0]   write_address_s9,
    output reg  [255:0]              write_data_s9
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


    // cycle 7 mask decode
    wire [5:0] slot_end = {1'b0, slot_offset_s7} + slot_length_s7;
    wire completes = slot_end[5];

    wire [31:0] take;
    wire [31:0] keep_residue;
    wire [29:0] keep_seed;
    wire [31:0] write_take;

    // The compares are constant for the end bytes of the word.
    /* verilator lint_off CMPCONST */
    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : byte_mask
            wire from_start = 5'(b) >= slot_offset_s7;
            wire before_end = 6'(b) < slot_end;
            wire before_spill_end = 5'(b) < slot_end[4:0];
            wire in_window = from_start && before_end;

            assign take[b] = completes ? before_spill_end : in_window;
            assign keep_residue[b] = !completes && !in_window && !slot_first_s7;
            assign write_take[b] = from_start;
            if (b < 30) begin : seed_byte
                assign keep_seed[b] = !completes && !in_window && slot_first_s7;
            end
        end
    endgenerate
    /* verilator lint_on CMPCONST */

    // cycle 8 control
    wire [COLLECTORS-1:0] slot_mine_s7;
    wire [COLLECTORS-1:0] merge_enable_s7;
    reg  [COLLECTORS-1:0] merge_enable_s8;
    reg  [COLLECTORS-1:0] slot_select_s8;
    reg  [31:0]           write_take_s8;
    reg                   first_s8;
    reg                   write_valid_s8;
    reg  [ADDRESS_BITS-1:0] write_address_s8;

    always @(posedge clk) begin
        if (reset) begin
            slot_valid_s8 <= 1'b0;
            close_valid_s8 <= 1'b0;
            merge_enable_s8 <= {COLLECTORS{1'b0}};
            write_valid_s8 <= 1'b0;
        end else begin
            slot_valid_s8 <= slot_valid_s7;
            close_valid_s8 <= close_valid_s7;
            merge_enable_s8 <= merge_enable_s7;
            write_valid_s8 <= slot_valid_s7 && completes;
        end
    end

    always @(posedge clk) begin
        slot_collector_s8 <= slot_collector_s7;
        close_collector_s8 <= close_collector_s7;
        close_half_s8 <= close_half_s7;
        first_s8 <= slot_first_s7;
        write_take_s8 <= write_take;
        slot_select_s8 <= slot_mine_s7;
        write_address_s8 <= {slot_collector_s7[ADDRESS_BITS-7:0], slot_half_s7, slot_word_s7};
    end

    // residue word of each collector
    wire [255:0] old_residue_any [0:COLLECTORS];
    wire [255:0] old_seed_any [0:COLLECTORS];
    assign old_residue_any[0] = 256'd0;
    assign old_seed_any[0] = 256'd0;

    genvar c;
    generate
        for (c = 0; c < COLLECTORS; c = c + 1) begin : collector
            assign slot_mine_s7[c] = slot_valid_s7 && slot_collector_s7 == 3'(c);
            assign merge_enable_s7[c] = slot_mine_s7[c] && slot_length_s7 != 6'd0;

            // replicated masks
            wire mask_clk;
            clock_gate u_mask_gate (
                .clk         (clk),
                .enable      (slot_mine_s7[c]),
                .test_enable (scan_en),
                .gated_clk   (mask_clk)
            );

            reg [31:0] take_s8;
            reg [31:0] keep_residue_s8;
            reg [29:0] keep_seed_s8;

            always @(posedge mask_clk) begin
                take_s8 <= take;
                keep_residue_s8 <= keep_residue;
                keep_seed_s8 <= keep_seed;
            end

            // merge
            wire residue_clk;
            clock_gate u_residue_gate (
                .clk         (clk),
                .enable      (merge_enable_s8[c]),
                .test_enable (scan_en),
                .gated_clk   (residue_clk)
            );

            reg  [255:0] word;
            wire [255:0] seed_word = {16'd0, seed[c*240 +: 240]};
            wire [255:0] take_bits;
            wire [255:0] keep_residue_bits;
            wire [255:0] keep_seed_bits;

            for (b = 0; b < 32; b = b + 1) begin : byte_select
                assign take_bits[b*8 +: 8] = {8{take_s8[b]}};
                assign keep_residue_bits[b*8 +: 8] = {8{keep_residue_s8[b]}};
                if (b < 30) begin : seed_lane
                    assign keep_seed_bits[b*8 +: 8] = {8{keep_seed_s8[b]}};
                end else begin : no_seed_lane
                    assign keep_seed_bits[b*8 +: 8] = 8'd0;
                end
            end

            always @(posedge residue_clk) begin
                word <= (take_bits & rotated_s8) | (keep_residue_bits & word) | (keep_seed_bits & seed_word);
            end

            assign residue[c*256 +: 256] = word;

            // old word of the slot's collector for the completed word
            assign old_residue_any[c+1] = old_residue_any[c] | ({256{slot_select_s8[c]}} & word);
            assign old_seed_any[c+1] = old_seed_any[c] | ({256{slot_select_s8[c]}} & seed_word);
        end
    endgenerate

    // completed word, cycle 9
    wire [255:0] old_word = first_s8 ? old_seed_any[COLLECTORS] : old_residue_any[COLLECTORS];
    reg  [255:0] completed_word;
    integer k;
    always @(*) begin
        for (k = 0; k < 32; k = k + 1) begin
            completed_word[k*8 +: 8] = write_take_s8[k] ? rotated_s8[k*8 +: 8] : old_word[k*8 +: 8];
        end
    end

    wire write_clk;
    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_valid_s8),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_data_s9 <= completed_word;
    end

    always @(posedge clk) begin
        if (reset)
            write_valid_s9 <= 1'b0;
        else
            write_valid_s9 <= write_valid_s8;
    end

    always @(posedge clk) begin
        write_address_s9 <= write_address_s8;
    end

`ifndef SYNTHESIS
    // at most one residue changes in a cycle
    single_merge: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        $onehot0(merge_enable_s8));

    // word 0 of a half is the header and is never written
    no_header_word_write: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        write_valid_s9 |-> write_address_s9[4:0] != 5'd0);
`endif

endmodule
