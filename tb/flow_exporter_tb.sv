`timescale 1ns/1ps

// Self-checking top-level testbench of flow_exporter
module flow_exporter_tb;
  import flow_model_pkg::*;
  import flow_bench_pkg::*;

  localparam real INJECT_PERIOD_NS = 1.28;
  // Edge 1 is the first clock edge that samples a reset input low. The reset takes effect at
  // edge 6, so ready and exp_valid are sampled low from edge 7. Counting again from the first
  // edge that samples the input high, the reset ends at edge 26, so ready is sampled high and
  // the first word accepted at edge 27.
  localparam int READY_FALL_LIMIT = 7;
  localparam int RESET_END_LIMIT = 27;
  localparam int NEW_SET_GAP_LIMIT = 8;
  localparam real LATENCY_BOUND_NS = 100.0;
  localparam real THROUGHPUT_GOAL_GBPS = 190.0;

  // Clocks and resets

  real core_period_ns;
  logic clk_core;
  logic clk_inj;
  logic rst_core_n;
  logic rst_inj_n;

  // Ports

  logic [3:0] rec_valid;
  logic [255:0] rec_data [4];
  logic [15:0] rec_meta [4];
  wire [3:0] rec_ready;
  wire exp_valid;
  wire [255:0] exp_data;
  wire exp_sop;
  wire exp_eop;
  wire [4:0] exp_empty;
  logic exp_ready;
  logic scan_en;
  logic [77:0] scan_in;
  wire [77:0] scan_out;

  flow_exporter dut (
    .clk_core   (clk_core),
    .clk_inj    (clk_inj),
    .rst_core_n (rst_core_n),
    .rst_inj_n  (rst_inj_n),
    .rec0_valid (rec_valid[0]),
    .rec0_data  (rec_data[0]),
    .rec0_meta  (rec_meta[0]),
    .rec0_ready (rec_ready[0]),
    .rec1_valid (rec_valid[1]),
    .rec1_data  (rec_data[1]),
    .rec1_meta  (rec_meta[1]),
    .rec1_ready (rec_ready[1]),
    .rec2_valid (rec_valid[2]),
    .rec2_data  (rec_data[2]),
    .rec2_meta  (rec_meta[2]),
    .rec2_ready (rec_ready[2]),
    .rec3_valid (rec_valid[3]),
    .rec3_data  (rec_data[3]),
    .rec3_meta  (rec_meta[3]),
    .rec3_ready (rec_ready[3]),
    .exp_valid  (exp_valid),
    .exp_data   (exp_data),
    .exp_sop    (exp_sop),
    .exp_eop    (exp_eop),
    .exp_empty  (exp_empty),
    .exp_ready  (exp_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Bench state

  logic [3:0] ready_sample;
  logic bus_valid;
  logic [255:0] bus_data;
  logic bus_sop;
  logic bus_eop;
  logic [4:0] bus_empty;

  scoreboard board;
  random_source rng;
  string test_name;
  int unsigned seed;

  stream_word pending [4][$];
  bit holding [4];
  longint core_cycle;
  longint inject_cycle;
  int next_serial [4];
  int accepted [4];
  longint accept_log [$];
  bit accept_log_on;
  int accept_log_stream;

  // stimulus view of the configuration
  logic [31:0] bench_mask [SLICES][TEMPLATES];
  byte unsigned bench_id [SLICES][TEMPLATES];
  byte unsigned bench_header [ALL_COLLECTORS][62];
  int unsigned bench_export_time;
  int collector_template [ALL_COLLECTORS];
  bit collector_configured [ALL_COLLECTORS];
  int header_serial;

  // traffic generators
  bit generator_on [4];
  int target_slices [4][$];
  int target_collectors [4][$];
  int target_templates [4][$];
  int template_switch_permille;
  int short_gap_percent;

  // reset observation
  bit core_in_reset;
  bit core_first_low;
  int core_reset_edges;
  int core_resets;
  logic [3:0] core_ready_before;
  longint core_ready_cycle;
  int core_release_edges;
  bit core_release_watch;
  bit inject_in_reset;
  int inject_low_edges;
  int inject_high_edges;
  int inject_reset_edges;
  int inject_release_edges;
  bit inject_release_watch;
  int valid_fall_edges;
  int first_low_edges;

  // export bus observation
  bit ready_now;
  int ready_mode;
  int ready_percent;
  int ready_run;
  bit in_message;
  byte_list_t message_bytes;
  bit offered_last;
  logic [255:0] offered_data;
  logic [7:0] offered_flags;
  longint window_bytes;
  bit window_on;
  bit idle_check_on;
  bit idle_report;
  int idle_until_messages;
  int idle_cycles;
  int gap_cycles;
  int cut_messages;
  int words_moved;
  longint sop_count;
  longint last_move_cycle;
  bit last_move_eop;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Clocks

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_inj = 1'b0;
    #0.17;
    forever #(INJECT_PERIOD_NS / 2.0) clk_inj = ~clk_inj;
  end

  // Record stream drivers and the core reset checks

  initial begin
    rec_valid = 4'b0000;
    for (int s = 0; s < 4; s++) begin
      rec_data[s] = '0;
      rec_meta[s] = '0;
      holding[s] = 0;
      accepted[s] = 0;
      next_serial[s] = 0;
    end
    core_cycle = 0;
    core_in_reset = 0;
    core_release_watch = 0;
    core_resets = 0;
    core_ready_cycle = -1;
  end

  // Outputs are sampled half a cycle before the edge that uses them, so a netlist whose
  // flops update in the active region gives the same result as the RTL.
  always @(negedge clk_core)
    ready_sample = rec_ready;

  always @(posedge clk_core) begin
    stream_word word;
    core_cycle++;

    // core reset: ready falls at edge 6 and rises at edge 26 after the release. Before the
    // first reset the state is unknown, so only later resets are held to the exact fall.
    if (rst_core_n === 1'b0 && !core_in_reset) begin
      core_in_reset = 1;
      core_reset_edges = 0;
      core_release_edges = 0;
      core_release_watch = 1;
      core_first_low = 0;
      core_resets++;
      core_ready_before = ready_sample;
    end
    if (rst_core_n === 1'b1 && core_in_reset) begin
      core_in_reset = 0;
      board.core_release(core_cycle);
    end
    if (core_release_watch) begin
      core_reset_edges++;
      if (!core_in_reset)
        core_release_edges++;
      if (!core_first_low && ready_sample === 4'b0000) begin
        core_first_low = 1;
        $display("[%0t] rec_ready low %0d core cycles after the core reset is asserted", $realtime, core_reset_edges);
        if (core_resets > 1 && core_ready_before === 4'b1111 && core_reset_edges != READY_FALL_LIMIT)
          board.fail($sformatf("rec_ready sampled low %0d cycles after a core reset was asserted, expected %0d",
                               core_reset_edges, READY_FALL_LIMIT));
      end
      if (core_reset_edges >= READY_FALL_LIMIT && ready_sample !== 4'b0000) begin
        if (core_in_reset)
          board.fail($sformatf("rec_ready is %b %0d cycles after a core reset was asserted", ready_sample, core_reset_edges));
        else if (core_release_edges != RESET_END_LIMIT)
          board.fail($sformatf("rec_ready is %b %0d cycles after a core reset was released, expected high from %0d",
                               ready_sample, core_release_edges, RESET_END_LIMIT));
        $display("[%0t] rec_ready %b rises %0d core cycles after the core reset is released, with words waiting on streams %b",
                 $realtime, ready_sample, core_release_edges, {holding[3], holding[2], holding[1], holding[0]});
        core_ready_cycle = core_cycle;
        core_release_watch = 0;
      end
    end

    for (int s = 0; s < 4; s++) begin
      if (holding[s] && ready_sample[s] === 1'b1) begin
        word = pending[s].pop_front();
        word.cycle = core_cycle;
        holding[s] = 0;
        accepted[s]++;
        board.accept_word(s, word.data, word.meta, word.serial, core_cycle, word.take_wait);
        if (accept_log_on && s == accept_log_stream)
          accept_log.push_back(core_cycle);
      end
      if (!holding[s] && pending[s].size() > 0 && pending[s][0].not_before <= core_cycle + 1) begin
        holding[s] = 1;
        rec_valid[s] <= 1'b1;
        rec_data[s] <= pending[s][0].data;
        rec_meta[s] <= pending[s][0].meta;
      end else if (!holding[s]) begin
        rec_valid[s] <= 1'b0;
      end
    end
  end

  // Export bus monitor, exp_ready patterns and the inject reset checks

  initial begin
    exp_ready = 1'b1;
    ready_now = 1'b1;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_run = 0;
    in_message = 0;
    offered_last = 0;
    window_on = 0;
    window_bytes = 0;
    idle_check_on = 0;
    idle_cycles = 0;
    gap_cycles = 0;
    cut_messages = 0;
    words_moved = 0;
    sop_count = 0;
    inject_cycle = 0;
    inject_in_reset = 0;
    inject_release_watch = 0;
    inject_high_edges = -1;
    valid_fall_edges = -1;
  end

  always @(negedge clk_inj) begin
    bus_valid = exp_valid;
    bus_data = exp_data;
    bus_sop = exp_sop;
    bus_eop = exp_eop;
    bus_empty = exp_empty;
  end

  always @(posedge clk_inj) begin
    bit moved;
    int bytes;
    inject_cycle++;

    // inject reset: bus_valid must be low from edge 6 after the assertion until the reset
    // ends, and the partial message on the bus is dropped
    if (rst_inj_n === 1'b0 && inject_high_edges != 0) begin
      inject_high_edges = 0;
      inject_low_edges = 0;
    end
    if (inject_high_edges >= 0)
      inject_low_edges++;
    if (rst_inj_n === 1'b1 && inject_high_edges >= 0) begin
      inject_high_edges++;
      if (inject_high_edges <= RESET_END_LIMIT && inject_low_edges >= READY_FALL_LIMIT && bus_valid === 1'b1)
        board.fail($sformatf("exp_valid high %0d inject cycles after an inject reset was released, before the reset ended",
                             inject_high_edges));
      if (inject_high_edges > RESET_END_LIMIT)
        inject_high_edges = -1;
    end
    if (rst_inj_n === 1'b0 && !inject_in_reset) begin
      inject_in_reset = 1;
      inject_reset_edges = 0;
      valid_fall_edges = -1;
      first_low_edges = -1;
      inject_release_watch = 0;
      if (in_message) begin
        cut_messages++;
        in_message = 0;
      end
      offered_last = 0;
    end
    if (inject_in_reset) begin
      inject_reset_edges++;
      if (first_low_edges < 0 && bus_valid === 1'b0) begin
        first_low_edges = inject_reset_edges;
        $display("[%0t] exp_valid low %0d inject cycles after the inject reset is asserted", $realtime, first_low_edges);
      end
      if (valid_fall_edges < 0 && bus_valid === 1'b0 && (rst_inj_n === 1'b1 || inject_reset_edges >= READY_FALL_LIMIT))
        valid_fall_edges = inject_reset_edges;
      if (inject_reset_edges >= READY_FALL_LIMIT && bus_valid !== 1'b0 && (rst_inj_n === 1'b0 || valid_fall_edges < 0)) begin
        board.fail($sformatf("exp_valid is %b %0d inject cycles after an inject reset was asserted", bus_valid, inject_reset_edges));
        valid_fall_edges = inject_reset_edges;
      end
      if (rst_inj_n === 1'b1 && valid_fall_edges > 0) begin
        inject_in_reset = 0;
        inject_release_watch = 1;
        inject_release_edges = 0;
      end
    end
    if (!inject_in_reset) begin
      if (inject_release_watch)
        inject_release_edges++;

      moved = bus_valid === 1'b1 && ready_now;

      // a word once offered stays, unchanged, until it moves
      if (offered_last) begin
        if (bus_valid !== 1'b1)
          board.fail("exp_valid fell before its word moved");
        else if (bus_data !== offered_data || {bus_sop, bus_eop, bus_empty} !== offered_flags)
          board.fail("exp_data or its flags changed before the word moved");
      end
      offered_last = bus_valid === 1'b1 && !ready_now;
      offered_data = bus_data;
      offered_flags = {bus_sop, bus_eop, bus_empty};

      if (ready_now && bus_valid !== 1'b1) begin
        if (in_message)
          gap_cycles++;
        if (in_message && gap_cycles <= 5)
          board.fail("no word offered inside a message while exp_ready is high");
        if (idle_check_on && board.messages < idle_until_messages) begin
          idle_cycles++;
          if (idle_report && idle_cycles <= 5)
            $display("[%0t] export bus idle with exp_ready high, %0d inject cycles after the last word moved (%s)",
                     $realtime, inject_cycle - last_move_cycle, last_move_eop ? "end of a message" : "inside a message");
        end
      end

      if (moved) begin
        words_moved++;
        last_move_cycle = inject_cycle;
        last_move_eop = bus_eop === 1'b1;
        if (inject_release_watch) begin
          $display("[%0t] first word after the inject reset moves %0d inject cycles after release", $realtime, inject_release_edges);
          inject_release_watch = 0;
        end
        if (bus_sop === 1'b1) begin
          sop_count++;
          if (in_message)
            board.fail("exp_sop inside a message");
          in_message = 1;
          message_bytes.delete();
        end else if (!in_message) begin
          board.fail("a word outside a message without exp_sop");
        end
        if (bus_eop !== 1'b1 && bus_empty !== 5'd0)
          board.fail($sformatf("exp_empty %0d on a word that is not the last", bus_empty));
        bytes = bus_eop === 1'b1 ? 32 - int'(bus_empty) : 32;
        if (window_on)
          window_bytes += bytes;
        if (in_message) begin
          for (int i = 0; i < bytes; i++)
            message_bytes.push_back(bus_data[8*i +: 8]);
          if (message_bytes.size() > MESSAGE_LIMIT + 32) begin
            board.fail("message runs past 1,056 bytes without exp_eop");
            in_message = 0;
          end
          if (bus_eop === 1'b1) begin
            in_message = 0;
            board.check_message(message_bytes, core_cycle);
          end
        end
      end
    end

    // next exp_ready
    case (ready_mode)
      READY_HIGH: ready_now = 1'b1;
      READY_LOW: ready_now = 1'b0;
      default: begin
        if (ready_run <= 0) begin
          ready_now = rng.chance(ready_percent);
          ready_run = 1 + rng.below(16);
        end
        ready_run--;
      end
    endcase
    exp_ready <= ready_now;
  end

  // Stimulus helpers

  function automatic logic [15:0] record_meta(int slice, int collector, int number);
    return {3'd0, 2'd0, 5'(number), 3'(slice), 3'(collector)};
  endfunction

  function automatic logic [15:0] config_meta(int opcode, int slice, int collector, int number);
    return {3'(opcode), 2'd1, 5'(number), 3'(slice), 3'(collector)};
  endfunction

  function automatic stream_word make_word(logic [255:0] data, logic [15:0] meta);
    stream_word word;
    word = new();
    word.data = data;
    word.meta = meta;
    word.serial = -1;
    word.not_before = 0;
    word.take_wait = 0;
    word.cycle = -1;
    return word;
  endfunction

  // The first three selected bytes carry the stream and a serial number, so every record
  // is found again in its message. The first byte is never 01, the first byte of a set header.
  function automatic stream_word record_word(int stream, int slice, int collector, int number);
    stream_word word;
    logic [255:0] data;
    logic [31:0] mask;
    byte unsigned tag [3];
    int placed;
    int serial;
    serial = next_serial[stream]++;
    data = rng.word();
    mask = bench_mask[slice][number];
    if (mask == 0)
      mask = 32'h7;
    tag[0] = {2'(stream), 1'b1, 5'(serial)};
    tag[1] = 8'(serial >> 5);
    tag[2] = 8'(serial >> 13);
    placed = 0;
    for (int i = 0; i < 32 && placed < 3; i++)
      if (mask[i]) begin
        data[8*i +: 8] = tag[placed];
        placed++;
      end
    word = make_word(data, record_meta(slice, collector, number));
    word.serial = serial;
    return word;
  endfunction

  function automatic void send(int stream, stream_word word);
    word.stream = stream;
    pending[stream].push_back(word);
  endfunction

  function automatic void send_record(int stream, int slice, int collector, int number);
    send(stream, record_word(stream, slice, collector, number));
  endfunction

  function automatic stream_word template_word(int slice, int number, logic [31:0] mask, int length, byte unsigned id);
    logic [255:0] data;
    data = '0;
    data[31:0] = mask;
    data[39:32] = 8'(length);
    data[47:40] = id;
    return make_word(data, config_meta(0, slice, 0, number));
  endfunction

  function automatic void send_template(int slice, int number, logic [31:0] mask, int length, byte unsigned id);
    bench_mask[slice][number] = mask;
    bench_id[slice][number] = id;
    send(0, template_word(slice, number, mask, length, id));
  endfunction

  // Every header is distinct, so the bench tells each message's collector and header
  // apart by its bytes. Fields that the slice fills in are random here.
  function automatic void make_header(int slice, int collector, ref byte unsigned header [62]);
    int serial;
    serial = header_serial++;
    for (int i = 0; i < 62; i++)
      header[i] = 8'(rng.next());
    header[0] = 8'h02;
    header[1] = 8'h00;
    header[2] = 8'h5e;
    header[3] = 8'(slice);
    header[4] = 8'(collector);
    header[5] = 8'(serial);
    header[6] = 8'h02;
    header[7] = 8'h00;
    header[8] = 8'h00;
    header[9] = 8'h00;
    header[10] = 8'(serial >> 8);
    header[11] = 8'h01;
    header[12] = 8'h08;
    header[13] = 8'h00;
    header[14] = 8'h45;
    header[20] = 8'h40;
    header[21] = 8'h00;
    header[22] = 8'h40;
    header[23] = 8'h11;
    header[26] = 8'h0a;
    header[27] = 8'h00;
    header[28] = 8'(slice);
    header[29] = 8'(collector);
    header[30] = 8'hc0;
    header[31] = 8'ha8;
    header[32] = 8'(serial >> 8);
    header[33] = 8'(serial);
    header[36] = 8'h12;
    header[37] = 8'h83;
    header[42] = 8'h00;
    header[43] = 8'h0a;
    header[54] = 8'(slice);
    header[55] = 8'(collector);
    header[56] = 8'(serial >> 8);
    header[57] = 8'(serial);
  endfunction

  function automatic void header_words(int number, byte unsigned header [62], int timeout,
                                       output stream_word part0, output stream_word part1);
    logic [255:0] data;
    data = '0;
    for (int i = 0; i < 32; i++)
      data[8*i +: 8] = header[i];
    part0 = make_word(data, config_meta(1, number / 8, number % 8, 0));
    data = '0;
    for (int i = 0; i < 30; i++)
      data[8*i +: 8] = header[32 + i];
    data[255:240] = 16'(timeout);
    part1 = make_word(data, config_meta(2, number / 8, number % 8, 0));
  endfunction

  function automatic void send_header(int slice, int collector, int timeout);
    byte unsigned header [62];
    stream_word part0;
    stream_word part1;
    make_header(slice, collector, header);
    bench_header[slice*COLLECTORS+collector] = header;
    collector_configured[slice*COLLECTORS+collector] = 1;
    header_words(slice * 8 + collector, header, timeout, part0, part1);
    send(0, part0);
    send(0, part1);
  endfunction

  function automatic stream_word flush_word(int slice, int collector);
    return make_word('0, config_meta(3, slice, collector, 0));
  endfunction

  function automatic void send_flush(int slice, int collector);
    send(0, flush_word(slice, collector));
  endfunction

  function automatic stream_word export_time_word(int unsigned value);
    logic [255:0] data;
    data = '0;
    data[31:0] = value;
    return make_word(data, config_meta(4, 0, 0, 0));
  endfunction

  function automatic void send_export_time(int unsigned value);
    bench_export_time = value;
    send(0, export_time_word(value));
  endfunction

  // Eight templates per slice with these lengths
  int default_lengths [8] = '{5, 9, 13, 16, 20, 24, 28, 32};

  function automatic void configure_slice(int slice, int timeout);
    for (int t = 0; t < 8; t++)
      send_template(slice, t, rng.mask_of(default_lengths[t]), default_lengths[t], 8'(slice * 16 + t + 1));
    for (int c = 0; c < COLLECTORS; c++) begin
      send_header(slice, c, timeout);
      collector_template[slice*COLLECTORS+c] = (c * 3 + slice) % 8;
    end
  endfunction

  function automatic void configure_all(int timeout);
    send_export_time(32'h6000_0000 + rng.below(1 << 20));
    for (int slice = 0; slice < SLICES; slice++)
      configure_slice(slice, timeout);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_inject(int cycles);
    repeat (cycles) @(negedge clk_inj);
  endtask

  function automatic bit streams_idle();
    for (int s = 0; s < 4; s++)
      if (pending[s].size() > 0 || holding[s])
        return 0;
    return 1;
  endfunction

  task automatic wait_stream_idle(int stream);
    while (pending[stream].size() > 0 || holding[stream])
      @(negedge clk_core);
  endtask

  task automatic wait_all_idle();
    while (!streams_idle())
      @(negedge clk_core);
  endtask

  // Streams idle and every accepted word well inside its collector
  task automatic settle();
    wait_all_idle();
    wait_core(200);
  endtask

  task automatic wait_accepted(int stream, int serial);
    while (!board.accept_time.exists(scoreboard::key(stream, serial)))
      @(negedge clk_core);
  endtask

  // A word that must be accepted exactly at the given cycle
  task automatic send_at(string what, int stream, stream_word word, longint cycle);
    word.not_before = cycle;
    send(stream, word);
    while (word.cycle < 0)
      @(negedge clk_core);
    if (word.cycle != cycle)
      board.fail($sformatf("%s: word %0d of stream %0d offered for cycle %0d was accepted at cycle %0d",
                           what, word.serial, stream, cycle, word.cycle));
  endtask

  // A record for an exact acceptance edge. take_wait is the number of cycles that the slice's
  // round robin will take it late, for the scoreboard's timer checks.
  function automatic stream_word planned_record(int stream, int slice, int collector, longint cycle, int take_wait,
                                                int number = 0);
    stream_word word;
    word = record_word(stream, slice, collector, number);
    word.stream = stream;
    word.not_before = cycle;
    word.take_wait = take_wait;
    return word;
  endfunction

  // Words of several streams queued at once, so that two can be accepted at the same edge or
  // one edge apart. Each stream's words must be listed in order.
  task automatic send_planned(string what, stream_word words [$]);
    bit waiting;
    foreach (words[i])
      send(words[i].stream, words[i]);
    do begin
      @(negedge clk_core);
      waiting = 0;
      foreach (words[i])
        if (words[i].cycle < 0)
          waiting = 1;
    end while (waiting);
    foreach (words[i])
      if (words[i].cycle != words[i].not_before)
        board.fail($sformatf("%s: word %0d of stream %0d offered for cycle %0d was accepted at cycle %0d",
                             what, words[i].serial, words[i].stream, words[i].not_before, words[i].cycle));
  endtask

  task automatic wait_seen(int stream, int serial, real limit_ns, output bit seen);
    realtime start;
    start = $realtime;
    seen = 0;
    while ($realtime - start < limit_ns) begin
      if (board.seen_time.exists(scoreboard::key(stream, serial))) begin
        seen = 1;
        return;
      end
      @(negedge clk_core);
    end
  endtask

  // A lone record on one stream, so that the slice's round robin starts after that stream
  stream_word served;

  task automatic serve_last(int stream, int slice, int collector, int number);
    served = record_word(stream, slice, collector, number);
    send(stream, served);
    wait_all_idle();
    wait_core(10);
  endtask

  task automatic send_at_once(stream_word packet, stream_word record);
    wait_all_idle();
    wait_core(10);
    send(0, packet);
    send(1, record);
    wait_all_idle();
    wait_core(20);
  endtask

  function automatic stream_word template_packet(int slice, int number, logic [31:0] mask, byte unsigned id);
    bench_mask[slice][number] = mask;
    bench_id[slice][number] = id;
    return template_word(slice, number, mask, popcount(mask), id);
  endfunction

  function automatic void header_packets(int slice, int collector, output stream_word part0, output stream_word part1);
    byte unsigned header [62];
    make_header(slice, collector, header);
    bench_header[slice*COLLECTORS+collector] = header;
    collector_configured[slice*COLLECTORS+collector] = 1;
    header_words(slice * 8 + collector, header, 0, part0, part1);
  endfunction

  // Exact outcomes, checked once the records' messages have left

  function automatic longint word_key(stream_word word);
    return scoreboard::key(word.stream, word.serial);
  endfunction

  // The number of the record's message within its collector, or -1 with an error
  function automatic int message_of(string what, stream_word record);
    if (!board.placed_message.exists(word_key(record))) begin
      board.fail($sformatf("%s: record %0d of stream %0d was not exported", what, record.serial, record.stream));
      return -1;
    end
    return board.placed_message[word_key(record)];
  endfunction

  function automatic void expect_same_message(string what, stream_word first, stream_word second);
    int a;
    int b;
    a = message_of(what, first);
    b = message_of(what, second);
    if (a >= 0 && b >= 0 && a != b)
      board.fail($sformatf("%s: records %0d.%0d and %0d.%0d are in messages %0d and %0d, expected one message",
                           what, first.stream, first.serial, second.stream, second.serial, a, b));
  endfunction

  function automatic void expect_later_message(string what, stream_word first, stream_word second);
    int a;
    int b;
    a = message_of(what, first);
    b = message_of(what, second);
    if (a >= 0 && b >= 0 && b <= a)
      board.fail($sformatf("%s: records %0d.%0d and %0d.%0d are in messages %0d and %0d, expected the second in a later message",
                           what, first.stream, first.serial, second.stream, second.serial, a, b));
  endfunction

  // The message that holds the first record left the export bus before the one that holds
  // the second
  function automatic void expect_left_before(string what, stream_word first, stream_word second);
    int a;
    int b;
    if (message_of(what, first) < 0 || message_of(what, second) < 0)
      return;
    a = board.placed_arrival[word_key(first)];
    b = board.placed_arrival[word_key(second)];
    if (a >= b)
      board.fail($sformatf("%s: the message of record %0d.%0d left as message %0d of the bus, not before that of record %0d.%0d (message %0d)",
                           what, first.stream, first.serial, a, second.stream, second.serial, b));
  endfunction

  // Records of one collector in exactly this order
  function automatic void expect_order(string what, stream_word records[$]);
    int message;
    int index;
    int previous_message;
    int previous_index;
    previous_message = -1;
    previous_index = -1;
    foreach (records[i]) begin
      message = message_of(what, records[i]);
      if (message < 0)
        return;
      index = board.placed_index[word_key(records[i])];
      if (message < previous_message || (message == previous_message && index <= previous_index)) begin
        board.fail($sformatf("%s: record %0d.%0d (place %0d of message %0d) is not after record %0d.%0d (place %0d of message %0d)",
                             what, records[i].stream, records[i].serial, index, message,
                             records[i-1].stream, records[i-1].serial, previous_index, previous_message));
        return;
      end
      previous_message = message;
      previous_index = index;
    end
  endfunction

  function automatic void expect_dropped(string what, stream_word record);
    if (board.placed_message.exists(word_key(record)))
      board.fail($sformatf("%s: record %0d of stream %0d was exported, expected it dropped", what, record.serial, record.stream));
  endfunction

  // The record carries the template written by this packet
  function automatic void expect_template(string what, stream_word record, stream_word write);
    if (message_of(what, record) >= 0 && board.placed_template[word_key(record)] != write.cycle)
      board.fail($sformatf("%s: record %0d of stream %0d used the template written at cycle %0d, expected the one written at cycle %0d",
                           what, record.serial, record.stream, board.placed_template[word_key(record)], write.cycle));
  endfunction

  // The record's message carries the header committed by this part 1
  function automatic void expect_header(string what, stream_word record, stream_word commit);
    if (message_of(what, record) >= 0 && board.placed_header[word_key(record)] != commit.cycle)
      board.fail($sformatf("%s: record %0d of stream %0d went out under the header committed at cycle %0d, expected the one committed at cycle %0d",
                           what, record.serial, record.stream, board.placed_header[word_key(record)], commit.cycle));
  endfunction

  // Traffic generators

  function automatic void target_everything();
    for (int s = 0; s < 4; s++) begin
      target_slices[s].delete();
      target_collectors[s].delete();
      target_templates[s].delete();
      for (int i = 0; i < SLICES; i++)
        target_slices[s].push_back(i);
      for (int c = 0; c < COLLECTORS; c++)
        target_collectors[s].push_back(c);
    end
  endfunction

  function automatic void target(int stream, int slice, int collector);
    target_slices[stream].delete();
    target_collectors[stream].delete();
    target_templates[stream].delete();
    target_slices[stream].push_back(slice);
    if (collector >= 0)
      target_collectors[stream].push_back(collector);
    else
      for (int c = 0; c < COLLECTORS; c++)
        target_collectors[stream].push_back(c);
  endfunction

  function automatic stream_word generated_record(int stream);
    int slice;
    int collector;
    int number;
    int index;
    slice = target_slices[stream][rng.below(target_slices[stream].size())];
    collector = target_collectors[stream][rng.below(target_collectors[stream].size())];
    index = slice * COLLECTORS + collector;
    if (target_templates[stream].size() > 0) begin
      number = target_templates[stream][rng.below(target_templates[stream].size())];
    end else begin
      if (template_switch_permille > 0 && rng.below(1000) < template_switch_permille)
        collector_template[index] = rng.below(8);
      number = collector_template[index];
    end
    return record_word(stream, slice, collector, number);
  endfunction

  task automatic generator(int stream);
    forever begin
      @(negedge clk_core);
      if (generator_on[stream] && pending[stream].size() < 3)
        if (short_gap_percent == 0 || !rng.chance(short_gap_percent))
          send(stream, generated_record(stream));
    end
  endtask

  function automatic void generators(bit on);
    for (int s = 0; s < 4; s++)
      generator_on[s] = on;
  endfunction

  // Resets

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_inj_n = 1'b0;
    wait_core(20);
    #0.31 rst_inj_n = 1'b1;
    #0.43 rst_core_n = 1'b1;
    wait_ready(400);
  endtask

  task automatic wait_ready(int limit);
    int count;
    count = 0;
    while (rec_ready !== 4'b1111 && count < limit) begin
      @(negedge clk_core);
      count++;
    end
    if (rec_ready !== 4'b1111)
      board.fail($sformatf("rec_ready still %b %0d cycles after reset", rec_ready, limit));
  endtask

  task automatic core_reset_pulse(real width_ns);
    #0.37;
    rst_core_n = 1'b0;
    board.core_reset(core_cycle);
    for (int i = 0; i < ALL_COLLECTORS; i++)
      collector_configured[i] = 0;
    $display("[%0t] core reset asserted for %0.2f ns", $realtime, width_ns);
    #(width_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic inject_reset_pulse(real width_ns);
    #0.29;
    rst_inj_n = 1'b0;
    board.inject_reset(core_cycle);
    $display("[%0t] inject reset asserted for %0.2f ns", $realtime, width_ns);
    #(width_ns);
    rst_inj_n = 1'b1;
  endtask

  task automatic wait_sop();
    longint count;
    count = sop_count;
    while (sop_count == count)
      @(negedge clk_inj);
  endtask

  // End of a run: stop the traffic, let closed messages leave, flush every open one and
  // wait for the last record.
  task automatic finish_and_drain();
    realtime start;
    int idle;
    generators(0);
    wait_all_idle();
    ready_mode = READY_HIGH;
    idle = 0;
    start = $realtime;
    while (idle < 300 && $realtime - start < 100000.0) begin
      @(negedge clk_inj);
      idle = exp_valid === 1'b1 ? 0 : idle + 1;
    end
    for (int i = 0; i < ALL_COLLECTORS; i++)
      if (collector_configured[i])
        send_flush(i / COLLECTORS, i % COLLECTORS);
    wait_all_idle();
    start = $realtime;
    while (board.outstanding_records(core_cycle) > 0 && $realtime - start < 50000.0)
      wait_core(100);
    wait_core(600);
    board.final_check(core_cycle);
  endtask

  // Runs

  task automatic run_workload();
    realtime start;
    realtime window_ns;
    real gbps;
    power_on();
    configure_all(0);
    wait_all_idle();
    target_everything();
    template_switch_permille = 2;
    generators(1);
    wait_core(2000);
    window_bytes = 0;
    idle_cycles = 0;
    start = $realtime;
    window_on = 1;
    idle_check_on = 1;
    idle_report = 0;
    wait_core(8000);
    window_on = 0;
    idle_check_on = 0;
    window_ns = $realtime - start;
    gbps = real'(window_bytes) * 8.0 / window_ns;
    finish_and_drain();
    $display("workload: export bus idle %0d inject cycles with exp_ready high in the window", idle_cycles);
    $display("workload: %0d message bytes in %0.1f ns after %0d ns of warm-up", window_bytes, window_ns, 2000);
    if (gbps < THROUGHPUT_GOAL_GBPS)
      $display("workload: %0.1f Gb/s is under the goal of %0.0f Gb/s", gbps, THROUGHPUT_GOAL_GBPS);
    $display("FIGURE export_gbps %0.1f", gbps);
  endtask

  // The latency bound of the specification ends inside the slice and no port shows that
  // moment, so this run measures acceptance to the record's last byte on the export bus.
  task automatic run_latency();
    stream_word word;
    real latency;
    real worst;
    bit seen;
    int stream;
    int slice;
    int collector;
    power_on();
    configure_all(0);
    wait_all_idle();
    wait_core(100);
    worst = 0.0;
    for (int i = 0; i < 16; i++) begin
      stream = i % 4;
      slice = (i * 3) % SLICES;
      collector = (i / 4) % COLLECTORS;
      word = record_word(stream, slice, collector, i % 8);
      send(stream, word);
      if (stream == 0)
        send_flush(slice, collector);
      wait_accepted(stream, word.serial);
      if (stream != 0) begin
        wait_core(4);
        send_flush(slice, collector);
      end
      wait_seen(stream, word.serial, 2000.0, seen);
      if (!seen) begin
        board.fail($sformatf("record %0d of stream %0d not exported 2 us after acceptance", word.serial, stream));
        continue;
      end
      latency = board.seen_time[scoreboard::key(stream, word.serial)] - board.accept_time[scoreboard::key(stream, word.serial)];
      $display("latency: stream %0d to collector %0d.%0d, %0d bytes: %0.2f ns from acceptance to the end of its message",
               stream, slice, collector, default_lengths[i % 8], latency);
      if (latency > worst)
        worst = latency;
      if (latency > LATENCY_BOUND_NS)
        board.fail($sformatf("record took %0.2f ns from acceptance to export, over the bench's bound of %0.0f ns", latency, LATENCY_BOUND_NS));
      wait_core(100);
    end
    finish_and_drain();
    $display("latency: longest %0.2f ns (%0.1f core cycles) from acceptance to the end of the message on the export bus", worst, worst / core_period_ns);
    $display("FIGURE record_to_export_ns %0.2f", worst);
  endtask

  // Interleaved templates, set headers, fifth-set closes, exact fills, odd lengths and a
  // zero UDP checksum.
  int set_lengths [8] = '{20, 32, 7, 1, 3, 26, 31, 13};

  task automatic send_zero_checksum_record(int slice, int collector, int number);
    stream_word word;
    record_list_t records;
    model_record placed;
    byte_list_t header;
    byte_list_t message;
    byte_list_t body;
    int unsigned lane;
    int position;
    int count;
    word = record_word(0, slice, collector, number);
    for (int i = 0; i < 62; i++)
      header.push_back(bench_header[slice*COLLECTORS+collector][i]);

    // clear two selected bytes at an even message offset, then make them the missing sum
    count = 0;
    position = -1;
    for (int i = 0; i < 32; i++)
      if (bench_mask[slice][number][i]) begin
        if (count == 4)
          position = i;
        if (count == 5) begin
          word.data[8*position +: 8] = 8'h00;
          word.data[8*i +: 8] = 8'h00;
          body = compact(word.data, bench_mask[slice][number]);
          placed = make_record(bench_id[slice][number], body);
          records.push_back(placed);
          message = build_message(header, bench_export_time, 0, records);
          lane = scoreboard::udp_checksum_raw(message);
          word.data[8*position +: 8] = 8'(lane >> 8);
          word.data[8*i +: 8] = 8'(lane);
        end
        count++;
      end
    send(0, word);
  endtask

  task automatic run_sets();
    int order [$];
    power_on();
    send_export_time(32'h5f5e_1000);
    for (int t = 0; t < 8; t++)
      send_template(2, t, rng.mask_of(set_lengths[t]), set_lengths[t], 8'h20 + t);
    for (int c = 0; c < COLLECTORS; c++)
      send_header(2, c, 0);
    send_template(3, 0, 32'h0000ffff, 16, 8'h31);
    send_template(3, 1, 32'h00007fff, 15, 8'h32);
    send_header(3, 0, 0);
    send_header(3, 1, 0);
    wait_all_idle();

    // templates 20 and 32 bytes alternating: four sets and a close at every fifth
    for (int i = 0; i < 24; i++)
      send_record(0, 2, 0, i % 2);
    order = '{0, 0, 0, 0, 0, 1, 1, 1, 0, 0, 2, 2, 2, 2, 4, 0, 0, 0, 6, 6, 7, 7, 7, 7, 7, 3, 3, 3, 3, 3, 3};
    foreach (order[i])
      send_record(0, 2, 0, order[i]);
    settle();
    send_flush(2, 0);

    // four streams, one template each, into one collector
    target(0, 2, 1);
    target(1, 2, 1);
    target(2, 2, 1);
    target(3, 2, 1);
    target_templates[0].push_back(0);
    target_templates[1].push_back(1);
    target_templates[2].push_back(2);
    target_templates[3].push_back(7);
    generators(1);
    wait_core(600);
    generators(0);
    settle();
    send_flush(2, 1);

    // 37 records of 26 bytes fill 1,024 bytes exactly, twice, then 5 records end on word 6
    for (int i = 0; i < 79; i++)
      send_record(0, 2, 0, 5);
    send_flush(2, 0);
    send_record(0, 2, 0, 3);
    send_record(0, 2, 0, 3);
    send_flush(2, 0);
    for (int i = 0; i < 21; i++)
      send_record(0, 2, 0, 5);
    send_flush(2, 0);
    settle();

    // odd lengths at odd offsets from two streams, flushed now and then
    target(1, 2, 1);
    target_templates[1] = '{2, 3, 4, 6, 7};
    generator_on[1] = 1;
    for (int i = 0; i < 240; i++) begin
      send_record(0, 2, 1, target_templates[1][(i * 7 + i / 5) % 5]);
      if (i % 23 == 22)
        send_flush(2, 1);
    end
    wait_stream_idle(0);
    generator_on[1] = 0;
    settle();
    send_flush(2, 1);

    // a message whose UDP checksum computes to zero, even and odd length
    send_zero_checksum_record(3, 0, 0);
    send_flush(3, 0);
    send_zero_checksum_record(3, 1, 1);
    send_flush(3, 1);
    settle();

    finish_and_drain();
    if (board.zero_checksums < 2)
      board.fail($sformatf("%0d messages with a zero UDP checksum seen, expected 2", board.zero_checksums));
  endtask

  typedef struct {
    string what;
    stream_word first;
    stream_word second;
    bit same;
  } message_pair_t;

  // Pairs of records whose messages the closes run checks at its end
  message_pair_t closes_checked [$];

  // A record offered three cycles after the last acceptance, which must be accepted then
  task automatic send_spaced(int stream, stream_word word);
    word.not_before = core_cycle + 3;
    send(stream, word);
    wait_all_idle();
    if (word.cycle != word.not_before)
      board.fail($sformatf("closes: record %0d of stream %0d offered for cycle %0d was accepted at cycle %0d",
                           word.serial, stream, word.not_before, word.cycle));
  endtask

  // Closes of slice 3 while the other half cannot drain. Collector 1's third full message
  // fills the export queue and the bus FIFO while exp_ready is low, so its drain stops there
  // and every later close of the slice waits.
  task automatic closes_against_drain();
    stream_word timed [2];
    stream_word flushed [3];
    stream_word last_fit;
    stream_word held;
    stream_word behind [$];
    stream_word other;
    int taken;

    send_template(3, 0, 32'hffff_ffff, 32, 8'h30);
    send_header(3, 0, 0);
    send_header(3, 1, 1);
    wait_all_idle();
    wait_core(50);
    ready_mode = READY_LOW;
    for (int i = 0; i < 90; i++)
      send_record(0, 3, 1, 0);
    send_flush(3, 1);
    wait_all_idle();
    wait_core(1500);

    // An expired timer waits for the other half, and a record that comes first joins the
    // open message. The expiry is taken from the later restart of a set header, so the timer
    // has expired either way.
    timed[0] = record_word(0, 3, 1, 0);
    send(0, timed[0]);
    wait_stream_idle(0);
    timed[1] = record_word(0, 3, 1, 0);
    timed[1].not_before = board.next_tick(restart_edge(timed[0].cycle, 1)) + 16;
    send(0, timed[1]);

    // The first flush closes collector 0's message at once, and its drain waits. The second
    // flush then waits for that half, and a record behind it goes into the next message.
    // Records to the other collector pass the waiting flush.
    flushed[0] = record_word(0, 3, 0, 0);
    send(0, flushed[0]);
    send_flush(3, 0);
    flushed[1] = record_word(0, 3, 0, 0);
    send(0, flushed[1]);
    send_flush(3, 0);
    wait_all_idle();
    wait_core(20);
    for (int i = 0; i < 12; i++)
      send_spaced(0, record_word(0, 3, 1, 0));

    // Both halves busy: records that fit still go in, and the first that does not waits, with
    // the slice's input behind it. The slice then takes seven more words and the skid buffer
    // two, and stream 0's ready falls. Stream 2 feeds another slice meanwhile.
    for (int i = 0; i < 15; i++)
      send_spaced(0, record_word(0, 3, 1, 0));
    last_fit = record_word(0, 3, 1, 0);
    send_spaced(0, last_fit);
    held = record_word(0, 3, 1, 0);
    send_spaced(0, held);
    flushed[2] = record_word(0, 3, 0, 0);
    behind.push_back(flushed[2]);
    for (int i = 0; i < 10; i++)
      behind.push_back(record_word(0, 3, 1, 0));
    foreach (behind[i])
      send(0, behind[i]);
    wait_core(300);
    other = record_word(2, 1, 0, 0);
    send(2, other);
    wait_core(20);
    taken = 0;
    foreach (behind[i])
      if (behind[i].cycle >= 0)
        taken++;
    $display("closes: %0d words accepted behind the record that waits for a free half", taken);
    if (taken != 9)
      board.fail($sformatf("closes: %0d words accepted behind a record that waits for a free half, expected 9", taken));
    if (rec_ready[0] !== 1'b0)
      board.fail("closes: rec0_ready high with the slice's input full");
    if (other.cycle < 0)
      board.fail("closes: stream 2 stopped while another slice's input was full");

    ready_mode = READY_HIGH;
    wait_all_idle();
    settle();
    send_flush(3, 0);
    send_flush(3, 1);
    settle();
    closes_checked.push_back('{"timer waiting for the other half", timed[0], timed[1], 1});
    closes_checked.push_back('{"flush with the other half free", flushed[0], flushed[1], 0});
    closes_checked.push_back('{"record behind a flush that waited for the other half", flushed[1], flushed[2], 0});
    closes_checked.push_back('{"records that fit while both halves are busy", timed[0], last_fit, 1});
    closes_checked.push_back('{"record that waited for a free half", last_fit, held, 0});
    closes_checked.push_back('{"records behind the one that waited", held, behind[1], 1});
  endtask

  // A record that joins while the expired timer waits for the other half restarts the timer,
  // so once the half is free the message stays open until that record's own expiry. The
  // held message must have left the bus well before then, or the case shows nothing.
  task automatic timer_restart_against_drain();
    stream_word restarted [4];
    stream_word held;
    longint expiry;
    bit seen;

    ready_mode = READY_LOW;
    for (int i = 0; i < 89; i++)
      send_record(0, 3, 1, 0);
    held = record_word(0, 3, 1, 0);
    send(0, held);
    send_flush(3, 1);
    wait_all_idle();
    wait_core(1500);

    restarted[0] = record_word(0, 3, 1, 0);
    send(0, restarted[0]);
    wait_stream_idle(0);
    expiry = board.next_tick(restart_edge(restarted[0].cycle, 1));
    restarted[1] = record_word(0, 3, 1, 0);
    send_at("closes", 0, restarted[1], expiry + 10);
    expiry = board.next_tick(restart_edge(restarted[1].cycle, 0));
    wait_core(10);
    ready_mode = READY_HIGH;
    wait_seen(0, held.serial, 2000.0, seen);
    if (!seen || core_cycle > expiry - 100)
      board.fail($sformatf("closes: the held message left at cycle %0d, too late for a timer that expires at %0d",
                           core_cycle, expiry));

    restarted[2] = record_word(0, 3, 1, 0);
    send_at("closes", 0, restarted[2], expiry - JOIN_MARGIN);
    expiry = board.next_tick(restart_edge(restarted[2].cycle, 0));
    restarted[3] = record_word(0, 3, 1, 0);
    send_at("closes", 0, restarted[3], expiry - JOIN_MARGIN + 1);
    settle();
    send_flush(3, 1);
    settle();
    closes_checked.push_back('{"record after the expiry while the timer waits for the other half", restarted[0], restarted[1], 1});
    closes_checked.push_back('{"timer restarted by that record, next record at the last joining edge", restarted[1], restarted[2], 1});
    closes_checked.push_back('{"timer restarted by that record, next record at the first closing edge", restarted[2], restarted[3], 0});
  endtask

  // Back-to-back closes and a close that waits behind another collector's drain
  task automatic run_closes();
    int close_delays [4] = '{0, 3, 8, 20};
    stream_word word;
    longint closed_at;
    power_on();
    send_export_time(32'h1234_5678);
    send_template(1, 0, 32'hffff_ffff, 32, 8'h10);
    send_template(1, 1, rng.mask_of(8), 8, 8'h11);
    send_template(1, 2, rng.mask_of(12), 12, 8'h12);
    send_template(1, 3, rng.mask_of(16), 16, 8'h13);
    send_template(1, 4, rng.mask_of(20), 20, 8'h14);
    send_template(5, 0, 32'hffff_ffff, 32, 8'h50);
    for (int c = 0; c < COLLECTORS; c++) begin
      send_header(1, c, 0);
      send_header(5, c, 0);
    end
    wait_all_idle();

    // both collectors of two slices closing in consecutive cycles
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 30; i++)
        send_record(s, s < 2 ? 1 : 5, s % 2, 0);
    settle();
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 11; i++)
        send_record(s, s < 2 ? 1 : 5, s % 2, 0);
    settle();
    for (int c = 0; c < COLLECTORS; c++) begin
      send_flush(1, c);
      send_flush(5, c);
    end
    settle();

    // a fifth-set close behind a full drain, the new half filling meanwhile
    foreach (close_delays[k]) begin
      for (int i = 0; i < 30; i++)
        send_record(1, 1, 1, 0);
      settle();
      word = record_word(1, 1, 1, 0);
      send(1, word);
      wait_accepted(1, word.serial);
      closed_at = core_cycle;
      for (int t = 0; t < 5; t++) begin
        word = record_word(0, 1, 0, t);
        word.not_before = t == 0 ? closed_at + close_delays[k] : 0;
        send(0, word);
      end
      for (int i = 0; i < 20; i++)
        send_record(0, 1, 0, 4);
      settle();
      send_flush(1, 0);
      send_flush(1, 1);
      settle();
    end
    closes_against_drain();
    timer_restart_against_drain();
    finish_and_drain();
    foreach (closes_checked[k])
      if (closes_checked[k].same)
        expect_same_message({"closes: ", closes_checked[k].what}, closes_checked[k].first, closes_checked[k].second);
      else
        expect_later_message({"closes: ", closes_checked[k].what}, closes_checked[k].first, closes_checked[k].second);
  endtask

  // Two closed messages in every slice's export queue while exp_ready is low. Once it
  // rises, whole messages wait until the last one leaves, so no cycle may be idle.
  task automatic release_queued(int round);
    int count;
    int expected;
    realtime start;
    ready_mode = READY_LOW;
    for (int slice = 0; slice < SLICES; slice++)
      for (int c = 0; c < 2; c++) begin
        case (round)
          0: count = 1 + rng.below(30);
          1: count = 1;
          default: count = c == 0 ? 1 + rng.below(3) : 25 + rng.below(6);
        endcase
        for (int i = 0; i < count; i++)
          send_record(slice % 4, slice, c, collector_template[slice*COLLECTORS+c]);
      end
    settle();
    for (int slice = 0; slice < SLICES; slice++)
      for (int c = 0; c < 2; c++)
        send_flush(slice, c);
    wait_all_idle();
    wait_core(2000);
    expected = board.messages + 2 * SLICES;
    idle_cycles = 0;
    idle_until_messages = expected;
    idle_check_on = 1;
    ready_mode = READY_HIGH;
    start = $realtime;
    while (board.messages < expected && $realtime - start < 5000.0)
      @(negedge clk_inj);
    idle_check_on = 0;
    idle_until_messages = 1 << 30;
    $display("backpressure: round %0d, %0d queued messages left in %0.1f ns with %0d idle cycles",
             round, 2 * SLICES, $realtime - start, idle_cycles);
    if (board.messages < expected)
      board.fail($sformatf("round %0d: %0d of %0d queued messages left the export bus", round,
                           2 * SLICES - (expected - board.messages), 2 * SLICES));
    if (idle_cycles > 0)
      board.fail($sformatf("round %0d: export bus idle %0d inject cycles with exp_ready high and whole messages queued",
                           round, idle_cycles));
  endtask

  task automatic run_backpressure();
    int baseline;
    power_on();
    configure_all(0);
    wait_all_idle();
    for (int round = 0; round < 3; round++)
      release_queued(round);

    // Twenty one-record messages for each slice while exp_ready is low, more than an export
    // queue holds descriptors, so the drains behind the eighth wait for a free one, and then
    // records wait and stream 0 stops. All go on stream 0, a message for each slice in turn,
    // and every one must leave once exp_ready rises.
    ready_mode = READY_LOW;
    for (int i = 0; i < 20; i++)
      for (int slice = 0; slice < SLICES; slice++) begin
        send_record(0, slice, i % COLLECTORS, collector_template[slice*COLLECTORS + i % COLLECTORS]);
        send_flush(slice, i % COLLECTORS);
      end
    wait_core(3000);
    if (pending[0].size() == 0)
      board.fail("stream 0 took every word with exp_ready low: no export queue filled its descriptors");
    ready_mode = READY_HIGH;
    wait_all_idle();
    settle();

    // random exp_ready under saturated traffic
    target_everything();
    template_switch_permille = 2;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    generators(1);
    wait_core(4000);

    // export queues full: every stream must stop
    ready_mode = READY_LOW;
    wait_core(2500);
    baseline = accepted[0] + accepted[1] + accepted[2] + accepted[3];
    wait_core(1500);
    if (accepted[0] + accepted[1] + accepted[2] + accepted[3] != baseline)
      board.fail($sformatf("%0d words accepted 2.5 us into a stop of exp_ready",
                           accepted[0] + accepted[1] + accepted[2] + accepted[3] - baseline));
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_core(3000);
    finish_and_drain();
  endtask

  // Core reset in mid-traffic, short and long, with records to collectors that are no
  // longer configured in the first cycle after it.
  task automatic run_core_reset();
    real widths [2] = '{1.3, 40.0};
    stream_word first_words [$];
    stream_word first_write;
    stream_word first_record;
    stream_word part0;
    stream_word part1;
    stream_word queued_records [SLICES];
    int queued;
    int idle;
    realtime start;
    power_on();
    configure_all(0);
    wait_all_idle();
    target_everything();
    template_switch_permille = 2;
    generators(1);
    wait_core(1500);
    foreach (widths[k]) begin
      generator_on[0] = 0;
      wait_stream_idle(0);
      wait_sop();
      wait_inject(2);
      generators(0);
      fork
        core_reset_pulse(widths[k]);
      join_none
      wait_core(READY_FALL_LIMIT + 2);
      for (int s = 1; s < 4; s++)
        while (pending[s].size() > (holding[s] ? 1 : 0))
          void'(pending[s].pop_back());
      configure_all(0);
      for (int i = 0; i < 20; i++) begin
        send_record(1, 7, i % COLLECTORS, i % 8);
        send_record(2, 7, COLLECTORS + i % (8 - COLLECTORS), 0);
        send_record(3, 7, 1, 31);
      end
      wait_all_idle();
      wait_core(100);
      generators(1);
      wait_core(1500);
    end

    // Whole messages in the export queues leave while the core is held in reset. The words
    // offered during the reset are accepted in the first cycle in which ready is high, and
    // stream 1's record goes first in slice 6's round robin, so it finds no valid collector.
    generators(0);
    wait_all_idle();
    for (int i = 0; i < ALL_COLLECTORS; i++)
      send_flush(i / COLLECTORS, i % COLLECTORS);
    settle();
    wait_core(1000);

    // The traffic before the flushes can leave more than a microsecond of messages queued
    // for the export bus. Wait for the bus to empty before exp_ready falls, so the eight
    // messages below are the only ones the reset finds queued.
    idle = 0;
    start = $realtime;
    while (idle < 300 && $realtime - start < 20000.0) begin
      @(negedge clk_inj);
      idle = exp_valid === 1'b1 ? 0 : idle + 1;
    end
    if (idle < 300)
      board.fail("core_reset: export bus still busy 20 us after the flushes");
    ready_mode = READY_LOW;
    for (int slice = 0; slice < SLICES; slice++) begin
      queued_records[slice] = record_word(0, slice, 0, collector_template[slice*COLLECTORS]);
      send(0, queued_records[slice]);
      send_flush(slice, 0);
    end
    wait_all_idle();
    wait_core(1500);
    queued = board.messages + SLICES;
    fork
      core_reset_pulse(40.0);
    join_none
    wait_core(READY_FALL_LIMIT + 2);
    ready_mode = READY_HIGH;
    first_write = template_packet(6, 0, 32'h0fff_fff0, 8'h66);
    header_packets(6, 0, part0, part1);
    first_record = record_word(0, 6, 0, 0);
    first_words = '{first_write, record_word(1, 6, 0, 0), record_word(2, 2, 0, collector_template[2*COLLECTORS])};
    send(0, first_write);
    send(0, part0);
    send(0, part1);
    send(0, first_record);
    send_flush(6, 0);
    send(1, first_words[1]);
    send(2, first_words[2]);
    wait_all_idle();
    if (board.messages != queued)
      board.fail($sformatf("core_reset: %0d of %0d messages queued before a core reset left before it ended",
                           SLICES - (queued - board.messages), SLICES));
    foreach (queued_records[slice])
      if (!board.seen_time.exists(scoreboard::key(0, queued_records[slice].serial)))
        board.fail($sformatf("core_reset: the message of collector %0d.0 queued before the core reset did not leave before it ended",
                             slice));
    foreach (first_words[i])
      if (first_words[i].cycle != core_ready_cycle)
        board.fail($sformatf("core_reset: word of stream %0d accepted %0d cycles after ready rose",
                             first_words[i].stream, first_words[i].cycle - core_ready_cycle));
    settle();
    finish_and_drain();
    expect_dropped("core_reset: record in the first cycle, before the first header commit", first_words[1]);
    expect_dropped("core_reset: record in the first cycle to a collector written before the reset", first_words[2]);
    expect_template("core_reset: template written in the first cycle", first_record, first_write);
    expect_header("core_reset: header written after the reset", first_record, part1);
    if (message_of("core_reset", first_record) >= 0 && board.placed_export_time[word_key(first_record)] != 0)
      board.fail($sformatf("core_reset: export time %h after a core reset, expected 0",
                           board.placed_export_time[word_key(first_record)]));
  endtask

  task automatic run_inject_reset();
    real widths [2] = '{1.5, 100.0};
    int moved;
    power_on();
    configure_all(0);
    wait_all_idle();
    target_everything();
    template_switch_permille = 2;
    generators(1);
    wait_core(1500);
    foreach (widths[k]) begin
      wait_sop();
      wait_inject(3);
      inject_reset_pulse(widths[k]);
      wait_core(1500);
    end

    // exp_ready low across a reset and high from the first cycle after it ends, when the bus
    // must start again with a whole message
    ready_mode = READY_LOW;
    wait_core(1000);
    fork
      inject_reset_pulse(20.0);
    join_none
    while (inject_high_edges < RESET_END_LIMIT - 2)
      @(negedge clk_inj);
    ready_mode = READY_HIGH;
    wait_core(1500);

    // A core reset that starts during an inject reset and outlasts it: no word leaves until
    // both have ended.
    fork
      inject_reset_pulse(30.0);
    join_none
    wait_core(15);
    fork
      core_reset_pulse(200.0);
    join_none
    wait_core(READY_FALL_LIMIT + 2);
    moved = words_moved;
    while (rec_ready !== 4'b1111)
      @(negedge clk_core);
    if (words_moved != moved)
      board.fail($sformatf("inject_reset: %0d words left before an overlapping core reset ended", words_moved - moved));
    configure_all(0);
    wait_core(1500);
    finish_and_drain();
    if (cut_messages == 0)
      board.fail("no inject reset caught a message on the bus");
  endtask

  // Pairs of records whose messages the timer_flush run checks at its end, and pairs whose
  // messages must leave the export bus in this order
  message_pair_t timer_checked [$];
  message_pair_t timer_ordered [$];

  // Exact windows on collector 0 of a slice that one stream feeds alone. A lead record opens
  // a message, the previous record joins it and restarts the timer one edge before, on or one
  // edge after a tick, and the next record comes at the last edge that joins the message or
  // at the first that finds it closed. Templates 0 and 1 alternate where a record is to take
  // the set header cycle.
  task automatic timer_windows(string what, int stream, int slice, int timeout, bit previous_set, bit next_set);
    string places [3] = '{"one edge before a tick", "on a tick", "one edge after a tick"};
    stream_word lead;
    stream_word previous;
    stream_word next;
    longint tick;
    longint expiry;
    string label;
    int number;

    number = 0;
    tick = board.next_tick(core_cycle + 40);
    for (int place = 0; place < 3; place++)
      for (int joins = 1; joins >= 0; joins--) begin
        lead = record_word(stream, slice, 0, number);
        send_at(what, stream, lead, tick - 20);
        if (previous_set)
          number = 1 - number;
        previous = record_word(stream, slice, 0, number);
        send_at(what, stream, previous, tick + place - 1 - RESTART_CYCLES - previous_set);
        if (next_set)
          number = 1 - number;
        next = record_word(stream, slice, 0, number);
        expiry = tick + (place == 0 ? timeout - 1 : timeout) * TICK_CYCLES;
        send_at(what, stream, next, expiry - JOIN_MARGIN + 1 - joins);
        // The label is formatted apart, since Verilator cannot take $sformatf inside the pattern.
        label = $sformatf("%s: timeout of %0d ticks, restart %s, previous record %s a set header, next record %s one at the %s edge",
                          what, timeout, places[place], previous_set ? "with" : "without",
                          next_set ? "with" : "without", joins ? "last joining" : "first closing");
        timer_checked.push_back('{label, previous, next, joins});

        // the next lead a tick after the last record's timer has expired
        tick = expiry + (timeout + 1) * TICK_CYCLES;
      end
  endtask

  // Slice 2 with a timeout of one tick on both collectors, fed by stream 1 for collector 1
  // and stream 2 for collector 0. Stream 2 is always the last taken before a pair, so of two
  // records accepted at the same edge the round robin takes stream 1 first and the record on
  // stream 2 a cycle late. A previous record taken late restarts its timer on the tick
  // instead of one edge before it, and a next record taken late has its last joining edge
  // one edge earlier.
  task automatic late_take_windows();
    string late_places [3] = '{"the tick minus 3", "the last joining edge", "the first closing edge"};
    longint late_offsets [3] = '{-3, TICK_CYCLES - JOIN_MARGIN, TICK_CYCLES - JOIN_MARGIN + 1};
    stream_word words [$];
    stream_word lead [2];
    stream_word previous [2];
    stream_word next [2];
    stream_word rival;
    longint tick;
    string label;

    tick = board.next_tick(core_cycle + 40);

    // previous records on both streams at the same edge, restarting one edge before the tick
    // and, taken late, on it
    for (int place = 0; place < 3; place++) begin
      lead[1] = planned_record(1, 2, 1, tick - 20, 0);
      lead[0] = planned_record(2, 2, 0, tick - 19, 0);
      previous[1] = planned_record(1, 2, 1, tick - RESTART_CYCLES - 1, 0);
      previous[0] = planned_record(2, 2, 0, tick - RESTART_CYCLES - 1, 1);
      next[1] = planned_record(1, 2, 1, tick - JOIN_MARGIN + (place == 1 ? 1 : 0), 0);
      next[0] = planned_record(2, 2, 0, tick + late_offsets[place], 0);
      words = '{lead[1], lead[0], previous[1], previous[0], next[1], next[0]};
      send_planned("timer_flush", words);
      label = $sformatf("timer_flush: collector 2.0, previous record taken a cycle late restarting on a tick, next record at %s",
                        late_places[place]);
      timer_checked.push_back('{label, previous[0], next[0], place < 2});
      label = $sformatf("timer_flush: collector 2.1, previous record taken first restarting before a tick, next record at the %s edge",
                        place == 1 ? "first closing" : "last joining");
      timer_checked.push_back('{label, previous[1], next[1], place != 1});
      tick += 3 * TICK_CYCLES;
    end

    // a next record to collector 0 taken late behind one to collector 1 at the same edge
    for (int joins = 1; joins >= 0; joins--) begin
      lead[1] = planned_record(1, 2, 1, tick - 20, 0);
      lead[0] = planned_record(2, 2, 0, tick - 19, 0);
      previous[0] = planned_record(2, 2, 0, tick - RESTART_CYCLES - 1, 0);
      rival = planned_record(1, 2, 1, tick - JOIN_MARGIN - joins, 0);
      next[0] = planned_record(2, 2, 0, tick - JOIN_MARGIN - joins, 1);
      words = '{lead[1], lead[0], previous[0], rival, next[0]};
      send_planned("timer_flush", words);
      label = $sformatf("timer_flush: collector 2.0, next record accepted at the expiry edge minus %0d and taken a cycle late",
                        JOIN_MARGIN + joins);
      timer_checked.push_back('{label, previous[0], next[0], joins});
      label = $sformatf("timer_flush: collector 2.1, record taken first at the expiry edge minus %0d, beside a late one to collector 0",
                        JOIN_MARGIN + joins);
      timer_checked.push_back('{label, lead[1], rival, 1});
      tick += 3 * TICK_CYCLES;
    end
    while (core_cycle < tick - 2 * TICK_CYCLES + 40)
      @(negedge clk_core);
  endtask

  // Slice 3 with a timeout of two ticks on both collectors, fed by stream 3 for collector 0
  // and stream 0 for collector 1. Both restart between the same pair of ticks, collector 0
  // one edge after the first of them, so both expire at the same edge. Collector 0 closes
  // first and collector 1 a cycle later, so collector 1 keeps a record accepted at the
  // expiry edge minus 3, a record to collector 0 at that edge opens the next message, and
  // collector 0's message leaves first.
  task automatic shared_expiry_windows();
    stream_word words [$];
    stream_word lead [2];
    stream_word previous [2];
    stream_word next [2];
    longint tick;
    longint expiry;
    string label;

    tick = board.next_tick(core_cycle + 320);
    for (int joins = 1; joins >= 0; joins--) begin
      expiry = tick + 2 * TICK_CYCLES;
      lead[0] = planned_record(3, 3, 0, tick - 300, 0);
      previous[0] = planned_record(3, 3, 0, tick - RESTART_CYCLES + 1, 0);
      lead[1] = planned_record(0, 3, 1, tick + 300, 0);
      previous[1] = planned_record(0, 3, 1, tick + 500, 0);
      next[1] = planned_record(0, 3, 1, expiry - JOIN_MARGIN + 2 - joins, 0);
      words = '{lead[0], previous[0], lead[1], previous[1], next[1]};
      if (!joins) begin
        next[0] = planned_record(3, 3, 0, expiry - JOIN_MARGIN + 1, 0);
        words.push_back(next[0]);
      end
      send_planned("timer_flush", words);
      label = $sformatf("timer_flush: both collectors of slice 3 expiring together, record to collector 1 at the expiry edge minus %0d",
                        joins ? 3 : 2);
      timer_checked.push_back('{label, previous[1], next[1], joins});
      if (!joins)
        timer_checked.push_back('{"timer_flush: both collectors of slice 3 expiring together, record to collector 0 at the expiry edge minus 3",
                                  previous[0], next[0], 0});
      label = $sformatf("timer_flush: both collectors of slice 3 expiring together, collector 0's message first (record to collector 1 at the expiry edge minus %0d)",
                        joins ? 3 : 2);
      timer_ordered.push_back('{label, previous[0], previous[1], 1});
      tick = expiry + 3 * TICK_CYCLES;
    end
    while (core_cycle < expiry + 2 * TICK_CYCLES + 40)
      @(negedge clk_core);
  endtask

  // Slices 0 and 1 with a timeout of one tick on collector 0 and none on collector 1, whose
  // message a flush closes after each trial so that it leaves first. Collector 0's previous
  // record restarts the timer one edge before the tick, so the timer expires at the tick. A
  // record to collector 1 accepted 5 edges before the tick puts a slot in cycle 6 in the
  // cycle after it when it takes the set header cycle (slice 0), or when collector 1's
  // message holds more than 960 bytes (slice 1). That slot holds the timer's close for a
  // cycle, so collector 0's next record still joins at the tick minus 3.
  task automatic close_hold_windows();
    int other_offsets [4] = '{5, 5, 4, 5};
    bit other_sets [4] = '{1, 1, 1, 0};
    int next_offsets [4] = '{3, 2, 3, 3};
    int next_waits [4] = '{0, 0, 1, 0};
    int fill_numbers [4] = '{3, 3, 2, 3};
    int fill_bytes [4] = '{961, 961, 960, 961};
    int full_offsets [4] = '{5, 5, 5, 4};
    int full_next_offsets [4] = '{3, 2, 3, 3};
    stream_word words [$];
    stream_word previous [2];
    stream_word other [2];
    stream_word next [2];
    stream_word fill;
    stream_word flush;
    longint tick;
    string label;
    int number;

    number = 0;
    tick = board.next_tick(core_cycle + 400);
    for (int trial = 0; trial < 4; trial++) begin
      words.delete();

      // Collector 1.1 filled to 960 or 961 bytes: 27 records of 32 bytes, then a set header
      // and one record of 30 or 31 bytes. The first record is alone, as its set header cycle
      // would hold the next one.
      fill = planned_record(0, 1, 1, tick - 310, 0, 1);
      words.push_back(fill);
      for (int i = 1; i < 27; i++)
        words.push_back(planned_record(0, 1, 1, tick - 301 + i, 0, 1));
      words.push_back(planned_record(0, 1, 1, tick - 250, 0, fill_numbers[trial]));

      // leads, and previous records restarting one edge before the tick
      for (int slice = 0; slice < 2; slice++) begin
        words.push_back(planned_record(slice == 0 ? 1 : 3, slice, 0, tick - 20, 0));
        previous[slice] = planned_record(slice == 0 ? 1 : 3, slice, 0, tick - RESTART_CYCLES - 1, 0);
        words.push_back(previous[slice]);
      end

      // Records to collector 1 next to the expiry, then collector 0's next records. A next
      // record one edge behind a set header cycle waits a cycle in the slice.
      if (other_sets[trial])
        number = 1 - number;
      other[0] = planned_record(2, 0, 1, tick - other_offsets[trial], 0, number);
      other[1] = planned_record(0, 1, 1, tick - full_offsets[trial], 0, fill_numbers[trial]);
      next[0] = planned_record(1, 0, 0, tick - next_offsets[trial], next_waits[trial]);
      next[1] = planned_record(3, 1, 0, tick - full_next_offsets[trial], 0);
      words.push_back(other[0]);
      words.push_back(other[1]);
      words.push_back(next[0]);
      words.push_back(next[1]);
      for (int slice = 1; slice >= 0; slice--) begin
        flush = flush_word(slice, 1);
        flush.stream = 0;
        flush.not_before = tick + 100 + 2 * (1 - slice);
        words.push_back(flush);
      end
      send_planned("timer_flush", words);

      label = $sformatf("timer_flush: collector 0.0 expiring at a tick, record to collector 0.1 at the tick minus %0d %s the set header cycle, next record at the tick minus %0d%s",
                        other_offsets[trial], other_sets[trial] ? "with" : "without", next_offsets[trial],
                        next_waits[trial] > 0 ? " waiting a cycle behind it" : "");
      timer_checked.push_back('{label, previous[0], next[0], trial == 0});
      label = $sformatf("timer_flush: collector 1.0 expiring at a tick, record to collector 1.1 with %0d bytes open at the tick minus %0d, next record at the tick minus %0d",
                        fill_bytes[trial], full_offsets[trial], full_next_offsets[trial]);
      timer_checked.push_back('{label, previous[1], next[1], trial == 0});
      label = $sformatf("timer_flush: collector 1.1, record at the tick minus %0d joining its message of %0d bytes",
                        full_offsets[trial], fill_bytes[trial]);
      timer_checked.push_back('{label, fill, other[1], 1});
      tick += 2 * TICK_CYCLES;
    end
    while (core_cycle < tick - TICK_CYCLES + 40)
      @(negedge clk_core);
  endtask

  // Timeout of 2^bit + 1 ticks for a collector of slices 0 to 3 in a round of long_timeouts.
  // Collector 0 has bits 12 to 15 in round 0 and collector 1 the same bits in reverse order,
  // so both hold 4,097 ticks in the first round.
  function automatic int long_timeout_bit(int round, int slice, int collector);
    return collector == 0 ? 12 - 4 * round + slice : 15 - 4 * round - slice;
  endfunction

  // Long timeouts on both collectors of slices 0 to 3, which stream s feeds for slice s. After
  // its first tick a timer loaded with 2^bit + 1 must hold 2^bit, so a decrement or a timer
  // bit that is stuck at 0 there empties it and the timer expires at that tick. Both timers
  // restart well before the tick, and a record at the tick minus 3 (collector 0) or minus 2
  // (collector 1), which finds an early expiry closed, must join. Four rounds cover the 16 bits
  // of each collector. A last round keeps 65,535 ticks on slice 0 over two ticks.
  task automatic long_timeouts();
    stream_word words [$];
    stream_word previous [4][COLLECTORS];
    stream_word next [4][COLLECTORS];
    int timeout [4][COLLECTORS];
    int slices;
    longint tick;
    longint next_offset;
    string label;

    for (int round = 0; round < 5; round++) begin
      slices = round < 4 ? 4 : 1;
      next_offset = round < 4 ? -3 : TICK_CYCLES - 3;
      for (int slice = 0; slice < slices; slice++)
        for (int c = 0; c < COLLECTORS; c++) begin
          timeout[slice][c] = round < 4 ? (1 << long_timeout_bit(round, slice, c)) + 1 : 65535;
          send_header(slice, c, timeout[slice][c]);
        end
      wait_all_idle();
      tick = board.next_tick(core_cycle + 300);

      // restarts over 30 edges before the tick, next records after one tick or, with 65,535, two
      words.delete();
      for (int slice = 0; slice < slices; slice++) begin
        for (int c = 0; c < COLLECTORS; c++) begin
          previous[slice][c] = planned_record(slice, slice, c, tick - 40 + c, 0);
          words.push_back(previous[slice][c]);
        end
        for (int c = 0; c < COLLECTORS; c++) begin
          next[slice][c] = planned_record(slice, slice, c, tick + next_offset + c, 0);
          words.push_back(next[slice][c]);
        end
      end
      send_planned("timer_flush", words);

      for (int slice = 0; slice < slices; slice++)
        for (int c = 0; c < COLLECTORS; c++) begin
          label = $sformatf("timer_flush: collector %0d.%0d, timeout of %0d ticks, next record at the %s tick after the restart minus %0d",
                            slice, c, timeout[slice][c], round < 4 ? "first" : "second", 3 - c);
          timer_checked.push_back('{label, previous[slice][c], next[slice][c], 1});
        end
    end

    // The open messages leave now, since the core reset later in the run would lose them.
    for (int slice = 0; slice < 4; slice++)
      for (int c = 0; c < COLLECTORS; c++)
        send_flush(slice, c);
    settle();
  endtask

  // Timer windows, flushes next to appends and to the expiry, and a core reset in mid-count
  task automatic run_timer_flush();
    stream_word flush_record;
    stream_word word;
    stream_word lost;
    stream_word previous;
    stream_word next;
    string label;
    longint tick;
    longint moved;
    realtime start;
    power_on();
    send_export_time(32'h0bad_cafe);
    for (int slice = 4; slice < 8; slice++) begin
      send_template(slice, 0, rng.mask_of(12), 12, 8'(slice * 16));
      send_template(slice, 1, rng.mask_of(24), 24, 8'(slice * 16 + 1));
      send_template(slice, 2, rng.mask_of(6), 6, 8'(slice * 16 + 2));
      send_header(slice, 0, slice < 6 ? 1 : 2);
      board.collectors[slice*COLLECTORS].strict_timer = 1;
    end
    send_header(4, 1, 0);
    send_header(5, 1, 0);
    for (int slice = 2; slice < 4; slice++) begin
      send_template(slice, 0, rng.mask_of(12), 12, 8'(slice * 16));
      for (int c = 0; c < COLLECTORS; c++) begin
        send_header(slice, c, slice - 1);
        board.collectors[slice*COLLECTORS+c].strict_timer = 1;
      end
    end
    for (int slice = 0; slice < 2; slice++) begin
      send_template(slice, 0, rng.mask_of(12), 12, 8'(slice * 16 + 8));
      send_header(slice, 0, 1);
      send_header(slice, 1, 0);
      for (int c = 0; c < COLLECTORS; c++)
        board.collectors[slice*COLLECTORS+c].strict_timer = 1;
    end
    send_template(0, 1, rng.mask_of(12), 12, 8'h09);
    send_template(1, 1, rng.mask_of(32), 32, 8'h19);
    send_template(1, 2, rng.mask_of(30), 30, 8'h1a);
    send_template(1, 3, rng.mask_of(31), 31, 8'h1b);
    wait_all_idle();
    wait_core(50);

    // timeouts of one and two ticks, previous and next record with and without a set header
    fork
      timer_windows("timer_flush", 0, 4, 1, 0, 0);
      timer_windows("timer_flush", 1, 5, 1, 1, 1);
      timer_windows("timer_flush", 2, 6, 2, 0, 1);
      timer_windows("timer_flush", 3, 7, 2, 1, 0);
    join

    // records taken late behind the round robin, and two collectors expiring together
    fork
      late_take_windows();
      shared_expiry_windows();
    join

    // timer closes held by a slot in cycle 6 that may close the other collector's message
    close_hold_windows();

    // long timeouts, each timer bit emptied by a stuck decrement within one tick
    long_timeouts();

    // flush next to appends on one stream and racing another
    send_record(0, 4, 1, 0);
    send_record(0, 4, 1, 0);
    send_flush(4, 1);
    send_record(0, 4, 1, 2);
    send_flush(4, 1);
    send_record(0, 4, 1, 2);
    send_record(0, 4, 1, 0);
    send_flush(4, 1);
    send_flush(4, 1);
    send_record(0, 4, 1, 0);
    settle();
    for (int i = 0; i < 6; i++) begin
      send_record(1, 4, 1, 2);
      send_record(1, 4, 1, 2);
      send_flush(4, 1);
      send_record(0, 4, 1, 0);
      wait_all_idle();
    end
    settle();
    send_flush(4, 1);

    // flush on stream 0 and record on stream 1 in the same cycle, each order of the round robin
    serve_last(0, 4, 1, 0);
    flush_record = record_word(1, 4, 1, 0);
    send_at_once(flush_word(4, 1), flush_record);
    timer_checked.push_back('{"timer_flush: flush and record in one cycle after stream 0", served, flush_record, 1});
    settle();
    serve_last(1, 4, 1, 0);
    flush_record = record_word(1, 4, 1, 0);
    send_at_once(flush_word(4, 1), flush_record);
    timer_checked.push_back('{"timer_flush: flush and record in one cycle after stream 1", served, flush_record, 0});
    settle();
    send_flush(4, 1);

    // a flush landing on the timer's expiry
    for (int delta = -2; delta <= 2; delta++) begin
      tick = board.next_tick(core_cycle + 16);
      send_at("timer_flush", 0, record_word(0, 4, 0, 0), tick + 10);
      word = flush_word(4, 0);
      word.not_before = tick + TICK_CYCLES - RESTART_CYCLES + delta;
      send(0, word);
      wait_all_idle();
      wait_core(40);
    end

    // Flush and timer while the other half drains. Collector 5.0's last record restarts the
    // timer before a tick while the record ahead of it has just closed a full message.
    for (int i = 0; i < 41; i++)
      send_record(0, 5, 1, 1);
    for (int i = 0; i < 3; i++)
      send_record(0, 5, 1, 0);
    send_flush(5, 1);
    for (int i = 0; i < 5; i++)
      send_record(0, 5, 1, 0);
    settle();
    send_flush(5, 1);
    tick = board.next_tick(core_cycle + 100);
    for (int i = 0; i < 41; i++) begin
      word = record_word(0, 5, 0, 1);
      word.not_before = i == 0 ? tick - 80 : 0;
      send(0, word);
    end
    send_at("timer_flush", 0, record_word(0, 5, 0, 1), tick - 28);
    wait_core(300);

    // Core reset in mid-count, about half a tick away from the old ticks. The open message and
    // its timer are lost, and the windows then follow the ticks of the new reset.
    start = $realtime;
    while (board.outstanding_records(core_cycle) > 0 && $realtime - start < 10000.0)
      wait_core(100);
    tick = board.next_tick(core_cycle + 16);
    lost = record_word(0, 4, 0, 0);
    send_at("timer_flush", 0, lost, tick + 100);
    while (core_cycle < tick + 400)
      @(negedge clk_core);
    core_reset_pulse(40.0);
    wait_ready(400);
    moved = (board.reset_end[board.core_epoch] - board.reset_end[board.core_epoch-1]) % TICK_CYCLES;
    $display("timer_flush: the core reset moved the ticks by %0d cycles", moved);
    if (moved < 100 || moved > TICK_CYCLES - 100)
      board.fail($sformatf("timer_flush: the core reset moved the ticks by %0d cycles, too close to the old ones", moved));
    send_template(4, 0, rng.mask_of(12), 12, 8'h40);
    send_template(4, 1, rng.mask_of(24), 24, 8'h41);
    send_header(4, 0, 1);
    wait_all_idle();

    // The first record after the reset takes the set header cycle, so its restart falls on the
    // tick and the next record still joins a tick later.
    tick = board.next_tick(core_cycle + 60);
    previous = record_word(0, 4, 0, 0);
    send_at("timer_flush", 0, previous, tick - RESTART_CYCLES - 1);
    next = record_word(0, 4, 0, 0);
    send_at("timer_flush", 0, next, tick + TICK_CYCLES - JOIN_MARGIN);
    timer_checked.push_back('{"timer_flush: first record after a core reset restarting on a tick, next record at the last joining edge",
                              previous, next, 1});
    timer_windows("timer_flush after a core reset", 0, 4, 1, 0, 0);

    // So does the first record after a template write to the slice, even with the template
    // number unchanged.
    for (int joins = 1; joins >= 0; joins--) begin
      tick = board.next_tick(core_cycle + 60);
      send_template(4, 2, rng.mask_of(6), 6, 8'h42);
      previous = record_word(0, 4, 0, 0);
      send_at("timer_flush", 0, previous, tick - RESTART_CYCLES - 1);
      next = record_word(0, 4, 0, 0);
      send_at("timer_flush", 0, next, tick + TICK_CYCLES - JOIN_MARGIN + 1 - joins);
      label = $sformatf("timer_flush: first record after a template write restarting on a tick, next record at the %s edge",
                        joins ? "last joining" : "first closing");
      timer_checked.push_back('{label, previous, next, joins});
    end
    finish_and_drain();
    foreach (timer_checked[k])
      if (timer_checked[k].same)
        expect_same_message(timer_checked[k].what, timer_checked[k].first, timer_checked[k].second);
      else
        expect_later_message(timer_checked[k].what, timer_checked[k].first, timer_checked[k].second);
    foreach (timer_ordered[k])
      expect_left_before(timer_ordered[k].what, timer_ordered[k].first, timer_ordered[k].second);
  endtask

  // Results of packet_against_record: the record, and the packet whose version it must carry
  // (null: the record is dropped)
  typedef struct {
    string what;
    stream_word record;
    stream_word version;
    bit header;
  } race_result_t;

  // A configuration packet on stream 0 and a record on stream 1 to the same collector,
  // accepted in the same cycle. The slice acts on them in the order that its round robin
  // takes them: the record first while stream 0 was served last, the packet first while
  // stream 1 was.
  task automatic packet_against_record(ref race_result_t results [$]);
    stream_word written;
    stream_word write;
    stream_word record;
    stream_word part0;
    stream_word part1;
    stream_word committed;
    stream_word early;

    written = template_packet(4, 0, 32'h0000_ffff, 8'h41);
    send(0, written);
    send_template(5, 0, 32'h0000_ffff, 16, 8'h51);
    header_packets(4, 0, part0, committed);
    send(0, part0);
    send(0, committed);
    wait_all_idle();
    wait_core(50);

    // template write
    serve_last(0, 4, 0, 0);
    write = template_packet(4, 0, 32'hffff_0000, 8'h42);
    record = record_word(1, 4, 0, 0);
    send_at_once(write, record);
    results.push_back('{"template write after a record of stream 0", record, written, 0});
    serve_last(1, 4, 0, 0);
    written = write;
    write = template_packet(4, 0, 32'h00ff_ff00, 8'h43);
    record = record_word(1, 4, 0, 0);
    send_at_once(write, record);
    results.push_back('{"template write after a record of stream 1", record, write, 0});

    // header commit
    header_packets(4, 0, part0, part1);
    send(0, part0);
    record = record_word(1, 4, 0, 0);
    send_at_once(part1, record);
    results.push_back('{"header commit after a word of stream 0", record, committed, 1});
    header_packets(4, 0, part0, part1);
    send(0, part0);
    wait_all_idle();
    serve_last(1, 4, 0, 0);
    record = record_word(1, 4, 0, 0);
    send_at_once(part1, record);
    results.push_back('{"header commit after a record of stream 1", record, part1, 1});

    // first header commit of a collector
    header_packets(4, 1, part0, part1);
    send(0, part0);
    record = record_word(1, 4, 1, 0);
    send_at_once(part1, record);
    results.push_back('{"first header commit after a word of stream 0", record, null, 1});
    header_packets(5, 1, part0, part1);
    send(0, part0);
    wait_all_idle();
    wait_core(10);
    early = record_word(1, 5, 1, 0);
    send(1, early);
    wait_all_idle();
    wait_core(10);
    results.push_back('{"record before the first header commit", early, null, 1});
    record = record_word(1, 5, 1, 0);
    send_at_once(part1, record);
    results.push_back('{"first header commit after a record of stream 1", record, part1, 1});

    send_flush(4, 0);
    send_flush(4, 1);
    send_flush(5, 1);
    settle();
  endtask

  function automatic void check_races(race_result_t results [$]);
    foreach (results[i])
      if (results[i].version == null)
        expect_dropped({"config: ", results[i].what}, results[i].record);
      else if (results[i].header)
        expect_header({"config: ", results[i].what}, results[i].record, results[i].version);
      else
        expect_template({"config: ", results[i].what}, results[i].record, results[i].version);
  endfunction

  // Configuration errors, drops and races
  task automatic run_config();
    race_result_t races [$];
    stream_word word;
    stream_word part0;
    stream_word part1;
    stream_word other0;
    stream_word other1;
    byte unsigned header [62];
    power_on();

    // records before any configuration
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 10; i++)
        send_record(s, 1, i % 8, i % 8);
    wait_all_idle();
    wait_core(100);

    // A header part 1 with no part 0 since reset is dropped, so the collector stays invalid
    // and drops the records that follow, although their template is valid.
    for (int slice = 0; slice < SLICES; slice++)
      send_template(slice, 0, rng.mask_of(9), 9, 8'(slice * 16 + 1));
    for (int slice = 0; slice < SLICES; slice++)
      for (int c = 0; c < COLLECTORS; c++) begin
        make_header(slice, c, header);
        header_words(slice * 8 + c, header, 0, part0, part1);
        send(0, part1);
        send_record(0, slice, c, 0);
        send_record(1 + c, slice, c, 0);
        send(0, flush_word(slice, c));
      end
    wait_all_idle();
    wait_core(300);
    send_export_time(32'h0102_0304);
    configure_slice(1, 0);
    configure_slice(2, 0);
    configure_slice(3, 0);
    wait_all_idle();

    // configuration on streams 2 and 3 is dropped
    for (int i = 0; i < 6; i++)
      send_record(0, 1, 1, collector_template[COLLECTORS+1]);
    settle();
    send(2, template_word(1, collector_template[COLLECTORS], 32'h0000_00ff, 8, 8'h77));
    make_header(1, 0, header);
    header_words(8 + 0, header, 0, part0, part1);
    send(2, part0);
    send(2, part1);
    send(2, flush_word(1, 1));
    send(2, export_time_word(32'hdead_beef));
    send(3, template_word(1, collector_template[COLLECTORS+1], 32'h0000_0fff, 3, 8'h78));
    settle();
    for (int i = 0; i < 8; i++) begin
      send_record(0, 1, 0, collector_template[COLLECTORS]);
      send_record(1, 1, 1, collector_template[COLLECTORS+1]);
    end
    settle();
    send_flush(1, 0);
    send_flush(1, 1);

    // Undefined kinds and opcodes, collectors 2 to 7 and bad templates, all while collector
    // 1.0 holds an open message. A collector number that aliases onto 1.0, or an undefined
    // opcode taken as a header or flush, shows as a wrong header or an early close there.
    for (int i = 0; i < 4; i++)
      send_record(0, 1, 0, 0);
    for (int s = 0; s < 4; s++) begin
      word = record_word(s, 1, 0, 0);
      word.meta[12:11] = 2'd2;
      send(s, word);
      word = record_word(s, 1, 0, 0);
      word.meta[12:11] = 2'd3;
      send(s, word);
      word = record_word(s, 1, COLLECTORS + s, 0);
      send(s, word);
      word = record_word(s, 1, 7 - s % 2, 0);
      send(s, word);
    end

    // the opcode field of a record is ignored
    word = record_word(0, 1, 0, 0);
    word.meta[15:13] = 3'd5;
    send(0, word);
    word = template_word(1, 0, 32'h0000_000f, 4, 8'h79);
    word.meta[15:13] = 3'd5;
    send(0, word);
    make_header(1, 0, header);
    header_words(8 + 0, header, 0, part0, part1);
    part0.meta[15:13] = 3'd6;
    part1.meta[15:13] = 3'd6;
    send(0, part0);
    send(0, part1);
    word = flush_word(1, 0);
    word.meta[15:13] = 3'd7;
    send(0, word);
    header_words(8 + COLLECTORS, header, 0, part0, part1);
    send(0, part0);
    send(0, part1);
    for (int c = COLLECTORS; c < 8; c++)
      send(0, flush_word(1, c));
    send_template(1, 20, 32'h0000_ffff, 15, 8'h7a);
    send_template(1, 21, 32'h0, 0, 8'h7b);
    for (int i = 0; i < 4; i++) begin
      send_record(0, 1, 0, 20);
      send_record(0, 1, 0, 21);
      send_record(0, 1, 0, 22);
      send_record(0, 6, 1, 0);
      send_record(0, 1, 0, 0);
    end
    settle();
    send_flush(1, 0);
    settle();

    // two-part header rewrites racing records from other streams
    target(1, 2, 0);
    target(2, 2, 1);
    generator_on[1] = 1;
    generator_on[2] = 1;
    for (int i = 0; i < 5; i++)
      send_record(0, 2, 0, collector_template[2*COLLECTORS]);
    make_header(2, 0, header);
    header_words(16, header, 0, part0, part1);
    send(0, part0);
    for (int i = 0; i < 5; i++)
      send_record(0, 2, 0, collector_template[2*COLLECTORS]);
    send(0, part1);
    for (int i = 0; i < 5; i++)
      send_record(0, 2, 0, collector_template[2*COLLECTORS]);

    // part 1 after another collector's part 0 is dropped, and that part 0 commits
    make_header(2, 0, header);
    header_words(16, header, 0, part0, part1);
    make_header(2, 1, header);
    header_words(17, header, 0, other0, other1);
    send(0, part0);
    send(0, other0);
    send(0, part1);
    for (int i = 0; i < 5; i++)
      send_record(0, 2, 0, collector_template[2*COLLECTORS]);
    send(0, other1);

    // a part 0 for collector 3 between the two parts changes nothing
    make_header(2, 0, header);
    header_words(16, header, 0, part0, part1);
    header_words(19, header, 0, other0, other1);
    send(0, part0);
    send(0, other0);
    send(0, part1);
    for (int i = 0; i < 5; i++)
      send_record(0, 2, 0, collector_template[2*COLLECTORS]);
    wait_stream_idle(0);
    wait_core(200);
    generator_on[1] = 0;
    generator_on[2] = 0;
    settle();
    send_flush(2, 0);
    send_flush(2, 1);
    settle();
    wait_core(300);
    check_header_used(2, 0, 3);
    check_header_used(2, 1, 2);

    // template rewrite racing records of another stream
    target(1, 3, 1);
    target_templates[1].push_back(0);
    generator_on[1] = 1;
    for (int i = 0; i < 20; i++)
      send_record(0, 3, 0, 0);
    send_template(3, 0, rng.mask_of(11), 11, 8'h3f);
    for (int i = 0; i < 20; i++)
      send_record(0, 3, 0, 0);
    wait_stream_idle(0);

    // export time changed under traffic
    send_export_time(32'h0a0b_0c0d);
    for (int i = 0; i < 20; i++)
      send_record(0, 3, 0, 0);
    wait_stream_idle(0);
    generator_on[1] = 0;
    settle();

    packet_against_record(races);

    // Template valid bits in every slice. One-byte templates select each mask bit in turn
    // and share one ID, so switching between them opens no set. Records go to every
    // template after they are written, after two invalid rewrites and after a valid rewrite
    // of another template, which must leave the invalid ones invalid.
    for (int slice = 0; slice < SLICES; slice++)
      if (!collector_configured[slice*COLLECTORS])
        send_header(slice, 0, 0);
    for (int slice = 0; slice < SLICES; slice++) begin
      send_flush(slice, 0);
      for (int t = 0; t < TEMPLATES; t++)
        send_template(slice, t, 32'd1 << t, 1, 8'(8'hc0 + slice));
      for (int t = 0; t < TEMPLATES; t++)
        send_record(0, slice, 0, t);
      send_template(slice, 31, 32'd0, 0, 8'(8'hc0 + slice));
      send_template(slice, 30, 32'd1 << 30, 2, 8'(8'hc0 + slice));
      for (int t = 0; t < TEMPLATES; t++)
        send_record(0, slice, 0, t);
      send_template(slice, 0, 32'd1, 1, 8'(8'hc0 + slice));
      send_record(0, slice, 0, 30);
      send_record(0, slice, 0, 31);
      send_record(0, slice, 0, 0);
      send_flush(slice, 0);
    end
    settle();
    finish_and_drain();
    check_races(races);
  endtask

  // Every header written to a collector has carried messages
  function automatic void check_header_used(int slice, int collector, int count);
    collector_state state;
    state = board.collectors[slice*COLLECTORS+collector];
    if (state.versions.size() != count)
      board.fail($sformatf("collector %0d.%0d has %0d headers written, expected %0d", slice, collector, state.versions.size(), count));
    foreach (state.versions[i])
      if (state.versions[i].messages == 0)
        board.fail($sformatf("collector %0d.%0d: header %0d carried no message", slice, collector, i));
      else
        $display("config: collector %0d.%0d header %0d carried %0d messages", slice, collector, i, state.versions[i].messages);
  endfunction

  // Records of 32 bytes back to back to one collector while the others drain
  task automatic run_append_rate();
    longint widest;
    int slow;
    power_on();
    send_export_time(32'h2222_0000);
    send_template(6, 0, 32'hffff_ffff, 32, 8'h60);
    for (int c = 0; c < COLLECTORS; c++)
      send_header(6, c, 0);
    wait_all_idle();
    for (int c = 1; c < COLLECTORS; c++)
      for (int i = 0; i < 30; i++)
        send_record(1, 6, c, 0);
    settle();

    accept_log.delete();
    accept_log_stream = 0;
    for (int c = 1; c < COLLECTORS; c++)
      send_flush(6, c);
    for (int i = 0; i < 200; i++)
      send_record(0, 6, 0, 0);
    accept_log_on = 1;
    wait_stream_idle(0);
    accept_log_on = 0;

    // The first 60 records fill two halves of collector 0, so none of them waits for a half
    // to drain and the buffers in front of the slice take in each at once. Collector 1 and
    // then collector 0's first half drain meanwhile, so every gap must be one or two cycles.
    widest = 0;
    slow = 0;
    for (int i = 4; i < 3 + 60 && i < accept_log.size(); i++) begin
      if (accept_log[i] - accept_log[i-1] > widest)
        widest = accept_log[i] - accept_log[i-1];
      if (accept_log[i] - accept_log[i-1] == 2)
        slow++;
    end
    $display("append rate: the first 60 records of 32 bytes took %0d cycles, %0d of them at two-cycle spacing, widest gap %0d cycles",
             accept_log[62] - accept_log[3], slow, widest);
    if (slow < 20)
      board.fail($sformatf("only %0d two-cycle gaps: the other collectors' drains did not overlap the appends", slow));
    if (widest > 2)
      board.fail($sformatf("a gap of %0d cycles between appends while draining, over one per two cycles", widest));
    settle();

    // In every slice, a record closes a full message, and the next three open sets two to
    // four while the closed half drains. They cannot close the message, so they must not
    // wait for the drain, nor must the sixteen records behind them: a record with its set
    // header takes four cycles while the drain reads.
    for (int slice = 0; slice < SLICES; slice++) begin
      send_template(slice, 0, 32'hffff_ffff, 32, 8'(slice * 16 + 1));
      send_template(slice, 1, 32'hffff_ffff, 32, 8'(slice * 16 + 2));
      if (!collector_configured[slice*COLLECTORS])
        send_header(slice, 0, 0);
      send_flush(slice, 0);
    end
    settle();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int i = 0; i < 30; i++)
        send_record(0, slice, 0, 0);
      settle();
      accept_log.delete();
      accept_log_on = 1;
      send_record(0, slice, 0, 0);
      send_record(0, slice, 0, 1);
      send_record(0, slice, 0, 0);
      for (int i = 0; i < 17; i++)
        send_record(0, slice, 0, 1);
      wait_stream_idle(0);
      accept_log_on = 0;
      widest = 0;
      for (int i = 1; i < accept_log.size(); i++)
        if (accept_log[i] - accept_log[i-1] > widest)
          widest = accept_log[i] - accept_log[i-1];
      $display("append rate: slice %0d, 20 records opening sets while a half drains, widest gap %0d cycles", slice, widest);
      if (widest > NEW_SET_GAP_LIMIT)
        board.fail($sformatf("slice %0d: a gap of %0d cycles between records opening sets while the other half drains",
                             slice, widest));
      send_flush(slice, 0);
      settle();
    end
    finish_and_drain();
  endtask

  // Every stream offers four records to one idle slice in the same cycle. The slice takes a
  // word a cycle in round robin, from stream 1 after a reset, and a stream's ready is low from
  // the cycle after its second word waits until the cycle after one of them leaves, so the
  // words are accepted at these cycles after the first.
  int four_stream_offsets [4][4] = '{'{0, 1, 5, 9}, '{0, 1, 2, 6}, '{0, 1, 3, 7}, '{0, 1, 4, 8}};

  task automatic four_words_each(int slice, int number, ref stream_word words [4][4]);
    @(negedge clk_core);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 4; i++) begin
        words[s][i] = record_word(s, slice, 0, number);
        send(s, words[s][i]);
      end
    wait_all_idle();
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 4; i++)
        if (words[s][i].cycle - words[0][0].cycle != four_stream_offsets[s][i])
          board.fail($sformatf("contention: word %0d of stream %0d to slice %0d accepted %0d cycles after the first, expected %0d",
                               i, s, slice, words[s][i].cycle - words[0][0].cycle, four_stream_offsets[s][i]));
    wait_core(20);
  endtask

  task automatic four_streams_at_once(ref stream_word order [$]);
    stream_word words [4][4];
    stream_word lone;
    int number;
    number = collector_template[5*COLLECTORS];

    four_words_each(5, number, words);
    for (int i = 0; i < 4; i++)
      for (int k = 1; k <= 4; k++)
        order.push_back(words[k % 4][i]);
    wait_core(30);

    // after stream 2 was served last, the round robin starts at stream 3
    lone = record_word(2, 5, 0, number);
    send(2, lone);
    order.push_back(lone);
    wait_all_idle();
    wait_core(20);
    @(negedge clk_core);
    for (int s = 0; s < 4; s++) begin
      words[s][0] = record_word(s, 5, 0, number);
      send(s, words[s][0]);
    end
    for (int k = 3; k <= 6; k++)
      order.push_back(words[k % 4][0]);
    send_flush(5, 0);
    settle();
  endtask

  // All four streams on one slice
  task automatic run_contention();
    stream_word order [$];
    stream_word unconfigured [4][4];
    int first [4];
    int counts [4];
    int lowest;
    int highest;
    power_on();

    // Every slice's round robin starts at stream 1 after a reset. The slices drop these
    // records, since no collector is configured yet, one a cycle.
    for (int slice = 0; slice < SLICES; slice++)
      four_words_each(slice, 0, unconfigured);

    configure_all(0);
    wait_all_idle();
    wait_core(100);
    four_streams_at_once(order);

    for (int s = 0; s < 4; s++) begin
      target(s, 5, -1);
      first[s] = accepted[s];
    end
    @(negedge clk_core);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 3; i++)
        send(s, generated_record(s));
    generators(1);
    wait_core(3);
    for (int s = 0; s < 4; s++)
      if (accepted[s] - first[s] < 2)
        board.fail($sformatf("stream %0d: %0d words accepted in the first two cycles to an idle slice, the skid buffer holds two",
                             s, accepted[s] - first[s]));
    wait_core(100);
    for (int s = 0; s < 4; s++)
      counts[s] = accepted[s];
    wait_core(600);
    lowest = 1 << 30;
    highest = 0;
    for (int s = 0; s < 4; s++) begin
      counts[s] = accepted[s] - counts[s];
      if (counts[s] < lowest)
        lowest = counts[s];
      if (counts[s] > highest)
        highest = counts[s];
    end
    $display("contention: words accepted per stream in 600 cycles: %0d %0d %0d %0d", counts[0], counts[1], counts[2], counts[3]);
    if (highest - lowest > 4)
      board.fail("round-robin among four streams to one slice is uneven");
    generators(0);
    settle();

    // all four streams into one collector, each with its own template
    for (int s = 0; s < 4; s++) begin
      target(s, 5, 1);
      target_templates[s].push_back(2 * s + 1);
    end
    generators(1);
    wait_core(800);
    generators(0);
    settle();
    finish_and_drain();
    expect_order("contention: records of four streams taken in the same cycle", order);
  endtask

  // Mixed traffic with random exp_ready, flushes, timeouts, export times and header rewrites
  task automatic run_random();
    int timeouts [ALL_COLLECTORS];
    int slice;
    int collector;
    power_on();
    send_export_time(rng.next());
    for (int i = 0; i < SLICES; i++) begin
      for (int t = 0; t < 8; t++)
        send_template(i, t, rng.mask_of(default_lengths[t]), default_lengths[t], 8'(i * 16 + t + 1));
      for (int c = 0; c < COLLECTORS; c++) begin
        timeouts[i*COLLECTORS+c] = rng.chance(40) ? 1 + rng.below(3) : 0;
        send_header(i, c, timeouts[i*COLLECTORS+c]);
        collector_template[i*COLLECTORS+c] = rng.below(8);
      end
    end
    wait_all_idle();
    target_everything();
    template_switch_permille = 20;
    short_gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    generators(1);
    for (int step = 0; step < 60; step++) begin
      wait_core(100 + rng.below(100));
      slice = rng.below(SLICES);
      collector = rng.below(COLLECTORS);
      case (rng.below(6))
        0: send_flush(slice, collector);
        1: send_export_time(rng.next());
        2: send_header(slice, collector, timeouts[slice*COLLECTORS+collector]);
        3: ready_percent = 30 + rng.below(71);
        4: begin
          // a pause of up to two ticks, so that timers expire
          generators(0);
          wait_core(rng.below(2 * TICK_CYCLES));
          generators(1);
        end
        default: ;
      endcase
    end
    finish_and_drain();
  endtask

  // Main

  initial begin
    int failures;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed * 32'h9e37_79b9 + 1);
    board = new();
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_inj_n = 1'b0;
    header_serial = 0;
    template_switch_permille = 0;
    short_gap_percent = 0;
    accept_log_on = 0;
    idle_check_on = 0;
    idle_report = 1;
    idle_until_messages = 1 << 30;
    for (int s = 0; s < 4; s++)
      generator_on[s] = 0;
    for (int i = 0; i < ALL_COLLECTORS; i++)
      collector_configured[i] = 0;
    foreach (bench_mask[i, j]) begin
      bench_mask[i][j] = 0;
      bench_id[i][j] = 0;
    end

    failures = self_check("tests/cases");
    if (failures != 0)
      board.fail($sformatf("model self-check: %0d failures", failures));
    else
      $display("model self-check passed");

    fork
      generator(0);
      generator(1);
      generator(2);
      generator(3);
    join_none

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "sets": run_sets();
      "closes": run_closes();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "inject_reset": run_inject_reset();
      "timer_flush": run_timer_flush();
      "config": run_config();
      "append_rate": run_append_rate();
      "contention": run_contention();
      "random": run_random();
      default: board.fail({"unknown test ", test_name});
    endcase

    board.summary();
    $display("run %s: %0d core cycles, %0d export words, %0d messages cut by inject reset",
             test_name, core_cycle, words_moved, cut_messages);
    $display("FIGURE cycles %0d", core_cycle);
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", board.errors);
    $finish;
  end

  // Watchdog

  initial begin
    #300000.0;
    $display("[%0t] ERROR watchdog: run %s did not finish in 300 us of simulated time", $realtime, test_name);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
