// Input register, input FIFO and issue stage of the slice. The head of the
// FIFO, which is bypassed when empty, is decoded in cycle 4: a record issues
// one slot, or a set-header slot first when its template differs from the last
// one issued to its collector, and configuration packets act here. The hold
// rules make sure that a close in cycle 6 always finds the other half free, so
// no stage behind this one ever stalls.

module slice_ingress #(
    parameter COLLECTORS = 4
) (
    input  wire                     clk,
    input  wire                     reset,
    input  wire                     scan_en,

    // slice port
    input  wire                     rec_valid,
    input  wire [255:0]             rec_data,
    input  wire [15:0]              rec_meta,
    output reg                      rec_credit,

    // buffer port sharing with the drain
    input  wire                     drain_reading,

    // template table
    input  wire [31:0]              template_valid,
    output wire                     template_read_enable,
    output wire [4:0]               template_address,
    output wire                     template_write_enable,
    output wire [47:0]              template_write_data,

    // collector status
    input  wire [COLLECTORS-1:0]    collector_valid,
    input  wire [COLLECTORS-1:0]    other_busy,
    input  wire [COLLECTORS-1:0]    flush_pending,
    input  wire [COLLECTORS-1:0]    message_empty,
    input  wire [COLLECTORS*11-1:0] byte_count,
    input  wire [COLLECTORS*3-1:0]  set_count,
    input  wire                     staging_valid,
    input  wire [2:0]               staging_collector,

    // configuration actions
    output wire                     staging_write,
    output wire                     commit_load,
    output wire                     flush_set,
    output wire [2:0]               config_collector,
    output wire [255:0]             config_data,
    output wire [COLLECTORS-1:0]    set_header_pending,

    // slot in cycle 5
    output reg                      slot_valid_s5,
    output reg                      slot_header_s5,
    output reg  [2:0]               slot_collector_s5,
    output reg  [255:0]             slot_data_s5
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


    localparam [1:0] KIND_RECORD = 2'd0;
    localparam [1:0] KIND_CONFIG = 2'd1;
    localparam [2:0] OPCODE_TEMPLATE = 3'd0;
    localparam [2:0] OPCODE_HEADER_0 = 3'd1;
    localparam [2:0] OPCODE_HEADER_1 = 3'd2;
    localparam [2:0] OPCODE_FLUSH = 3'd3;

    // Appends are issued in even cycles while the drain reads, so that their
    // cycle-9 writes fall in odd cycles and leave the even ones to the drain.
    reg cycle_parity;

    // input register at the port
    wire input_clk;
    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (rec_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    reg         input_valid;
    reg [271:0] input_word;

    always @(posedge input_clk) begin
        input_word <= {rec_meta, rec_data};
    end

    always @(posedge clk) begin
        if (reset)
            input_valid <= 1'b0;
        else
            input_valid <= rec_valid;
    end

    // Input FIFO. The input word is always written at the write pointer and
    // counted in; when the FIFO is empty and the word leaves straight from the
    // input register, the read pointer moves past it in the same cycle. The
    // entry enables then do not wait for the issue decision.
    reg  [3:0] read_pointer;
    reg  [3:0] write_pointer;
    wire [3:0] fifo_count = write_pointer - read_pointer;
    wire       fifo_empty = read_pointer == write_pointer;
    wire       head_pop;

    wire [271:0] entry_word [0:7];

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : entry
            wire entry_clk;
            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (input_valid && write_pointer[2:0] == 3'(e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [271:0] word;
            always @(posedge entry_clk) begin
                word <= input_word;
            end

            assign entry_word[e] = word;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            read_pointer <= 4'd0;
            write_pointer <= 4'd0;
        end else begin
            if (head_pop)
                read_pointer <= read_pointer + 4'd1;
            if (input_valid)
                write_pointer <= write_pointer + 4'd1;
        end
    end

    // head decode
    wire         head_valid = fifo_empty ? input_valid : 1'b1;
    wire [271:0] head_word = fifo_empty ? input_word : entry_word[read_pointer[2:0]];
    wire [255:0] head_data = head_word[255:0];
    // The slice number in bits 5:3 was used by the top.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]  head_meta = head_word[271:256];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]   collector = head_meta[2:0];
    wire [4:0]   template = head_meta[10:6];
    wire [1:0]   kind = head_meta[12:11];
    wire [2:0]   opcode = head_meta[15:13];

    wire is_record = head_valid && kind == KIND_RECORD;
    wire is_config = head_valid && kind == KIND_CONFIG;
    wire is_template_write = is_config && opcode == OPCODE_TEMPLATE;
    wire is_header_0 = is_config && opcode == OPCODE_HEADER_0;
    wire is_header_1 = is_config && opcode == OPCODE_HEADER_1;
    wire is_flush = is_config && opcode == OPCODE_FLUSH;

    // status of the head's collector; numbers of COLLECTORS and above select none
    wire [COLLECTORS-1:0] collector_select;
    wire [10:0] bytes_masked [0:COLLECTORS];
    wire [2:0]  sets_masked [0:COLLECTORS];
    assign bytes_masked[0] = 11'd0;
    assign sets_masked[0] = 3'd0;

    genvar c;
    generate
        for (c = 0; c < COLLECTORS; c = c + 1) begin : status
            assign collector_select[c] = collector == 3'(c);
            assign bytes_masked[c+1] = bytes_masked[c] | (collector_select[c] ? byte_count[c*11 +: 11] : 11'd0);
            assign sets_masked[c+1] = sets_masked[c] | (collector_select[c] ? set_count[c*3 +: 3] : 3'd0);
        end
    endgenerate

    wire in_range = |collector_select;
    wire head_collector_valid = |(collector_select & collector_valid);
    wire head_other_busy = |(collector_select & other_busy);
    wire head_flush_pending = |(collector_select & flush_pending);
    wire head_message_empty = |(collector_select & message_empty);
    wire [10:0] head_bytes = bytes_masked[COLLECTORS];
    wire [2:0] head_sets = sets_masked[COLLECTORS];

    // slots issued in the last four cycles
    reg       slot_valid_s6;
    reg       slot_valid_s7;
    reg       slot_valid_s8;
    reg       slot_header_s6;
    reg [2:0] slot_collector_s6;
    reg [2:0] slot_collector_s7;
    reg [2:0] slot_collector_s8;

    wire ahead_s5 = slot_valid_s5 && slot_collector_s5 == collector;
    wire ahead_s6 = slot_valid_s6 && slot_collector_s6 == collector;
    wire ahead_s7 = slot_valid_s7 && slot_collector_s7 == collector;
    wire ahead_s8 = slot_valid_s8 && slot_collector_s8 == collector;
    wire header_ahead_s5 = ahead_s5 && slot_header_s5;
    wire header_ahead_s6 = ahead_s6 && slot_header_s6;

    // set header needed: template differs from the last one issued
    reg [COLLECTORS-1:0] last_known;
    reg [COLLECTORS*5-1:0] last_template;
    reg header_sent;

    wire [4:0] last_masked [0:COLLECTORS];
    assign last_masked[0] = 5'd0;
    generate
        for (c = 0; c < COLLECTORS; c = c + 1) begin : last
            assign last_masked[c+1] = last_masked[c] | (collector_select[c] ? last_template[c*5 +: 5] : 5'd0);
        end
    endgenerate

    wire same_template = |(collector_select & last_known) && last_masked[COLLECTORS] == template;
    wire needs_header = !same_template && !header_sent;

    // A record may close its message at cycle 6 only when the other half is
    // free. Count the most that can still land in the message before this slot
    // is decided: 32 bytes for each record slot and 4 for each set-header slot
    // of this collector in cycles 5 and 6, and 32 for this record or 36 for its
    // set header, which closes when the header and the record would not fit.
    wire [5:0] bytes_ahead_s5 = !ahead_s5 ? 6'd0 : (slot_header_s5 ? 6'd4 : 6'd32);
    wire [5:0] bytes_ahead_s6 = !ahead_s6 ? 6'd0 : (slot_header_s6 ? 6'd4 : 6'd32);
    wire [5:0] bytes_this = needs_header ? 6'd36 : 6'd32;
    wire [11:0] bytes_reach = {1'b0, head_bytes} + {6'd0, bytes_ahead_s5} + {6'd0, bytes_ahead_s6} + {6'd0, bytes_this};
    wire might_overflow = bytes_reach > 12'd1024;
    wire [2:0] sets_ahead = head_sets + {2'd0, header_ahead_s5} + {2'd0, header_ahead_s6} + {2'd0, needs_header};
    wire might_close = head_other_busy && (might_overflow || sets_ahead > 3'd4);

    // the template valid bit of a write lands one cycle after it
    reg template_written;

    wire parity_hold = drain_reading && cycle_parity;
    wire record_hold = template_written || head_flush_pending || parity_hold || might_close;
    wire record_known = is_record && !template_written;
    wire record_drop = record_known && (!head_collector_valid || !template_valid[template]);
    wire issue = is_record && !record_drop && !record_hold;
    wire issue_header = issue && needs_header;
    wire issue_record = issue && !needs_header;

    // header commit: flush the collector, wait for both halves and the pipeline, then load
    reg commit_started;
    wire commit_match = is_header_1 && in_range && staging_valid && staging_collector == collector;
    wire commit_ready = commit_started && !head_flush_pending && !head_other_busy && head_message_empty &&
                        !ahead_s5 && !ahead_s6 && !ahead_s7 && !ahead_s8;

    assign commit_load = commit_match && commit_ready;
    assign flush_set = (is_flush && in_range) || (commit_match && !commit_started);
    assign staging_write = is_header_0 && in_range;
    assign config_collector = collector;
    assign config_data = head_data;

    wire config_done = is_config && !(commit_match && !commit_ready);
    wire other_drop = head_valid && !is_record && !is_config;
    assign head_pop = issue_record || record_drop || config_done || other_drop;

    // template table port
    assign template_read_enable = issue;
    assign template_address = template;
    assign template_write_enable = is_template_write;
    assign template_write_data = {head_data[47:32], head_data[31:0]};

    // issue state
    generate
        for (c = 0; c < COLLECTORS; c = c + 1) begin : issued
            always @(posedge clk) begin
                if (reset || is_template_write)
                    last_known[c] <= 1'b0;
                else if (issue && collector_select[c])
                    last_known[c] <= 1'b1;
            end

            always @(posedge clk) begin
                if (issue && collector_select[c])
                    last_template[c*5 +: 5] <= template;
            end

            assign set_header_pending[c] = header_sent && collector_select[c];
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            header_sent <= 1'b0;
            commit_started <= 1'b0;
            template_written <= 1'b0;
            cycle_parity <= 1'b0;
            rec_credit <= 1'b0;
        end else begin
            if (head_pop)
                header_sent <= 1'b0;
            else if (issue_header)
                header_sent <= 1'b1;
            if (commit_load)
                commit_started <= 1'b0;
            else if (commit_match)
                commit_started <= 1'b1;
            template_written <= is_template_write;
            cycle_parity <= !cycle_parity;
            rec_credit <= head_pop;
        end
    end

    // slot register, cycle 5
    wire s5_clk;
    clock_gate u_s5_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (s5_clk)
    );

    always @(posedge s5_clk) begin
        slot_data_s5 <= head_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            slot_valid_s5 <= 1'b0;
            slot_valid_s6 <= 1'b0;
            slot_valid_s7 <= 1'b0;
            slot_valid_s8 <= 1'b0;
        end else begin
            slot_valid_s5 <= issue;
            slot_valid_s6 <= slot_valid_s5;
            slot_valid_s7 <= slot_valid_s6;
            slot_valid_s8 <= slot_valid_s7;
        end
    end

    always @(posedge clk) begin
        slot_header_s5 <= issue_header;
        slot_collector_s5 <= collector;
        slot_header_s6 <= slot_header_s5;
        slot_collector_s6 <= slot_collector_s5;
        slot_collector_s7 <= slot_collector_s6;
        slot_collector_s8 <= slot_collector_s7;
    end

`ifndef SYNTHESIS
    // the credits keep the FIFO from overflowing
    fifo_never_overflows: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        input_valid |-> fifo_count < 4'd8);

    // no more words in the slice than credits
    words_within_credits: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        fifo_count + {3'd0, input_valid} <= 4'd8);

    // a set-header slot is followed by its own record from the same head
    header_then_record: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        header_sent |-> is_record);
`endif

endmodule
