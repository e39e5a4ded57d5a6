`timescale 1ns/1ps

// Core reset while the export bus is held with a message cut by exp_ready
module core_reset_alignment_tb;
  import flow_model_pkg::*;
  import flow_bench_pkg::*;

  // We rebuild the state that the core_reset run reached at a 0.909 ns core
  // period: exp_ready falls after 24 of the 28 words of collector 4.1's message
  // have moved, with collector 7.0's five-word message granted behind it. One
  // one-record message of collector 0 of every slice is then queued, and a
  // 40 ns core reset follows 1,500 core cycles later. All ten messages were
  // queued before the reset, so each must leave whole, once, before the reset
  // ends, and nothing else may leave.

  localparam real INJECT_PERIOD_NS = 1.28;
  localparam int READY_FALL_LIMIT = 7;
  localparam int LONG_RECORDS = 26;
  localparam int SHORT_RECORDS = 3;
  localparam int WORDS_BEFORE_STOP = 24;
  localparam int LONG_TEMPLATE = 0;
  localparam int SINGLE_TEMPLATE = 1;

  // Clocks and resets

  real core_period_ns;
  logic clk_core;
  logic clk_inj;
  logic rst_core_n;
  logic rst_inj_n;
  longint core_cycle;
  longint inject_cycle;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.909;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_inj = 1'b0;
    #0.17;
    forever #(INJECT_PERIOD_NS / 2.0) clk_inj = ~clk_inj;
  end

  // Design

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
    .scan_en    (1'b0),
    .scan_in    (78'd0),
    .scan_out   (scan_out)
  );

  scoreboard board;
  random_source rng;
  int record_serial;
  int failures;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("[%0t] ERROR %s", $realtime, text);
  endfunction

  // Stream 0 driver

  logic [3:0] ready_sample;

  always @(negedge clk_core)
    ready_sample = rec_ready;

  always @(posedge clk_core)
    core_cycle++;

  // A word is offered from a falling edge and taken at the next rising edge
  // where ready was high at the falling edge before it.
  task automatic offer(logic [255:0] data, logic [15:0] meta, int serial);
    @(negedge clk_core);
    rec_valid[0] = 1'b1;
    rec_data[0] = data;
    rec_meta[0] = meta;
    while (ready_sample[0] !== 1'b1)
      @(negedge clk_core);
    @(posedge clk_core);
    board.accept_word(0, data, meta, serial, core_cycle);
    @(negedge clk_core);
    rec_valid[0] = 1'b0;
  endtask

  task automatic send_config(int opcode, int slice, int collector, int number, logic [255:0] data);
    offer(data, {3'(opcode), 2'd1, 5'(number), 3'(slice), 3'(collector)}, -1);
  endtask

  task automatic send_record(int slice, int collector, int number);
    logic [255:0] data;
    data = rng.word();
    data[7:0] = 8'h80 | 8'(record_serial);
    offer(data, {3'd0, 2'd0, 5'(number), 3'(slice), 3'(collector)}, record_serial);
    record_serial++;
  endtask

  task automatic flush(int slice, int collector);
    send_config(3, slice, collector, 0, '0);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Two templates a slice: 32 bytes for the long messages and 28 bytes for
  // the one-record ones, so the messages are 894, 158 and 90 bytes long
  task automatic configure();
    logic [255:0] data;
    data = '0;
    data[31:0] = 32'h6000_1234;
    send_config(4, 0, 0, 0, data);
    for (int slice = 0; slice < SLICES; slice++) begin
      data = '0;
      data[31:0] = 32'hffff_ffff;
      data[39:32] = 8'd32;
      data[47:40] = 8'(slice * 16 + 1);
      send_config(0, slice, 0, LONG_TEMPLATE, data);
      data[31:0] = 32'h0fff_ffff;
      data[39:32] = 8'd28;
      data[47:40] = 8'(slice * 16 + 2);
      send_config(0, slice, 0, SINGLE_TEMPLATE, data);
      for (int c = 0; c < COLLECTORS; c++) begin
        data = rng.word();
        data[15:0] = 16'h0002;
        data[31:24] = 8'(slice);
        data[39:32] = 8'(c);
        send_config(1, slice, c, 0, data);
        data = rng.word();
        data[8*(54-32) +: 8] = 8'(slice);
        data[8*(55-32) +: 8] = 8'(c);
        data[255:240] = 16'd0;
        send_config(2, slice, c, 0, data);
      end
    end
    wait_core(200);
  endtask

  // Export bus monitor, as the sign-off testbench samples it

  typedef struct {
    int slice;
    int collector;
    int unsigned sequence_number;
    int bytes;
    longint sop_cycle;
    longint eop_cycle;
    longint eop_core_cycle;
    realtime eop_time;
  } departure_t;

  departure_t departures [$];
  bit ready_now;
  bit stop_after_long;
  int long_words_moved;
  longint stop_cycle;
  logic bus_valid;
  logic bus_ready;
  logic [255:0] bus_data;
  logic bus_sop;
  logic bus_eop;
  logic [4:0] bus_empty;
  bit in_message;
  byte_list_t message_bytes;
  longint sop_cycle;
  int current_slice;
  int current_collector;

  always @(negedge clk_inj) begin
    bus_valid = exp_valid;
    bus_ready = exp_ready;
    bus_data = exp_data;
    bus_sop = exp_sop;
    bus_eop = exp_eop;
    bus_empty = exp_empty;
  end

  always @(posedge clk_inj) begin
    departure_t departure;
    int bytes;
    inject_cycle++;
    if (bus_valid === 1'b1 && bus_ready === 1'b1) begin
      if (bus_sop === 1'b1) begin
        if (in_message)
          fail("exp_sop inside a message");
        in_message = 1;
        message_bytes.delete();
        sop_cycle = inject_cycle;
        current_slice = bus_data[31:24];
        current_collector = bus_data[39:32];
      end else if (!in_message) begin
        fail("a word outside a message without exp_sop");
      end
      bytes = bus_eop === 1'b1 ? 32 - int'(bus_empty) : 32;
      for (int i = 0; i < bytes; i++)
        message_bytes.push_back(bus_data[8*i +: 8]);
      if (current_slice == 4 && current_collector == 1) begin
        long_words_moved++;
        if (stop_after_long && long_words_moved == WORDS_BEFORE_STOP) begin
          ready_now = 0;
          stop_after_long = 0;
          stop_cycle = inject_cycle;
        end
      end
      if (bus_eop === 1'b1) begin
        in_message = 0;
        departure.slice = message_bytes[3];
        departure.collector = message_bytes[4];
        departure.sequence_number = get32(message_bytes, 50);
        departure.bytes = message_bytes.size();
        departure.sop_cycle = sop_cycle;
        departure.eop_cycle = inject_cycle;
        departure.eop_core_cycle = core_cycle;
        departure.eop_time = $realtime;
        departures.push_back(departure);
        board.check_message(message_bytes, core_cycle);
      end
    end
    exp_ready <= ready_now;
  end

  // Resets

  longint reset_cycle;
  longint release_cycle;
  longint ready_rise_cycle;
  bit core_in_reset;

  always @(posedge clk_core)
    if (core_in_reset && rst_core_n === 1'b1) begin
      core_in_reset = 0;
      release_cycle = core_cycle;
      board.core_release(core_cycle);
    end

  task automatic core_reset_pulse(real width_ns);
    #0.37;
    rst_core_n = 1'b0;
    core_in_reset = 1;
    reset_cycle = core_cycle;
    board.core_reset(core_cycle);
    #(width_ns);
    rst_core_n = 1'b1;
  endtask

  // Expected departures after exp_ready falls, in order for the first two

  function automatic bit expected_single(departure_t departure, ref bit seen [SLICES]);
    int unsigned sequence_number;
    if (departure.collector != 0 || departure.bytes != HEADER_BYTES + 28 || seen[departure.slice])
      return 0;
    sequence_number = departure.slice == 7 ? SHORT_RECORDS : 0;
    if (departure.sequence_number != sequence_number)
      return 0;
    seen[departure.slice] = 1;
    return 1;
  endfunction

  task automatic check_outcome(int first);
    bit seen [SLICES];
    departure_t departure;
    foreach (seen[i])
      seen[i] = 0;
    if (departures.size() - first != 2 + SLICES)
      fail($sformatf("%0d messages left between the stop of exp_ready and the end of the core reset, expected %0d",
                     departures.size() - first, 2 + SLICES));
    for (int i = first; i < departures.size(); i++) begin
      departure = departures[i];
      if (i == first) begin
        if (departure.slice != 4 || departure.collector != 1 || departure.sequence_number != 0 ||
            departure.bytes != HEADER_BYTES + LONG_RECORDS * 32 || departure.sop_cycle > stop_cycle)
          fail($sformatf("first message after the stop is %0d.%0d sequence_number %0d, %0d bytes, started at inject cycle %0d, expected the rest of 4.1's message",
                         departure.slice, departure.collector, departure.sequence_number, departure.bytes, departure.sop_cycle));
      end else if (i == first + 1) begin
        if (departure.slice != 7 || departure.collector != 0 || departure.sequence_number != 0 ||
            departure.bytes != HEADER_BYTES + SHORT_RECORDS * 32)
          fail($sformatf("second message after the stop is %0d.%0d sequence_number %0d, %0d bytes, expected 7.0's granted message",
                         departure.slice, departure.collector, departure.sequence_number, departure.bytes));
      end else if (!expected_single(departure, seen)) begin
        fail($sformatf("message %0d.%0d sequence_number %0d of %0d bytes is not one of the one-record messages queued before the reset",
                       departure.slice, departure.collector, departure.sequence_number, departure.bytes));
      end
      if (departure.eop_core_cycle <= reset_cycle)
        fail($sformatf("message %0d.%0d left at core cycle %0d, while exp_ready was low",
                       departure.slice, departure.collector, departure.eop_core_cycle));
    end
    foreach (seen[slice])
      if (!seen[slice])
        fail($sformatf("the one-record message of collector %0d.0 did not leave before the reset ended", slice));
  endtask

  task automatic check_once();
    string key;
    int count [string];
    foreach (departures[i]) begin
      key = $sformatf("%0d.%0d sequence_number %0d", departures[i].slice, departures[i].collector, departures[i].sequence_number);
      count[key] = count.exists(key) ? count[key] + 1 : 1;
      if (count[key] == 2)
        fail($sformatf("collector %s left twice", key));
    end
  endtask

  // Run

  initial begin
    int first;
    int before_reset;
    core_cycle = 0;
    inject_cycle = 0;
    failures = 0;
    record_serial = 0;
    rng = new(32'h5eed_0909);
    board = new();
    rec_valid = 4'b0000;
    for (int s = 0; s < 4; s++) begin
      rec_data[s] = '0;
      rec_meta[s] = '0;
    end
    exp_ready = 1'b1;
    ready_now = 1;
    stop_after_long = 0;
    long_words_moved = 0;
    in_message = 0;
    core_in_reset = 0;
    stop_cycle = -1;

    // power-on
    rst_core_n = 1'b0;
    rst_inj_n = 1'b0;
    core_in_reset = 1;
    wait_core(20);
    #0.31 rst_inj_n = 1'b1;
    #0.43 rst_core_n = 1'b1;
    while (rec_ready !== 4'b1111 && core_cycle < 1000)
      @(negedge clk_core);
    if (rec_ready !== 4'b1111)
      fail("rec_ready not high after power-on");
    configure();

    // 4.1's message granted first, then 7.0's, while exp_ready is low
    ready_now = 0;
    for (int i = 0; i < LONG_RECORDS; i++)
      send_record(4, 1, LONG_TEMPLATE);
    flush(4, 1);
    wait_core(300);
    for (int i = 0; i < SHORT_RECORDS; i++)
      send_record(7, 0, LONG_TEMPLATE);
    flush(7, 0);
    wait_core(300);
    first = departures.size();

    // exp_ready stops after 24 words of 4.1's message have moved
    stop_after_long = 1;
    ready_now = 1;
    while (stop_cycle < 0 && core_cycle < 100000)
      @(negedge clk_core);
    $display("[%0t] exp_ready stops at inject cycle %0d, core cycle %0d, after %0d words of 4.1's message",
             $realtime, stop_cycle, core_cycle, long_words_moved);

    for (int slice = 0; slice < SLICES; slice++) begin
      send_record(slice, 0, SINGLE_TEMPLATE);
      flush(slice, 0);
    end
    wait_core(1500);
    before_reset = departures.size();
    if (before_reset != first)
      fail($sformatf("%0d messages left while exp_ready was low", before_reset - first));

    fork
      core_reset_pulse(40.0);
    join_none
    wait_core(READY_FALL_LIMIT + 2);
    ready_now = 1;

    // the reset ends when ready rises again
    while (core_in_reset || ready_sample !== 4'b1111)
      @(negedge clk_core);
    ready_rise_cycle = core_cycle;
    $display("[%0t] core reset asserted at core cycle %0d, released at %0d, rec_ready high at %0d",
             $realtime, reset_cycle, release_cycle, ready_rise_cycle);
    foreach (departures[i])
      if (i >= first)
        $display("  %0d.%0d sequence_number %0d, %0d bytes, first word at inject cycle %0d, last at inject cycle %0d (core cycle %0d)",
                 departures[i].slice, departures[i].collector, departures[i].sequence_number, departures[i].bytes,
                 departures[i].sop_cycle, departures[i].eop_cycle, departures[i].eop_core_cycle);
    check_outcome(first);

    // nothing else was queued
    before_reset = departures.size();
    repeat (3000) @(negedge clk_inj);
    if (departures.size() != before_reset)
      fail($sformatf("%0d more messages left after the core reset", departures.size() - before_reset));
    check_once();

    board.final_check(core_cycle);
    board.summary();
    $display("core reset alignment: %0d messages in all, %0d after the stop of exp_ready, %0d bench errors, %0d outcome errors",
             departures.size(), departures.size() - first, board.errors, failures);
    if (failures == 0 && board.errors == 0)
      $display("CORE RESET ALIGNMENT PASS");
    else
      $display("CORE RESET ALIGNMENT FAIL");
    $finish;
  end

  initial begin
    #100000.0;
    $display("[%0t] ERROR watchdog: no end after 100 us", $realtime);
    $display("CORE RESET ALIGNMENT FAIL");
    $finish;
  end

endmodule
