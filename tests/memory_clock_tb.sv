// Memory clock gates of a slice netlist: closed when idle, open in scan shift

`timescale 1ns/1ps

package memory_clock_pkg;
  typedef enum {SETTLE, IDLE, SHIFT} phase_t;
  phase_t phase = SETTLE;
  int     probes;
  int     failed;
  string  macros [$];
  event   report;
endpackage

// One clock pin of one macro, bound into every macro instance. The testbench
// drives both slice clocks from one source, so a gate held open by scan_en
// passes exactly one rising edge per cycle of that source.
module memory_clock_probe #(
    parameter string PIN = "clk",
    parameter string ENABLE = "ce_in"
) (
    input wire clock_pin,
    input wire enable
);

  import memory_clock_pkg::*;

  int   cycles [3] = '{default: 0};
  int   idle_cycles [3] = '{default: 0};
  int   edges [3] = '{default: 0};
  int   idle_edges [3] = '{default: 0};
  int   unknown [3] = '{default: 0};
  logic previous = 1'bx;

  // The enable is read in the time step of the edge, before any flop behind
  // it has changed, since the cell models give every flop 50 ps.
  always @(posedge memory_clock_tb.clock) begin
    cycles[phase]++;
    if (enable === 1'b0)
      idle_cycles[phase]++;
  end

  always @(clock_pin) begin
    if (previous === 1'b0 && clock_pin === 1'b1) begin
      edges[phase]++;
      if (enable === 1'b0)
        idle_edges[phase]++;
    end
    if ($isunknown(clock_pin))
      unknown[phase]++;
    previous = clock_pin;
  end

  initial begin
    string macro;
    string faults [$];
    string reason;

    // Instance path without memory_clock_tb.dut. and .probe_PIN
    @(report);
    macro = $sformatf("%m");
    macro = macro.substr(20, macro.len() - 8 - PIN.len());

    // Idle: reset held, scan_en low and the enable low in every cycle
    if (idle_cycles[IDLE] != cycles[IDLE])
      faults.push_back($sformatf("%s not low in idle", ENABLE));
    if (edges[IDLE] > 0 || unknown[IDLE] > 0)
      faults.push_back("gate open in idle");

    // Shift: an edge in every cycle, and at least one cycle with the enable low
    if (unknown[SHIFT] > 0)
      faults.push_back("clock unknown in shift");
    if (idle_cycles[SHIFT] == 0)
      faults.push_back($sformatf("%s never low in shift", ENABLE));
    if (idle_edges[SHIFT] != idle_cycles[SHIFT] || edges[SHIFT] != cycles[SHIFT])
      faults.push_back("gate closed with scan_en high");

    probes++;
    if (faults.size() > 0)
      failed++;
    if (!(macro inside {macros}))
      macros.push_back(macro);
    reason = "";
    foreach (faults[i])
      reason = {reason, i == 0 ? ": " : ", ", faults[i]};
    $display("%s %s %s: idle %0d edges in %0d cycles, shift %0d edges in %0d cycles (%0d of %0d with %s low)%s",
             faults.size() == 0 ? "PASS" : "FAIL", macro, PIN, edges[IDLE], cycles[IDLE],
             edges[SHIFT], cycles[SHIFT], idle_edges[SHIFT], idle_cycles[SHIFT], ENABLE, reason);
  end

endmodule

bind fakeram_256x128 memory_clock_probe #(.PIN("clk"), .ENABLE("ce_in")) probe_clk (
  .clock_pin (clk),
  .enable    (ce_in)
);

bind fakeram_32x46 memory_clock_probe #(.PIN("clk"), .ENABLE("ce_in")) probe_clk (
  .clock_pin (clk),
  .enable    (ce_in)
);

bind fakeregfile_64x64 memory_clock_probe #(.PIN("wclk"), .ENABLE("wen_in")) probe_wclk (
  .clock_pin (wclk),
  .enable    (wen_in)
);

bind fakeregfile_64x64 memory_clock_probe #(.PIN("rclk"), .ENABLE("ren_in")) probe_rclk (
  .clock_pin (rclk),
  .enable    (ren_in)
);

module memory_clock_tb;

  import memory_clock_pkg::*;

  localparam real PERIOD = 5.0;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES = 16;
  localparam int SHIFT_CYCLES = 2048;

  logic       clock = 1'b0;
  logic       reset = 1'b1;
  logic       scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  export_slice dut (
    .clk_core      (clock),
    .clk_inj       (clock),
    .rst_core      (reset),
    .rst_inj       (reset),
    .rec_valid     (1'b0),
    .rec_data      ('0),
    .rec_meta      ('0),
    .rec_credit    (),
    .export_time   ('0),
    .queue_pending (),
    .queue_words   (),
    .queue_grant   (1'b0),
    .queue_credit  (1'b0),
    .queue_valid   (),
    .queue_data    (),
    .queue_sop     (),
    .queue_eop     (),
    .queue_empty   (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  initial begin
    int expected;

    if (!$value$plusargs("clock_pins=%d", expected))
      $fatal(1, "no pin count: give +clock_pins=N");

    // Reset
    // Reset is held to the end. It reaches the enables' flops within a few
    // cycles, and after that no memory is read or written while scan_en is low.
    repeat (SETTLE_CYCLES)
      @(negedge clock);
    phase = IDLE;
    repeat (IDLE_CYCLES)
      @(negedge clock);

    // Shift
    // Random scan data fills every chain within the first half, after which
    // the enables follow the shifted bits, often low and sometimes unknown.
    phase = SHIFT;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_in = 9'($urandom);
      @(negedge clock);
    end
    phase = SETTLE;

    // Report
    -> report;
    #1;
    $display("memory clocks: %0d passed, %0d failed, %0d clock pins of %0d macros (%0d pins expected)",
             probes - failed, failed, probes, macros.size(), expected);
    if (failed > 0 || probes != expected) begin
      $display("MEMORY CLOCKS FAIL");
      $fatal(1, "memory clock gates failed");
    end
    $display("MEMORY CLOCKS PASS");
    $finish;
  end

endmodule
