`timescale 1ns/1ps

// Record latency from the top port to the collector's residue or buffer write register
module latency_tb;
  import flow_model_pkg::*;
  import flow_bench_pkg::*;

  localparam int BOUND_CYCLES = 10;
  localparam int GIVE_UP_CYCLES = 40;
  localparam int QUIET_CYCLES = 48;
  localparam int ADDRESS_BITS = 8;
  localparam real INJECT_PERIOD_NS = 1.28;

  // Latency of one record, in core clock edges. The acceptance edge is the
  // rising edge at which rec<n>_valid and rec<n>_ready are both high. The
  // storage edge is the first later rising edge at which a slot of the
  // record's collector leaves cycle 8 and the record's last byte is in place:
  // in the collector's residue register (collector_merge, per collector), or in
  // the buffer write register (write_data_s9 with write_valid_s9 and the
  // record's word address) when the record ends on a word boundary. Every
  // byte of the record that falls in that last word is compared, and record
  // bytes are never zero, so a stale or cleared lane cannot match early. The
  // latency is the storage edge's number minus the acceptance edge's.

  // Clocks and resets

  logic clk_core;
  logic clk_inj;
  logic rst_core_n;
  logic rst_inj_n;
  longint core_edge;

  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  initial begin
    clk_inj = 1'b0;
    #0.17;
    forever #(INJECT_PERIOD_NS / 2.0) clk_inj = ~clk_inj;
  end

  initial core_edge = 0;
  always @(posedge clk_core)
    core_edge <= core_edge + 1;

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
    .exp_ready  (1'b1),
    .scan_en    (1'b0),
    .scan_in    (78'd0),
    .scan_out   (scan_out)
  );

  // Probes, one per slice

  int store_delay;
  logic [COLLECTORS-1:0] stored [SLICES];
  logic [COLLECTORS*256-1:0] residue [SLICES];
  logic write_valid [SLICES];
  logic [ADDRESS_BITS-1:0] write_address [SLICES];
  logic [255:0] write_data [SLICES];
  logic draining [SLICES];

  `define LATENCY_PROBE(N) \
    latency_probe #(.COLLECTORS(COLLECTORS), .ADDRESS_BITS(ADDRESS_BITS)) u_probe_``N ( \
      .clk                (clk_core), \
      .delay              (store_delay), \
      .slot_valid_s8      (dut.u_slice_``N.slot_valid_s8), \
      .slot_collector_s8  (dut.u_slice_``N.slot_collector_s8), \
      .residue            (dut.u_slice_``N.residue), \
      .write_valid_s9     (dut.u_slice_``N.write_valid_s9), \
      .write_address_s9   (dut.u_slice_``N.write_address_s9), \
      .write_data_s9      (dut.u_slice_``N.write_data_s9), \
      .drain_reading      (dut.u_slice_``N.drain_reading), \
      .stored             (stored[N]), \
      .residue_view       (residue[N]), \
      .write_valid_view   (write_valid[N]), \
      .write_address_view (write_address[N]), \
      .write_data_view    (write_data[N]), \
      .drain_view         (draining[N]) \
    );

  `LATENCY_PROBE(0)
  `LATENCY_PROBE(1)
  `LATENCY_PROBE(2)
  `LATENCY_PROBE(3)
  `LATENCY_PROBE(4)
  `LATENCY_PROBE(5)
  `LATENCY_PROBE(6)
  `LATENCY_PROBE(7)

  // Cycles since each slice's drain last read the buffer. A close of a message
  // with a word in the buffer (64 bytes or more) marks a drain as due, which
  // the next record to that slice waits out, because the drain can start some
  // twenty cycles after the close.
  int quiet [SLICES];
  bit drain_due [SLICES];

  initial
    foreach (quiet[i]) begin
      quiet[i] = 0;
      drain_due[i] = 0;
    end

  always @(negedge clk_core)
    for (int i = 0; i < SLICES; i++) begin
      quiet[i] = draining[i] ? 0 : quiet[i] + 1;
      if (draining[i])
        drain_due[i] = 0;
    end

  task automatic wait_quiet(int slice);
    int waited;
    waited = 0;
    while ((drain_due[slice] || quiet[slice] < QUIET_CYCLES) && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("slice %0d: no drain seen 2000 cycles after a close", slice));
  endtask

  // Stimulus state

  random_source rng;
  int lengths [8] = '{1, 2, 3, 7, 16, 29, 31, 32};
  logic [31:0] masks [SLICES][8];
  int fill [SLICES][COLLECTORS];
  int sets [SLICES][COLLECTORS];
  int open_id [SLICES][COLLECTORS];
  int last_issued [SLICES][COLLECTORS];

  // results by kind of record
  localparam int KINDS = 4;
  string kind_names [KINDS] = '{"same set", "new set", "first of a message", "opens the next message"};
  int kind_count [KINDS];
  int kind_worst [KINDS];
  int histogram [GIVE_UP_CYCLES + 8];
  int measured;
  int worst;
  int failures;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("[%0t] ERROR %s", $realtime, text);
  endfunction

  // Stream words

  // A word is offered from a falling edge and taken at the next rising edge
  // where ready was high at the falling edge before it.
  task automatic offer(int stream, logic [255:0] data, logic [15:0] meta, output longint accepted_at);
    @(negedge clk_core);
    rec_valid[stream] = 1'b1;
    rec_data[stream] = data;
    rec_meta[stream] = meta;
    while (rec_ready[stream] !== 1'b1)
      @(negedge clk_core);
    accepted_at = core_edge + 1;
    @(negedge clk_core);
    rec_valid[stream] = 1'b0;
  endtask

  task automatic send_config(int opcode, int slice, int collector, int number, logic [255:0] data);
    longint accepted_at;
    offer(0, data, {3'(opcode), 2'd1, 5'(number), 3'(slice), 3'(collector)}, accepted_at);
  endtask

  task automatic configure();
    logic [255:0] data;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int t = 0; t < 8; t++) begin
        masks[slice][t] = rng.mask_of(lengths[t]);
        data = '0;
        data[31:0] = masks[slice][t];
        data[39:32] = 8'(lengths[t]);
        data[47:40] = 8'(slice * 16 + t + 1);
        send_config(0, slice, 0, t, data);
      end
      for (int c = 0; c < COLLECTORS; c++) begin
        send_config(1, slice, c, 0, rng.word());
        data = rng.word();
        data[255:240] = 16'd0;
        send_config(2, slice, c, 0, data);
        fill[slice][c] = 0;
        last_issued[slice][c] = -1;
      end
    end
    data = '0;
    data[31:0] = 32'h1357_9bdf;
    send_config(4, 0, 0, 0, data);
    repeat (200) @(negedge clk_core);
  endtask

  task automatic flush(int slice, int collector);
    if (fill[slice][collector] >= 64)
      drain_due[slice] = 1;
    send_config(3, slice, collector, 0, '0);
    fill[slice][collector] = 0;
  endtask

  // Message position of the record's first byte, by the interface's rules for
  // sets and closes, and its kind
  function automatic int place(int slice, int collector, int number, output int kind);
    int id;
    int length;
    int position;
    id = slice * 16 + number + 1;
    length = lengths[number];
    if (fill[slice][collector] == 0) begin
      kind = 2;
    end else if (id == open_id[slice][collector]) begin
      kind = fill[slice][collector] + length <= MESSAGE_LIMIT ? 0 : 3;
    end else begin
      kind = fill[slice][collector] + SET_HEADER_BYTES + length <= MESSAGE_LIMIT &&
             sets[slice][collector] < SET_LIMIT ? 1 : 3;
    end
    if (kind == 3 && fill[slice][collector] >= 64)
      drain_due[slice] = 1;
    case (kind)
      0: position = fill[slice][collector];
      1: begin
        position = fill[slice][collector] + SET_HEADER_BYTES;
        sets[slice][collector]++;
      end
      default: begin
        position = HEADER_BYTES;
        sets[slice][collector] = 1;
      end
    endcase
    open_id[slice][collector] = id;
    fill[slice][collector] = position + length;
    return position;
  endfunction

  // One record on an otherwise idle engine
  task automatic measure(int stream, int slice, int collector, int number);
    logic [255:0] data;
    byte_list_t body;
    longint accepted_at;
    int position;
    int kind;
    int last_word;
    int lane;
    int latency;
    bit on_boundary;
    bit found;
    bit match;
    byte unsigned value;

    wait_quiet(slice);

    for (int i = 0; i < 32; i++)
      data[8*i +: 8] = 8'(1 + rng.below(255));
    body = compact(data, masks[slice][number]);
    position = place(slice, collector, number, kind);
    last_word = (position + body.size() - 1) / 32;
    on_boundary = (position + body.size()) % 32 == 0;

    offer(stream, data, {3'd0, 2'd0, 5'(number), 3'(slice), 3'(collector)}, accepted_at);

    found = 0;
    latency = 0;
    while (!found && core_edge < accepted_at + GIVE_UP_CYCLES) begin
      #0.1;
      if (draining[slice])
        fail($sformatf("slice %0d's drain read the buffer while a record was in flight", slice));
      if (stored[slice][collector] && (!on_boundary ||
          (write_valid[slice] && write_address[slice][ADDRESS_BITS-1:6] == (ADDRESS_BITS-6)'(collector) &&
           write_address[slice][4:0] == 5'(last_word)))) begin
        match = 1;
        for (int i = 0; i < body.size(); i++)
          if ((position + i) / 32 == last_word) begin
            lane = (position + i) % 32;
            value = on_boundary ? write_data[slice][8*lane +: 8] : residue[slice][collector*256 + 8*lane +: 8];
            if (value != body[i])
              match = 0;
          end
        if (match) begin
          found = 1;
          latency = int'(core_edge - accepted_at);
        end
      end
      @(negedge clk_core);
    end

    if (!found) begin
      fail($sformatf("record to collector %0d.%0d (template %0d, %0d bytes at byte %0d) not stored %0d cycles after acceptance",
                     slice, collector, number, body.size(), position, GIVE_UP_CYCLES));
      return;
    end
    measured++;
    histogram[latency]++;
    kind_count[kind]++;
    if (latency > kind_worst[kind])
      kind_worst[kind] = latency;
    if (latency > worst) begin
      worst = latency;
      $display("latency: %0d cycles, stream %0d to collector %0d.%0d, template %0d (%0d bytes at byte %0d, %s)",
               latency, stream, slice, collector, number, body.size(), position, kind_names[kind]);
    end
    last_issued[slice][collector] = number;
  endtask

  // Main

  initial begin
    int slice;
    int collector;
    int number;
    rng = new(32'h1a7e_0001);
    failures = 0;
    measured = 0;
    worst = 0;
    foreach (kind_count[i]) begin
      kind_count[i] = 0;
      kind_worst[i] = 0;
    end
    foreach (histogram[i])
      histogram[i] = 0;
    if (!$value$plusargs("store_delay=%d", store_delay))
      store_delay = 0;
    if (store_delay != 0)
      $display("latency: storage seen %0d core cycles late", store_delay);
    rec_valid = 4'b0000;
    for (int s = 0; s < 4; s++) begin
      rec_data[s] = '0;
      rec_meta[s] = '0;
    end

    // power-on reset
    rst_core_n = 1'b0;
    rst_inj_n = 1'b0;
    repeat (20) @(negedge clk_core);
    #0.31 rst_inj_n = 1'b1;
    #0.43 rst_core_n = 1'b1;
    repeat (60) @(negedge clk_core);
    if (rec_ready !== 4'b1111)
      fail($sformatf("rec_ready is %b 60 cycles after reset", rec_ready));

    configure();

    // random streams, collectors and templates, with flushes
    for (int i = 0; i < 320; i++) begin
      slice = rng.below(SLICES);
      collector = rng.below(COLLECTORS);
      number = last_issued[slice][collector] >= 0 && rng.chance(50) ? last_issued[slice][collector] : rng.below(8);
      measure(rng.below(4), slice, collector, number);
      if (rng.chance(6))
        flush(slice, collector);
    end

    // a size close on every slice
    for (slice = 0; slice < SLICES; slice++) begin
      flush(slice, slice % COLLECTORS);
      for (int i = 0; i < 33; i++)
        measure(slice % 4, slice, slice % COLLECTORS, 7);
    end

    $display("latency: %0d records measured", measured);
    for (int k = 0; k < KINDS; k++)
      $display("latency: %0d records %s, longest %0d cycles", kind_count[k], kind_names[k], kind_worst[k]);
    for (int n = 0; n < $size(histogram); n++)
      if (histogram[n] > 0)
        $display("latency: %2d cycles: %0d records", n, histogram[n]);
    $display("FIGURE record_latency_cycles %0d", worst);
    for (int k = 0; k < KINDS; k++)
      if (kind_count[k] == 0)
        fail($sformatf("no record of the kind '%s' was measured", kind_names[k]));
    if (measured == 0)
      fail("no record measured");
    if (worst > BOUND_CYCLES)
      fail($sformatf("longest latency %0d core cycles is over the bound of %0d", worst, BOUND_CYCLES));
    if (failures == 0) begin
      $display("LATENCY PASS");
      $finish;
    end else begin
      $display("LATENCY FAIL (%0d errors)", failures);
      $fatal(1, "latency check failed");
    end
  end

  // Watchdog

  initial begin
    #200000.0;
    $display("LATENCY FAIL (watchdog: 200 us of simulated time)");
    $fatal(1, "latency harness did not finish");
  end

endmodule
