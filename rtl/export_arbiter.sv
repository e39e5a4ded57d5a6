// Export arbiter on clk_inj: grants whole messages from the slices' export
// queues round-robin and moves them onto the export bus. Announced lengths
// wait in a four-entry FIFO per slice, and the granted slice gets one credit
// per word on consecutive cycles, the next message's first credit right after
// the previous message's last. Credits go out and words come back through
// registers along the band, with the same total count for every slice, so the
// words arrive in credit order and never meet in a chain register. A credit is
// sent only while the output FIFO, whose head flops drive exp_*, has room for
// every word already asked for.
module export_arbiter #(
    parameter SLICES = 8,
    parameter COLUMNS = 4,
    parameter ANNOUNCE_DEPTH = 4,
    parameter SLICE_LATENCY = 3
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  scan_en,

    input  wire [SLICES-1:0]     queue_pending,
    input  wire [SLICES*6-1:0]   queue_words,
    output wire [SLICES-1:0]     queue_grant,
    output wire [SLICES-1:0]     queue_credit,
    input  wire [SLICES-1:0]     queue_valid,
    input  wire [SLICES*256-1:0] queue_data,
    input  wire [SLICES-1:0]     queue_sop,
    input  wire [SLICES-1:0]     queue_eop,
    input  wire [SLICES*5-1:0]   queue_empty,

    output wire                  exp_valid,
    output wire [255:0]          exp_data,
    output wire                  exp_sop,
    output wire                  exp_eop,
    output wire [4:0]            exp_empty,
    input  wire                  exp_ready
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


    // Credit decision to exp_valid: issue register, (1 + column) band credit
    // registers, the slice, (COLUMNS - column) chain registers, head register.
    localparam ROUND_TRIP = COLUMNS + SLICE_LATENCY + 3;
    // One more entry than the round trip, because room is judged on the
    // registered count of reserved words, which sees a pop one cycle late.
    localparam DEPTH = ROUND_TRIP + 1;
    localparam STORAGE = DEPTH - 1;
    localparam WORD_BITS = 256 + 1 + 1 + 5;
    localparam SLICE_BITS = $clog2(SLICES);
    localparam ANNOUNCE_BITS = $clog2(ANNOUNCE_DEPTH);
    localparam RESERVED_BITS = $clog2(DEPTH + 1);
    localparam STORAGE_BITS = $clog2(STORAGE + 1);

    // Announcement FIFOs
    wire [SLICES-1:0] pending;
    wire [5:0]        head_words [0:SLICES-1];
    wire [SLICES-1:0] announce_pop;

    genvar s;
    generate
        for (s = 0; s < SLICES; s = s + 1) begin : g_announce
            reg                     announce_valid;
            reg  [5:0]              announce_words;
            wire [5:0]              entry [0:ANNOUNCE_DEPTH-1];
            reg  [ANNOUNCE_BITS-1:0] write_pointer;
            reg  [ANNOUNCE_BITS-1:0] read_pointer;
            reg  [ANNOUNCE_BITS:0]   count;
            genvar e;

            always @(posedge clk) begin
                if (reset)
                    announce_valid <= 1'b0;
                else
                    announce_valid <= queue_pending[s];
                announce_words <= queue_words[s*6 +: 6];
            end

            for (e = 0; e < ANNOUNCE_DEPTH; e = e + 1) begin : g_entry
                reg  [5:0] words;
                wire       entry_clk;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (announce_valid && (write_pointer == e)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    words <= announce_words;
                end

                assign entry[e] = words;
            end

            always @(posedge clk) begin
                if (reset) begin
                    write_pointer <= {ANNOUNCE_BITS{1'b0}};
                    read_pointer <= {ANNOUNCE_BITS{1'b0}};
                    count <= {(ANNOUNCE_BITS+1){1'b0}};
                end else begin
                    write_pointer <= write_pointer + announce_valid;
                    read_pointer <= read_pointer + announce_pop[s];
                    count <= count + announce_valid - announce_pop[s];
                end
            end

            assign pending[s] = (count != 0);
            assign head_words[s] = entry[read_pointer];

`ifndef SYNTHESIS
            announce_fifo_never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
                announce_valid |-> count < ANNOUNCE_DEPTH);
            announced_length_legal: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
                announce_valid |-> announce_words >= 1 && announce_words <= 32);
`endif
        end
    endgenerate

    // Grant and credit issue
    reg  [SLICE_BITS-1:0]    current;
    reg  [5:0]               remaining;
    reg  [RESERVED_BITS-1:0] reserved;
    reg  [SLICE_BITS-1:0]    select;
    reg  [SLICES-1:0]        credit_issue;
    reg  [SLICES-1:0]        grant_issue;

    wire room = (reserved < DEPTH);
    wire active = (remaining != 6'd0);
    wire work = active | (|pending);
    wire start = room & ~active & (|pending);
    wire issue = room & work;
    wire [SLICE_BITS-1:0] issue_slice = active ? current : select;
    wire pop_out;

    // round-robin from the slice after the last one granted
    always @(*) begin
        select = current;
        for (int k = SLICES; k >= 1; k = k - 1) begin
            reg [SLICE_BITS-1:0] candidate;
            candidate = current + k[SLICE_BITS-1:0];
            if (pending[candidate])
                select = candidate;
        end
    end

    for (s = 0; s < SLICES; s = s + 1) begin : g_pop
        assign announce_pop[s] = start && (select == s);
    end

    always @(posedge clk) begin
        if (reset) begin
            current <= {SLICE_BITS{1'b0}};
            remaining <= 6'd0;
            reserved <= {RESERVED_BITS{1'b0}};
            credit_issue <= {SLICES{1'b0}};
            grant_issue <= {SLICES{1'b0}};
        end else begin
            if (start) begin
                current <= select;
                remaining <= head_words[select] - 6'd1;
            end else if (issue) begin
                remaining <= remaining - 6'd1;
            end
            reserved <= reserved + issue - pop_out;
            for (int k = 0; k < SLICES; k = k + 1) begin
                credit_issue[k] <= issue && (int'(issue_slice) == k);
                grant_issue[k] <= start && (int'(select) == k);
            end
        end
    end

    // Credit stages along the band
    // A slice in column c gets 1 + c band registers and its words pass
    // COLUMNS - c chain registers, so every slice has the same round trip.
    generate
        for (s = 0; s < SLICES; s = s + 1) begin : g_credit
            localparam COLUMN = s % COLUMNS;
            reg [COLUMN:0] credit_stage;
            reg [COLUMN:0] grant_stage;

            always @(posedge clk) begin
                if (reset) begin
                    credit_stage <= {(COLUMN+1){1'b0}};
                    grant_stage <= {(COLUMN+1){1'b0}};
                end else begin
                    credit_stage[0] <= credit_issue[s];
                    grant_stage[0] <= grant_issue[s];
                    for (int i = 1; i <= COLUMN; i = i + 1) begin
                        credit_stage[i] <= credit_stage[i-1];
                        grant_stage[i] <= grant_stage[i-1];
                    end
                end
            end

            assign queue_credit[s] = credit_stage[COLUMN];
            assign queue_grant[s] = grant_stage[COLUMN];
        end
    endgenerate

    // Word chain along the band, west to east
    wire [COLUMNS-1:0]   chain_valid;
    wire [WORD_BITS-1:0] chain_word [0:COLUMNS-1];

    genvar c;
    generate
        for (c = 0; c < COLUMNS; c = c + 1) begin : g_chain
            localparam WEST = (c > 0) ? c - 1 : 0;
            reg                  valid;
            reg  [WORD_BITS-1:0] word;
            reg                  next_valid;
            reg  [WORD_BITS-1:0] next_word;
            reg  [SLICES/COLUMNS:0] sources;
            wire                 chain_clk;

            // the column's slices and the chain from the west, at most one valid
            always @(*) begin
                next_valid = 1'b0;
                next_word = {WORD_BITS{1'b0}};
                sources = 0;
                for (int r = 0; r < SLICES / COLUMNS; r = r + 1) begin
                    int index;
                    index = c + r * COLUMNS;
                    next_valid = next_valid | queue_valid[index];
                    next_word = next_word | ({queue_empty[index*5 +: 5], queue_eop[index], queue_sop[index], queue_data[index*256 +: 256]} & {WORD_BITS{queue_valid[index]}});
                    sources[r] = queue_valid[index];
                end
                if (c > 0) begin
                    next_valid = next_valid | chain_valid[WEST];
                    next_word = next_word | (chain_word[WEST] & {WORD_BITS{chain_valid[WEST]}});
                    sources[SLICES/COLUMNS] = chain_valid[WEST];
                end
            end

            always @(posedge clk) begin
                if (reset)
                    valid <= 1'b0;
                else
                    valid <= next_valid;
            end

            clock_gate u_gate (
                .clk         (clk),
                .enable      (next_valid),
                .test_enable (scan_en),
                .gated_clk   (chain_clk)
            );

            always @(posedge chain_clk) begin
                word <= next_word;
            end

            assign chain_valid[c] = valid;
            assign chain_word[c] = word;

`ifndef SYNTHESIS
            one_word_per_chain_stage: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) $onehot0(sources));
`endif
        end
    endgenerate

    // Output FIFO: storage entries behind the head register
    wire                  incoming_valid = chain_valid[COLUMNS-1];
    wire [WORD_BITS-1:0]  incoming_word = chain_word[COLUMNS-1];
    wire [WORD_BITS-1:0]  storage [0:STORAGE-1];
    reg  [STORAGE_BITS-1:0] storage_count;
    reg  [STORAGE-1:0]    storage_write_select;
    reg  [STORAGE-1:0]    storage_read_select;
    reg  [WORD_BITS-1:0]  storage_head;
    reg                   head_valid;
    reg  [WORD_BITS-1:0]  head_word;
    wire                  head_clk;

    wire storage_empty = (storage_count == 0);
    wire head_free = ~head_valid | exp_ready;
    wire bypass = incoming_valid & storage_empty & head_free;
    wire storage_read = head_free & ~storage_empty;
    wire storage_write = incoming_valid & ~bypass;
    wire head_load = bypass | storage_read;

    assign pop_out = head_valid & exp_ready;

    generate
        for (c = 0; c < STORAGE; c = c + 1) begin : g_storage
            reg  [WORD_BITS-1:0] word;
            wire                 entry_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (storage_write & storage_write_select[c]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= incoming_word;
            end

            assign storage[c] = word;
        end
    endgenerate

    // The storage pointers are one-hot, so the read is an AND-OR over the entries.
    always @(*) begin
        storage_head = {WORD_BITS{1'b0}};
        for (int i = 0; i < STORAGE; i = i + 1)
            storage_head = storage_head | (storage[i] & {WORD_BITS{storage_read_select[i]}});
    end

    always @(posedge clk) begin
        if (reset) begin
            storage_count <= {STORAGE_BITS{1'b0}};
            storage_write_select <= {{(STORAGE-1){1'b0}}, 1'b1};
            storage_read_select <= {{(STORAGE-1){1'b0}}, 1'b1};
            head_valid <= 1'b0;
        end else begin
            storage_count <= storage_count + storage_write - storage_read;
            if (storage_write)
                storage_write_select <= {storage_write_select[STORAGE-2:0], storage_write_select[STORAGE-1]};
            if (storage_read)
                storage_read_select <= {storage_read_select[STORAGE-2:0], storage_read_select[STORAGE-1]};
            head_valid <= head_load | (head_valid & ~exp_ready);
        end
    end

    // head register
    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        if (storage_empty)
            head_word <= incoming_word;
        else
            head_word <= storage_head;
    end

    assign exp_valid = head_valid;
    assign exp_data = head_word[255:0];
    assign exp_sop = head_word[256];
    assign exp_eop = head_word[257];
    assign exp_empty = head_word[262:258];

`ifndef SYNTHESIS
    // While the arbiter has a message to credit, the bus carries a word one
    // round trip later: either that cycle's credit arrives, or the FIFO was
    // full and still holds a word.
    no_idle_bus_cycle: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
        $past(work, ROUND_TRIP) |-> exp_valid);
    output_fifo_never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
        storage_write |-> storage_count < STORAGE);
    reserved_within_depth: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
        reserved <= DEPTH);
    exp_held_until_ready: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
        exp_valid && !exp_ready |=> exp_valid && $stable(head_word));
`endif

endmodule
