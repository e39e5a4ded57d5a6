`timescale 1ns/1ps

// Internal invariants behind the surviving mutants, sampled at falling edges

// Drain reads of one slice. The buffer answers every read that it accepted in
// the next cycle and in no other cycle, also straight after a reset, and a
// read is pending only in that cycle, so a pending read always has its data.
// Every buffer word that the drain loads, other than its own header and
// closing residue words, was read for that word in the word phase in the cycle
// before, so a read made outside the word phase is answered before it could be
// loaded.
module drain_read_check #(
    parameter ADDRESS_BITS = 8
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    armed,
    input  int                     slice,
    input  wire                    words_active,
    input  wire                    read_request,
    input  wire                    read_accept,
    input  wire [ADDRESS_BITS-1:0] read_address,
    input  wire                    read_data_valid,
    input  wire                    read_pending,
    input  wire                    load_buffer,
    input  wire                    local_word,
    output int                     checks,
    output int                     failures
);

    logic                    accepted_before;
    logic                    for_word_before;
    logic [ADDRESS_BITS-1:0] address_before;

    initial begin
        checks = 0;
        failures = 0;
        accepted_before = 1'b0;
        for_word_before = 1'b0;
        address_before = '0;
    end

    function automatic void fail(string text);
        failures++;
        if (failures <= 10)
            $display("[%0t] INVARIANT FAIL drain_read_answer slice %0d: %s", $realtime, slice, text);
    endfunction

    always @(negedge clk) begin
        if (armed && reset === 1'b0) begin
            checks++;
            if (accepted_before && read_data_valid !== 1'b1)
                fail($sformatf("read of address %0h accepted, no answer in the next cycle", address_before));
            if (!accepted_before && read_data_valid !== 1'b0)
                fail("answer without a read accepted in the cycle before");
            if (read_pending === 1'b1) begin
                checks++;
                if (!accepted_before || read_data_valid !== 1'b1)
                    fail(!accepted_before ? "read pending without a read accepted in the cycle before"
                                          : "read pending without buffer data");
            end
            if (load_buffer === 1'b1 && local_word === 1'b0) begin
                checks++;
                if (!accepted_before || !for_word_before || address_before !== read_address)
                    fail($sformatf("buffer word %0h loaded, read in the cycle before: %s", read_address,
                                   !accepted_before ? "none" :
                                   $sformatf("address %0h%s", address_before, for_word_before ? "" : " outside the word phase")));
            end
        end
        accepted_before = reset === 1'b0 && read_request === 1'b1 && read_accept === 1'b1;
        for_word_before = words_active === 1'b1 && local_word === 1'b0;
        address_before = read_address;
    end

endmodule


// Buffer reads of one slice. The buffer's macros are clocked only in the
// cycles that they are accessed, so every read that the drain makes must be
// for the buffer word that it loads in the next cycle. Only a queue clear
// that starts in that cycle may leave the word unused.
module drain_read_used_check #(
    parameter ADDRESS_BITS = 8
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    armed,
    input  int                     slice,
    input  wire                    read_request,
    input  wire                    read_accept,
    input  wire [ADDRESS_BITS-1:0] read_address,
    input  wire                    load_buffer,
    input  wire                    local_word,
    input  wire                    queue_clearing,
    output int                     checks,
    output int                     failures
);

    logic                    accepted_before;
    logic [ADDRESS_BITS-1:0] address_before;

    initial begin
        checks = 0;
        failures = 0;
        accepted_before = 1'b0;
        address_before = '0;
    end

    always @(negedge clk) begin
        if (armed && reset === 1'b0 && accepted_before) begin
            checks++;
            if (queue_clearing !== 1'b1 && (load_buffer !== 1'b1 || local_word !== 1'b0 || read_address !== address_before)) begin
                failures++;
                if (failures <= 10)
                    $display("[%0t] INVARIANT FAIL drain_read_used slice %0d: buffer word %0h read, next cycle %s", $realtime, slice,
                             address_before, load_buffer !== 1'b1 ? "loads no buffer word" :
                             local_word !== 1'b0 ? "loads a header or residue word" :
                             $sformatf("loads buffer word %0h", read_address));
            end
        end
        accepted_before = reset === 1'b0 && read_request === 1'b1 && read_accept === 1'b1;
        address_before = read_address;
    end

endmodule


// Drain snapshot of one slice. The snapshot fields that the drain registers in
// its DERIVE cycle keep their values until the message is committed, because
// a collector closes a half only while its other half is free.
module drain_snapshot_check (
    input  wire        clk,
    input  wire        reset,
    input  wire        armed,
    input  int         slice,
    input  wire [2:0]  state,
    input  wire [10:0] selected_bytes,
    input  wire [43:0] selected_length,
    input  wire [2:0]  selected_sets,
    input  wire [29:0] selected_position,
    output int         checks,
    output int         failures
);

    localparam logic [2:0] DERIVE = 3'd1;
    localparam logic [2:0] SUM = 3'd2;
    localparam logic [2:0] COMMIT = 3'd5;

    logic [87:0] derived;
    logic        held;

    initial begin
        checks = 0;
        failures = 0;
        derived = '0;
        held = 1'b0;
    end

    always @(negedge clk) begin
        logic [87:0] now;
        now = {selected_bytes, selected_length, selected_sets, selected_position};
        if (!armed || reset !== 1'b0) begin
            held = 1'b0;
        end else if (state === DERIVE) begin
            derived = now;
            held = 1'b1;
        end else if (held && state >= SUM && state <= COMMIT) begin
            checks++;
            if (now !== derived) begin
                failures++;
                if (failures <= 10)
                    $display("[%0t] INVARIANT FAIL drain_snapshot_stable slice %0d: snapshot changed in state %0d (bytes %0d to %0d, sets %0d to %0d)",
                             $realtime, slice, state, derived[87:77], selected_bytes, derived[32:30], selected_sets);
            end
        end else begin
            held = 1'b0;
        end
    end

endmodule


// Set lengths of one slice. The drain derives a message only after a close of
// its collector since the last core reset and the set-length load in the cycle
// after that close. The set lengths are clocked through their own gate, so
// they load in that cycle only, never under reset or straight after it.
module drain_lengths_check #(
    parameter COLLECTORS = 2
) (
    input  wire                  clk,
    input  wire                  reset,
    input  int                   slice,
    input  wire [COLLECTORS-1:0] close,
    input  wire [COLLECTORS-1:0] length_load,
    input  wire [2:0]            state,
    input  wire [2:0]            collector,
    output int                   checks,
    output int                   failures
);

    localparam logic [2:0] DERIVE = 3'd1;

    logic [COLLECTORS-1:0] closed;
    logic [COLLECTORS-1:0] loaded;
    logic [COLLECTORS-1:0] close_before;

    initial begin
        checks = 0;
        failures = 0;
        closed = '0;
        loaded = '0;
        close_before = '0;
    end

    function automatic void fail(int collector_index, string text);
        failures++;
        if (failures <= 10)
            $display("[%0t] INVARIANT FAIL drain_lengths_loaded slice %0d collector %0d: %s", $realtime, slice, collector_index, text);
    endfunction

    always @(negedge clk) begin
        if (reset !== 1'b0) begin
            closed = '0;
            loaded = '0;
            close_before = '0;
        end else begin
            if (state === DERIVE) begin
                checks++;
                if (collector >= COLLECTORS || !closed[collector] || !loaded[collector])
                    fail(int'(collector), collector < COLLECTORS && closed[collector] ? "message derived before its set lengths were loaded"
                                                                                      : "message derived without a close since the reset");
            end
            for (int c = 0; c < COLLECTORS; c++) begin
                checks++;
                if (length_load[c] !== close_before[c])
                    fail(c, close_before[c] ? "set lengths not loaded in the cycle after the close"
                                            : "set lengths loaded without a close in the cycle before");
            end
            for (int c = 0; c < COLLECTORS; c++) begin
                close_before[c] = close[c] === 1'b1;
                if (close[c] === 1'b1) begin
                    closed[c] = 1'b1;
                    loaded[c] = 1'b0;
                end else if (length_load[c] === 1'b1 && closed[c]) begin
                    loaded[c] = 1'b1;
                end
            end
        end
    end

endmodule


// Slot pipeline of one slice. Every stage valid of cycles 5 to 9 is reset
// directly, so after every edge that sees the core reset, the first one
// included, no slot is valid, and nothing under reset acts on a slot.
module pipeline_reset_check (
    input  wire clk,
    input  wire reset,
    input  int  slice,
    input  wire slot_valid_s5,
    input  wire slot_valid_s6,
    input  wire slot_valid_s7,
    input  wire slot_valid_s8,
    input  wire write_valid_s9,
    output int  checks,
    output int  failures
);

    logic reset_before;

    initial begin
        checks = 0;
        failures = 0;
        reset_before = 1'b0;
    end

    always @(negedge clk) begin
        logic [4:0] valid;
        if (reset_before === 1'b1) begin
            checks++;
            valid = {write_valid_s9, slot_valid_s8, slot_valid_s7, slot_valid_s6, slot_valid_s5};
            if (valid !== 5'd0) begin
                failures++;
                if (failures <= 10)
                    $display("[%0t] INVARIANT FAIL pipeline_empty_after_reset slice %0d: valids of cycles 9 to 5 are %b after a reset edge",
                             $realtime, slice, valid);
            end
        end
        reset_before = reset;
    end

endmodule


// Export queue of one slice: a credit from the arbiter reaches the queue only
// while its clear handshake is in RUN.
module queue_credit_check (
    input  wire       clk,
    input  wire       reset,
    input  wire       armed,
    input  int        slice,
    input  wire       credit_taken,
    input  wire [1:0] handshake,
    output int        checks,
    output int        failures
);

    localparam logic [1:0] RUN = 2'd3;

    initial begin
        checks = 0;
        failures = 0;
    end

    always @(negedge clk) begin
        if (armed && reset === 1'b0 && credit_taken === 1'b1) begin
            checks++;
            if (handshake !== RUN) begin
                failures++;
                if (failures <= 10)
                    $display("[%0t] INVARIANT FAIL queue_credit_running slice %0d: credit taken with the clear handshake in state %0d",
                             $realtime, slice, handshake);
            end
        end
    end

endmodule


// Merge of one slice. The rotated word is zero outside the slot's window,
// which wraps past lane 31 when the slot completes its word. A slot that does
// not complete also finds zero, from its end to lane 31, in the word it keeps:
// the residue, or the seed for the first slot of a message, whose lanes 30 and
// 31 are zero. Taking either source beyond the end gives the same residue.
module merge_lane_check #(
    parameter COLLECTORS = 2
) (
    input  wire                      clk,
    input  wire                      reset,
    input  wire                      armed,
    input  int                       slice,
    input  wire                      slot_valid_s7,
    input  wire [2:0]                slot_collector_s7,
    input  wire [4:0]                slot_offset_s7,
    input  wire [5:0]                slot_length_s7,
    input  wire                      slot_first_s7,
    input  wire [255:0]              rotated_s8,
    input  wire [COLLECTORS*256-1:0] residue,
    input  wire [COLLECTORS*240-1:0] seed,
    output int                       checks,
    output int                       failures
);

    logic merge_s8;
    int   offset_s8;
    int   end_s8;
    int   collector_s8;
    logic first_s8;

    initial begin
        checks = 0;
        failures = 0;
        merge_s8 = 1'b0;
        offset_s8 = 0;
        end_s8 = 0;
        collector_s8 = 0;
        first_s8 = 1'b0;
    end

    function automatic void fail(int lane, string text);
        failures++;
        if (failures <= 10)
            $display("[%0t] INVARIANT FAIL merge_zero_beyond_end slice %0d collector %0d: slot at lane %0d ending at %0d, lane %0d %s",
                     $realtime, slice, collector_s8, offset_s8, end_s8, lane, text);
    endfunction

    always @(negedge clk) begin
        logic [7:0] kept_byte;
        bit         in_window;
        if (merge_s8 && armed && reset === 1'b0) begin
            checks++;
            for (int b = 0; b < 32; b++) begin
                in_window = end_s8 < 32 ? (b >= offset_s8 && b < end_s8) : (b >= offset_s8 || b < end_s8 - 32);
                if (!in_window && rotated_s8[8*b +: 8] !== 8'd0)
                    fail(b, $sformatf("outside the window holds rotated byte %h", rotated_s8[8*b +: 8]));
                if (end_s8 < 32 && b >= end_s8) begin
                    if (first_s8)
                        kept_byte = b < 30 ? seed[collector_s8*240 + 8*b +: 8] : 8'd0;
                    else
                        kept_byte = residue[collector_s8*256 + 8*b +: 8];
                    if (kept_byte !== 8'd0)
                        fail(b, $sformatf("beyond the end holds %s byte %h", first_s8 ? "seed" : "residue", kept_byte));
                end
            end
        end

        // slot of cycle 7 that merges
        merge_s8 = reset === 1'b0 && slot_valid_s7 === 1'b1 && slot_length_s7 !== 6'd0;
        offset_s8 = int'(slot_offset_s7);
        end_s8 = int'(slot_offset_s7) + int'(slot_length_s7);
        collector_s8 = int'(slot_collector_s7);
        first_s8 = slot_first_s7 === 1'b1;
    end

endmodule


// Round robin of one slice's input at the top: when a core reset ends, the
// last stream served is stream 0, so stream 1 is served first.
module round_robin_start_check (
    input  wire       clk,
    input  wire       reset,
    input  int        slice,
    input  wire [1:0] last_stream,
    output int        checks,
    output int        failures
);

    logic reset_before;

    initial begin
        checks = 0;
        failures = 0;
        reset_before = 1'b0;
    end

    always @(negedge clk) begin
        if (reset_before === 1'b1 && reset === 1'b0) begin
            checks++;
            if (last_stream !== 2'd0) begin
                failures++;
                if (failures <= 10)
                    $display("[%0t] INVARIANT FAIL round_robin_start slice %0d: last stream %0d after the reset, stream %0d would be served first",
                             $realtime, slice, last_stream, (last_stream + 1) % 4);
            end
        end
        reset_before = reset;
    end

endmodule


// Export time at the top: outside reset and the cycle after a time write,
// every column register already holds the export time register, so a reload
// in any other cycle changes nothing.
module column_time_check #(
    parameter COLUMNS = 4
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   armed,
    input  wire                   update,
    input  wire [31:0]            time_register,
    input  wire [COLUMNS*32-1:0]  column_time,
    output int                    checks,
    output int                    failures
);

    initial begin
        checks = 0;
        failures = 0;
    end

    always @(negedge clk) begin
        if (armed && reset === 1'b0 && update === 1'b0) begin
            for (int c = 0; c < COLUMNS; c++) begin
                checks++;
                if (column_time[32*c +: 32] !== time_register) begin
                    failures++;
                    if (failures <= 10)
                        $display("[%0t] INVARIANT FAIL column_time_current column %0d: %h against the export time register %h",
                                 $realtime, c, column_time[32*c +: 32], time_register);
                end
            end
        end
    end

endmodule


// Column clock at the top. The column registers are clocked only under reset,
// in scan shift and in the cycle after a time write, since in any other cycle
// they already hold the export time register. The gate's enable is latched
// while the clock is low, so a pulse is judged on the update and reset seen at
// the falling edge before it.
module column_clock_check (
    input  wire clk,
    input  wire reset,
    input  wire armed,
    input  wire update,
    input  wire test_enable,
    input  wire column_clk,
    output int  checks,
    output int  failures
);

    int   pulses;
    int   pulses_before;
    logic needed_before;

    initial begin
        checks = 0;
        failures = 0;
        pulses = 0;
        pulses_before = 0;
        needed_before = 1'b1;
    end

    always @(posedge column_clk)
        pulses++;

    always @(negedge clk) begin
        if (armed) begin
            checks++;
            if (pulses != pulses_before && !needed_before) begin
                failures++;
                if (failures <= 10)
                    $display("[%0t] INVARIANT FAIL column_clock_needed: column registers clocked without a time write, reset or scan shift",
                             $realtime);
            end
        end
        pulses_before = pulses;
        needed_before = update !== 1'b0 || reset !== 1'b0 || test_enable !== 1'b0;
    end

endmodule
