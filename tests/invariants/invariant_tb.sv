`timescale 1ns/1ps

// The sign-off testbench with the invariant checks on every slice
module invariant_tb;
  import flow_bench_pkg::*;

  localparam int ADDRESS_BITS = 8;
  localparam int COLUMNS = 4;
  localparam int SLICE_INVARIANTS = 8;

  flow_exporter_tb bench ();

  // Core checks start at the first core reset and inject checks at the first
  // inject reset, since the state is undefined before them.

  logic core_armed;
  logic inject_armed;

  initial begin
    core_armed = 1'b0;
    inject_armed = 1'b0;
  end

  always @(negedge bench.clk_core)
    if (bench.dut.rst_core === 1'b1)
      core_armed <= 1'b1;

  always @(negedge bench.clk_inj)
    if (bench.dut.rst_inj === 1'b1)
      inject_armed <= 1'b1;

  // Counts by invariant and slice, and of the one check at the top

  string names [SLICE_INVARIANTS] = '{"drain_read_answer", "drain_snapshot_stable", "drain_lengths_loaded",
                                      "pipeline_empty_after_reset", "queue_credit_running", "merge_zero_beyond_end",
                                      "round_robin_start", "drain_read_used"};
  int checks [SLICE_INVARIANTS][SLICES];
  int failures [SLICE_INVARIANTS][SLICES];
  int column_checks;
  int column_failures;
  int clock_checks;
  int clock_failures;

  `define SLICE_CHECKS(N) \
    drain_read_check #(.ADDRESS_BITS(ADDRESS_BITS)) u_drain_``N ( \
      .clk             (bench.clk_core), \
      .reset           (bench.dut.u_slice_``N.u_drain.reset), \
      .armed           (core_armed), \
      .slice           (N), \
      .words_active    (bench.dut.u_slice_``N.u_drain.words_active), \
      .read_request    (bench.dut.u_slice_``N.u_drain.drain_read_request), \
      .read_accept     (bench.dut.u_slice_``N.u_drain.drain_read_accept), \
      .read_address    (bench.dut.u_slice_``N.u_drain.drain_read_address), \
      .read_data_valid (bench.dut.u_slice_``N.u_drain.drain_read_data_valid), \
      .read_pending    (bench.dut.u_slice_``N.u_drain.read_pending), \
      .load_buffer     (bench.dut.u_slice_``N.u_drain.load_buffer), \
      .local_word      (bench.dut.u_slice_``N.u_drain.local_word), \
      .checks          (checks[0][N]), \
      .failures        (failures[0][N]) \
    ); \
    drain_snapshot_check u_snapshot_``N ( \
      .clk               (bench.clk_core), \
      .reset             (bench.dut.u_slice_``N.u_drain.reset), \
      .armed             (core_armed), \
      .slice             (N), \
      .state             (bench.dut.u_slice_``N.u_drain.state), \
      .selected_bytes    (bench.dut.u_slice_``N.u_drain.selected_bytes), \
      .selected_length   (bench.dut.u_slice_``N.u_drain.selected_length), \
      .selected_sets     (bench.dut.u_slice_``N.u_drain.selected_sets), \
      .selected_position (bench.dut.u_slice_``N.u_drain.selected_position), \
      .checks            (checks[1][N]), \
      .failures          (failures[1][N]) \
    ); \
    drain_lengths_check #(.COLLECTORS(COLLECTORS)) u_lengths_``N ( \
      .clk         (bench.clk_core), \
      .reset       (bench.dut.u_slice_``N.u_collectors.reset), \
      .slice       (N), \
      .close       (bench.dut.u_slice_``N.u_collectors.close), \
      .length_load ({bench.dut.u_slice_``N.u_collectors.collector[1].length_load, \
                     bench.dut.u_slice_``N.u_collectors.collector[0].length_load}), \
      .state       (bench.dut.u_slice_``N.u_drain.state), \
      .collector   (bench.dut.u_slice_``N.u_drain.collector), \
      .checks      (checks[2][N]), \
      .failures    (failures[2][N]) \
    ); \
    pipeline_reset_check u_pipeline_``N ( \
      .clk            (bench.clk_core), \
      .reset          (bench.dut.u_slice_``N.u_offsets.reset), \
      .slice          (N), \
      .slot_valid_s5  (bench.dut.u_slice_``N.u_ingress.slot_valid_s5), \
      .slot_valid_s6  (bench.dut.u_slice_``N.u_offsets.slot_valid_s6), \
      .slot_valid_s7  (bench.dut.u_slice_``N.u_merge.slot_valid_s7), \
      .slot_valid_s8  (bench.dut.u_slice_``N.u_merge.slot_valid_s8), \
      .write_valid_s9 (bench.dut.u_slice_``N.u_merge.write_valid_s9), \
      .checks         (checks[3][N]), \
      .failures       (failures[3][N]) \
    ); \
    queue_credit_check u_queue_``N ( \
      .clk          (bench.clk_inj), \
      .reset        (bench.dut.u_slice_``N.u_queue.rst_inj), \
      .armed        (inject_armed), \
      .slice        (N), \
      .credit_taken (bench.dut.u_slice_``N.u_queue.credit_taken), \
      .handshake    (bench.dut.u_slice_``N.u_queue.handshake), \
      .checks       (checks[4][N]), \
      .failures     (failures[4][N]) \
    ); \
    merge_lane_check #(.COLLECTORS(COLLECTORS)) u_merge_``N ( \
      .clk               (bench.clk_core), \
      .reset             (bench.dut.u_slice_``N.u_merge.reset), \
      .armed             (core_armed), \
      .slice             (N), \
      .slot_valid_s7     (bench.dut.u_slice_``N.u_merge.slot_valid_s7), \
      .slot_collector_s7 (bench.dut.u_slice_``N.u_merge.slot_collector_s7), \
      .slot_offset_s7    (bench.dut.u_slice_``N.u_merge.slot_offset_s7), \
      .slot_length_s7    (bench.dut.u_slice_``N.u_merge.slot_length_s7), \
      .slot_first_s7     (bench.dut.u_slice_``N.u_merge.slot_first_s7), \
      .rotated_s8        (bench.dut.u_slice_``N.u_merge.rotated_s8), \
      .residue           (bench.dut.u_slice_``N.u_merge.residue), \
      .seed              (bench.dut.u_slice_``N.u_merge.seed), \
      .checks            (checks[5][N]), \
      .failures          (failures[5][N]) \
    ); \
    round_robin_start_check u_round_robin_``N ( \
      .clk         (bench.clk_core), \
      .reset       (bench.dut.u_distributor.reset), \
      .slice       (N), \
      .last_stream (bench.dut.u_distributor.g_slice[N].last_stream), \
      .checks      (checks[6][N]), \
      .failures    (failures[6][N]) \
    ); \
    drain_read_used_check #(.ADDRESS_BITS(ADDRESS_BITS)) u_read_used_``N ( \
      .clk            (bench.clk_core), \
      .reset          (bench.dut.u_slice_``N.u_drain.reset), \
      .armed          (core_armed), \
      .slice          (N), \
      .read_request   (bench.dut.u_slice_``N.u_drain.drain_read_request), \
      .read_accept    (bench.dut.u_slice_``N.u_drain.drain_read_accept), \
      .read_address   (bench.dut.u_slice_``N.u_drain.drain_read_address), \
      .load_buffer    (bench.dut.u_slice_``N.u_drain.load_buffer), \
      .local_word     (bench.dut.u_slice_``N.u_drain.local_word), \
      .queue_clearing (bench.dut.u_slice_``N.u_drain.queue_clearing), \
      .checks         (checks[7][N]), \
      .failures       (failures[7][N]) \
    );

  `SLICE_CHECKS(0)
  `SLICE_CHECKS(1)
  `SLICE_CHECKS(2)
  `SLICE_CHECKS(3)
  `SLICE_CHECKS(4)
  `SLICE_CHECKS(5)
  `SLICE_CHECKS(6)
  `SLICE_CHECKS(7)

  column_time_check #(.COLUMNS(COLUMNS)) u_column_time (
    .clk           (bench.clk_core),
    .reset         (bench.dut.u_config.reset),
    .armed         (core_armed),
    .update        (bench.dut.u_config.update),
    .time_register (bench.dut.u_config.export_time_register),
    .column_time   ({bench.dut.u_config.g_column[3].column_time, bench.dut.u_config.g_column[2].column_time,
                     bench.dut.u_config.g_column[1].column_time, bench.dut.u_config.g_column[0].column_time}),
    .checks        (column_checks),
    .failures      (column_failures)
  );

  column_clock_check u_column_clock (
    .clk         (bench.clk_core),
    .reset       (bench.dut.u_config.reset),
    .armed       (core_armed),
    .update      (bench.dut.u_config.update),
    .test_enable (bench.dut.u_config.scan_en),
    .column_clk  (bench.dut.u_config.column_clk),
    .checks      (clock_checks),
    .failures    (clock_failures)
  );

  // Summary after the bench's own verdict. A check that never ran fails.

  function automatic string padded(string name);
    string text;
    text = name;
    while (text.len() < 27)
      text = {text, " "};
    return text;
  endfunction

  function automatic int judge(string name, int total_checks, int total_failures, string detail);
    $display("invariant %s %8d checks, %0d failures%s", padded(name), total_checks, total_failures, detail);
    if (total_checks == 0)
      $display("INVARIANT FAIL %s: no check ran", name);
    return total_checks == 0 || total_failures != 0;
  endfunction

  final begin
    int total_checks;
    int total_failures;
    int bad;
    string per_slice;
    bad = 0;
    for (int i = 0; i < SLICE_INVARIANTS; i++) begin
      total_checks = 0;
      total_failures = 0;
      per_slice = "";
      for (int s = 0; s < SLICES; s++) begin
        total_checks += checks[i][s];
        total_failures += failures[i][s];
        per_slice = {per_slice, $sformatf(" %0d", checks[i][s])};
      end
      bad += judge(names[i], total_checks, total_failures, {" (by slice:", per_slice, ")"});
    end
    bad += judge("column_time_current", column_checks, column_failures, " (top)");
    bad += judge("column_clock_needed", clock_checks, clock_failures, " (top)");
    if (bad == 0) begin
      $display("INVARIANTS PASS");
    end else begin
      $display("INVARIANTS FAIL");
      $error("invariant checks failed");
    end
  end

endmodule
