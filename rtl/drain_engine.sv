// Drain engine: takes closed halves in closing order and copies each message
// into the export queue. It first works out the lengths and both checksums
// from the half's snapshot in a few cycles, then sends word 0 from the header
// register, the middle words from the buffer and the last partial word from
// the closing residue, filling in the header fields and set lengths as the
// words pass. A queue clear abandons the message, which starts again from
// word 0 once the clear is over.
module drain_engine #(
    parameter COLLECTORS = 4,
    parameter BUFFER_ADDRESS_BITS = (COLLECTORS <= 4) ? 8 : 9
) (
    input  wire                            clk,
    input  wire                            reset,
    input  wire                            scan_en,

    input  wire                            closed_valid,
    input  wire [2:0]                      closed_collector,
    input  wire                            closed_half,

    input  wire [COLLECTORS*11-1:0]        snap_bytes,
    input  wire [COLLECTORS*32-1:0]        snap_sequence,
    input  wire [COLLECTORS*3-1:0]         snap_sets,
    input  wire [COLLECTORS*8-1:0]         snap_first_id,
    input  wire [COLLECTORS*30-1:0]        snap_set_position,
    input  wire [COLLECTORS*44-1:0]        snap_set_length,
    input  wire [COLLECTORS*16-1:0]        snap_checksum,
    input  wire [COLLECTORS*256-1:0]       closing_residue,
    input  wire [COLLECTORS*496-1:0]       header,
    input  wire [31:0]                     export_time,

    output reg                             drain_done,
    output reg  [2:0]                      drain_done_collector,

    output reg                             drain_reading,
    output wire                            drain_read_request,
    output wire [BUFFER_ADDRESS_BITS-1:0]  drain_read_address,
    input  wire                            drain_read_accept,
    input  wire                            drain_read_data_valid,
    input  wire [255:0]                    drain_read_data,

    output wire                            queue_write_valid,
    output wire [255:0]                    queue_write_data,
    input  wire                            queue_write_ready,
    output wire                            queue_commit_valid,
    output wire [5:0]                      queue_commit_words,
    output wire [4:0]                      queue_commit_empty,
    input  wire                            queue_commit_ready,
    input  wire                            queue_clearing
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


    localparam COLLECTOR_BITS = BUFFER_ADDRESS_BITS - 6;
    localparam SLOT_BITS = (COLLECTORS > 4) ? 3 : ((COLLECTORS > 2) ? 2 : 1);
    localparam integer LAST_SLOT = COLLECTORS - 1;

    localparam IDLE = 3'd0;
    localparam DERIVE = 3'd1;
    localparam SUM = 3'd2;
    localparam FOLD = 3'd3;
    localparam WORDS = 3'd4;
    localparam COMMIT = 3'd5;

    function automatic [15:0] fold;
        input [23:0] sum;
        reg [16:0] partial;
        begin
            partial = {1'b0, sum[15:0]} + {9'd0, sum[23:16]};
            fold = partial[15:0] + {15'd0, partial[16]};
        end
    endfunction

    // Closed halves in closing order
    reg [3:0]           closed_entry [0:(1 << SLOT_BITS) - 1];
    reg [SLOT_BITS-1:0] closed_write;
    reg [SLOT_BITS-1:0] closed_read;
    reg [SLOT_BITS:0]   closed_count;
    wire                closed_pop;

    always @(posedge clk) begin
        if (closed_valid)
            closed_entry[closed_write] <= {closed_collector, closed_half};
    end

    always @(posedge clk) begin
        if (reset) begin
            closed_write <= {SLOT_BITS{1'b0}};
            closed_read <= {SLOT_BITS{1'b0}};
            closed_count <= {(SLOT_BITS+1){1'b0}};
        end else begin
            if (closed_valid)
                closed_write <= (closed_write == LAST_SLOT[SLOT_BITS-1:0]) ? {SLOT_BITS{1'b0}} : closed_write + 1'b1;
            if (closed_pop)
                closed_read <= (closed_read == LAST_SLOT[SLOT_BITS-1:0]) ? {SLOT_BITS{1'b0}} : closed_read + 1'b1;
            closed_count <= closed_count + closed_valid - closed_pop;
        end
    end

    wire [3:0] closed_head = closed_entry[closed_read];

    // Message in progress
    reg  [2:0]  state;
    reg         message_open;
    reg  [2:0]  collector;
    reg         half;
    reg  [31:0] message_time;
    reg  [1:0]  step;
    reg  [4:0]  word_index;

    wire start = (state == IDLE) && (closed_count != 0) && !queue_clearing;

    always @(posedge clk) begin
        if (start && !message_open) begin
            collector <= closed_head[3:1];
            half <= closed_head[0];
            message_time <= export_time;
        end
    end

    // Selected collector's snapshot
    reg  [10:0]  selected_bytes;
    reg  [31:0]  selected_sequence;
    reg  [2:0]   selected_sets;
    reg  [7:0]   selected_first_id;
    reg  [29:0]  selected_position;
    reg  [43:0]  selected_length;
    reg  [15:0]  selected_checksum;
    reg  [255:0] selected_residue;
    reg  [495:0] selected_header;
    integer      source;

    always @(*) begin
        selected_bytes = 11'd0;
        selected_sequence = 32'd0;
        selected_sets = 3'd0;
        selected_first_id = 8'd0;
        selected_position = 30'd0;
        selected_length = 44'd0;
        selected_checksum = 16'd0;
        selected_residue = 256'd0;
        selected_header = 496'd0;
        for (source = 0; source < COLLECTORS; source = source + 1) begin
            if (collector == source[2:0]) begin
                selected_bytes = snap_bytes[source*11 +: 11];
                selected_sequence = snap_sequence[source*32 +: 32];
                selected_sets = snap_sets[source*3 +: 3];
                selected_first_id = snap_first_id[source*8 +: 8];
                selected_position = snap_set_position[source*30 +: 30];
                selected_length = snap_set_length[source*44 +: 44];
                selected_checksum = snap_checksum[source*16 +: 16];
                selected_residue = closing_residue[source*256 +: 256];
                selected_header = header[source*496 +: 496];
            end
        end
    end

    wire [7:0] header_byte [0:61];

    genvar k;
    generate
        for (k = 0; k < 62; k = k + 1) begin : g_header_byte
            assign header_byte[k] = selected_header[k*8 +: 8];
        end
    endgenerate

    // Derived lengths and set-length positions
    reg  [4:0]  last_index;
    reg         residue_used;
    reg  [4:0]  last_empty;
    reg  [10:0] ip_length;
    reg  [10:0] udp_length;
    reg  [10:0] ipfix_length;
    reg  [10:0] first_length;
    reg  [2:0]  later_enable;
    reg  [4:0]  high_word [0:2];
    reg  [4:0]  high_lane [0:2];
    reg  [4:0]  low_word [0:2];
    reg  [4:0]  low_lane [0:2];
    reg  [10:0] later_length [0:2];
    reg  [15:0] later_term [0:2];

    wire [9:0]  high_position [0:2];
    wire [9:0]  low_position [0:2];
    wire [10:0] length_of_set [0:2];

    genvar t;
    generate
        for (t = 0; t < 3; t = t + 1) begin : g_later_set
            assign high_position[t] = selected_position[t*10 +: 10] + 10'd2;
            assign low_position[t] = selected_position[t*10 +: 10] + 10'd3;
            assign length_of_set[t] = selected_length[(t+1)*11 +: 11];

            always @(posedge clk) begin
                if (state == DERIVE) begin
                    later_enable[t] <= (selected_sets > t + 1);
                    high_word[t] <= high_position[t][9:5];
                    high_lane[t] <= high_position[t][4:0];
                    low_word[t] <= low_position[t][9:5];
                    low_lane[t] <= low_position[t][4:0];
                    later_length[t] <= length_of_set[t];
                    // A length at an odd byte position spans two checksum
                    // lanes, so it is added byte-swapped.
                    if (selected_sets <= t + 1)
                        later_term[t] <= 16'd0;
                    else if (high_position[t][0])
                        later_term[t] <= {length_of_set[t][7:0], 5'd0, length_of_set[t][10:8]};
                    else
                        later_term[t] <= {5'd0, length_of_set[t]};
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (state == DERIVE) begin
            last_index <= selected_bytes[9:5] - {4'd0, (selected_bytes[4:0] == 5'd0)};
            residue_used <= (selected_bytes[4:0] != 5'd0);
            last_empty <= 5'd0 - selected_bytes[4:0];
            ip_length <= selected_bytes - 11'd14;
            udp_length <= selected_bytes - 11'd34;
            ipfix_length <= selected_bytes - 11'd42;
            first_length <= selected_length[10:0];
        end
    end

    // Checksum terms, eight UDP and three IPv4 per step
    reg [15:0] udp_term [0:7];
    reg [15:0] ip_term [0:2];

    always @(*) begin
        case (step)
            2'd0: begin
                udp_term[0] = {header_byte[26], header_byte[27]};
                udp_term[1] = {header_byte[28], header_byte[29]};
                udp_term[2] = {header_byte[30], header_byte[31]};
                udp_term[3] = {header_byte[32], header_byte[33]};
                udp_term[4] = {8'd0, header_byte[23]};
                udp_term[5] = {5'd0, udp_length};
                udp_term[6] = {header_byte[34], header_byte[35]};
                udp_term[7] = {header_byte[36], header_byte[37]};
                ip_term[0] = {header_byte[14], header_byte[15]};
                ip_term[1] = {5'd0, ip_length};
                ip_term[2] = {header_byte[18], header_byte[19]};
            end
            2'd1: begin
                udp_term[0] = {5'd0, udp_length};
                udp_term[1] = {header_byte[42], header_byte[43]};
                udp_term[2] = {5'd0, ipfix_length};
                udp_term[3] = message_time[31:16];
                udp_term[4] = message_time[15:0];
                udp_term[5] = selected_sequence[31:16];
                udp_term[6] = selected_sequence[15:0];
                udp_term[7] = {header_byte[54], header_byte[55]};
                ip_term[0] = {header_byte[20], header_byte[21]};
                ip_term[1] = {header_byte[22], header_byte[23]};
                ip_term[2] = {header_byte[26], header_byte[27]};
            end
            default: begin
                udp_term[0] = {header_byte[56], header_byte[57]};
                udp_term[1] = {8'h01, selected_first_id};
                udp_term[2] = {5'd0, first_length};
                udp_term[3] = selected_checksum;
                udp_term[4] = later_term[0];
                udp_term[5] = later_term[1];
                udp_term[6] = later_term[2];
                udp_term[7] = 16'd0;
                ip_term[0] = {header_byte[28], header_byte[29]};
                ip_term[1] = {header_byte[30], header_byte[31]};
                ip_term[2] = {header_byte[32], header_byte[33]};
            end
        endcase
    end

    // The selected terms are registered before they are added, so the
    // collector select and the adder tree fall in different cycles.
    reg  [15:0] udp_operand [0:7];
    reg  [15:0] ip_operand [0:2];
    wire        operand_clk;
    integer     operand;

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (state == SUM),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        for (operand = 0; operand < 8; operand = operand + 1)
            udp_operand[operand] <= udp_term[operand];
        for (operand = 0; operand < 3; operand = operand + 1)
            ip_operand[operand] <= ip_term[operand];
    end

    reg [23:0] udp_sum;
    reg [23:0] ip_sum;
    reg [15:0] udp_checksum;
    reg [15:0] ip_checksum;

    wire [23:0] udp_step_sum = udp_sum
        + {8'd0, udp_operand[0]} + {8'd0, udp_operand[1]} + {8'd0, udp_operand[2]} + {8'd0, udp_operand[3]}
        + {8'd0, udp_operand[4]} + {8'd0, udp_operand[5]} + {8'd0, udp_operand[6]} + {8'd0, udp_operand[7]};
    wire [23:0] ip_step_sum = ip_sum + {8'd0, ip_operand[0]} + {8'd0, ip_operand[1]} + {8'd0, ip_operand[2]};
    wire [15:0] udp_folded = ~fold(udp_sum);

    always @(posedge clk) begin
        if (state == DERIVE) begin
            udp_sum <= 24'd0;
            ip_sum <= 24'd0;
        end else if (state == SUM && step != 2'd0) begin
            udp_sum <= udp_step_sum;
            ip_sum <= ip_step_sum;
        end
        if (state == FOLD) begin
            ip_checksum <= ~fold(ip_sum);
            udp_checksum <= (udp_folded == 16'd0) ? 16'hFFFF : udp_folded;
        end
    end

    // Word sources
    reg         output_valid;
    reg         read_pending;
    wire        local_word = (word_index == 5'd0) || (residue_used && (word_index == last_index));
    wire        slot_free = !output_valid || queue_write_ready;
    wire        words_active = (state == WORDS) && !queue_clearing;
    wire        buffer_data = read_pending && drain_read_data_valid;
    wire        load_local = words_active && local_word && slot_free;
    wire        load_buffer = words_active && buffer_data;
    wire        load_output = load_local || load_buffer;
    wire        final_word = (word_index == last_index);
    wire [5:0]  buffer_end = residue_used ? {1'b0, last_index} : {1'b0, last_index} + 6'd1;

    assign drain_read_request = words_active && !local_word && !read_pending && slot_free;
    assign drain_read_address = {collector[COLLECTOR_BITS-1:0], half, word_index};

    // Word assembly
    reg  [255:0] word;
    reg  [31:0]  later_mask;
    reg  [255:0] later_value;
    integer lane;
    integer byte_lane;
    integer set;

    // Written as a compare on every lane, because one of the Verilog readers
    // used for sign-off writes zeros for a part-select with a variable offset.
    always @(*) begin
        later_mask = 32'd0;
        later_value = 256'd0;
        for (set = 0; set < 3; set = set + 1) begin
            for (byte_lane = 0; byte_lane < 32; byte_lane = byte_lane + 1) begin
                if (later_enable[set] && (high_word[set] == word_index) && (high_lane[set] == 5'(byte_lane))) begin
                    later_mask[byte_lane] = 1'b1;
                    later_value[byte_lane*8 +: 8] = {5'd0, later_length[set][10:8]};
                end
                if (later_enable[set] && (low_word[set] == word_index) && (low_lane[set] == 5'(byte_lane))) begin
                    later_mask[byte_lane] = 1'b1;
                    later_value[byte_lane*8 +: 8] = later_length[set][7:0];
                end
            end
        end
    end

    always @(*) begin
        if (word_index == 5'd0)
            word = selected_header[255:0];
        else if (local_word)
            word = selected_residue;
        else
            word = drain_read_data;

        // word 0: IPv4 total length and header checksum
        if (word_index == 5'd0) begin
            word[16*8 +: 8] = {5'd0, ip_length[10:8]};
            word[17*8 +: 8] = ip_length[7:0];
            word[24*8 +: 8] = ip_checksum[15:8];
            word[25*8 +: 8] = ip_checksum[7:0];
        end

        // word 1: header bytes 38 to 61
        if (word_index == 5'd1) begin
            word[6*8 +: 8] = {5'd0, udp_length[10:8]};
            word[7*8 +: 8] = udp_length[7:0];
            word[8*8 +: 8] = udp_checksum[15:8];
            word[9*8 +: 8] = udp_checksum[7:0];
            word[10*8 +: 8] = header_byte[42];
            word[11*8 +: 8] = header_byte[43];
            word[12*8 +: 8] = {5'd0, ipfix_length[10:8]};
            word[13*8 +: 8] = ipfix_length[7:0];
            word[14*8 +: 8] = message_time[31:24];
            word[15*8 +: 8] = message_time[23:16];
            word[16*8 +: 8] = message_time[15:8];
            word[17*8 +: 8] = message_time[7:0];
            word[18*8 +: 8] = selected_sequence[31:24];
            word[19*8 +: 8] = selected_sequence[23:16];
            word[20*8 +: 8] = selected_sequence[15:8];
            word[21*8 +: 8] = selected_sequence[7:0];
            word[22*8 +: 8] = header_byte[54];
            word[23*8 +: 8] = header_byte[55];
            word[24*8 +: 8] = header_byte[56];
            word[25*8 +: 8] = header_byte[57];
            word[26*8 +: 8] = 8'h01;
            word[27*8 +: 8] = selected_first_id;
            word[28*8 +: 8] = {5'd0, first_length[10:8]};
            word[29*8 +: 8] = first_length[7:0];
        end

        // lengths of sets 2 to 4
        for (lane = 0; lane < 32; lane = lane + 1) begin
            if (later_mask[lane])
                word[lane*8 +: 8] = later_value[lane*8 +: 8];
        end
    end

    // Output register towards the queue
    reg  [255:0] output_word;
    wire         output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load_output),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        output_word <= word;
    end

    assign queue_write_valid = output_valid;
    assign queue_write_data = output_word;
    assign queue_commit_valid = (state == COMMIT) && !output_valid;
    assign queue_commit_words = {1'b0, last_index} + 6'd1;
    assign queue_commit_empty = last_empty;

    wire commit_fire = queue_commit_valid && queue_commit_ready;

    assign closed_pop = commit_fire;

    // Sequencer
    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            message_open <= 1'b0;
            output_valid <= 1'b0;
            read_pending <= 1'b0;
            drain_done <= 1'b0;
            drain_reading <= 1'b0;
        end else if (queue_clearing) begin
            state <= IDLE;
            output_valid <= 1'b0;
            read_pending <= 1'b0;
            drain_done <= 1'b0;
            drain_reading <= 1'b0;
        end else begin
            drain_done <= commit_fire;
            drain_reading <= (state == WORDS) && (buffer_end > 6'd1) && ({1'b0, word_index} < buffer_end);
            output_valid <= load_output || (output_valid && !queue_write_ready);
            if (drain_read_request && drain_read_accept)
                read_pending <= 1'b1;
            else if (buffer_data)
                read_pending <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        message_open <= 1'b1;
                        state <= DERIVE;
                    end
                end
                DERIVE: begin
                    step <= 2'd0;
                    state <= SUM;
                end
                SUM: begin
                    step <= step + 2'd1;
                    if (step == 2'd3)
                        state <= FOLD;
                end
                FOLD: begin
                    word_index <= 5'd0;
                    state <= WORDS;
                end
                WORDS: begin
                    if (load_output) begin
                        word_index <= word_index + 5'd1;
                        if (final_word)
                            state <= COMMIT;
                    end
                end
                default: begin
                    if (commit_fire) begin
                        message_open <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (commit_fire)
            drain_done_collector <= collector;
    end

`ifndef SYNTHESIS
    closed_fifo_never_overflows: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        closed_valid |-> 32'(closed_count) < COLLECTORS);
    closed_half_legal: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        closed_valid |-> 32'(closed_collector) < COLLECTORS);
    read_data_only_after_accept: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        buffer_data |-> $past(drain_read_request && drain_read_accept));
    one_read_in_flight: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        drain_read_request |-> !read_pending);
    output_held_until_taken: assert property (@(posedge clk) disable iff (reset || queue_clearing || !checks_armed)
        output_valid && !queue_write_ready |=> output_valid && $stable(output_word));
    no_load_over_waiting_word: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        load_output |-> slot_free);
    message_length_legal: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        state == DERIVE |-> selected_bytes >= 11'd63 && selected_bytes <= 11'd1024 && selected_sets >= 3'd1 && selected_sets <= 3'd4);
`endif

endmodule
