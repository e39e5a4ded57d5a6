// Byte position of every collector's open message, and every close decision,
// in cycle 6. Each collector adds the template length to its byte count in the
// same cycle, so a record to the same collector one cycle later already sees
// the new offset. At most one message closes per cycle, and its close marker
// travels down the pipeline with the slot.

module offset_tracker #(
    parameter COLLECTORS = 4
) (
    input  wire                     clk,
    input  wire                     reset,

    // slot in cycle 5
    input  wire                     slot_valid_s5,
    input  wire                     slot_header_s5,
    input  wire [2:0]               slot_collector_s5,
    input  wire [5:0]               template_length,
    input  wire [7:0]               template_id,

    // collector status
    input  wire [COLLECTORS-1:0]    other_busy,
    input  wire [COLLECTORS-1:0]    flush_pending,
    input  wire [COLLECTORS-1:0]    timer_expired,
    input  wire [COLLECTORS-1:0]    set_header_pending,

    // cycle 6 slot, and its offset for the crossbar registers
    output reg                      slot_valid_s6,
    output wire [4:0]               slot_offset,
    output wire                     slot_append,

    // open message of every collector
    output wire [COLLECTORS*11-1:0] byte_count,
    output wire [COLLECTORS*3-1:0]  set_count,
    output wire [COLLECTORS*8-1:0]  first_id,
    output wire [COLLECTORS*30-1:0] set_position,
    output wire [COLLECTORS-1:0]    message_empty,

    // cycle 6 events
    output wire [COLLECTORS-1:0]    close,
    output wire [COLLECTORS-1:0]    slot_seen,
    output wire [COLLECTORS-1:0]    record_seen,
    output wire [COLLECTORS-1:0]    flush_clear,

    // slot in cycle 7
    output reg                      slot_valid_s7,
    output reg  [2:0]               slot_collector_s7,
    output reg  [4:0]               slot_offset_s7,
    output reg  [5:0]               slot_length_s7,
    output reg                      slot_first_s7,
    output reg  [4:0]               slot_word_s7,
    output reg                      slot_half_s7,
    output reg                      close_valid_s7,
    output reg  [2:0]               close_collector_s7,
    output reg                      close_half_s7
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


    localparam [10:0] HEADER_BYTES = 11'd62;
    localparam [10:0] MESSAGE_BYTES = 11'd1024;
    localparam [4:0] FIRST_OFFSET = 5'd30;

    // A flush or timer close waits while the slot in cycle 6 could close its own
    // message. The flag is worked out in cycle 5, from the byte count before the
    // slot in cycle 6 adds at most 32 bytes, so the choice of a flush or timer
    // close does not wait for the fit checks.
    wire [10:0] bytes_masked_s5 [0:COLLECTORS];
    assign bytes_masked_s5[0] = 11'd0;
    wire slot_may_close_s5 = slot_valid_s5 && (slot_header_s5 || bytes_masked_s5[COLLECTORS] > 11'd960);
    reg  slot_may_close_s6;

    // cycle 6 slot register, with the fit limits of the template's length
    reg        slot_header_s6;
    reg [2:0]  slot_collector_s6;
    reg [5:0]  length_s6;
    reg [7:0]  id_s6;
    reg [10:0] record_limit_s6;
    reg [10:0] header_limit_s6;

    always @(posedge clk) begin
        if (reset) begin
            slot_valid_s6 <= 1'b0;
            slot_may_close_s6 <= 1'b0;
        end else begin
            slot_valid_s6 <= slot_valid_s5;
            slot_may_close_s6 <= slot_may_close_s5;
        end
    end

    always @(posedge clk) begin
        slot_header_s6 <= slot_header_s5;
        slot_collector_s6 <= slot_collector_s5;
        length_s6 <= template_length;
        id_s6 <= template_id;
        record_limit_s6 <= MESSAGE_BYTES - {5'd0, template_length};
        header_limit_s6 <= MESSAGE_BYTES - 11'd4 - {5'd0, template_length};
    end

    // per collector state and next state
    wire [COLLECTORS-1:0] mine;
    wire [COLLECTORS-1:0] slot_close;
    wire [COLLECTORS-1:0] slot_first;
    wire [COLLECTORS-1:0] header_append;
    wire [COLLECTORS-1:0] wants_close;
    wire [COLLECTORS-1:0] quiet;
    wire [COLLECTORS-1:0] granted;
    wire [COLLECTORS*5-1:0] offset_masked;
    wire [COLLECTORS*5-1:0] word_masked;
    wire [COLLECTORS-1:0] half_masked;
    wire [COLLECTORS-1:0] close_half_masked;
    wire [COLLECTORS*3-1:0] close_index_masked;

    genvar c;
    generate
        for (c = 0; c < COLLECTORS; c = c + 1) begin : collector
            reg [10:0] bytes;
            reg [2:0]  sets;
            reg [7:0]  open_id;
            reg [7:0]  first;
            reg [29:0] positions;
            reg        has_record;
            reg        half;

            assign mine[c] = slot_valid_s6 && slot_collector_s6 == 3'(c);

            // fit checks against limits prepared in cycle 5, beside the adder
            wire [10:0] record_end = bytes + {5'd0, length_s6};
            wire record_fits = bytes <= record_limit_s6;
            wire header_fits = bytes <= header_limit_s6 && sets != 3'd4;
            wire new_set = has_record && open_id != id_s6;

            assign slot_close[c] = mine[c] && has_record && (slot_header_s6 ? new_set && !header_fits : !record_fits);
            assign slot_first[c] = mine[c] && !slot_header_s6 && (!has_record || !record_fits);
            assign header_append[c] = mine[c] && slot_header_s6 && new_set && header_fits;
            wire record_append = mine[c] && !slot_header_s6;

            // flush and timer closes wait for a cycle without this collector's slots
            assign quiet[c] = !mine[c] && !(slot_valid_s5 && slot_collector_s5 == 3'(c)) && !set_header_pending[c];
            assign wants_close[c] = (timer_expired[c] || flush_pending[c]) && has_record && !other_busy[c] && quiet[c];

            if (c == 0) begin : first_choice
                assign granted[c] = wants_close[c] && !slot_may_close_s6;
            end else begin : later_choice
                assign granted[c] = wants_close[c] && !slot_may_close_s6 && !(|wants_close[c-1:0]);
            end

            assign close[c] = slot_close[c] || granted[c];
            assign slot_seen[c] = mine[c];
            assign record_seen[c] = record_append;
            assign bytes_masked_s5[c+1] = bytes_masked_s5[c] | (slot_collector_s5 == 3'(c) ? bytes : 11'd0);
            assign flush_clear[c] = flush_pending[c] && quiet[c] && (!has_record || granted[c]);

            // open message
            always @(posedge clk) begin
                if (reset) begin
                    bytes <= HEADER_BYTES;
                    sets <= 3'd0;
                    open_id <= 8'd0;
                    first <= 8'd0;
                    positions <= 30'd0;
                    has_record <= 1'b0;
                end else if (record_append && slot_first[c]) begin
                    bytes <= HEADER_BYTES + {5'd0, length_s6};
                    sets <= 3'd1;
                    open_id <= id_s6;
                    first <= id_s6;
                    has_record <= 1'b1;
                end else if (record_append) begin
                    bytes <= record_end;
                end else if (header_append[c]) begin
                    bytes <= bytes + 11'd4;
                    sets <= sets + 3'd1;
                    open_id <= id_s6;
                    if (sets == 3'd1)
                        positions[9:0] <= bytes[9:0];
                    if (sets == 3'd2)
                        positions[19:10] <= bytes[9:0];
                    if (sets == 3'd3)
                        positions[29:20] <= bytes[9:0];
                end else if (close[c]) begin
                    bytes <= HEADER_BYTES;
                    sets <= 3'd0;
                    has_record <= 1'b0;
                end
            end

            // filling half
            always @(posedge clk) begin
                if (reset)
                    half <= 1'b0;
                else if (close[c])
                    half <= !half;
            end

            assign byte_count[c*11 +: 11] = bytes;
            assign set_count[c*3 +: 3] = sets;
            assign first_id[c*8 +: 8] = first;
            assign set_position[c*30 +: 30] = positions;
            assign message_empty[c] = !has_record;

            // slot results, zero unless the slot is this collector's
            assign offset_masked[c*5 +: 5] = slot_first[c] ? FIRST_OFFSET : (mine[c] ? bytes[4:0] : 5'd0);
            assign word_masked[c*5 +: 5] = slot_first[c] ? 5'd1 : (mine[c] ? bytes[9:5] : 5'd0);
            assign half_masked[c] = mine[c] && (half ^ slot_close[c]);
            assign close_half_masked[c] = close[c] && half;
            assign close_index_masked[c*3 +: 3] = close[c] ? 3'(c) : 3'd0;

`ifndef SYNTHESIS
            // the byte count stays inside one message
            bytes_in_message: assert property (@(posedge clk) disable iff (reset || !checks_armed)
                bytes >= HEADER_BYTES && bytes <= MESSAGE_BYTES);

            // a message closes only while the other half is free
            close_needs_free_half: assert property (@(posedge clk) disable iff (reset || !checks_armed)
                close[c] |-> !other_busy[c]);

            // a record without a set-header slot belongs to the open set
            record_in_open_set: assert property (@(posedge clk) disable iff (reset || !checks_armed)
                (record_append && !slot_first[c]) |-> open_id == id_s6);

            // the set count never passes four
            at_most_four_sets: assert property (@(posedge clk) disable iff (reset || !checks_armed)
                sets <= 3'd4);
`endif
        end
    endgenerate

    // slot results of the slot's own collector
    reg [4:0] offset_any;
    reg [4:0] word_any;
    reg [2:0] close_index_any;
    integer k;
    always @(*) begin
        offset_any = 5'd0;
        word_any = 5'd0;
        close_index_any = 3'd0;
        for (k = 0; k < COLLECTORS; k = k + 1) begin
            offset_any = offset_any | offset_masked[k*5 +: 5];
            word_any = word_any | word_masked[k*5 +: 5];
            close_index_any = close_index_any | close_index_masked[k*3 +: 3];
        end
    end

    wire any_header_append = |header_append;
    wire record_slot = slot_valid_s6 && !slot_header_s6;

    assign slot_offset = offset_any;
    assign slot_append = record_slot || any_header_append;

    // cycle 7 slot register
    always @(posedge clk) begin
        if (reset) begin
            slot_valid_s7 <= 1'b0;
            close_valid_s7 <= 1'b0;
        end else begin
            slot_valid_s7 <= slot_valid_s6;
            close_valid_s7 <= |close;
        end
    end

    always @(posedge clk) begin
        slot_collector_s7 <= slot_collector_s6;
        slot_offset_s7 <= offset_any;
        slot_length_s7 <= record_slot ? length_s6 : (any_header_append ? 6'd4 : 6'd0);
        slot_first_s7 <= |slot_first;
        slot_word_s7 <= word_any;
        slot_half_s7 <= |half_masked;
        close_collector_s7 <= close_index_any;
        close_half_s7 <= |close_half_masked;
    end

`ifndef SYNTHESIS
    // one close per cycle
    single_close: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        $onehot0(close));

    // the early flag covers every slot that closes
    slot_close_flagged: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        (|slot_close) |-> slot_may_close_s6);

    // an appended slot fills at most the rest of its word and part of the next
    append_within_two_words: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        slot_valid_s7 |-> slot_length_s7 <= 6'd32);
`endif

endmodule
