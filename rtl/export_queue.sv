// Export queue: four two-clock register files side by side hold 64 words of
// 256 bits, written by the drain on clk_core and read on clk_inj. A message
// becomes visible to the inject side only when its descriptor is committed
// after its last word, and each visible message is announced once while an
// announcement credit is held. Pointers cross in Gray code, and an inject
// reset reaches the core side as a four-phase clear handshake, after which
// both sides restart from zero.
module export_queue (
    input  wire         clk_core,
    input  wire         clk_inj,
    input  wire         rst_core,
    input  wire         rst_inj,
    input  wire         scan_en,

    input  wire         queue_write_valid,
    input  wire [255:0] queue_write_data,
    output wire         queue_write_ready,
    input  wire         queue_commit_valid,
    input  wire [5:0]   queue_commit_words,
    input  wire [4:0]   queue_commit_empty,
    output wire         queue_commit_ready,
    output wire         queue_clearing,

    output reg          queue_pending,
    output reg  [5:0]   queue_words,
    input  wire         queue_grant,
    input  wire         queue_credit,
    output reg          queue_valid,
    output reg  [255:0] queue_data,
    output reg          queue_sop,
    output reg          queue_eop,
    output reg  [4:0]   queue_empty
);

    localparam DESCRIPTORS = 8;
    localparam ANNOUNCE_CREDITS = 3'd4;

    localparam REQUEST = 2'd0;
    localparam CLEAR = 2'd1;
    localparam RELEASE = 2'd2;
    localparam RUN = 2'd3;

    function automatic [6:0] gray_word;
        input [6:0] value;
        gray_word = value ^ (value >> 1);
    endfunction

    function automatic [3:0] gray_descriptor;
        input [3:0] value;
        gray_descriptor = value ^ (value >> 1);
    endfunction

    function automatic [6:0] binary_word;
        input [6:0] gray;
        integer i;
        begin
            binary_word[6] = gray[6];
            for (i = 5; i >= 0; i = i - 1)
                binary_word[i] = binary_word[i+1] ^ gray[i];
        end
    endfunction

    function automatic [3:0] binary_descriptor;
        input [3:0] gray;
        integer i;
        begin
            binary_descriptor[3] = gray[3];
            for (i = 2; i >= 0; i = i - 1)
                binary_descriptor[i] = binary_descriptor[i+1] ^ gray[i];
        end
    endfunction

    // Core side
    reg  [6:0] write_pointer;
    reg  [6:0] committed_pointer;
    reg  [3:0] descriptor_pointer;
    reg  [3:0] descriptor_gray;
    reg        acknowledge;
    reg        write_room;
    reg        descriptor_room;
    reg  [6:0] write_pointer_next;
    reg  [6:0] committed_pointer_next;
    reg  [3:0] descriptor_pointer_next;

    wire       request_core;
    wire [6:0] read_gray_core;
    wire [3:0] retire_gray_core;
    wire [6:0] read_pointer_core = binary_word(read_gray_core);
    wire [3:0] retire_pointer_core = binary_descriptor(retire_gray_core);

    wire write_fire = queue_write_valid & queue_write_ready;
    wire commit_fire = queue_commit_valid & queue_commit_ready;

    assign queue_clearing = request_core | acknowledge;
    assign queue_write_ready = write_room & ~queue_clearing;
    assign queue_commit_ready = descriptor_room & ~queue_clearing;

    // A clear overrides a core reset, which keeps the committed pointers and
    // rewinds the write pointer to the end of the last committed message.
    always @(*) begin
        if (request_core) begin
            write_pointer_next = 7'd0;
            committed_pointer_next = 7'd0;
            descriptor_pointer_next = 4'd0;
        end else if (rst_core) begin
            write_pointer_next = committed_pointer;
            committed_pointer_next = committed_pointer;
            descriptor_pointer_next = descriptor_pointer;
        end else begin
            write_pointer_next = write_pointer + write_fire;
            committed_pointer_next = commit_fire ? write_pointer : committed_pointer;
            descriptor_pointer_next = descriptor_pointer + commit_fire;
        end
    end

    // Room is judged on the next pointers against the last synchronized read
    // pointers, which only lag, so the registered ready never overstates it.
    wire [6:0] words_used_next = write_pointer_next - read_pointer_core;
    wire [3:0] descriptors_used_next = descriptor_pointer_next - retire_pointer_core;

    always @(posedge clk_core) begin
        write_pointer <= write_pointer_next;
        committed_pointer <= committed_pointer_next;
        descriptor_pointer <= descriptor_pointer_next;
        write_room <= (words_used_next < 7'd64);
        descriptor_room <= (descriptors_used_next < 4'd8);
    end

    // The Gray copy follows the binary pointer one cycle later, so a
    // descriptor entry is stable for a core cycle before it is announced.
    always @(posedge clk_core) begin
        if (request_core)
            descriptor_gray <= 4'd0;
        else
            descriptor_gray <= gray_descriptor(descriptor_pointer);
    end

    // clear acknowledge
    always @(posedge clk_core) begin
        if (rst_core)
            acknowledge <= 1'b0;
        else
            acknowledge <= request_core;
    end

    // Descriptor entries
    wire [5:0] descriptor_words [0:DESCRIPTORS-1];
    wire [4:0] descriptor_empty [0:DESCRIPTORS-1];

    genvar e;
    generate
        for (e = 0; e < DESCRIPTORS; e = e + 1) begin : g_descriptor
            reg  [5:0] words;
            reg  [4:0] empty;
            wire       entry_clk;

            clock_gate u_gate (
                .clk         (clk_core),
                .enable      (commit_fire && (descriptor_pointer[2:0] == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                words <= queue_commit_words;
                empty <= queue_commit_empty;
            end

            assign descriptor_words[e] = words;
            assign descriptor_empty[e] = empty;
        end
    endgenerate

    // Word storage
    reg  [6:0]   read_pointer;
    reg          credit_taken;
    reg  [1:0]   handshake;
    wire [255:0] read_data;
    wire         read_fire = credit_taken && (handshake == RUN) && !rst_inj;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_storage
            regfile_64x64 u_regfile (
                .write_clk     (clk_core),
                .write_enable  (write_fire),
                .write_address (write_pointer[5:0]),
                .write_data    (queue_write_data[m*64 +: 64]),
                .test_enable   (scan_en),
                .read_clk      (clk_inj),
                .read_enable   (read_fire),
                .read_address  (read_pointer[5:0]),
                .read_data     (read_data[m*64 +: 64])
            );
        end
    endgenerate

    // Crossings
    wire       acknowledge_inj;
    reg        request;
    reg  [6:0] read_gray;
    reg  [3:0] retire_gray;
    wire [3:0] descriptor_gray_inj;

    bit_synchronizer u_request_sync (
        .clk   (clk_core),
        .reset (1'b0),
        .d     (request),
        .q     (request_core)
    );

    bit_synchronizer u_acknowledge_sync (
        .clk   (clk_inj),
        .reset (1'b0),
        .d     (acknowledge),
        .q     (acknowledge_inj)
    );

    genvar b;
    generate
        for (b = 0; b < 7; b = b + 1) begin : g_read_sync
            bit_synchronizer u_sync (
                .clk   (clk_core),
                .reset (1'b0),
                .d     (read_gray[b]),
                .q     (read_gray_core[b])
            );
        end

        for (b = 0; b < 4; b = b + 1) begin : g_descriptor_sync
            bit_synchronizer u_retire_sync (
                .clk   (clk_core),
                .reset (1'b0),
                .d     (retire_gray[b]),
                .q     (retire_gray_core[b])
            );

            bit_synchronizer u_commit_sync (
                .clk   (clk_inj),
                .reset (1'b0),
                .d     (descriptor_gray[b]),
                .q     (descriptor_gray_inj[b])
            );
        end
    endgenerate

    // Inject side clear handshake
    // The request rises only while the acknowledge is seen low and falls only
    // after it was seen high, also under reset, so a reset pulse of any length
    // never shortens a phase that the core side may have half seen. The
    // inject pointers keep their values until the core side is clearing, and
    // then jump to zero while nobody reads them.
    wire handshake_done = request & acknowledge_inj;

    always @(posedge clk_inj) begin
        if (rst_inj) begin
            handshake <= REQUEST;
            request <= request | ~acknowledge_inj;
        end else begin
            case (handshake)
                REQUEST: begin
                    request <= request | ~acknowledge_inj;
                    if (handshake_done)
                        handshake <= CLEAR;
                end
                CLEAR: begin
                    request <= 1'b0;
                    handshake <= RELEASE;
                end
                RELEASE: begin
                    if (!acknowledge_inj)
                        handshake <= RUN;
                end
                default: begin
                    request <= 1'b0;
                end
            endcase
        end
    end

    wire running = (handshake == RUN);
    wire clear_inject = (handshake == REQUEST) && handshake_done && !rst_inj;

    // Port registers
    reg grant_taken;

    always @(posedge clk_inj) begin
        if (rst_inj) begin
            grant_taken <= 1'b0;
            credit_taken <= 1'b0;
        end else begin
            grant_taken <= queue_grant;
            credit_taken <= queue_credit;
        end
    end

    // Announcement
    reg  [3:0] announce_pointer;
    reg  [2:0] announce_credits;
    wire [3:0] descriptor_pointer_inj = binary_descriptor(descriptor_gray_inj);
    wire       announce = running && !rst_inj && (announce_pointer != descriptor_pointer_inj) && (announce_credits != 3'd0);

    always @(posedge clk_inj) begin
        if (rst_inj) begin
            announce_credits <= ANNOUNCE_CREDITS;
            queue_pending <= 1'b0;
        end else begin
            announce_credits <= announce_credits - announce + (grant_taken && running);
            queue_pending <= announce;
        end
        queue_words <= descriptor_words[announce_pointer[2:0]];
    end

    // Word read
    reg  [3:0] retire_pointer;
    reg  [4:0] word_index;
    wire [5:0] head_words = descriptor_words[retire_pointer[2:0]];
    wire       last_word = ({1'b0, word_index} == head_words - 6'd1);
    wire       retire = read_fire && last_word;
    reg  [6:0] read_pointer_next;
    reg  [3:0] retire_pointer_next;

    always @(*) begin
        if (clear_inject) begin
            read_pointer_next = 7'd0;
            retire_pointer_next = 4'd0;
        end else begin
            read_pointer_next = read_pointer + read_fire;
            retire_pointer_next = retire_pointer + retire;
        end
    end

    always @(posedge clk_inj) begin
        read_pointer <= read_pointer_next;
        retire_pointer <= retire_pointer_next;
        read_gray <= gray_word(read_pointer_next);
        retire_gray <= gray_descriptor(retire_pointer_next);
        if (clear_inject) begin
            announce_pointer <= 4'd0;
            word_index <= 5'd0;
        end else begin
            announce_pointer <= announce_pointer + announce;
            if (read_fire)
                word_index <= last_word ? 5'd0 : word_index + 5'd1;
        end
    end

    // Read stage and output registers
    reg       read_valid;
    reg       read_sop;
    reg       read_eop;
    reg [4:0] read_empty;
    wire      output_clk;

    always @(posedge clk_inj) begin
        if (rst_inj) begin
            read_valid <= 1'b0;
            queue_valid <= 1'b0;
        end else begin
            read_valid <= read_fire;
            queue_valid <= read_valid;
        end
        read_sop <= (word_index == 5'd0);
        read_eop <= last_word;
        read_empty <= last_word ? descriptor_empty[retire_pointer[2:0]] : 5'd0;
        queue_sop <= read_sop;
        queue_eop <= read_eop;
        queue_empty <= read_empty;
    end

    clock_gate u_output_gate (
        .clk         (clk_inj),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        queue_data <= read_data;
    end

`ifndef SYNTHESIS
    // Pointers are undefined from power-on until the first clear, and the
    // clear's own flops until each side has seen its reset, since a netlist
    // may start from any state. A side counts as reset once its reset has
    // held for twelve cycles in a row: from a random power-on state the reset
    // synchronizer's, stretcher's and distribution flops can pulse the reset
    // for up to seven cycles before the port's reset arrives.
    reg core_armed;
    reg inject_armed;
    reg core_defined;
    reg inject_defined;
    reg [3:0] core_reset_run;
    reg [3:0] inject_reset_run;

    initial begin
        core_armed = 1'b0;
        inject_armed = 1'b0;
        core_defined = 1'b0;
        inject_defined = 1'b0;
        core_reset_run = 4'd0;
        inject_reset_run = 4'd0;
    end

    always @(posedge clk_core) begin
        if (rst_core === 1'b1) begin
            core_reset_run <= core_reset_run + {3'd0, core_reset_run != 4'd15};
            if (core_reset_run >= 4'd11)
                core_armed <= 1'b1;
        end else begin
            core_reset_run <= 4'd0;
        end
        if (request_core === 1'b1 && core_armed && inject_armed)
            core_defined <= 1'b1;
    end

    always @(posedge clk_inj) begin
        if (rst_inj === 1'b1) begin
            inject_reset_run <= inject_reset_run + {3'd0, inject_reset_run != 4'd15};
            if (inject_reset_run >= 4'd11)
                inject_armed <= 1'b1;
        end else begin
            inject_reset_run <= 4'd0;
        end
        if (clear_inject === 1'b1 && inject_armed)
            inject_defined <= 1'b1;
    end

    wire [6:0] words_used = write_pointer - read_pointer_core;
    wire [3:0] descriptors_used = descriptor_pointer - retire_pointer_core;
    wire [3:0] descriptors_visible = descriptor_pointer_inj - retire_pointer;

    // core side
    gray_commit_pointer_one_bit: assert property (@(posedge clk_core)
        core_defined && !request_core |=> $countones(descriptor_gray ^ $past(descriptor_gray)) <= 1);
    no_write_when_full: assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0 || !core_defined)
        write_fire |-> words_used < 7'd64);
    no_write_while_clearing: assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0 || !core_defined)
        write_fire || commit_fire |-> !queue_clearing);
    descriptors_never_overflow: assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0 || !core_defined)
        commit_fire |-> descriptors_used < 4'd8);
    commit_matches_words: assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0 || !core_defined)
        commit_fire |-> (write_pointer - committed_pointer) == {1'b0, queue_commit_words} && queue_commit_words != 6'd0 && queue_commit_words <= 6'd32);

    // inject side
    gray_read_pointer_one_bit: assert property (@(posedge clk_inj)
        inject_defined && !clear_inject |=> $countones(read_gray ^ $past(read_gray)) <= 1);
    gray_retire_pointer_one_bit: assert property (@(posedge clk_inj)
        inject_defined && !clear_inject |=> $countones(retire_gray ^ $past(retire_gray)) <= 1);
    no_credit_without_message: assert property (@(posedge clk_inj) disable iff (rst_inj !== 1'b0 || !inject_defined)
        read_fire |-> retire_pointer != announce_pointer);
    no_credit_unless_running: assert property (@(posedge clk_inj) disable iff (rst_inj !== 1'b0 || !inject_defined)
        credit_taken |-> running);
    no_grant_without_announcement: assert property (@(posedge clk_inj) disable iff (rst_inj !== 1'b0 || !inject_defined)
        grant_taken && running |-> announce_credits < ANNOUNCE_CREDITS);
    announcement_credits_in_range: assert property (@(posedge clk_inj) disable iff (rst_inj !== 1'b0 || !inject_defined)
        announce_credits <= ANNOUNCE_CREDITS);
    visible_descriptors_in_range: assert property (@(posedge clk_inj) disable iff (rst_inj !== 1'b0 || !inject_defined)
        running |-> descriptors_visible <= DESCRIPTORS);
    word_three_cycles_after_credit: assert property (@(posedge clk_inj) disable iff (rst_inj !== 1'b0 || !inject_defined)
        $past(read_fire, 2) && !$past(rst_inj) |-> queue_valid);
    no_word_without_credit: assert property (@(posedge clk_inj) disable iff (rst_inj !== 1'b0 || !inject_defined)
        queue_valid |-> $past(read_fire, 2));
`endif

endmodule
